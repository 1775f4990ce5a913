# Every quadrant stage runs at eight threads, whatever THREADS says, so that a build started from any
# target gives the same keys and the same databases.
QUADRANT_THREADS := 8
QUADRANT := build/quadrant
QUADRANT_ORFS_RESULTS := $(QUADRANT)/orfs/results/sky130hd/quadrant/base
ifndef QUADRANT_RTL
QUADRANT_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/quadrant.json"))["files"]))')
endif
QUADRANT_SDC := constraints/quadrant_func.sdc constraints/common.sdc constraints/quadrant_ports.sdc
QUADRANT_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/quadrant/config.mk \
	WORK_HOME=$(CURDIR)/$(QUADRANT)/orfs FLOW_VARIANT=base \
	NUM_CORES=$(QUADRANT_THREADS) QUADRANT_RTL="$(QUADRANT_RTL)"
QUADRANT_OPENROAD := /usr/bin/time -f "%e s, %M kB" openroad -no_init -no_splash -exit -threads $(QUADRANT_THREADS)
STAGE_KEY := flow/common/stage_key.sh

.PHONY: quadrant-synth quadrant-floorplan quadrant-pdn quadrant-place quadrant-cts quadrant-tree-report quadrant-grt quadrant-route quadrant-repair quadrant-fill quadrant-final quadrant-views \
	quadrant-abstract quadrant-abstract-placed quadrant-check-floorplan quadrant-early quadrant-signoff FORCE

# synthesis
quadrant-synth: $(QUADRANT)/1_synth.v

$(QUADRANT)/1_synth.key: FORCE
	@$(STAGE_KEY) $@ -s "$(QUADRANT_THREADS)" $(QUADRANT_RTL) flow/quadrant/config.mk

$(QUADRANT)/1_synth.v: $(QUADRANT)/1_synth.key
	$(QUADRANT_ORFS) clean_synth
	$(QUADRANT_ORFS) synth
	cp $(QUADRANT_ORFS_RESULTS)/1_2_yosys.v $@
	cp $(QUADRANT)/orfs/reports/sky130hd/quadrant/base/synth_stat.txt $(QUADRANT)/1_synth_stat.txt

FORCE:

include flow/common/sram.mk

# floorplan, with scan flip-flops, pins and taps
QUADRANT_COMMON_TCL := flow/common/libraries.tcl flow/common/cells.tcl flow/common/parasitics.tcl flow/common/constraints.tcl flow/quadrant/settings.tcl

quadrant-floorplan: $(QUADRANT)/2_floorplan.odb

$(QUADRANT)/2_floorplan.key: $(QUADRANT)/1_synth.v FORCE
	@$(STAGE_KEY) $@ -s "$(QUADRANT_THREADS)" $< flow/quadrant/floorplan.tcl $(QUADRANT_COMMON_TCL) $(QUADRANT_SDC)

$(QUADRANT)/2_floorplan.odb: $(QUADRANT)/2_floorplan.key
	BUILD_DIR=$(QUADRANT) $(QUADRANT_OPENROAD) -log $(QUADRANT)/2_floorplan.log flow/quadrant/floorplan.tcl

# power grid
quadrant-pdn: $(QUADRANT)/3_pdn.odb

$(QUADRANT)/3_pdn.key: $(QUADRANT)/2_floorplan.odb FORCE
	@$(STAGE_KEY) $@ -s "$(QUADRANT_THREADS)" $< flow/quadrant/pdn.tcl flow/common/libraries.tcl flow/quadrant/settings.tcl

$(QUADRANT)/3_pdn.odb: $(QUADRANT)/3_pdn.key
	BUILD_DIR=$(QUADRANT) $(QUADRANT_OPENROAD) -log $(QUADRANT)/3_pdn.log flow/quadrant/pdn.tcl

# placement, scan chains and repair
quadrant-place: $(QUADRANT)/4_place.odb

$(QUADRANT)/4_place.key: $(QUADRANT)/3_pdn.odb FORCE
	@$(STAGE_KEY) $@ -s "$(QUADRANT_THREADS)" $< flow/quadrant/place.tcl flow/common/scan_chains.tcl flow/common/stage_checks.tcl $(QUADRANT_COMMON_TCL) $(QUADRANT_SDC)

