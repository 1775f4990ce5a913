.PHONY: flat-timing flat-timing-bad

# Both levels flat, from the views: the netlist in which the quadrant module serves all four
# instances, the top's SPEF, and the quadrant's SPEF at each instance. The views are read as they
# stand, so this target starts neither the flow nor make views.
FLAT_VIEWS ?= build/views
FLAT_NETLIST ?= $(FLAT_VIEWS)/hit_buffer.v
FLAT_TOP_SPEF_SLOW ?= $(FLAT_VIEWS)/hit_buffer_slow.spef
FLAT_TOP_SPEF_FAST ?= $(FLAT_VIEWS)/hit_buffer_fast.spef
FLAT_QUADRANT_SPEF_SLOW ?= $(FLAT_VIEWS)/quadrant_slow.spef
FLAT_QUADRANT_SPEF_FAST ?= $(FLAT_VIEWS)/quadrant_fast.spef
FLAT_SRAM_LIB ?= build/hit_buffer/views/sky130_sram_2kbyte_1rw1r_32x512_8.lib
FLAT_MODES ?= func shift
FLAT_TIMING_OUT ?= build/checks/flat_timing
FLAT_TIMING_BAD_SDC ?= tests/cases/flat_timing/hit_buffer_func_ring_hold.sdc
FLAT_TIMING_BAD_OUT ?= build/checks/flat_timing_bad

FLAT_INPUTS = $(FLAT_NETLIST) $(FLAT_TOP_SPEF_SLOW) $(FLAT_TOP_SPEF_FAST) $(FLAT_QUADRANT_SPEF_SLOW) \
	$(FLAT_QUADRANT_SPEF_FAST) $(FLAT_SRAM_LIB)
FLAT_RUNS = $(foreach mode,$(FLAT_MODES),$(mode)_slow $(mode)_fast)

define flat_timing_inputs
missing=0; \
for file in $(1); do \
	if [ ! -f $$file ]; then echo "$@: missing input $$file"; missing=1; fi; \
done; \
if [ $$missing -ne 0 ]; then echo "$@: make views writes the netlist and SPEF"; exit 1; fi
endef

# One session of mode $$mode at corner $$corner with the SDC $(1), summary, group rows and log in $(2).
define flat_timing_session
run=$(2)/$${mode}_$$corner; \
rm -f $$run.txt $$run.tsv; \
if [ $$corner = slow ]; then top_spef=$(FLAT_TOP_SPEF_SLOW); quadrant_spef=$(FLAT_QUADRANT_SPEF_SLOW); \
else top_spef=$(FLAT_TOP_SPEF_FAST); quadrant_spef=$(FLAT_QUADRANT_SPEF_FAST); fi; \
echo "$@: $$mode at $$corner, log in $$run.log"; \
FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_SDC=$(1) FLAT_SUMMARY=$$run.txt FLAT_GROUPS=$$run.tsv \
NETLIST=$(FLAT_NETLIST) TOP_SPEF=$$top_spef QUADRANT_SPEF=$$quadrant_spef SRAM_LIB=$(FLAT_SRAM_LIB) \
/usr/bin/time -f "%e s, %M kB" sta -no_init -no_splash -exit -threads $(THREADS) scripts/flat_timing.tcl > $$run.log 2>&1; \
code=$$?; \
tail -n 1 $$run.log; \
if [ -f $$run.txt ]; then cat $$run.txt; else echo "$@: $$mode at $$corner gave no summary"; code=1; fi
endef

