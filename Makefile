SHELL := /bin/bash
.DEFAULT_GOAL := help

# thread count of every flow run, pinned so that runs repeat exactly
THREADS ?= 4
export THREADS

SIGNOFF ?= signoff

-include $(sort $(wildcard mk/*.mk))

.PHONY: help test check-function check-early check-floorplan top-early signoff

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

# CI: function, the quadrant through placement with its own stage checks, early sign-off of
# both levels, both placed levels held to their floorplan and scan targets, the four-state check
test: check-function quadrant-place check-early check-floorplan xcheck
