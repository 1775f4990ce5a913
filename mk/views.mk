.PHONY: views views-check

# Hand-off views of both levels, written from the routed databases as they stand. The quadrant's
# LEF, Liberty and SPEF are those that its abstract stage wrote from its routed database.
VIEWS_QUADRANT ?= $(QUADRANT)
VIEWS_TOP ?= $(TOP)
VIEWS ?= build/views
VIEWS_WORK ?= build/checks/views_work
VIEWS_CORNERS := slow typical fast
VIEWS_MODES := func shift
VIEWS_OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
VIEWS_STA := sta -no_init -no_splash -exit -threads $(THREADS)
VIEWS_ABSTRACT = $(VIEWS_QUADRANT)/abstract
VIEWS_SRAM_GDS = $(SRAM_KIT)/gds/$(SRAM).gds

VIEWS_INPUTS = $(VIEWS_QUADRANT)/final.odb $(VIEWS_QUADRANT)/final.def $(VIEWS_QUADRANT)/final.gds $(VIEWS_TOP)/final.odb $(VIEWS_TOP)/final.def \
	$(VIEWS_TOP)/final.gds $(TOP_SRAM_LIB) $(VIEWS_SRAM_GDS)
VIEWS_QUADRANT_ABSTRACT = $(VIEWS_ABSTRACT)/quadrant.lef \
	$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_ABSTRACT)/quadrant_$(corner).lib $(VIEWS_ABSTRACT)/quadrant_$(corner).spef)

VIEWS_FILES = $(VIEWS)/quadrant.gds $(VIEWS)/hit_buffer.gds $(VIEWS)/quadrant.lef $(VIEWS)/hit_buffer.lef \
	$(VIEWS)/hit_buffer.v $(VIEWS)/hit_buffer_pg.v \
	$(foreach level,quadrant hit_buffer,$(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/$(level)_$(corner).lib $(VIEWS)/$(level)_$(corner).spef)) \
	$(foreach level,quadrant hit_buffer,$(foreach mode,$(VIEWS_MODES),$(VIEWS)/$(level)_$(mode).sdc)) \
	$(foreach mode,$(VIEWS_MODES),$(VIEWS)/quadrant_budgets_$(mode).sdc)

# memory and quadrant views, and the SPEF, of each corner for sessions on a level's database
VIEWS_TOP_MACROS = MACRO_LIBS_SLOW="$(TOP_SRAM_LIB) $(VIEWS)/quadrant_slow.lib" \
	MACRO_LIBS_TYPICAL="$(TOP_SRAM_LIB) $(VIEWS)/quadrant_typical.lib" MACRO_LIBS_FAST="$(TOP_SRAM_LIB) $(VIEWS)/quadrant_fast.lib"
VIEWS_QUADRANT_MACROS = MACRO_LIBS_SLOW= MACRO_LIBS_TYPICAL= MACRO_LIBS_FAST=
VIEWS_TOP_SPEF = SPEF_SLOW=$(VIEWS)/hit_buffer_slow.spef SPEF_TYPICAL=$(VIEWS)/hit_buffer_typical.spef SPEF_FAST=$(VIEWS)/hit_buffer_fast.spef
VIEWS_QUADRANT_SPEF = SPEF_SLOW=$(VIEWS)/quadrant_slow.spef SPEF_TYPICAL=$(VIEWS)/quadrant_typical.spef SPEF_FAST=$(VIEWS)/quadrant_fast.spef

# A step writes its output to a log of its own, whose end is shown when the step fails.
define views_step
echo "views: $(1)"; \
{ $(2); } > $(VIEWS_WORK)/$(1).log 2>&1 || { tail -n 5 $(VIEWS_WORK)/$(1).log; echo "views: $(1) failed, log in $(VIEWS_WORK)/$(1).log"; exit 1; }
endef

views:
	@echo "views: quadrant database $(VIEWS_QUADRANT)/final.odb, with its abstract views from $(VIEWS_ABSTRACT)"
	@echo "views: top database $(VIEWS_TOP)/final.odb"
	@missing=0; \
	for file in $(VIEWS_INPUTS) $(VIEWS_QUADRANT_ABSTRACT); do \
		if [ ! -f $$file ]; then echo "views: missing input $$file"; missing=1; fi; \
	done; \
	for file in $(VIEWS_QUADRANT_ABSTRACT); do \
		if [ -f $$file ] && [ $$file -ot $(VIEWS_QUADRANT)/final.odb ]; then \
			echo "views: $$file is older than $(VIEWS_QUADRANT)/final.odb, and the quadrant's views step writes it again"; missing=1; \
		fi; \
	done; \
	if [ $$missing -ne 0 ]; then echo "views: the flow's results are read as they stand, and make views never builds them"; exit 1; fi
	@mkdir -p $(VIEWS_WORK)

