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

# Long leaf nets at the core's ends break the clock slew limit at typical (150 ps), so the
# clock nets are repaired again against about that limit at the slow corner.
set_max_transition $clock_slew_limit [all_clocks] -clock_path
repair_clock_nets
estimate_parasitics -placement

# Registers on port paths must stay within 0.3 ns of the mean clock arrival. Early ones, those
# nearest the root, are held back by a buffer in front of their driver's group or of themselves.
source flow/common/hold_back.tcl
unset_dont_use [get_lib_cells $delay_cells]
set main_sinks [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "is_clock==1"]
set target [mean_arrival $main_sinks]
# registers reached from an input, or reaching an output, through logic alone
proc sequential {inst} {
  return [expr {[[$inst getMaster] findMTerm CLK] ne "NULL" || [[$inst getMaster] findMTerm GATE] ne "NULL"}]
}
set block [ord::get_db_block]
set port_names {}
set visited {}
set forward {}
set backward {}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] in {clk ring_clk scan_en test_mode} || [$bterm getNet] eq "NULL"} continue
  if {[$bterm getIoType] eq "INPUT"} {
    lappend forward [$bterm getNet]
  } else {
    lappend backward [$bterm getNet]
  }
}
while {[llength $forward]} {
  set net [lindex $forward end]
  set forward [lrange $forward 0 end-1]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[sequential $inst]} {
      dict set port_names [$inst getName] 1
    } elseif {![dict exists $visited f[$inst getName]]} {
      dict set visited f[$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend forward [$output getNet]
        }
      }
    }
  }
}
while {[llength $backward]} {
  set net [lindex $backward end]
  set backward [lrange $backward 0 end-1]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[sequential $inst]} {
      dict set port_names [$inst getName] 1
    } elseif {![dict exists $visited b[$inst getName]]} {
      dict set visited b[$inst getName] 1
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] ne "CLOCK"} {
          lappend backward [$input getNet]
        }
      }
    }
  }
}
set port_pins {}
foreach pin $main_sinks {
  if {[dict exists $port_names [[[sta::sta_to_db_pin $pin] getInst] getName]]} {
    lappend port_pins $pin
  }
}
puts [format "clock tree: %d port registers on clk, mean arrival of all %d registers %.3f ns" [llength $port_pins] [llength $main_sinks] $target]
set clusters {}
foreach pin $port_pins {
  if {[get_property $pin arrival_max_rise] >= $target - $port_skew_guard} continue
  set driver ""
  foreach candidate [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
    if {[$candidate isOutputSignal]} {
      set driver [[$candidate getInst] getName]
    }
  }
  dict lappend clusters $driver $pin
}
dict for {driver pins} $clusters {
  hold_back clk_port_[string map {. _ / _ \\ {} [ _ ] _ $ _} $driver] $pins [list mean_arrival $pins] $target
}
set_dont_use [get_lib_cells $delay_cells]
report_clock_insertion clk
set port_arrivals [lsort -real [lmap pin $port_pins {get_property $pin arrival_max_rise}]]
puts [format "clock tree: port registers from %.3f to %.3f ns against a mean of %.3f ns" \
  [lindex $port_arrivals 0] [lindex $port_arrivals end] [mean_arrival $main_sinks]]
set clock_slews [lsort -real -decreasing [lmap pin $main_sinks {get_property $pin slew_max_rise}]]
puts [format "clock tree: clock pin slew at most %.3f ns" [lindex $clock_slews 0]]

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
