.PHONY: pin-table floorplan-table leg-lengths

# Pin table of the integration notes, read from the routed top as it stands. The output is
# committed beside the notes, so this target is run again whenever the top is routed again.
PIN_TABLE := doc/integration_pins.inc

pin-table:
	@if [ ! -f $(TOP)/final.odb ]; then echo "pin-table: missing $(TOP)/final.odb, the routed top is read as it stands"; exit 1; fi
	DATABASE=$(TOP)/final.odb OUT=$(PIN_TABLE) openroad -no_init -no_splash -exit -threads 1 scripts/views/pin_table.tcl

# Floorplan tables of the plan, read from the routed top in the same way.
FLOORPLAN_TABLE := doc/plan_floorplan.inc

floorplan-table:
	@if [ ! -f $(TOP)/final.odb ]; then echo "floorplan-table: missing $(TOP)/final.odb, the routed top is read as it stands"; exit 1; fi
	DATABASE=$(TOP)/final.odb OUT=$(FLOORPLAN_TABLE) openroad -no_init -no_splash -exit -threads 1 scripts/views/floorplan_table.tcl

# Lengths of the longest legs between partitions and banks, for the leg arithmetic of the plan.
leg-lengths:
	@if [ ! -f $(TOP)/final.odb ]; then echo "leg-lengths: missing $(TOP)/final.odb, the routed top is read as it stands"; exit 1; fi
	DATABASE=$(TOP)/final.odb openroad -no_init -no_splash -exit -threads 1 scripts/views/leg_lengths.tcl
