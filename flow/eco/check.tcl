source flow/hit_buffer/settings.tcl
source flow/common/libraries.tcl
source flow/common/constraints.tcl
source flow/common/stage_checks.tcl

# The stage's checks run on the database as written. Inside the ECO's own session, after the
# incremental route, the timer left the scan inputs behind the new flip-flops unconstrained,
# which a session on the written database times.
set build $::env(BUILD_DIR)
read_db $build/6_repair.unchecked.odb
foreach corner $::corners {
  read_liberty -corner $corner $::env(SRAM_LIB)
  read_liberty -corner $corner $::env(QUADRANT_LIB_[string toupper $corner])
}
source flow/common/cells.tcl
source flow/common/parasitics.tcl
read_constraints $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

if {![design_is_routed]} {
  error "eco check: nets left unrouted"
}
set faults [expr {[check_constrained] + [check_supplies] + [check_macros]}]
if {$faults} {
  error "eco check: $faults faults, database kept as 6_repair.unchecked.odb"
}
file rename -force $build/6_repair.unchecked.odb $build/6_repair.odb
