# Release 1.3, the arbiter's oldest crossing after an overload, as a functional ECO on release 1.1's
# routed quadrant. Its sources are a copy of rtl/, tb/ and model/ with release 1.2's patches and then
# those of eco/release_1_3 applied, so that the bench keeps release 1.2's event number.

ECO2_SRC := build/eco2/src
ECO2_PATCHES := $(sort $(wildcard eco/*.patch)) $(sort $(wildcard eco/release_1_3/*.patch))
QUADRANT_ECO_DESIGN := designs/quadrant_eco.json
ECO2_DESIGN := designs/hit_buffer_eco2.json

.PHONY: eco2-source

# written afresh and synchronised by content, as eco-source does; both design descriptions must
# list release 1.1's designs with their files taken from the copy
eco2-source:
	@rm -rf $(ECO2_SRC).tmp && mkdir -p $(ECO2_SRC).tmp
	@cp -r rtl tb model $(ECO2_SRC).tmp/
	@for patch in $(ECO2_PATCHES); do \
		echo "eco2-source: $$patch"; \
		patch -p1 -s --no-backup-if-mismatch -d $(ECO2_SRC).tmp < $$patch || { echo "eco2-source: $$patch does not apply"; exit 1; }; \
	done
	@find $(ECO2_SRC).tmp -name '*.orig' -o -name '*.rej' | grep -q . && { echo "eco2-source: a patch left .orig or .rej files"; exit 1; } || true
	@for pair in quadrant:$(QUADRANT_ECO_DESIGN) hit_buffer:$(ECO2_DESIGN); do \
		python3 -c 'import json, sys; \
			old = json.load(open("designs/" + sys.argv[1] + ".json")); new = json.load(open(sys.argv[2])); p = "$(ECO2_SRC)/"; \
			old["files"] = [p + f for f in old["files"]]; old["bench"]["files"] = [p + f for f in old["bench"]["files"]]; old["model"] = p + old["model"]; \
			new["bench"]["plusargs"] = [a for a in new["bench"]["plusargs"] if a in old["bench"]["plusargs"]]; new["bench"]["seconds"] = old["bench"]["seconds"]; \
			sys.exit(0 if old == new else sys.argv[2] + " differs from release 1.1 in more than its paths and its bench runs")' $${pair%%:*} $${pair#*:} || exit 1; \
	done
	@mkdir -p $(ECO2_SRC)
	@rsync -rc --delete $(ECO2_SRC).tmp/ $(ECO2_SRC)/
	@rm -rf $(ECO2_SRC).tmp
	@echo "eco2-source: $(ECO2_SRC) holds rtl, tb and model with $(words $(ECO2_PATCHES)) patches"

# The patched quadrant, synthesized with release 1.1's script and settings. Its netlist is the one
# that sign-off's equivalence check holds the quadrant ECO to.
QUADRANT_ECO := build/quadrant_eco
QUADRANT_ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(QUADRANT_ECO_DESIGN)"))["files"]))')
QUADRANT_ECO_ORFS_RESULTS := $(QUADRANT_ECO)/orfs/results/sky130hd/quadrant/base
QUADRANT_ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/quadrant/config.mk \
	WORK_HOME=$(CURDIR)/$(QUADRANT_ECO)/orfs FLOW_VARIANT=base \
	NUM_CORES=$(QUADRANT_THREADS) QUADRANT_RTL="$(QUADRANT_ECO_RTL)"

.PHONY: quadrant-eco-synth

quadrant-eco-synth: $(QUADRANT_ECO)/1_synth.v

$(QUADRANT_ECO)/1_synth.key: eco2-source FORCE
	@$(STAGE_KEY) $@ -s "$(QUADRANT_THREADS)" $(QUADRANT_ECO_RTL) flow/quadrant/config.mk

$(QUADRANT_ECO)/1_synth.v: $(QUADRANT_ECO)/1_synth.key
	$(QUADRANT_ECO_ORFS) clean_synth
	$(QUADRANT_ECO_ORFS) synth
	cp $(QUADRANT_ECO_ORFS_RESULTS)/1_2_yosys.v $@
	cp $(QUADRANT_ECO)/orfs/reports/sky130hd/quadrant/base/synth_stat.txt $(QUADRANT_ECO)/1_synth_stat.txt

# The ECO stage edits release 1.1's routed quadrant after its route repair, with that build's
# extracted wires, and writes its database under the route repair's name, so that the release's
# fill, final and view scripts serve it unchanged. Its net choices are made for that database
# alone, which must be the file whose digest eco/release_1_3/start_database.sha256 holds.
QUADRANT_ECO_START := $(QUADRANT)/7_repair.odb
QUADRANT_ECO_START_SPEF := $(QUADRANT)/abstract/quadrant_slow.spef $(QUADRANT)/abstract/quadrant_fast.spef
QUADRANT_ECO_OPENROAD := BUILD_DIR=$(QUADRANT_ECO) $(QUADRANT_OPENROAD)

.PHONY: quadrant-eco-stage quadrant-eco-fill quadrant-eco-final quadrant-eco-views quadrant-eco-signoff

quadrant-eco-stage: $(QUADRANT_ECO)/7_repair.odb

$(QUADRANT_ECO)/7_repair.key: $(QUADRANT_ECO_START) $(QUADRANT_ECO_START_SPEF) FORCE
	@test "$$(sha256sum < $(QUADRANT_ECO_START) | cut -d' ' -f1)" = "$$(cat eco/release_1_3/start_database.sha256)" \
		|| { echo "quadrant-eco-stage: $(QUADRANT_ECO_START) is not release 1.1's route repair output"; exit 1; }
	@$(STAGE_KEY) $@ -s "$(QUADRANT_THREADS)" $(QUADRANT_ECO_START) $(QUADRANT_ECO_START_SPEF) flow/quadrant_eco/eco.tcl \
		flow/quadrant/spine.tcl flow/common/stage_checks.tcl $(QUADRANT_COMMON_TCL) $(QUADRANT_SDC)

$(QUADRANT_ECO)/7_repair.odb: $(QUADRANT_ECO)/7_repair.key
	START_DATABASE=$(QUADRANT_ECO_START) START_SPEF_SLOW=$(QUADRANT)/abstract/quadrant_slow.spef \
		START_SPEF_FAST=$(QUADRANT)/abstract/quadrant_fast.spef $(QUADRANT_ECO_OPENROAD) -log $(QUADRANT_ECO)/7_eco.log flow/quadrant_eco/eco.tcl

# filler cells and metal fill, then the patched quadrant's database, DEF, netlist and GDS, by the
# release's scripts
quadrant-eco-fill: $(QUADRANT_ECO)/8_fill.odb

$(QUADRANT_ECO)/8_fill.key: $(QUADRANT_ECO)/7_repair.odb $(QUADRANT_FILL_RULES) FORCE
	@$(STAGE_KEY) $@ -s "$(QUADRANT_THREADS)" $< $(QUADRANT_FILL_RULES) flow/quadrant/fill.tcl flow/common/libraries.tcl flow/quadrant/settings.tcl

$(QUADRANT_ECO)/8_fill.odb: $(QUADRANT_ECO)/8_fill.key
	FILL_RULES=$(QUADRANT_FILL_RULES) $(QUADRANT_ECO_OPENROAD) -log $(QUADRANT_ECO)/8_fill.log flow/quadrant/fill.tcl

QUADRANT_ECO_FINAL := $(QUADRANT_ECO)/final.odb $(QUADRANT_ECO)/final.def $(QUADRANT_ECO)/final.v

quadrant-eco-final: $(QUADRANT_ECO)/final.gds $(QUADRANT_ECO)/1_synth.v

$(QUADRANT_ECO)/final.key: $(QUADRANT_ECO)/8_fill.odb FORCE
	@$(STAGE_KEY) $@ -s "$(QUADRANT_THREADS)" $< flow/quadrant/final.tcl flow/common/libraries.tcl flow/quadrant/settings.tcl

$(QUADRANT_ECO_FINAL) &: $(QUADRANT_ECO)/final.key
	$(QUADRANT_ECO_OPENROAD) -log $(QUADRANT_ECO)/final.log flow/quadrant/final.tcl

$(QUADRANT_ECO)/final_gds.key: $(QUADRANT_ECO)/final.def FORCE
	@$(STAGE_KEY) $@ $< flow/common/stream_gds.py

$(QUADRANT_ECO)/final.gds: $(QUADRANT_ECO)/final_gds.key
	$(PYTHON_EXE) flow/common/stream_gds.py --lyt $(QUADRANT_PLATFORM)/sky130hd.lyt --def $(QUADRANT_ECO)/final.def --top quadrant --out $@.tmp \
		--lef $(QUADRANT_PLATFORM)/lef/sky130_fd_sc_hd.tlef $(QUADRANT_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef \
		--gds $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds > $(QUADRANT_ECO)/final_gds.log
	mv $@.tmp $@

# LEF, and Liberty with SPEF at the slow, typical and fast corners, one session each, from the
# finished patched quadrant
QUADRANT_ECO_VIEWS := $(QUADRANT_ECO)/abstract/quadrant.lef $(QUADRANT_ECO)/abstract/quadrant_slow.lib \
	$(QUADRANT_ECO)/abstract/quadrant_typical.lib $(QUADRANT_ECO)/abstract/quadrant_fast.lib
QUADRANT_ECO_ABSTRACT := ABSTRACT_SOURCE=final $(QUADRANT_ECO_OPENROAD)

quadrant-eco-views: $(QUADRANT_ECO_VIEWS)

$(QUADRANT_ECO)/abstract/abstract.key: $(QUADRANT_ECO)/final.odb FORCE
	@$(STAGE_KEY) $@ -s "$(QUADRANT_THREADS) final" $< flow/quadrant/abstract.tcl $(QUADRANT_COMMON_TCL) $(QUADRANT_SDC)

$(QUADRANT_ECO)/abstract/quadrant.lef $(QUADRANT_ECO)/abstract/quadrant_slow.lib &: $(QUADRANT_ECO)/abstract/abstract.key
	CORNER=slow $(QUADRANT_ECO_ABSTRACT) -log $(QUADRANT_ECO)/abstract/slow.log flow/quadrant/abstract.tcl

$(QUADRANT_ECO)/abstract/quadrant_typical.lib: $(QUADRANT_ECO)/abstract/abstract.key
	CORNER=typical $(QUADRANT_ECO_ABSTRACT) -log $(QUADRANT_ECO)/abstract/typical.log flow/quadrant/abstract.tcl

$(QUADRANT_ECO)/abstract/quadrant_fast.lib: $(QUADRANT_ECO)/abstract/abstract.key
	CORNER=fast $(QUADRANT_ECO_ABSTRACT) -log $(QUADRANT_ECO)/abstract/fast.log flow/quadrant/abstract.tcl

# sign-off of the patched quadrant, against its start and the patched RTL's synthesis
quadrant-eco-signoff: $(QUADRANT_ECO)/1_synth.v $(QUADRANT_ECO_FINAL) $(QUADRANT_ECO)/final.gds
	$(SIGNOFF) run signoff/quadrant_eco.toml -j $(QUADRANT_THREADS) $(if $(RECORD),--record) --out build/signoff/quadrant_eco_full

# the patched quadrant with the ECO's cells marked, runs/quadrant_eco.png
.PHONY: quadrant-eco-picture

quadrant-eco-picture:
	@test -f $(QUADRANT_ECO)/7_repair.odb || { echo "quadrant-eco-picture: no ECO database at $(QUADRANT_ECO)/7_repair.odb"; exit 1; }
	DATABASE=$(QUADRANT_ECO)/7_repair.odb BOXES=$(QUADRANT_ECO)/picture.txt openroad -no_init -no_splash -exit -threads 1 flow/quadrant_eco/picture.tcl
	klayout -zz -r flow/quadrant_eco/picture.py -rd boxes=$(QUADRANT_ECO)/picture.txt -rd image=runs/quadrant_eco.png -rd width=900

# function group of release 1.3, on the patched copy under build/eco2/src

QUADRANT_ECO_CONFIG := signoff/quadrant_eco.toml
ECO2_CONFIG := signoff/hit_buffer_eco2.toml
ECO2_SIM_DIR ?= build/eco2/sim
ECO2_SIM_RTL_DIR ?= $(ECO2_SRC)/rtl
ECO2_SIM_PROGRAM = $(ECO2_SIM_DIR)/obj/hit_buffer_tb

# Every run of the partition's design and extra bench, built with AGE_PROBE so that the bench
# checks the matcher age and the oldest crossing inside each quadrant at every edge. Sign-off's
# builds leave the probe out, because a bench there may not reach into the design. Setting
# ECO2_SIM_RTL_DIR=build/eco/src/rtl runs the same bench on release 1.1's arbiter.
ECO2_SIM_RUNS = $(shell python3 -c 'import json, tomllib; \
  design = json.load(open("$(QUADRANT_ECO_DESIGN)")); config = tomllib.load(open("$(QUADRANT_ECO_CONFIG)", "rb")); \
  runs = design["bench"]["plusargs"] + [run for bench in config.get("extra_bench", []) for run in bench["plusargs"]]; \
  print(" ".join(run.lstrip("+").replace(" +", ",") for run in runs))')

ECO2_SIM_RTL = $(patsubst $(ECO2_SRC)/rtl/%,$(ECO2_SIM_RTL_DIR)/%,$(shell python3 -c "import json; print(' '.join(json.load(open('$(ECO2_DESIGN)'))['files']))"))
ECO2_SIM_BENCH = $(ECO2_SRC)/tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv $(ECO2_SRC)/tb/sky130_fd_sc_hd__sdlclkp_4.sv \
  $(ECO2_SRC)/tb/hb_reference.sv $(ECO2_SRC)/tb/hit_buffer_tb.sv

.PHONY: check-eco2-function eco2-function eco2-sim

# CI's part
check-eco2-function: eco2-source
	$(SIGNOFF) run $(QUADRANT_ECO_CONFIG) -j $(THREADS) --only lock,design,bench --out build/signoff/quadrant_eco_ci
	$(SIGNOFF) run $(ECO2_CONFIG) -j $(THREADS) --only lock,design,bench --out build/signoff/hit_buffer_eco2_ci
	$(MAKE) --no-print-directory eco2-sim

# the whole function group of both configurations, one after the other
eco2-function: eco2-source
	$(SIGNOFF) run $(QUADRANT_ECO_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/quadrant_eco_function
	$(SIGNOFF) run $(ECO2_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/hit_buffer_eco2_function

# every run with the probe, judged as make sim judges a run
eco2-sim:
	@test -n "$(ECO2_SIM_RUNS)" || { echo "eco2-sim: no bench runs found"; exit 1; }
	@test -d $(ECO2_SRC)/tb && test -d $(ECO2_SIM_RTL_DIR) || { echo "eco2-sim: $(ECO2_SRC) or $(ECO2_SIM_RTL_DIR) is missing, run make eco2-source"; exit 1; }
	@rm -rf $(ECO2_SIM_DIR) && mkdir -p $(ECO2_SIM_DIR)
	verilator $(SIM_FLAGS) -DAGE_PROBE --Mdir $(ECO2_SIM_DIR)/obj -o hit_buffer_tb $(ECO2_SIM_RTL) $(ECO2_SIM_BENCH) > $(ECO2_SIM_DIR)/build.log 2>&1 \
	  || { grep -m 5 '%Error' $(ECO2_SIM_DIR)/build.log; exit 1; }
	@printf '%s\n' $(ECO2_SIM_RUNS) | xargs -P $(SIM_THREADS) -I RUN sh -c \
	  'args=$$(echo "+RUN" | sed "s/,/ +/g"); \
	   $(ECO2_SIM_PROGRAM) +verilator+seed+1 $$args +period_ns=$(SIM_PERIOD_NS) > $(ECO2_SIM_DIR)/run.RUN.log 2>&1; \
	   last=$$(grep -v -E "^(FIGURE |- )" $(ECO2_SIM_DIR)/run.RUN.log | grep -v "^ *$$" | tail -n 1); \
	   cpu=$$(sed -n "s/^- Verilator: cpu \([0-9.]*\) s.*/\1/p" $(ECO2_SIM_DIR)/run.RUN.log); \
	   if [ "$$last" = "BENCH PASS" ] && ! grep -q -E "%Error|%Fatal|BENCH FAIL" $(ECO2_SIM_DIR)/run.RUN.log; \
	   then echo "pass RUN $${cpu:-?} s" >> $(ECO2_SIM_DIR)/verdicts.txt; \
	   else echo "FAIL RUN $${cpu:-?} s: $$(grep -m 1 -E "ERROR|%Error|%Fatal" $(ECO2_SIM_DIR)/run.RUN.log)" >> $(ECO2_SIM_DIR)/verdicts.txt; fi'
	@sort -k 2 $(ECO2_SIM_DIR)/verdicts.txt
	@grep -h '^FIGURE greatest_age' $(ECO2_SIM_DIR)/run.test=greatest_age*.log || { echo "eco2-sim: greatest_age printed no figure"; exit 1; }
	@test $$(wc -l < $(ECO2_SIM_DIR)/verdicts.txt) -eq $(words $(ECO2_SIM_RUNS)) || { echo "eco2-sim: a run gave no verdict"; exit 1; }
	@! grep -q '^FAIL' $(ECO2_SIM_DIR)/verdicts.txt
