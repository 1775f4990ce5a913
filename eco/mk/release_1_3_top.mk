# Release 1.3's top is release 1.2's finished top, unchanged, with the patched quadrant's layout in its
# GDS and the patched quadrant's views at sign-off. These targets read the ECO top and the quadrant ECO
# as make eco-final eco-spef and make quadrant-eco-final quadrant-eco-views leave them, and never start
# the flow of either level.
ECO2_TOP := build/hit_buffer_eco2
ECO2_TOP_COPIES := final.odb final.def final.v final_slow.spef final_typical.spef final_fast.spef
ECO2_TOP_QUADRANT_LEF := $(ECO2_TOP)/views/quadrant.lef
ECO2_CHECKS_OUT := build/checks/eco2

.PHONY: eco2-top eco2-synth eco2-final eco2-signoff

# Release 1.2's database, netlist and parasitics, copied with their dates so that each SPEF stays newer
# than the database, and held to release 1.2's files by digest.
eco2-top:
	@mkdir -p $(ECO2_TOP)
	@for file in $(ECO2_TOP_COPIES); do \
		test -f $(ECO)/$$file || { echo "eco2-top: missing $(ECO)/$$file, which make eco-final eco-spef writes"; exit 1; }; \
		source=$$(sha256sum < $(ECO)/$$file | cut -d' ' -f1); \
		if [ ! -f $(ECO2_TOP)/$$file ] || [ "$$(sha256sum < $(ECO2_TOP)/$$file | cut -d' ' -f1)" != "$$source" ]; then \
			cp -p $(ECO)/$$file $(ECO2_TOP)/$$file.tmp && mv $(ECO2_TOP)/$$file.tmp $(ECO2_TOP)/$$file || exit 1; \
		fi; \
		copy=$$(sha256sum < $(ECO2_TOP)/$$file | cut -d' ' -f1); \
		if [ "$$copy" != "$$source" ]; then echo "eco2-top: $(ECO2_TOP)/$$file differs from $(ECO)/$$file"; exit 1; fi; \
		echo "eco2-top: $$file sha256 $$copy, as $(ECO)/$$file"; \
	done

# the patched quadrant's abstract, with a gate area on each input as the top's build gives release 1.1's
$(ECO2_TOP)/views/quadrant_lef.key: FORCE
	@$(TOP_STAGE_KEY) $@ $(QUADRANT_ECO)/abstract/quadrant.lef

$(ECO2_TOP_QUADRANT_LEF): $(ECO2_TOP)/views/quadrant_lef.key
	mkdir -p $(@D)
	awk '{ print } /^ *DIRECTION INPUT *;/ { print "      ANTENNAGATEAREA 0.06 ;" }' $(QUADRANT_ECO)/abstract/quadrant.lef > $@.tmp
	test $$(grep -c 'ANTENNAGATEAREA' $@.tmp) -eq $$(grep -c 'DIRECTION INPUT' $(QUADRANT_ECO)/abstract/quadrant.lef)
	mv $@.tmp $@

# release 1.2's DEF streamed with the patched quadrant's GDS, as the release 1.2 rule streams its own
$(ECO2_TOP)/final_gds.key: eco2-top $(ECO2_TOP_QUADRANT_LEF) $(TOP_SRAM_LEF) FORCE
	@$(TOP_STAGE_KEY) $@ $(ECO2_TOP)/final.def $(QUADRANT_ECO)/final.gds $(ECO2_TOP_QUADRANT_LEF) $(TOP_SRAM_LEF) flow/common/stream_gds.py

