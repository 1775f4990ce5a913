source flow/quadrant/settings.tcl
source flow/common/libraries.tcl
source flow/common/constraints.tcl
source flow/common/stage_checks.tcl
source flow/common/clock_insertion.tcl

set build $::env(BUILD_DIR)
read_db $build/4_place.odb
source flow/common/cells.tcl
source flow/common/parasitics.tcl
read_constraints constraints/quadrant_func.sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use [get_lib_cells $delay_cells]

# Trees of clk from its pin, through the clock gates, and of ring_clk. The tree's nets get no
# wider spacing, since with it the global router ran out of room in the middle of the block.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -macro_clustering_size $clock_gate_cluster_size -macro_clustering_max_diameter $clock_gate_cluster_diameter \
  -repair_clock_nets -apply_ndr none
detailed_placement

# Port budgets now count from the built tree's mean arrival, so the SDC is read again.
set ::clock_tree_built 1
read_constraints constraints/quadrant_func.sdc
estimate_parasitics -placement
report_clock_insertion clk
report_clock_insertion ring_clk

# setup with plain cells, then hold with the delay cells as well
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
repair_timing -setup -repair_tns 100
unset_dont_use [get_lib_cells $delay_cells]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement
global_connect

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
report_checks -path_delay min -corner fast -format full_clock_expanded -group_path_count 3
report_design_area

set faults [expr {[check_constrained] + [check_supplies]}]
write_db $build/5_cts.unchecked.odb
if {$faults} {
  error "cts: $faults faults, database kept as 5_cts.unchecked.odb"
}
file rename -force $build/5_cts.unchecked.odb $build/5_cts.odb
