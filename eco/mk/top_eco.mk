# Release 1.2, the event number in the header, as a functional ECO on release 1.1's routed top.
# Release 1.1's rtl/, tb/ and model/ stay as they are, so that make still rebuilds its databases.
# The ECO's sources are a copy of them under build/eco/src with the patches of eco/ applied.

ECO_SRC := build/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_DESIGN := designs/hit_buffer_eco.json

.PHONY: eco-source

# The copy is written afresh in a scratch folder and synchronised by content, so that only the
# files whose text changed get a new date. The design description of the ECO must list the same
# design as release 1.1's, with its files taken from the copy.
eco-source:
	@rm -rf $(ECO_SRC).tmp && mkdir -p $(ECO_SRC).tmp
	@cp -r rtl tb model $(ECO_SRC).tmp/
	@for patch in $(ECO_PATCHES); do \
		echo "eco-source: $$patch"; \
		patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC).tmp < $$patch || { echo "eco-source: $$patch does not apply"; exit 1; }; \
	done
	@find $(ECO_SRC).tmp -name '*.orig' -o -name '*.rej' | grep -q . && { echo "eco-source: a patch left .orig or .rej files"; exit 1; } || true
	@python3 -c 'import json, sys; \
		old = json.load(open("designs/hit_buffer.json")); new = json.load(open("$(ECO_DESIGN)")); p = "$(ECO_SRC)/"; \
		old["files"] = [p + f for f in old["files"]]; old["bench"]["files"] = [p + f for f in old["bench"]["files"]]; old["model"] = p + old["model"]; \
		new["bench"]["plusargs"] = [a for a in new["bench"]["plusargs"] if a in old["bench"]["plusargs"]]; new["bench"]["seconds"] = old["bench"]["seconds"]; \
		sys.exit(0 if old == new else "eco-source: $(ECO_DESIGN) differs from designs/hit_buffer.json in more than its paths and its bench runs")'
	@mkdir -p $(ECO_SRC)
	@rsync -rc --delete $(ECO_SRC).tmp/ $(ECO_SRC)/
	@rm -rf $(ECO_SRC).tmp
	@echo "eco-source: $(ECO_SRC) holds rtl, tb and model with $(words $(ECO_PATCHES)) patches"

# The patched top, synthesized with release 1.1's script and settings. Its netlist is the one that
# sign-off's equivalence check holds the ECO database to.
ECO := build/hit_buffer_eco
ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')
ECO_ORFS_RESULTS := $(ECO)/orfs/results/sky130hd/hit_buffer/base
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/hit_buffer/config.mk \
	WORK_HOME=$(CURDIR)/$(ECO)/orfs FLOW_VARIANT=base \
	NUM_CORES=$(THREADS) TOP_RTL="$(ECO_RTL)" TOP_SDC=$(TOP_SDC) SRAM_LIB=$(TOP_SRAM_LIB)

.PHONY: eco-synth

eco-synth: $(ECO)/1_synth.v

$(ECO)/1_synth.key: eco-source $(TOP_SRAM_LIB) FORCE
	@$(TOP_STAGE_KEY) $@ -s "$(THREADS)" $(ECO_RTL) flow/hit_buffer/config.mk flow/hit_buffer/synth_canonicalize.tcl $(TOP_SDC) $(TOP_SDC_SOURCED) $(TOP_SRAM_LIB)

$(ECO)/1_synth.v: $(ECO)/1_synth.key
	$(ECO_ORFS) clean_synth
	$(ECO_ORFS) $(CURDIR)/$(ECO_ORFS_RESULTS)/1_2_yosys.v
	cp $(ECO_ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ECO)/orfs/reports/sky130hd/hit_buffer/base/synth_stat.txt $(ECO)/1_synth_stat.txt

# The ECO stage edits release 1.1's routed top after its route repair, with that build's
# extracted wires, and writes the ECO database in the ECO folder under the route repair's name,
# so that the release's fill and final scripts serve it unchanged. Its net choices are made for
# that database alone, which must be the file whose digest eco/start_database.sha256 holds.
ECO_START := $(TOP)/6_repair.odb
ECO_START_SPEF := $(TOP)/final_slow.spef $(TOP)/final_fast.spef
ECO_OPENROAD := $(TOP_ENV) BUILD_DIR=$(ECO) START_DATABASE=$(ECO_START) START_SPEF_SLOW=$(TOP)/final_slow.spef \
	START_SPEF_FAST=$(TOP)/final_fast.spef /usr/bin/time -f "%e s, %M kB" openroad -no_init -no_splash -exit -threads $(THREADS)

.PHONY: eco-stage eco-fill eco-final eco-spef eco-signoff

eco-stage: $(ECO)/6_repair.odb

$(ECO)/6_repair.key: $(ECO_START) $(ECO_START_SPEF) FORCE
	@test "$$(sha256sum < $(ECO_START) | cut -d' ' -f1)" = "$$(cat eco/start_database.sha256)" \
		|| { echo "eco-stage: $(ECO_START) is not release 1.1's route repair output"; exit 1; }
	@$(TOP_STAGE_KEY) $@ -s "$(THREADS)" $(ECO_START) $(ECO_START_SPEF) flow/eco/eco.tcl flow/eco/check.tcl flow/hit_buffer/clock_trim.tcl flow/common/partition_insertion.tcl \
		flow/hit_buffer/trunk_wires.tcl flow/hit_buffer/clock_slew.tcl flow/hit_buffer/clock_repair.tcl flow/common/constraints.tcl flow/common/stage_checks.tcl \
		flow/common/cells.tcl flow/common/parasitics.tcl $(TOP_COMMON_TCL) $(TOP_VIEWS) $(TOP_SDC) $(TOP_SDC_SOURCED)