$(ECO2_TOP)/final.gds: $(ECO2_TOP)/final_gds.key
	$(PYTHON_EXE) flow/common/stream_gds.py --lyt $(TOP_PLATFORM)/sky130hd.lyt --def $(ECO2_TOP)/final.def --top hit_buffer --out $@.tmp \
		--lef $(TOP_PLATFORM)/lef/sky130_fd_sc_hd.tlef $(TOP_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef $(TOP_SRAM_LEF) $(ECO2_TOP_QUADRANT_LEF) \
		--gds $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
			$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds $(QUADRANT_ECO)/final.gds > $(ECO2_TOP)/final_gds.log
	mv $@.tmp $@

# The top of the release 1.3 sources, synthesized with release 1.1's script and settings as eco-synth
# does for release 1.2. The quadrant is a black box there, so the netlist is expected to equal release
# 1.2's, and the recipe says whether it does.
ECO2_TOP_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO2_DESIGN)"))["files"]))')
ECO2_TOP_ORFS_RESULTS := $(ECO2_TOP)/orfs/results/sky130hd/hit_buffer/base
ECO2_TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/hit_buffer/config.mk \
	WORK_HOME=$(CURDIR)/$(ECO2_TOP)/orfs FLOW_VARIANT=base \
	NUM_CORES=$(THREADS) TOP_RTL="$(ECO2_TOP_RTL)" TOP_SDC=$(TOP_SDC) SRAM_LIB=$(TOP_SRAM_LIB)

eco2-synth: $(ECO2_TOP)/1_synth.v

$(ECO2_TOP)/1_synth.key: eco2-source $(TOP_SRAM_LIB) FORCE
	@$(TOP_STAGE_KEY) $@ -s "$(THREADS)" $(ECO2_TOP_RTL) flow/hit_buffer/config.mk flow/hit_buffer/synth_canonicalize.tcl $(TOP_SDC) $(TOP_SDC_SOURCED) $(TOP_SRAM_LIB)

$(ECO2_TOP)/1_synth.v: $(ECO2_TOP)/1_synth.key
	$(ECO2_TOP_ORFS) clean_synth
	$(ECO2_TOP_ORFS) $(CURDIR)/$(ECO2_TOP_ORFS_RESULTS)/1_2_yosys.v
	cp $(ECO2_TOP_ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ECO2_TOP)/orfs/reports/sky130hd/hit_buffer/base/synth_stat.txt $(ECO2_TOP)/1_synth_stat.txt
	@if cmp -s $@ $(ECO)/1_synth.v; then echo "eco2-synth: $@ equals $(ECO)/1_synth.v"; \
	else echo "eco2-synth: $@ differs from $(ECO)/1_synth.v"; fi

eco2-final: $(ECO2_TOP)/final.gds $(ECO2_TOP_QUADRANT_LEF) $(ECO2_TOP)/1_synth.v

# sign-off of release 1.3's top, against release 1.2's final database and the patched quadrant's
# sign-off report
eco2-signoff:
	$(SIGNOFF) run signoff/hit_buffer_eco2.toml -j $(THREADS) $(if $(RECORD),--record) --out build/signoff/hit_buffer_eco2_full

# One database serves release 1.3's four instances in release 1.2's routed top, so the patched
# quadrant's abstract must be release 1.1's: the same outline statements, the same pins with the same
# shapes, and the same obstructions.
.PHONY: quadrant-eco-lef-check quadrant-eco-lef-check-bad

quadrant-eco-lef-check:
	@python3 scripts/views/compare_lef.py --reference $(QUADRANT)/abstract/quadrant.lef --lef $(QUADRANT_ECO)/abstract/quadrant.lef

# The comparison on a copy of the patched LEF with its outline grown, one pin removed and one
# obstruction cut back. It passes only when exactly those three comparisons fail.
QUADRANT_ECO_LEF_BAD := $(ECO2_CHECKS_OUT)/lef_bad