$(QUADRANT)/4_place.odb: $(QUADRANT)/4_place.key
	BUILD_DIR=$(QUADRANT) $(QUADRANT_OPENROAD) -log $(QUADRANT)/4_place.log flow/quadrant/place.tcl

# clock trees, then setup and hold repair against the built tree
quadrant-cts: $(QUADRANT)/5_cts.odb

$(QUADRANT)/5_cts.key: $(QUADRANT)/4_place.odb FORCE
	@$(STAGE_KEY) $@ -s "$(QUADRANT_THREADS)" $< flow/quadrant/cts.tcl flow/quadrant/spine.tcl flow/common/stage_checks.tcl flow/common/clock_insertion.tcl flow/common/hold_back.tcl $(QUADRANT_COMMON_TCL) $(QUADRANT_SDC)

$(QUADRANT)/5_cts.odb: $(QUADRANT)/5_cts.key
	BUILD_DIR=$(QUADRANT) $(QUADRANT_OPENROAD) -log $(QUADRANT)/5_cts.log flow/quadrant/cts.tcl

# Clock arrivals behind the clk pin and clock-pin edges at ss and tt, on the tree stage's estimates,
# or with TREE_STAGE=final on the finished quadrant's extracted wires that its views wrote.
TREE_STAGE ?= 5_cts

quadrant-tree-report: $(QUADRANT)/$(TREE_STAGE).odb
	for corner in slow typical; do \
		CORNER=$$corner STAGE=$(TREE_STAGE) BUILD_DIR=$(QUADRANT) $(QUADRANT_OPENROAD) -log $(QUADRANT)/$(TREE_STAGE)_tree_$$corner.log flow/quadrant/tree_report.tcl || exit 1; \
	done

# global route, repair against its parasitics, antenna repair
quadrant-grt: $(QUADRANT)/6_grt.odb

$(QUADRANT)/6_grt.key: $(QUADRANT)/5_cts.odb FORCE
	@$(STAGE_KEY) $@ -s "$(QUADRANT_THREADS)" $< flow/quadrant/global_route.tcl flow/quadrant/spine.tcl flow/common/stage_checks.tcl $(QUADRANT_COMMON_TCL) $(QUADRANT_SDC)

$(QUADRANT)/6_grt.odb: $(QUADRANT)/6_grt.key
	BUILD_DIR=$(QUADRANT) $(QUADRANT_OPENROAD) -log $(QUADRANT)/6_grt.log flow/quadrant/global_route.tcl

# detailed route, with a new antenna repair and route while any rule is broken
quadrant-route: $(QUADRANT)/7_route.odb

$(QUADRANT)/7_route.key: $(QUADRANT)/6_grt.odb FORCE
	@$(STAGE_KEY) $@ -s "$(QUADRANT_THREADS)" $< flow/quadrant/route.tcl flow/quadrant/spine.tcl flow/common/libraries.tcl flow/quadrant/settings.tcl

$(QUADRANT)/7_route.odb: $(QUADRANT)/7_route.key
	BUILD_DIR=$(QUADRANT) $(QUADRANT_OPENROAD) -log $(QUADRANT)/7_route.log flow/quadrant/route.tcl

# Parasitics of the routed quadrant, one session a corner, and a repair against them with the
# changed nets routed again. The date line of each SPEF is fixed, so that its content names the run.
quadrant-repair: $(QUADRANT)/7_repair.odb

$(QUADRANT)/7_extract.key: $(QUADRANT)/7_route.odb FORCE
	@$(STAGE_KEY) $@ -s "$(QUADRANT_THREADS)" $< flow/common/extract.tcl flow/common/libraries.tcl