# The top's SPEF of each corner comes from its own rule. Its database is taken as it stands, so that
# this make extracts again only where the database is newer than the SPEF. Another top's SPEF is
# read as it stands, so it must be newer than its database.
ifeq ($(VIEWS_TOP),$(TOP))
	@$(call views_step,top_spef,$(MAKE) --no-print-directory -o $(TOP)/final.key $(foreach corner,$(VIEWS_CORNERS),$(TOP)/final_$(corner).spef))
else
	@for corner in $(VIEWS_CORNERS); do \
		spef=$(VIEWS_TOP)/final_$$corner.spef; \
		if [ ! -f $$spef ] || [ $$spef -ot $(VIEWS_TOP)/final.odb ]; then \
			echo "views: $$spef is missing or older than $(VIEWS_TOP)/final.odb"; exit 1; \
		fi; \
	done
endif
	@rm -rf $(VIEWS) && mkdir -p $(VIEWS)

# layouts, and the quadrant's abstract views
	cp $(VIEWS_QUADRANT)/final.gds $(VIEWS)/quadrant.gds
	cp $(VIEWS_TOP)/final.gds $(VIEWS)/hit_buffer.gds
	cp $(VIEWS_ABSTRACT)/quadrant.lef $(VIEWS)/quadrant.lef
	@for corner in $(VIEWS_CORNERS); do \
		echo "cp $(VIEWS_ABSTRACT)/quadrant_$$corner.lib $(VIEWS_ABSTRACT)/quadrant_$$corner.spef $(VIEWS_TOP)/final_$$corner.spef"; \
		cp $(VIEWS_ABSTRACT)/quadrant_$$corner.lib $(VIEWS)/quadrant_$$corner.lib && \
		cp $(VIEWS_ABSTRACT)/quadrant_$$corner.spef $(VIEWS)/quadrant_$$corner.spef && \
		cp $(VIEWS_TOP)/final_$$corner.spef $(VIEWS)/hit_buffer_$$corner.spef || exit 1; \
	done

# flat netlist, the quadrant module first, and the top's abstract
	@$(call views_step,quadrant_netlist,SETTINGS=flow/quadrant/settings.tcl DATABASE=$(VIEWS_QUADRANT)/final.odb \
		NETLIST=$(VIEWS_WORK)/quadrant.v NETLIST_PG=$(VIEWS_WORK)/quadrant_pg.v $(VIEWS_OPENROAD) scripts/views/netlist.tcl)
	@$(call views_step,top_netlist,SETTINGS=flow/hit_buffer/settings.tcl DATABASE=$(VIEWS_TOP)/final.odb LEF=$(VIEWS)/hit_buffer.lef \
		NETLIST=$(VIEWS_WORK)/hit_buffer.v NETLIST_PG=$(VIEWS_WORK)/hit_buffer_pg.v $(VIEWS_OPENROAD) scripts/views/netlist.tcl)
	cat $(VIEWS_WORK)/quadrant.v $(VIEWS_WORK)/hit_buffer.v > $(VIEWS)/hit_buffer.v
	cat $(VIEWS_WORK)/quadrant_pg.v $(VIEWS_WORK)/hit_buffer_pg.v > $(VIEWS)/hit_buffer_pg.v

# the top's Liberty, one corner a session, with the quadrant's of the same corner
	@for corner in $(VIEWS_CORNERS); do \
		$(call views_step,top_liberty_$$corner,CORNER=$$corner CELL=hit_buffer DATABASE=$(VIEWS_TOP)/final.odb SDC=constraints/hit_buffer_func.sdc \
			SPEF=$(VIEWS)/hit_buffer_$$corner.spef SRAM_LIB=$(TOP_SRAM_LIB) QUADRANT_LIB=$(VIEWS)/quadrant_$$corner.lib \
			LIBERTY=$(VIEWS)/hit_buffer_$$corner.lib $(VIEWS_OPENROAD) scripts/views/timing_model.tcl); \
	done