quadrant-eco-lef-check-bad:
	@rm -rf $(QUADRANT_ECO_LEF_BAD) && mkdir -p $(QUADRANT_ECO_LEF_BAD)
	@sed -e 's/^\( *SIZE [0-9.]* BY \)516\.8 ;/\1517.02 ;/' -e '/^ *PIN bank_req$$/,/^ *END bank_req$$/d' \
		-e '/^ *LAYER met4 ;/{n;s/RECT  0 0 1632\.54 516\.8 ;/RECT  0 0 1632.54 510 ;/}' \
		$(QUADRANT_ECO)/abstract/quadrant.lef > $(QUADRANT_ECO_LEF_BAD)/quadrant.lef
	@python3 scripts/views/compare_lef.py --reference $(QUADRANT)/abstract/quadrant.lef --lef $(QUADRANT_ECO_LEF_BAD)/quadrant.lef \
		> $(QUADRANT_ECO_LEF_BAD)/compare.txt; code=$$?; \
	cat $(QUADRANT_ECO_LEF_BAD)/compare.txt; \
	if [ $$code -ne 0 ] && [ "$$(grep -c '^FAIL ' $(QUADRANT_ECO_LEF_BAD)/compare.txt)" -eq 3 ] \
		&& grep -q '^FAIL lef/quadrant/outline .*517.02' $(QUADRANT_ECO_LEF_BAD)/compare.txt \
		&& grep -q '^FAIL lef/quadrant/pins .*missing 1: bank_req' $(QUADRANT_ECO_LEF_BAD)/compare.txt \
		&& grep -q "^FAIL lef/quadrant/obstructions .*'RECT 0 0 1632.54 510 ;'" $(QUADRANT_ECO_LEF_BAD)/compare.txt; then \
		echo "quadrant-eco-lef-check-bad: the outline, the pin and the obstruction fail, as expected"; \
	else \
		echo "quadrant-eco-lef-check-bad: the comparison did not fail on the three edits alone"; exit 1; \
	fi

# Release 1.3's own checks, on the patched quadrant and on release 1.3's top. Their inputs are read as
# they stand, and each target reuses release 1.1's check with the release 1.3 files.
ECO2_QUADRANT_VIEWS := QUADRANT_LEF=$(ECO2_TOP_QUADRANT_LEF) \
	QUADRANT_LIB_SLOW=$(QUADRANT_ECO)/abstract/quadrant_slow.lib QUADRANT_INSERTION_SLOW=$(QUADRANT_ECO)/abstract/quadrant_slow_insertion.txt \
	QUADRANT_LIB_TYPICAL=$(QUADRANT_ECO)/abstract/quadrant_typical.lib QUADRANT_INSERTION_TYPICAL=$(QUADRANT_ECO)/abstract/quadrant_typical_insertion.txt \
	QUADRANT_LIB_FAST=$(QUADRANT_ECO)/abstract/quadrant_fast.lib QUADRANT_INSERTION_FAST=$(QUADRANT_ECO)/abstract/quadrant_fast_insertion.txt

.PHONY: quadrant-eco-tree-report quadrant-eco-tree-report-bad quadrant-eco-clock-transition quadrant-eco-scan-flush \
	eco2-tap-report-final eco2-clock-transition eco2-flat-timing eco2-scan-flush eco2-xcheck eco2-targets

# Clock arrivals behind the patched quadrant's clk pin on its extracted wires, as quadrant-tree-report
# gives them with TREE_STAGE=final, held at ss to the plan's budget for the partition's own tree.
TREE_LATEST_LIMIT := 2.5
TREE_SPREAD_LIMIT := 0.45
QUADRANT_ECO_TREE_OUT := $(ECO2_CHECKS_OUT)/quadrant_tree
QUADRANT_ECO_TREE_BAD := tests/cases/tree_report/final_tree_slow_late.txt

# verdicts on the ss line of clk in the report $(1)
define tree_judge
awk -v latest_limit=$(TREE_LATEST_LIMIT) -v spread_limit=$(TREE_SPREAD_LIMIT) ' \
	$$1 == "clk" && $$2 == "ss_100C_1v60" && $$3 == "registers" && $$5 == "latest" && $$7 == "earliest" && $$9 == "spread" { \
		found++; \
		printf "%s tree/latest  %.3f ns (at most %.2f ns), %d registers\n", ($$6 <= latest_limit ? "PASS" : "FAIL"), $$6, latest_limit, $$4; \
		printf "%s tree/spread  %.3f ns late (at most %.2f ns), earliest %.3f ns\n", ($$10 <= spread_limit ? "PASS" : "FAIL"), $$10, spread_limit, $$8; \
		bad += ($$6 > latest_limit) + ($$10 > spread_limit) + ($$4 < 1) \
	} \
	END { if (found != 1) { print "FAIL tree: " found + 0 " lines of clk at ss in $(1)"; exit 1 } exit (bad ? 1 : 0) }' $(1)