# The group rows of every run side by side, and the groups with the least hold margin at ff. A
# missing run, a group missing from one run or a row that does not read fails the table.
define flat_timing_table
awk -F '\t' -v runs="$(FLAT_RUNS)" ' \
	BEGIN { count = split(runs, run, " ") } \
	FNR == 1 { file++ } \
	{ \
		number = "^-?[0-9]+\\.[0-9]+$$"; \
		if (NF != 6 || ($$2 != "-" && $$2 !~ number) || ($$4 != "-" && $$4 !~ number) || $$6 !~ /^(pass|FAIL|no path)$$/) { \
			print "flat-timing: unreadable row " FNR " of " FILENAME ": " $$0; bad = 1; next \
		} \
		if (file == 1) { order[++groups] = $$1; known[$$1] = 1 } \
		else if (!($$1 in known)) { print "flat-timing: group " $$1 " of " FILENAME " is not in the first run"; bad = 1 } \
		setup[$$1, file] = $$2; hold[$$1, file] = $$4; rows[file]++ \
	} \
	END { \
		if (file != count) { print "flat-timing: " file " group files for " count " runs"; exit 1 } \
		for (f = 1; f <= count; f++) if (rows[f] != groups) { print "flat-timing: run " run[f] " has " rows[f] " groups, the first " groups; bad = 1 } \
		if (bad) exit 1; \
		line = sprintf("%-36s", "worst slack, ns"); \
		for (f = 1; f <= count; f++) line = line sprintf(" %17s", run[f]); \
		print line; \
		line = sprintf("%-36s", "group"); \
		for (f = 1; f <= count; f++) line = line sprintf(" %8s %8s", "setup", "hold"); \
		print line; \
		for (g = 1; g <= groups; g++) { \
			line = sprintf("%-36s", order[g]); \
			least = ""; \
			for (f = 1; f <= count; f++) { \
				line = line sprintf(" %8s %8s", setup[order[g], f], hold[order[g], f]); \
				if (run[f] ~ /_fast$$/ && hold[order[g], f] != "-" && (least == "" || hold[order[g], f] + 0 < least + 0)) { least = hold[order[g], f]; where = run[f] } \
			} \
			print line; \
			if (least != "") fast[++margins] = sprintf("%8.3f  %-36s %s", least, order[g], where) \
		} \
		print ""; \
		print "least hold margin at ff, ns"; \
		sorter = "sort -g | head -n 8"; \
		for (m = 1; m <= margins; m++) print fast[m] | sorter; \
		close(sorter) \
	}' $(foreach run,$(FLAT_RUNS),$(FLAT_TIMING_OUT)/$(run).tsv)
endef

# one session for each mode and corner, every run reported before the target fails
flat-timing:
	@$(call flat_timing_inputs,$(FLAT_INPUTS))
	@mkdir -p $(FLAT_TIMING_OUT)
	@status=0; \
	for mode in $(FLAT_MODES); do \
		for corner in slow fast; do \
			$(call flat_timing_session,constraints/hit_buffer_$$mode.sdc,$(FLAT_TIMING_OUT)); \
			if [ $$code -ne 0 ]; then status=1; fi; \
		done; \
	done; \
	rm -f $(FLAT_TIMING_OUT)/groups.txt; \
	if $(flat_timing_table) > $(FLAT_TIMING_OUT)/groups.tmp 2>&1; then \
		mv $(FLAT_TIMING_OUT)/groups.tmp $(FLAT_TIMING_OUT)/groups.txt; echo; cat $(FLAT_TIMING_OUT)/groups.txt; \
	else cat $(FLAT_TIMING_OUT)/groups.tmp; status=1; fi; \
	if [ $$status -ne 0 ]; then echo "flat-timing: negative slack, or a run that could not be completed"; exit 1; fi

# The check on constraints that put every ring hop under hold. It passes only when the session fails
# on those groups alone, with every group timed and nothing else at fault.
flat-timing-bad:
	@$(call flat_timing_inputs,$(FLAT_INPUTS) $(FLAT_TIMING_BAD_SDC))
	@rm -rf $(FLAT_TIMING_BAD_OUT) && mkdir -p $(FLAT_TIMING_BAD_OUT)
	@mode=func; corner=fast; run=$(FLAT_TIMING_BAD_OUT)/$${mode}_$$corner; \
	$(call flat_timing_session,$(FLAT_TIMING_BAD_SDC),$(FLAT_TIMING_BAD_OUT)); \
	ring='^(control > u_quadrant_0|u_quadrant_0 > u_quadrant_1|u_quadrant_1 > u_quadrant_2|u_quadrant_2 > u_quadrant_3|u_quadrant_3 > control, ring return)\t'; \
	if [ $$code -ne 0 ] && [ -f $$run.tsv ] \
		&& grep -Eq '^flat timing func ff_n40C_1v95: FAIL, [1-9][0-9]* negative slacks, 0 sections not produced$$' $$run.txt \
		&& [ "$$(grep -Pc "$$ring" $$run.tsv)" -eq 5 ] \
		&& [ "$$(grep -P "$$ring" $$run.tsv | grep -Pc '\tFAIL$$')" -eq 5 ] \
		&& [ "$$(grep -Pc 'u_bank_\d' $$run.tsv)" -eq 48 ] \
		&& [ "$$(grep -P 'u_bank_\d' $$run.tsv | grep -Pc '\tpass$$')" -eq 48 ]; then \
		echo "flat-timing-bad: the five ring hops fail on hold and the 48 bank legs pass, as expected"; \
	else \
		echo "flat-timing-bad: the check did not fail on the ring hops alone"; exit 1; \
	fi