# constraints of each level and mode as timed, and the quadrant's port budgets from them
	@for mode in $(VIEWS_MODES); do \
		$(call views_step,quadrant_sdc_$$mode,DATABASE=$(VIEWS_QUADRANT)/final.odb SDC=constraints/quadrant_$$mode.sdc OUT=$(VIEWS)/quadrant_$$mode.sdc \
			$(VIEWS_QUADRANT_MACROS) $(VIEWS_QUADRANT_SPEF) $(VIEWS_OPENROAD) scripts/views/constraints.tcl); \
		$(call views_step,top_sdc_$$mode,DATABASE=$(VIEWS_TOP)/final.odb SDC=constraints/hit_buffer_$$mode.sdc OUT=$(VIEWS)/hit_buffer_$$mode.sdc \
			$(VIEWS_TOP_MACROS) $(VIEWS_TOP_SPEF) $(VIEWS_OPENROAD) scripts/views/constraints.tcl); \
		$(call views_step,quadrant_budgets_$$mode,python3 scripts/views/port_budgets.py write --sdc $(VIEWS)/quadrant_$$mode.sdc \
			--netlist $(VIEWS)/hit_buffer.v --module quadrant --mode $$mode --out $(VIEWS)/quadrant_budgets_$$mode.sdc); \
	done

	@$(MAKE) --no-print-directory views-check

# A check passes only with exit status 0, a PASS line and no FAIL line. One that stops without a
# verdict gets a FAIL line here, and the next check runs regardless.
define views_check
echo "views-check: $(1)"; \
{ $(2); } > $(VIEWS_WORK)/check_$(1).log 2>&1; code=$$?; \
grep -E '^(PASS|FAIL) ' $(VIEWS_WORK)/check_$(1).log >> $(VIEWS_WORK)/checks.tmp; \
if [ $$code -ne 0 ] || ! grep -q '^PASS ' $(VIEWS_WORK)/check_$(1).log || grep -q '^FAIL ' $(VIEWS_WORK)/check_$(1).log; then \
	status=1; \
	grep -q '^FAIL ' $(VIEWS_WORK)/check_$(1).log || echo "FAIL $(1) stopped with status $$code, see $(VIEWS_WORK)/check_$(1).log" >> $(VIEWS_WORK)/checks.tmp; \
fi
endef