$(ECO)/6_repair.odb: $(ECO)/6_repair.key
	$(ECO_OPENROAD) -log $(ECO)/6_eco.log flow/eco/eco.tcl
	$(ECO_OPENROAD) -log $(ECO)/6_eco_check.log flow/eco/check.tcl

# filler cells and metal fill, then the ECO's database, DEF, netlist and GDS, by the release's scripts
eco-fill: $(ECO)/7_fill.odb

$(ECO)/7_fill.key: $(ECO)/6_repair.odb $(TOP_FILL_RULES) FORCE
	@$(TOP_STAGE_KEY) $@ -s "$(THREADS)" $< $(TOP_FILL_RULES) flow/hit_buffer/fill.tcl $(TOP_COMMON_TCL)

$(ECO)/7_fill.odb: $(ECO)/7_fill.key
	FILL_RULES=$(TOP_FILL_RULES) $(ECO_OPENROAD) -log $(ECO)/7_fill.log flow/hit_buffer/fill.tcl

ECO_FINAL := $(ECO)/final.odb $(ECO)/final.def $(ECO)/final.v

eco-final: $(ECO)/final.gds $(ECO)/1_synth.v

$(ECO)/final.key: $(ECO)/7_fill.odb FORCE
	@$(TOP_STAGE_KEY) $@ -s "$(THREADS)" $< flow/hit_buffer/final.tcl $(TOP_COMMON_TCL)

$(ECO_FINAL) &: $(ECO)/final.key
	$(ECO_OPENROAD) -log $(ECO)/final.log flow/hit_buffer/final.tcl

$(ECO)/final_gds.key: $(ECO)/final.def $(QUADRANT)/final.gds $(QUADRANT_LEF) $(TOP_SRAM_LEF) FORCE
	@$(TOP_STAGE_KEY) $@ $(ECO)/final.def $(QUADRANT)/final.gds $(QUADRANT_LEF) $(TOP_SRAM_LEF) flow/common/stream_gds.py

$(ECO)/final.gds: $(ECO)/final_gds.key
	$(PYTHON_EXE) flow/common/stream_gds.py --lyt $(TOP_PLATFORM)/sky130hd.lyt --def $(ECO)/final.def --top hit_buffer --out $@.tmp \
		--lef $(TOP_PLATFORM)/lef/sky130_fd_sc_hd.tlef $(TOP_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef $(TOP_SRAM_LEF) $(QUADRANT_LEF) \
		--gds $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
			$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds $(QUADRANT)/final.gds > $(ECO)/final_gds.log
	mv $@.tmp $@

# hand-off parasitics of the ECO, one session a corner
eco-spef: $(ECO)/final_slow.spef $(ECO)/final_typical.spef $(ECO)/final_fast.spef

$(ECO)/final_%.spef: $(ECO)/final.odb flow/common/extract.tcl
	CORNER=$* DATABASE=$(ECO)/final.odb SPEF=$@.tmp $(TOP_OPENROAD) -log $(ECO)/final_extract_$*.log flow/common/extract.tcl
	sed -i 's/^\*DATE .*/*DATE "not recorded"/' $@.tmp
	mv $@.tmp $@

# sign-off of the ECO, against its start and the patched RTL's synthesis
eco-signoff:
	$(SIGNOFF) run signoff/hit_buffer_eco.toml -j $(THREADS) $(if $(RECORD),--record) --out build/signoff/hit_buffer_eco_full

# Slack and clock arrivals of the counter and out_data, on the start and on the ECO with their
# extracted wires, in both modes, for the stage record. Both databases are read as they stand.
ECO_REPORT := $(ECO)/eco_report.txt

.PHONY: eco-report

eco-report:
	@rm -f $(ECO_REPORT).tmp
	@for database in $(TOP) $(ECO); do \
		for mode in func shift; do \
			for corner in slow fast; do \
				log=$(ECO)/eco_report_$$(basename $$database)_$${mode}_$$corner.log; \
				CORNER=$$corner MODE=$$mode MODE_SDC=constraints/hit_buffer_$$mode.sdc DATABASE=$$database/final.odb SPEF=$$database/final_$$corner.spef \
					SRAM_LIB=$(TOP_SRAM_LIB) QUADRANT_LIB=$(QUADRANT)/abstract/quadrant_$$corner.lib \
					openroad -no_init -no_splash -exit -threads $(THREADS) -log $$log flow/eco/report.tcl > /dev/null || { echo "eco-report: $$log"; exit 1; }; \
				grep '^eco report:' $$log | sed "s#^eco report:#$$database:#" >> $(ECO_REPORT).tmp; \
			done; \
		done; \
	done
	@mv $(ECO_REPORT).tmp $(ECO_REPORT)
	@cat $(ECO_REPORT)
