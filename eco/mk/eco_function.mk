# function group of the release 1.2 ECO, on the patched copy under build/eco/src

ECO_CONFIG := signoff/hit_buffer_eco.toml
ECO_SIM_DIR := build/eco/sim
ECO_SIM_PROGRAM := $(ECO_SIM_DIR)/obj/hit_buffer_tb

# Sign-off allows a design twelve bench runs, and release 1.1's twelve fill them, so the runs
# added for release 1.2 are an [[extra_bench]] of the ECO's configuration. Coverage and mutants
# count them, but the bench check does not run them, so eco-sim runs them from the same list.
ECO_SIM_RUNS = $(shell python3 -c 'import tomllib; config = tomllib.load(open("$(ECO_CONFIG)", "rb")); \
  print(" ".join(run.lstrip("+").replace(" +", ",") for bench in config.get("extra_bench", []) for run in bench["plusargs"]))')

ECO_SIM_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('$(ECO_DESIGN)'))['files']))")
ECO_SIM_BENCH = $(ECO_SRC)/tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv $(ECO_SRC)/tb/sky130_fd_sc_hd__sdlclkp_4.sv \
  $(ECO_SRC)/tb/hb_reference.sv $(ECO_SRC)/tb/hit_buffer_tb.sv

.PHONY: check-eco-function eco-function eco-sim

# CI's part
check-eco-function: eco-source
	$(SIGNOFF) run $(ECO_CONFIG) -j $(THREADS) --only lock,design,bench --out build/signoff/eco_ci
	$(MAKE) --no-print-directory eco-sim

# the whole function group, coverage and mutants with the extra runs
eco-function: eco-source
	$(SIGNOFF) run $(ECO_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/eco_function

# the extra runs on the patched RTL, judged as make sim judges a run
eco-sim:
	@test -n "$(ECO_SIM_RUNS)" || { echo "eco-sim: $(ECO_CONFIG) lists no extra bench runs"; exit 1; }
	@test -d $(ECO_SRC)/rtl || { echo "eco-sim: $(ECO_SRC) is missing, run make eco-source"; exit 1; }
	@rm -rf $(ECO_SIM_DIR) && mkdir -p $(ECO_SIM_DIR)
	verilator $(SIM_FLAGS) --Mdir $(ECO_SIM_DIR)/obj -o hit_buffer_tb $(ECO_SIM_RTL) $(ECO_SIM_BENCH) > $(ECO_SIM_DIR)/build.log 2>&1 \
	  || { grep -m 5 '%Error' $(ECO_SIM_DIR)/build.log; exit 1; }
	@printf '%s\n' $(ECO_SIM_RUNS) | xargs -P $(SIM_THREADS) -I RUN sh -c \
	  'args=$$(echo "+RUN" | sed "s/,/ +/g"); \
	   $(ECO_SIM_PROGRAM) +verilator+seed+1 $$args +period_ns=$(SIM_PERIOD_NS) > $(ECO_SIM_DIR)/run.RUN.log 2>&1; \
	   last=$$(grep -v -E "^(FIGURE |- )" $(ECO_SIM_DIR)/run.RUN.log | grep -v "^ *$$" | tail -n 1); \
	   cpu=$$(sed -n "s/^- Verilator: cpu \([0-9.]*\) s.*/\1/p" $(ECO_SIM_DIR)/run.RUN.log); \
	   if [ "$$last" = "BENCH PASS" ] && ! grep -q -E "%Error|%Fatal|BENCH FAIL" $(ECO_SIM_DIR)/run.RUN.log; \
	   then echo "pass RUN $${cpu:-?} s" >> $(ECO_SIM_DIR)/verdicts.txt; \
	   else echo "FAIL RUN $${cpu:-?} s: $$(grep -m 1 -E "ERROR|%Error|%Fatal" $(ECO_SIM_DIR)/run.RUN.log)" >> $(ECO_SIM_DIR)/verdicts.txt; fi'
	@sort -k 2 $(ECO_SIM_DIR)/verdicts.txt
	@test $$(wc -l < $(ECO_SIM_DIR)/verdicts.txt) -eq $(words $(ECO_SIM_RUNS)) || { echo "eco-sim: a run gave no verdict"; exit 1; }
	@! grep -q '^FAIL' $(ECO_SIM_DIR)/verdicts.txt