# The views are read as they stand, so this target also judges a folder that was copied or changed.
views-check:
	@missing=0; \
	for file in $(VIEWS_FILES) $(VIEWS_QUADRANT)/final.def $(VIEWS_TOP)/final.def $(VIEWS_QUADRANT)/final.odb $(VIEWS_TOP)/final.odb $(TOP_SRAM_LIB) $(VIEWS_SRAM_GDS); do \
		if [ ! -f $$file ]; then echo "views-check: missing $$file"; missing=1; fi; \
	done; \
	if [ $$missing -ne 0 ]; then echo "views-check: make views writes the views from the routed databases"; exit 1; fi
	@mkdir -p $(VIEWS_WORK) && rm -f $(VIEWS_WORK)/checks.tmp
	@status=0; \
	$(call views_check,gds_quadrant,$(PYTHON_EXE) scripts/views/check_gds.py --gds $(VIEWS)/quadrant.gds --top quadrant --def $(VIEWS_QUADRANT)/final.def); \
	$(call views_check,gds_top,$(PYTHON_EXE) scripts/views/check_gds.py --gds $(VIEWS)/hit_buffer.gds --top hit_buffer --def $(VIEWS_TOP)/final.def \
		--placed quadrant=$(VIEWS)/quadrant.gds:4 $(SRAM)=$(VIEWS_SRAM_GDS):6); \
	$(call views_check,lef_quadrant,CELL=quadrant LEF=$(VIEWS)/quadrant.lef DEF=$(VIEWS_QUADRANT)/final.def NETLIST=$(VIEWS)/hit_buffer.v $(VIEWS_OPENROAD) scripts/views/check_lef.tcl); \
	$(call views_check,lef_top,CELL=hit_buffer LEF=$(VIEWS)/hit_buffer.lef DEF=$(VIEWS_TOP)/final.def NETLIST=$(VIEWS)/hit_buffer.v $(VIEWS_OPENROAD) scripts/views/check_lef.tcl); \
	$(call views_check,liberty_quadrant,CELL=quadrant NETLIST=$(VIEWS)/hit_buffer.v LIBERTY_SLOW=$(VIEWS)/quadrant_slow.lib \
		LIBERTY_TYPICAL=$(VIEWS)/quadrant_typical.lib LIBERTY_FAST=$(VIEWS)/quadrant_fast.lib $(VIEWS_STA) scripts/views/check_liberty.tcl); \
	$(call views_check,liberty_top,CELL=hit_buffer NETLIST=$(VIEWS)/hit_buffer.v LIBERTY_SLOW=$(VIEWS)/hit_buffer_slow.lib \
		LIBERTY_TYPICAL=$(VIEWS)/hit_buffer_typical.lib LIBERTY_FAST=$(VIEWS)/hit_buffer_fast.lib $(VIEWS_STA) scripts/views/check_liberty.tcl); \
	$(call views_check,netlist,NETLIST=$(VIEWS)/hit_buffer.v NETLIST_PG=$(VIEWS)/hit_buffer_pg.v TOP=hit_buffer PARTITION=quadrant \
		SRAM_LIB=$(TOP_SRAM_LIB) $(VIEWS_STA) scripts/views/check_netlist.tcl); \
	$(call views_check,spef_quadrant,CELL=quadrant DATABASE=$(VIEWS_QUADRANT)/final.odb $(VIEWS_QUADRANT_MACROS) $(VIEWS_QUADRANT_SPEF) \
		$(VIEWS_OPENROAD) scripts/views/check_spef.tcl); \
	$(call views_check,spef_top,CELL=hit_buffer DATABASE=$(VIEWS_TOP)/final.odb $(VIEWS_TOP_MACROS) $(VIEWS_TOP_SPEF) \
		$(VIEWS_OPENROAD) scripts/views/check_spef.tcl); \
	for mode in $(VIEWS_MODES); do \
		$(call views_check,sdc_quadrant_$$mode,DATABASE=$(VIEWS_QUADRANT)/final.odb $(VIEWS_QUADRANT_MACROS) SDC=$(VIEWS)/quadrant_$$mode.sdc \
			OUT=$(VIEWS_WORK)/quadrant_$$mode.sdc $(VIEWS_OPENROAD) scripts/views/constraints.tcl && \
			python3 scripts/views/port_budgets.py check --sdc $(VIEWS)/quadrant_$$mode.sdc --netlist $(VIEWS)/hit_buffer.v --module quadrant \
			--same $(VIEWS_WORK)/quadrant_$$mode.sdc); \
		$(call views_check,sdc_top_$$mode,DATABASE=$(VIEWS_TOP)/final.odb $(VIEWS_TOP_MACROS) SDC=$(VIEWS)/hit_buffer_$$mode.sdc \
			OUT=$(VIEWS_WORK)/hit_buffer_$$mode.sdc $(VIEWS_OPENROAD) scripts/views/constraints.tcl && \
			python3 scripts/views/port_budgets.py check --sdc $(VIEWS)/hit_buffer_$$mode.sdc --netlist $(VIEWS)/hit_buffer.v --module hit_buffer \
			--same $(VIEWS_WORK)/hit_buffer_$$mode.sdc); \
		$(call views_check,budgets_$$mode,DATABASE=$(VIEWS_QUADRANT)/final.odb $(VIEWS_QUADRANT_MACROS) SDC=$(VIEWS)/quadrant_budgets_$$mode.sdc \
			OUT=$(VIEWS_WORK)/quadrant_budgets_$$mode.sdc $(VIEWS_OPENROAD) scripts/views/constraints.tcl && \
			python3 scripts/views/port_budgets.py check --sdc $(VIEWS)/quadrant_$$mode.sdc --netlist $(VIEWS)/hit_buffer.v --module quadrant \
			--boundary $(VIEWS_WORK)/quadrant_budgets_$$mode.sdc --name quadrant_budgets_$$mode.sdc); \
	done; \
	mv $(VIEWS_WORK)/checks.tmp $(VIEWS)/checks.txt; \
	cat $(VIEWS)/checks.txt; \
	if [ $$status -ne 0 ]; then echo "views-check: a view failed its check or could not be judged"; fi; \
	exit $$status
