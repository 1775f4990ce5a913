SHELL := /bin/bash
.DEFAULT_GOAL := help

# thread count of every flow run, pinned so that runs repeat exactly
THREADS ?= 4
export THREADS

SIGNOFF ?= signoff

-include $(sort $(wildcard mk/*.mk))

.PHONY: help test check-function check-early check-floorplan top-early signoff top-signoff

help:
	@echo "make test      function checks, quadrant flow to global placement, early sign-off, floorplan checks"
	@echo "make sim       every bench run on the RTL"
	@echo "make model     protocol models (rumur, outside CI)"
	@echo "make signoff   every level from a clean checkout to GDS, then sign-off"

# function group at both levels
check-function:
	$(SIGNOFF) run signoff/quadrant.toml --only lock,design,bench,coverage,mutants
	$(SIGNOFF) run signoff/hit_buffer.toml --only lock,design,bench,coverage,mutants

# the top's constraints on its synthesized netlist, with the placed quadrant's views
top-early: top-synth quadrant-abstract $(QUADRANT_LEF)
	$(SIGNOFF) run signoff/hit_buffer.toml --early build/hit_buffer/1_synth.v

check-early: top-early

# CI: function of both levels, every bench run with the age probe, the power-up sweep and the ring
# node's reset bench, the quadrant through placement with its own stage checks, early sign-off of
# both levels, both placed levels held to their floorplan and scan targets, the four-state check
test: check-function sim sim-power-up sim-ring-reset quadrant-place check-early check-floorplan xcheck

# whole sign-off of the finished top, with the routed quadrant's views
top-signoff:
	$(SIGNOFF) run signoff/hit_buffer.toml -j $(THREADS) $(if $(RECORD),--record) --out build/signoff/hit_buffer_full

# Every level to GDS, then sign-off of both levels and the project's own checks. The quadrant is
# finished in a make of its own, so that the top's views are written from its routed database. Its
# sign-off and checks run beside the top's build, and the top's sign-off beside the top's checks. The
# targets read both sign-off reports, so they run last. Every check runs before the target fails.
# Each step's log in build/signoff/logs ends with its run time and the peak resident memory of its
# largest process, and memory.txt collects those lines.
SIGNOFF_LOGS := build/signoff/logs

signoff:
	$(MAKE) --no-print-directory quadrant-final
	$(MAKE) --no-print-directory quadrant-views
	@mkdir -p $(SIGNOFF_LOGS); \
	run() { for target in "$$@"; do \
		echo "signoff: $$target started $$(date +%T)"; \
		if /usr/bin/time -f "%e s, %M kB" -o $(SIGNOFF_LOGS)/$$target.time \
			$(MAKE) --no-print-directory $$target > $(SIGNOFF_LOGS)/$$target.log 2>&1; then result=passed; \
		else result=failed; touch $(SIGNOFF_LOGS)/failed; fi; \
		usage=$$(tail -n 1 $(SIGNOFF_LOGS)/$$target.time); \
		echo "signoff: $$target $$result, $$usage" >> $(SIGNOFF_LOGS)/$$target.log; \
		printf '%-32s %-7s %s\n' $$target $$result "$$usage" >> $(SIGNOFF_LOGS)/memory.txt; \
		if [ $$result = passed ]; then echo "signoff: $$target passed $$(date +%T)"; \
		else echo "signoff: $$target failed $$(date +%T), log $(SIGNOFF_LOGS)/$$target.log"; fi; \
	done; }; \
	rm -f $(SIGNOFF_LOGS)/failed; \
	echo "step, result, run time, peak resident memory of its largest process" > $(SIGNOFF_LOGS)/memory.txt; \
	run quadrant-signoff scan-flush-quadrant xcheck clock-transition-quadrant quadrant-tree-check & quadrant=$$!; \
	run top-final top-spef top-tap-report; \
	run top-signoff & top=$$!; \
	run top-tap-report-final views flat-timing scan-flush-top clock-transition; \
	wait $$quadrant $$top; \
	run targets; \
	if [ -e $(SIGNOFF_LOGS)/failed ]; then echo "signoff: a level or check failed"; exit 1; fi; \
	echo "signoff: every level and check passed"