$(QUADRANT)/7_route_slow.spef $(QUADRANT)/7_route_fast.spef &: $(QUADRANT)/7_extract.key
	for corner in slow fast; do \
		CORNER=$$corner DATABASE=$(QUADRANT)/7_route.odb SPEF=$(QUADRANT)/7_route_$$corner.spef.tmp \
			$(QUADRANT_OPENROAD) -log $(QUADRANT)/7_extract_$$corner.log flow/common/extract.tcl || exit 1; \
		sed -i 's/^\*DATE .*/*DATE "not recorded"/' $(QUADRANT)/7_route_$$corner.spef.tmp; \
		mv $(QUADRANT)/7_route_$$corner.spef.tmp $(QUADRANT)/7_route_$$corner.spef; \
	done

$(QUADRANT)/7_repair.key: $(QUADRANT)/7_route.odb $(QUADRANT)/7_route_slow.spef $(QUADRANT)/7_route_fast.spef FORCE
	@$(STAGE_KEY) $@ -s "$(QUADRANT_THREADS)" $(QUADRANT)/7_route.odb $(QUADRANT)/7_route_slow.spef $(QUADRANT)/7_route_fast.spef flow/quadrant/route_repair.tcl flow/quadrant/spine.tcl flow/common/stage_checks.tcl $(QUADRANT_COMMON_TCL) $(QUADRANT_SDC)

$(QUADRANT)/7_repair.odb: $(QUADRANT)/7_repair.key
	BUILD_DIR=$(QUADRANT) $(QUADRANT_OPENROAD) -log $(QUADRANT)/7_repair.log flow/quadrant/route_repair.tcl

# filler cells, and metal fill on met1 to met4 from a run-time copy of the platform's rules
QUADRANT_FILL_RULES := $(QUADRANT)/fill_rules.json

$(QUADRANT_FILL_RULES): $(FLOW_HOME)/platforms/sky130hd/fill.json
	python3 -c 'import json, sys; rules = json.load(open(sys.argv[1])); del rules["layers"]["met5"]; json.dump(rules, open(sys.argv[2], "w"), indent=2)' $< $@

quadrant-fill: $(QUADRANT)/8_fill.odb

$(QUADRANT)/8_fill.key: $(QUADRANT)/7_repair.odb $(QUADRANT_FILL_RULES) FORCE
	@$(STAGE_KEY) $@ -s "$(QUADRANT_THREADS)" $< $(QUADRANT_FILL_RULES) flow/quadrant/fill.tcl flow/common/libraries.tcl flow/quadrant/settings.tcl

$(QUADRANT)/8_fill.odb: $(QUADRANT)/8_fill.key
	FILL_RULES=$(QUADRANT_FILL_RULES) BUILD_DIR=$(QUADRANT) $(QUADRANT_OPENROAD) -log $(QUADRANT)/8_fill.log flow/quadrant/fill.tcl

# database, DEF and netlist of the finished quadrant, then its GDS with the kit's cell layouts
QUADRANT_PLATFORM := $(FLOW_HOME)/platforms/sky130hd
QUADRANT_FINAL := $(QUADRANT)/final.odb $(QUADRANT)/final.def $(QUADRANT)/final.v

quadrant-final: $(QUADRANT)/final.gds

$(QUADRANT)/final.key: $(QUADRANT)/8_fill.odb FORCE
	@$(STAGE_KEY) $@ -s "$(QUADRANT_THREADS)" $< flow/quadrant/final.tcl flow/common/libraries.tcl flow/quadrant/settings.tcl

$(QUADRANT_FINAL) &: $(QUADRANT)/final.key
	BUILD_DIR=$(QUADRANT) $(QUADRANT_OPENROAD) -log $(QUADRANT)/final.log flow/quadrant/final.tcl

# The GDS goes by a key on its inputs' content, since a fresh checkout dates every script after the
# build folder that a later session gets back, and a GDS written again would leave the quadrant's
# sign-off report behind it.
$(QUADRANT)/final_gds.key: $(QUADRANT)/final.def FORCE
	@$(STAGE_KEY) $@ $< flow/common/stream_gds.py

