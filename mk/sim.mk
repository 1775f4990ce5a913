SIM_DIR ?= build/sim
SIM_RTL_DIR ?= rtl
SIM_THREADS ?= 4
SIM_PERIOD_NS ?= 12.5
SIM_PROGRAM = $(SIM_DIR)/obj/hit_buffer_tb

# the design's own file list, so that the bench builds what sign-off builds, with SIM_RTL_DIR in
# place of rtl/
SIM_RTL = $(patsubst rtl/%,$(SIM_RTL_DIR)/%,$(shell python3 -c "import json; print(' '.join(json.load(open('designs/hit_buffer.json'))['files']))"))
SIM_BENCH := tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv tb/sky130_fd_sc_hd__sdlclkp_4.sv tb/hb_reference.sv tb/hit_buffer_tb.sv

# every run of the design's bench and of the extra bench, plusargs without the leading + and
# joined by commas
SIM_RUNS = $(shell python3 -c 'import json, tomllib; \
  design = json.load(open("designs/hit_buffer.json")); config = tomllib.load(open("signoff/quadrant.toml", "rb")); \
  runs = design["bench"]["plusargs"] + [run for bench in config.get("extra_bench", []) for run in bench["plusargs"]]; \
  print(" ".join(run.lstrip("+").replace(" +", ",") for run in runs))')

SIM_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique \
  --top-module hit_buffer_tb -j $(SIM_THREADS) -CFLAGS -O1

# A run passes when its last line is BENCH PASS and it printed no error. A run that hangs past
# SIM_RUN_SECONDS is stopped and gives no verdict, so it fails.
SIM_RUN_SECONDS ?= 600
SIM_JUDGE = last=$$(grep -v -E "^(FIGURE |- )" $$log | grep -v "^ *$$" | tail -n 1); \
  cpu=$$(sed -n "s/^- Verilator: cpu \([0-9.]*\) s.*/\1/p" $$log); \
  if [ "$$last" = "BENCH PASS" ] && ! grep -q -E "%Error|%Fatal|BENCH FAIL" $$log; then verdict=pass; else verdict=FAIL; fi

.PHONY: sim sim-build sim-power-up

sim-build: $(SIM_PROGRAM)

$(SIM_DIR)/sources.txt: FORCE
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' $(SIM_RTL) $(SIM_BENCH) | cmp -s - $@ || printf '%s\n' $(SIM_RTL) $(SIM_BENCH) > $@

# The probe reaches into the design, which sign-off's bench may not do, so only this build defines
# AGE_PROBE. Sign-off's builds keep every check at the ports.
$(SIM_PROGRAM): $(SIM_RTL) $(SIM_BENCH) $(SIM_DIR)/sources.txt mk/sim.mk
	@test -n "$(SIM_RTL)" || { echo "sim: no RTL files in $(SIM_RTL_DIR)"; exit 1; }
	@rm -rf $(SIM_DIR)/obj
	verilator $(SIM_FLAGS) -DAGE_PROBE --Mdir $(SIM_DIR)/obj -o hit_buffer_tb $(SIM_RTL) $(SIM_BENCH) > $(SIM_DIR)/build.log 2>&1 \
	  || { grep -m 5 '%Error' $(SIM_DIR)/build.log; exit 1; }

