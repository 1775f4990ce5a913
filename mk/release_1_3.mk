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