endef

quadrant-eco-tree-report:
	@rm -rf $(QUADRANT_ECO_TREE_OUT) && mkdir -p $(QUADRANT_ECO_TREE_OUT)
	@for file in $(QUADRANT_ECO)/final.odb $(QUADRANT_ECO)/abstract/quadrant_slow.spef $(QUADRANT_ECO)/abstract/quadrant_typical.spef; do \
		test -f $$file || { echo "$@: missing $$file"; exit 1; }; \
	done
	@for corner in slow typical; do \
		rm -f $(QUADRANT_ECO)/final_tree_$$corner.txt; \
		CORNER=$$corner STAGE=final BUILD_DIR=$(QUADRANT_ECO) /usr/bin/time -f "%e s, %M kB" openroad -no_init -no_splash -exit -threads $(THREADS) \
			-log $(QUADRANT_ECO_TREE_OUT)/$$corner.log flow/quadrant/tree_report.tcl > /dev/null 2>&1 \
			|| { echo "$@: the report stopped at $$corner, see $(QUADRANT_ECO_TREE_OUT)/$$corner.log"; exit 1; }; \
		cp $(QUADRANT_ECO)/final_tree_$$corner.txt $(QUADRANT_ECO_TREE_OUT)/; \
	done
	@grep -hv '^tree cells' $(QUADRANT_ECO_TREE_OUT)/final_tree_slow.txt $(QUADRANT_ECO_TREE_OUT)/final_tree_typical.txt
	@$(call tree_judge,$(QUADRANT_ECO_TREE_OUT)/final_tree_slow.txt)

# the judgement on a report with the latest register 2.612 ns behind the pin and 0.587 ns of spread
quadrant-eco-tree-report-bad:
	@mkdir -p $(ECO2_CHECKS_OUT)
	@$(call tree_judge,$(QUADRANT_ECO_TREE_BAD)) > $(ECO2_CHECKS_OUT)/tree_bad.txt; code=$$?; \
	cat $(ECO2_CHECKS_OUT)/tree_bad.txt; \
	if [ $$code -ne 0 ] && grep -q '^FAIL tree/latest ' $(ECO2_CHECKS_OUT)/tree_bad.txt && grep -q '^FAIL tree/spread ' $(ECO2_CHECKS_OUT)/tree_bad.txt; then \
		echo "$@: both figures over their limits fail, as expected"; \
	else echo "$@: the judgement did not fail on both figures"; exit 1; fi

# clock-path transition at every tree pin inside the patched quadrant, both modes at ss, tt and ff
quadrant-eco-clock-transition:
	@$(MAKE) --no-print-directory clock-transition-quadrant CLOCK_TRANSITION_PARTITION=$(QUADRANT_ECO) \
		CLOCK_TRANSITION_PARTITION_OUT=$(ECO2_CHECKS_OUT)/quadrant_clock_transition

# shift through every chain of the patched quadrant's final netlist
quadrant-eco-scan-flush:
	SCAN_QUADRANT_DB=$(QUADRANT_ECO)/final.odb scripts/scan_flush/run.sh quadrant --out $(ECO2_CHECKS_OUT)/scan_flush/quadrant

