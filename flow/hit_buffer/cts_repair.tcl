source flow/hit_buffer/settings.tcl
source flow/common/libraries.tcl
source flow/common/constraints.tcl
source flow/common/stage_checks.tcl
source flow/common/clock_insertion.tcl
source flow/hit_buffer/clock_slew.tcl

set build $::env(BUILD_DIR)
read_db $build/4_cts_balanced.odb
foreach corner $::corners {
  read_liberty -corner $corner $::env(SRAM_LIB)
  read_liberty -corner $corner $::env(QUADRANT_LIB_[string toupper $corner])
}
source flow/common/cells.tcl
source flow/common/parasitics.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
source flow/hit_buffer/clock_wire_rc.tcl
set ::clock_tree_built 1
read_constraints $::env(TOP_SDC)
estimate_parasitics -placement

# clock drivers below the scripted tree sized up where an edge is over the limit
set scripted_names [lmap net [[ord::get_db_block] getNets] {
  expr {[regexp {^clk_(root|split_(left|right)|tap_\d|ring_feed)(_\d+|_riser)?_net$} [$net getName]] ? [$net getName] : [continue]}
}]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
repair_clock_slew $clock_slew_limit $scripted_names {estimate_parasitics -placement} 0
estimate_parasitics -placement
report_clock_insertion clk
report_clock_insertion ring_clk

# setup with plain cells, then hold with the delay cells as well
set delay_cells {*/sky130_fd_sc_hd__clkdlybuf4s* */sky130_fd_sc_hd__dlygate* */sky130_fd_sc_hd__dlymetal*}
set_dont_use [get_lib_cells $delay_cells]
repair_design
repair_timing -setup -repair_tns 100
unset_dont_use [get_lib_cells $delay_cells]
repair_timing -hold -hold_margin 0.05
detailed_placement
optimize_mirroring
check_placement

# global_connect skips dont_touch cells (ODB-0383), the trunk's buffers among them, so their
# supplies are connected with the mark lifted for it
set held [lmap inst [[ord::get_db_block] getInsts] {expr {[$inst isDoNotTouch] ? $inst : [continue]}}]
foreach inst $held {
  $inst setDoNotTouch 0
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}

# timing at the slow corner, hold at both
estimate_parasitics -placement
report_clock_insertion clk
report_clock_insertion ring_clk
report_check_types -scenes slow -max_delay -format slack_only
report_check_types -scenes slow -min_delay -format slack_only
report_check_types -scenes fast -min_delay -format slack_only
report_tns -max
report_tns -min
report_checks -path_delay max -corner slow -format full_clock_expanded -group_path_count 5
report_checks -path_delay min -corner fast -format full_clock_expanded -group_path_count 5
report_design_area

set faults [expr {[check_constrained] + [check_supplies] + [check_macros]}]
write_db $build/4_cts.unchecked.odb
if {$faults} {
  error "cts: $faults faults, database kept as 4_cts.unchecked.odb"
}
file rename -force $build/4_cts.unchecked.odb $build/4_cts.odb