$(QUADRANT)/final.gds: $(QUADRANT)/final_gds.key
	$(PYTHON_EXE) flow/common/stream_gds.py --lyt $(QUADRANT_PLATFORM)/sky130hd.lyt --def $(QUADRANT)/final.def --top quadrant --out $@.tmp \
		--lef $(QUADRANT_PLATFORM)/lef/sky130_fd_sc_hd.tlef $(QUADRANT_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef \
		--gds $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds > $(QUADRANT)/final_gds.log
	mv $@.tmp $@

# Views for the top: LEF, and Liberty at the slow, typical and fast corners, one session each, with SPEF
# beside them when they come from the routed quadrant. They come from the routed database once it
# exists, else from the placed one.
QUADRANT_ABSTRACT_SOURCE ?= $(if $(wildcard $(QUADRANT)/final.odb),final,4_place)
QUADRANT_VIEWS := $(QUADRANT)/abstract/quadrant.lef $(QUADRANT)/abstract/quadrant_slow.lib \
	$(QUADRANT)/abstract/quadrant_typical.lib $(QUADRANT)/abstract/quadrant_fast.lib \
	$(QUADRANT)/abstract/quadrant_slow_insertion.txt $(QUADRANT)/abstract/quadrant_fast_insertion.txt
QUADRANT_ABSTRACT := ABSTRACT_SOURCE=$(QUADRANT_ABSTRACT_SOURCE) BUILD_DIR=$(QUADRANT) $(QUADRANT_OPENROAD)

quadrant-abstract: $(QUADRANT_VIEWS)

quadrant-views:
	$(MAKE) --no-print-directory quadrant-abstract QUADRANT_ABSTRACT_SOURCE=final

quadrant-abstract-placed:
	$(MAKE) --no-print-directory quadrant-abstract QUADRANT_ABSTRACT_SOURCE=4_place

$(QUADRANT)/abstract/abstract.key: $(QUADRANT)/$(QUADRANT_ABSTRACT_SOURCE).odb FORCE
	@$(STAGE_KEY) $@ -s "$(QUADRANT_THREADS) $(QUADRANT_ABSTRACT_SOURCE)" $< flow/quadrant/abstract.tcl $(QUADRANT_COMMON_TCL) $(QUADRANT_SDC)

$(QUADRANT)/abstract/quadrant.lef $(QUADRANT)/abstract/quadrant_slow.lib $(QUADRANT)/abstract/quadrant_slow_insertion.txt &: $(QUADRANT)/abstract/abstract.key
	CORNER=slow $(QUADRANT_ABSTRACT) -log $(QUADRANT)/abstract/slow.log flow/quadrant/abstract.tcl

$(QUADRANT)/abstract/quadrant_typical.lib $(QUADRANT)/abstract/quadrant_typical_insertion.txt &: $(QUADRANT)/abstract/abstract.key
	CORNER=typical $(QUADRANT_ABSTRACT) -log $(QUADRANT)/abstract/typical.log flow/quadrant/abstract.tcl

$(QUADRANT)/abstract/quadrant_fast.lib $(QUADRANT)/abstract/quadrant_fast_insertion.txt &: $(QUADRANT)/abstract/abstract.key
	CORNER=fast $(QUADRANT_ABSTRACT) -log $(QUADRANT)/abstract/fast.log flow/quadrant/abstract.tcl

# floorplan and scan targets of the placed quadrant
quadrant-check-floorplan: $(QUADRANT)/4_place.odb
	$(QUADRANT_OPENROAD) scripts/check_floorplan.tcl

# early sign-off of the placed quadrant
SIGNOFF ?= signoff

quadrant-early: $(QUADRANT)/4_place.odb
	$(SIGNOFF) run signoff/quadrant.toml --early $(QUADRANT)/4_place.odb

check-early: quadrant-early
check-floorplan: quadrant-check-floorplan

# Whole sign-off of the finished quadrant. RECORD=1 adds its figures to runs/signoff.csv.
quadrant-signoff: $(QUADRANT)/1_synth.v $(QUADRANT_FINAL) $(QUADRANT)/final.gds
	$(SIGNOFF) run signoff/quadrant.toml -j $(QUADRANT_THREADS) $(if $(RECORD),--record) --out build/signoff/quadrant_full
