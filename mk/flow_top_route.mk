.PHONY: top-global-route top-route top-repair top-fill top-final top-spef

# global route, repair against its parasitics, antenna repair
top-global-route: $(TOP)/5_grt.odb

$(TOP)/5_grt.key: $(TOP)/4_cts.odb FORCE
	@$(TOP_STAGE_KEY) $@ -s "$(THREADS)" $< flow/hit_buffer/global_route.tcl flow/hit_buffer/trunk_wires.tcl flow/hit_buffer/clock_slew.tcl flow/hit_buffer/clock_repair.tcl flow/common/constraints.tcl flow/common/stage_checks.tcl \
		flow/common/cells.tcl flow/common/parasitics.tcl $(TOP_COMMON_TCL) $(TOP_VIEWS) $(TOP_SDC) $(TOP_SDC_SOURCED)

$(TOP)/5_grt.odb: $(TOP)/5_grt.key
	$(TOP_OPENROAD) -log $(TOP)/5_grt.log flow/hit_buffer/global_route.tcl

# detailed route, with a new antenna repair and route while any rule is broken
top-route: $(TOP)/6_route.odb

$(TOP)/6_route.key: $(TOP)/5_grt.odb FORCE
	@$(TOP_STAGE_KEY) $@ -s "$(THREADS)" $< flow/hit_buffer/route.tcl flow/hit_buffer/trunk_wires.tcl $(TOP_COMMON_TCL)

$(TOP)/6_route.odb: $(TOP)/6_route.key
	$(TOP_OPENROAD) -log $(TOP)/6_route.log flow/hit_buffer/route.tcl

# Parasitics of the routed top, one session a corner, and a repair against them with the
# changed nets routed again. The date line of each SPEF is fixed, so that its content names the run.
top-repair: $(TOP)/6_repair.odb

$(TOP)/6_extract.key: $(TOP)/6_route.odb FORCE
	@$(TOP_STAGE_KEY) $@ -s "$(THREADS)" $< flow/common/extract.tcl flow/common/libraries.tcl

$(TOP)/6_route_slow.spef $(TOP)/6_route_fast.spef &: $(TOP)/6_extract.key
	for corner in slow fast; do \
		CORNER=$$corner DATABASE=$(TOP)/6_route.odb SPEF=$(TOP)/6_route_$$corner.spef.tmp \
			$(TOP_OPENROAD) -log $(TOP)/6_extract_$$corner.log flow/common/extract.tcl || exit 1; \
		sed -i 's/^\*DATE .*/*DATE "not recorded"/' $(TOP)/6_route_$$corner.spef.tmp; \
		mv $(TOP)/6_route_$$corner.spef.tmp $(TOP)/6_route_$$corner.spef; \
	done

$(TOP)/6_repair.key: $(TOP)/6_route.odb $(TOP)/6_route_slow.spef $(TOP)/6_route_fast.spef FORCE
	@$(TOP_STAGE_KEY) $@ -s "$(THREADS)" $(TOP)/6_route.odb $(TOP)/6_route_slow.spef $(TOP)/6_route_fast.spef flow/hit_buffer/route_repair.tcl flow/hit_buffer/clock_trim.tcl flow/common/partition_insertion.tcl flow/hit_buffer/trunk_wires.tcl flow/hit_buffer/clock_slew.tcl flow/hit_buffer/clock_repair.tcl \
		flow/common/constraints.tcl flow/common/stage_checks.tcl flow/common/cells.tcl flow/common/parasitics.tcl \
		$(TOP_COMMON_TCL) $(TOP_VIEWS) $(TOP_SDC) $(TOP_SDC_SOURCED)

$(TOP)/6_repair.odb: $(TOP)/6_repair.key
	$(TOP_OPENROAD) -log $(TOP)/6_repair.log flow/hit_buffer/route_repair.tcl

# filler cells, and metal fill on met1 to met5 from a run-time copy of the platform's rules
TOP_FILL_RULES := $(TOP)/fill_rules.json

$(TOP_FILL_RULES): $(FLOW_HOME)/platforms/sky130hd/fill.json
	cp $< $@

top-fill: $(TOP)/7_fill.odb

$(TOP)/7_fill.key: $(TOP)/6_repair.odb $(TOP_FILL_RULES) FORCE
	@$(TOP_STAGE_KEY) $@ -s "$(THREADS)" $< $(TOP_FILL_RULES) flow/hit_buffer/fill.tcl $(TOP_COMMON_TCL)

$(TOP)/7_fill.odb: $(TOP)/7_fill.key
	FILL_RULES=$(TOP_FILL_RULES) $(TOP_OPENROAD) -log $(TOP)/7_fill.log flow/hit_buffer/fill.tcl

# database, DEF and netlist of the finished top, then its GDS with the layouts of the cells, the
# memories and the routed quadrant
TOP_FINAL := $(TOP)/final.odb $(TOP)/final.def $(TOP)/final.v
TOP_PLATFORM := $(FLOW_HOME)/platforms/sky130hd

top-final: $(TOP)/final.gds

$(TOP)/final.key: $(TOP)/7_fill.odb FORCE
	@$(TOP_STAGE_KEY) $@ -s "$(THREADS)" $< flow/hit_buffer/final.tcl $(TOP_COMMON_TCL)

$(TOP_FINAL) &: $(TOP)/final.key
	$(TOP_OPENROAD) -log $(TOP)/final.log flow/hit_buffer/final.tcl

$(TOP)/final_gds.key: $(TOP)/final.def $(QUADRANT)/final.gds $(QUADRANT_LEF) $(TOP_SRAM_LEF) FORCE
	@$(TOP_STAGE_KEY) $@ $(TOP)/final.def $(QUADRANT)/final.gds $(QUADRANT_LEF) $(TOP_SRAM_LEF) flow/common/stream_gds.py

$(TOP)/final.gds: $(TOP)/final_gds.key
	$(PYTHON_EXE) flow/common/stream_gds.py --lyt $(TOP_PLATFORM)/sky130hd.lyt --def $(TOP)/final.def --top hit_buffer --out $@.tmp \
		--lef $(TOP_PLATFORM)/lef/sky130_fd_sc_hd.tlef $(TOP_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef $(TOP_SRAM_LEF) $(QUADRANT_LEF) \
		--gds $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
			$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds $(QUADRANT)/final.gds > $(TOP)/final_gds.log
	mv $@.tmp $@

# hand-off parasitics of the finished top, one session a corner
top-spef: $(TOP)/final_slow.spef $(TOP)/final_typical.spef $(TOP)/final_fast.spef

$(TOP)/final_%.spef: $(TOP)/final.odb flow/common/extract.tcl
	CORNER=$* DATABASE=$(TOP)/final.odb SPEF=$@.tmp $(TOP_OPENROAD) -log $(TOP)/final_extract_$*.log flow/common/extract.tcl
	sed -i 's/^\*DATE .*/*DATE "not recorded"/' $@.tmp
	mv $@.tmp $@