# tap arrivals, insertion, skew and edges at ss, tt and ff, the partitions' registers taken from the
# patched quadrant's own insertion
eco2-tap-report-final:
	@echo "eco2-tap-report-final: partition insertion from $(QUADRANT_ECO)/abstract/quadrant_*_insertion.txt"
	@$(MAKE) --no-print-directory top-tap-report-final TAP_FINAL_TOP=$(ECO2_TOP) TAP_FINAL_OUT=$(ECO2_CHECKS_OUT)/tap_report \
		$(ECO2_QUADRANT_VIEWS)

# clock-path transition at every tree pin of the top, with the patched quadrant's Liberty
eco2-clock-transition:
	@$(MAKE) --no-print-directory clock-transition CLOCK_TRANSITION_TOP=$(ECO2_TOP) CLOCK_TRANSITION_QUADRANT=$(QUADRANT_ECO)/abstract \
		CLOCK_TRANSITION_OUT=$(ECO2_CHECKS_OUT)/clock_transition

# flat timing of both levels from release 1.3's hand-off views, which make views writes
eco2-flat-timing:
	@$(MAKE) --no-print-directory flat-timing FLAT_VIEWS=$(VIEWS) FLAT_TIMING_OUT=$(ECO2_CHECKS_OUT)/flat_timing

# shift through every chain of release 1.3's top, with the patched quadrant's chains in all four
eco2-scan-flush:
	SCAN_TOP_DB=$(ECO2_TOP)/final.odb SCAN_QUADRANT_DB=$(QUADRANT_ECO)/final.odb \
		scripts/scan_flush/run.sh hit_buffer --out $(ECO2_CHECKS_OUT)/scan_flush/hit_buffer

# four-state check of the patched quadrant alone and of the patched top, both levels run before a verdict
eco2-xcheck: eco2-source
	@status=0; \
	scripts/xcheck/run.sh --level quadrant --design $(QUADRANT_ECO_DESIGN) --out $(ECO2_CHECKS_OUT)/xcheck || status=1; \
	scripts/xcheck/run.sh --level hit_buffer --design $(ECO2_DESIGN) --out $(ECO2_CHECKS_OUT)/xcheck || status=1; \
	exit $$status

# utilization of the patched quadrant, channels and hold buffers of the assembled top, and IR drop of
# each level and together from the two sign-off reports of release 1.3
eco2-targets:
	@$(MAKE) --no-print-directory targets TARGETS_QUADRANT_ODB=$(QUADRANT_ECO)/final.odb TARGETS_TOP_ODB=$(ECO2_TOP)/final.odb \
		TARGETS_QUADRANT_REPORT=build/signoff/quadrant_eco_full/report.json TARGETS_TOP_REPORT=build/signoff/hit_buffer_eco2_full/report.json \
		TARGETS_TOP_LEFS="$(TOP_SRAM_LEF) $(ECO2_TOP_QUADRANT_LEF)" TARGETS_OUT=$(ECO2_CHECKS_OUT)/targets

# the checks of the checks, on release 1.3's databases: each passes only when its check fails on a
# limit or constraint that the design cannot meet
.PHONY: quadrant-eco-clock-transition-bad eco2-clock-transition-bad eco2-flat-timing-bad

quadrant-eco-clock-transition-bad:
	@$(MAKE) --no-print-directory clock-transition-quadrant-bad CLOCK_TRANSITION_PARTITION=$(QUADRANT_ECO) \
		CLOCK_TRANSITION_PARTITION_BAD_OUT=$(ECO2_CHECKS_OUT)/quadrant_clock_transition_bad

eco2-clock-transition-bad:
	@$(MAKE) --no-print-directory clock-transition-bad CLOCK_TRANSITION_TOP=$(ECO2_TOP) CLOCK_TRANSITION_QUADRANT=$(QUADRANT_ECO)/abstract \
		CLOCK_TRANSITION_BAD_OUT=$(ECO2_CHECKS_OUT)/clock_transition_bad

eco2-flat-timing-bad:
	@$(MAKE) --no-print-directory flat-timing-bad FLAT_VIEWS=$(VIEWS) FLAT_TIMING_BAD_OUT=$(ECO2_CHECKS_OUT)/flat_timing_bad
