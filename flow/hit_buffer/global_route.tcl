source flow/hit_buffer/settings.tcl
source flow/common/libraries.tcl
source flow/common/constraints.tcl
source flow/common/stage_checks.tcl
source flow/hit_buffer/clock_slew.tcl
source flow/hit_buffer/trunk_wires.tcl

set build $::env(BUILD_DIR)
read_db $build/4_cts.odb
foreach corner $::corners {
  read_liberty -corner $corner $::env(SRAM_LIB)
  read_liberty -corner $corner $::env(QUADRANT_LIB_[string toupper $corner])
}
source flow/common/cells.tcl
source flow/common/parasitics.tcl
set ::clock_tree_built 1
read_constraints $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Over the memories only met5 is open, so the band and the channels carry every crossing
# signal. The lower layers keep some room for the router's later passes.
set_global_routing_layer_adjustment met1 $met1_adjustment
set_global_routing_layer_adjustment met2-met5 $upper_adjustment

# Each pin of a laid net must sit where its via stack ends, since a cell moved, flipped or resized
# after the tree stage would leave the wire open.
set missed {}
foreach net [trunk_nets] {
  set ends {}
  foreach path [trunk_paths $net] {
    lassign [lindex $path 0] kind layer x y
    foreach step [lrange $path 1 end] {
      if {[lindex $step 0] eq "point"} {
        lassign $step kind x y
      } elseif {[lindex $step 1] eq "L1M1_PR"} {
        lappend ends $x,$y
      }
    }
  }
  foreach iterm [$net getITerms] {
    if {[join [trunk_pin_point $iterm] ,] ni $ends} {
      lappend missed [$net getName]/[[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $missed]} {
  error "global route: laid clock wires miss [llength $missed] pins: [lrange $missed 0 9]"
}
# The trunk and its splits keep the wires that the tree stage laid. Special nets are neither routed
# nor moved by either router, whose other wires keep clear of them. A routed wire of wire type FIXED
# is no such guard: the global router routes the net anyway, and on a trial the detailed router
# moved one to met2 and met3 to mend a minimum-area fault of its laid wire.
foreach net [trunk_nets] {
  trunk_make_special $net
}
puts "global route: [llength [trunk_nets]] laid clock nets held as special wires"

# Routed, other nets' met3 and met4 wires under the met5 runs raised the first split's wire from
# 0.17 to 0.29 fF per um and its loads' edge to 0.76 ns at ss. With those tracks kept free 2 um
# either side, the wire fell from 0.473 to 0.364 pF and the edge to 0.60 ns.
puts "global route: [trunk_keep_below 2.0] blockages under the laid met5 runs"

# the scripted tree's nets, which keep their stages
set scripted_nets [lmap net [[ord::get_db_block] getNets] {
  expr {[regexp {^clk_(root|split_(left|right)|tap_\d|ring_feed)(_\d+|_riser)?_net$} [$net getName]] ? [$net getName] : [continue]}
}]

# Without -allow_congestion the router stops on overflow.
global_route -congestion_report_file $build/5_grt_congestion.rpt -verbose

# repair against the routes' parasitics
estimate_parasitics -global_routing
set_dont_use [get_lib_cells $delay_cells]
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
unset_dont_use [get_lib_cells $delay_cells]
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build/5_grt_congestion_repair.rpt

# antennas, with diodes and layer jumps, ahead of detailed routing
repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin

# The antenna repair reroutes without -allow_congestion, so where the repair route above ended
# congested, the router then reports no routes (EST-0005) although it keeps them. An empty
# incremental route with -allow_congestion takes them back as they are, jumpers and diodes included.
global_route -start_incremental
global_route -end_incremental -allow_congestion -congestion_report_file $build/5_grt_congestion_diodes.rpt

# The diodes load weak drivers past their slew limit, so the nets are repaired once more. Diodes
# on leaf clock nets delay their registers, so hold is repaired again too.
estimate_parasitics -global_routing
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
repair_clock_slew $clock_slew_limit $scripted_nets {estimate_parasitics -global_routing} 0
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build/5_grt_congestion_antenna.rpt
check_placement
global_connect
check_antennas -report_file $build/5_grt_antennas.rpt

# timing at the slow corner, hold at both
estimate_parasitics -global_routing
report_check_types -scenes slow -max_delay -format slack_only
report_check_types -scenes slow -min_delay -format slack_only
report_check_types -scenes fast -min_delay -format slack_only
report_tns -max
report_tns -min
report_checks -path_delay max -corner slow -format full_clock_expanded -group_path_count 5
report_checks -path_delay min -corner fast -group_path_count 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

set faults [expr {[check_constrained] + [check_supplies] + [check_macros]}]
write_db $build/5_grt.unchecked.odb
if {$faults} {
  error "global route: $faults faults, database kept as 5_grt.unchecked.odb"
}
file rename -force $build/5_grt.unchecked.odb $build/5_grt.odb