# every run once, from a start of zeros unless its plusargs say otherwise
sim: $(SIM_PROGRAM)
	@test -n "$(SIM_RUNS)" || { echo "sim: no bench runs found"; exit 1; }
	@rm -f $(SIM_DIR)/run.*.log $(SIM_DIR)/verdicts.txt
	@printf '%s\n' $(SIM_RUNS) | xargs -P $(SIM_THREADS) -I RUN sh -c \
	  'args=$$(echo "+RUN" | sed "s/,/ +/g"); log=$(SIM_DIR)/run.RUN.log; \
	   timeout $(SIM_RUN_SECONDS) $(SIM_PROGRAM) +verilator+seed+1 $$args +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	   $(SIM_JUDGE); \
	   if [ $$verdict = pass ]; then echo "pass RUN $${cpu:-?} s" >> $(SIM_DIR)/verdicts.txt; \
	   else echo "FAIL RUN $${cpu:-?} s: $$(grep -m 1 -E "ERROR|%Error|%Fatal" $$log)" >> $(SIM_DIR)/verdicts.txt; fi'
	@sort -k 2 $(SIM_DIR)/verdicts.txt
	@grep -h '^FIGURE lost_hits' $(SIM_DIR)/run.test=workload*.log || true
	@grep -h '^FIGURE greatest_age' $(SIM_DIR)/run.test=greatest_age*.log || { echo "sim: greatest_age printed no figure"; exit 1; }
	@for figure in greatest_age marker_age marker_to_trailer marker_port_to_trailer; do \
	  grep -H "^FIGURE $$figure " $(SIM_DIR)/run.*.log | sort -n -k 3 | tail -n 1 | \
	  sed "s|^$(SIM_DIR)/run\.\(.*\)\.log:FIGURE \([a-z_]*\) \(.*\)|\2 \3 at most, in \1|"; \
	done
	@test $$(wc -l < $(SIM_DIR)/verdicts.txt) -eq $(words $(SIM_RUNS)) || { echo "sim: a run gave no verdict"; exit 1; }
	@! grep -q '^FAIL' $(SIM_DIR)/verdicts.txt

# Power-up from SIM_POWER_UP_STARTS random start states in each order of the two resets. A start
# state is the run's seed, which also moves the ring clock and the reset times.
SIM_POWER_UP_DIR ?= build/sim_power_up
SIM_POWER_UP_STARTS ?= 200
SIM_POWER_UP_ORDERS := main together main_first ring_first

sim-power-up: $(SIM_PROGRAM)
	@rm -rf $(SIM_POWER_UP_DIR) && mkdir -p $(SIM_POWER_UP_DIR)
	@for order in $(SIM_POWER_UP_ORDERS); do \
	  seq 1 $(SIM_POWER_UP_STARTS) | sed "s/^/$$order /"; \
	done | xargs -P $(SIM_THREADS) -L 1 sh -c \
	  'log=$(SIM_POWER_UP_DIR)/run.$$0.$$1.log; \
	   timeout $(SIM_RUN_SECONDS) $(SIM_PROGRAM) +verilator+rand+reset+2 +verilator+seed+$$1 +test=power_up +order=$$0 +seed=$$1 \
	     +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	   $(SIM_JUDGE); \
	   if grep -q "latency after power-up" $$log; then wrong=wrong_latency; else wrong=; fi; \
	   echo "$$verdict $$0 $$1 $$wrong $$(grep -m 1 -E "ERROR|%Error|%Fatal" $$log)" >> $(SIM_POWER_UP_DIR)/verdicts.txt'
	@for order in $(SIM_POWER_UP_ORDERS); do \
	  printf '%-11s %4d start states, %4d pass, %4d fail, %4d with a wrong latency\n' $$order \
	    $$(grep -c " $$order " $(SIM_POWER_UP_DIR)/verdicts.txt) $$(grep -c "^pass $$order " $(SIM_POWER_UP_DIR)/verdicts.txt) \
	    $$(grep -c "^FAIL $$order " $(SIM_POWER_UP_DIR)/verdicts.txt) $$(grep " $$order " $(SIM_POWER_UP_DIR)/verdicts.txt | grep -c wrong_latency); \
	done
	@grep '^FAIL' $(SIM_POWER_UP_DIR)/verdicts.txt | sort -k 2,2 -k 3n | head -n 20 || true
	@test $$(wc -l < $(SIM_POWER_UP_DIR)/verdicts.txt) -eq $$(( $(words $(SIM_POWER_UP_ORDERS)) * $(SIM_POWER_UP_STARTS) )) \
	  || { echo "sim-power-up: a run gave no verdict"; exit 1; }
	@! grep -q '^FAIL' $(SIM_POWER_UP_DIR)/verdicts.txt
