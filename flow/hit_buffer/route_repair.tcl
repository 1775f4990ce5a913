source flow/hit_buffer/settings.tcl
source flow/common/libraries.tcl
source flow/common/constraints.tcl
source flow/common/stage_checks.tcl
source flow/hit_buffer/clock_slew.tcl
source flow/hit_buffer/clock_trim.tcl
source flow/hit_buffer/trunk_wires.tcl

set build $::env(BUILD_DIR)
read_db $build/6_route.odb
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

# timing against the extracted wires of the routed quadrant
foreach corner $::corners {
  read_spef -corner $corner $build/6_route_$corner.spef
}
report_check_types -scenes slow -max_delay -format slack_only
report_check_types -scenes fast -min_delay -format slack_only

# The repair runs only where the extracted top misses setup or hold, or breaks a slew or load
# limit, since every repair costs a detailed route. Setup is judged as in the functional mode,
# with scan_en and test_mode at 0: left free, paths from scan_en missed by up to 1.6 ns that no
# mode times, and their repair stopped with RSZ-0074. Hold keeps them free for the shift paths.
set_case_analysis 0 [get_ports {scan_en test_mode}]
set setup_slack [worst_slack -max]
report_check_types -scenes slow -max_delay -format slack_only
unset_case_analysis [get_ports {scan_en test_mode}]
set hold_slack [worst_slack -min]
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set electrical [sta::redirect_string_end]
# Clock nets whose loads come near the electrical limit of 1.0 ns at ss. Sign-off's extraction read
# the release build's two far loads of one builder net at 1.002 and 1.014 ns, where the flow read
# them under the limit, so these nets are judged at 0.9 ns.
set electrical_clock_limit 0.9
set far_clock {}
foreach net [clock_network_nets] {
  if {[net_driver $net] ne "" && [worst_load_slew $net] > $electrical_clock_limit} {
    lappend far_clock $net
  }
}
puts "route repair: [llength $far_clock] clock nets with a load over $electrical_clock_limit ns: [lmap net $far_clock {$net getName}]"

set clock_over {}
foreach net [clock_network_nets] {
  if {[net_driver $net] ne "" && [worst_load_slew $net] > $clock_slew_limit} {
    lappend clock_over [$net getName]
  }
}

# Routing spread the taps by 0.1 ns where the tree stage had them within 6 ps. The last stage in
# front of each tap drives only the riser and the partition's clk pin, so its size trims the
# tap's arrival by up to about 0.15 ns without a new wire.
set tap_pins [lsort [lmap inst [[ord::get_db_block] getInsts] {
  expr {[[$inst getMaster] getName] eq "quadrant" ? "[$inst getName]/clk" : [continue]}
}]]
proc tap_arrivals {} {
  return [lmap name $::tap_pins {get_property [get_pins $name] arrival_max_rise}]
}
set arrivals [tap_arrivals]
set tap_spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
puts [format "route repair: taps at %s ns, spread %.3f ns" [join [lmap value $arrivals {format %.3f $value}] {, }] $tap_spread]

set trim_margin 0.03
set trim_outside [hold_back_outside $trim_margin]
puts "route repair: $trim_outside groups of the top's flip-flops outside the partitions' register window less $trim_margin ns"
# Dummy loads of the stock leaf trees that the split of wide levels left on a split group's net lie
# up to 490 um from its driver, so that the net carries their wire: 0.31 pF and 0.78 ns at ss on
# the way to three owner-table registers at 6.22 ns. Each goes beside its driver.
set dummy_distance 200.0
set far_dummies {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match clkload* [$inst getName]]} continue
  set input [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
  set driver [net_driver [$input getNet]]
  if {$driver eq ""} continue
  lassign [lrange [$input getAvgXY] 1 2] x y
  lassign [lrange [$driver getAvgXY] 1 2] driver_x driver_y
  if {[ord::dbu_to_microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]] > $dummy_distance} {
    lappend far_dummies [list $inst [$driver getInst]]
  }
}
puts "route repair: [llength $far_dummies] dummy loads more than $dummy_distance um from their driver: [lmap pair $far_dummies {[lindex $pair 0] getName}]"

# A net in front of registers later than the window whose loads lie on both sides of its driver,
# each more than twin_distance um away, gets a second driver on the same input for one side, so
# that each drives half the wire. Only nets whose earliest register stays twin_room ns above the
# window's low end are split, since the split brings the whole branch earlier.
set twin_distance 300.0
set twin_room 0.3
lassign [partition_window] window_low window_high
proc clock_cone_arrivals {net} {
  set arrivals {}
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$master isBlock] && [tree_cell $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend arrivals {*}[clock_cone_arrivals [$output getNet]]
        }
      }
    } else {
      lappend arrivals [get_property [sta_pin $iterm] arrival_max_rise]
    }
  }
  return $arrivals
}
set laid_nets [lmap net [trunk_nets] {$net getName}]
set late_nets {}
foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "is_clock==1"] {
  if {[get_property $pin arrival_max_rise] <= $window_high} continue
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {$net ne "NULL" && [$net getName] ni $laid_nets} {
    dict set late_nets [$net getName] $net
    set driver [net_driver $net]
    if {$driver eq ""} break
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || $input eq ""} break
    set net [$input getNet]
  }
}
set twins {}
dict for {name net} $late_nets {
  set driver [net_driver $net]
  if {$driver eq "" || ![regexp {__(clkbuf|buf)_\d+$} [[[$driver getInst] getMaster] getName]]} continue
  lassign [lmap value [lrange [$driver getAvgXY] 1 2] {ord::dbu_to_microns $value}] driver_x driver_y
  set sides {}
  set reach {0.0 0.0}
  foreach iterm [net_loads $net] {
    lassign [lmap value [lrange [$iterm getAvgXY] 1 2] {ord::dbu_to_microns $value}] x y
    set side [expr {$x < $driver_x}]
    dict lappend sides $side $iterm
    lset reach $side [expr {max([lindex $reach $side], abs($x - $driver_x) + abs($y - $driver_y))}]
  }
  if {[dict size $sides] < 2 || [tcl::mathfunc::min {*}$reach] <= $twin_distance} continue
  set arrivals [clock_cone_arrivals $net]
  if {[tcl::mathfunc::min {*}$arrivals] - $twin_room < $window_low} continue
  lappend twins [list $net [dict get $sides 1]]
}
puts "route repair: [llength $twins] late clock nets with loads more than $twin_distance um away on both sides of the driver: [lmap twin $twins {[lindex $twin 0] getName}]"

set needs_repair [expr {[llength $far_dummies] || [llength $twins] || [llength $far_clock] || $setup_slack < 0 || $hold_slack < 0 || [string match *VIOLATED* $electrical] || [llength $clock_over] || $tap_spread > 0.05 || $trim_outside}]
puts [format "route repair: setup %.3f ns, hold %.3f ns, electrical %s, %d clock nets over %.2f ns, repair %s" $setup_slack $hold_slack \
  [expr {[string match *VIOLATED* $electrical] ? "violated" : "met"}] [llength $clock_over] $clock_slew_limit [expr {$needs_repair ? "run" : "skipped"}]]

if {$needs_repair} {
  # cells as they stand, so that the nets of every cell that the repair adds, sizes or moves are found
  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }

  # Each tap's last stage is sized so that the taps come as near as they can to the latest one at
  # its fastest, with the pin's edge within the clock slew limit.
  set laid_taps [llength [lmap name $tap_pins {
    set driver [[net_driver [[sta::sta_to_db_pin [get_pins $name]] getNet]] getInst]
    expr {[odb::dbStringProperty_find [[$driver findITerm A] getNet] trunk_wire] ne "NULL" ? $name : [continue]}
  }]]
  if {$laid_taps} {
    puts "route repair: taps not trimmed, since $laid_taps of their drivers sit on laid wires"
  }
  if {$tap_spread > 0.05 && !$laid_taps} {
    set sizes {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2}
    set drivers [lmap name $tap_pins {[net_driver [[sta::sta_to_db_pin [get_pins $name]] getNet]] getInst}]
    foreach driver $drivers {
      replace_cell [$driver getName] [lindex [get_lib_cells */[lindex $sizes 0]] 0]
    }
    set target [tcl::mathfunc::max {*}[tap_arrivals]]
    foreach driver $drivers name $tap_pins {
      set best [lindex $sizes 0]
      foreach size $sizes {
        replace_cell [$driver getName] [lindex [get_lib_cells */$size] 0]
        if {[get_property [get_pins $name] arrival_max_rise] > $target + 0.02 || [pin_slew [get_pins $name]] > $clock_slew_limit} break
        set best $size
      }
      replace_cell [$driver getName] [lindex [get_lib_cells */$best] 0]
      puts [format "route repair: %s driven by %s, %s, at %.3f ns" $name [$driver getName] $best [get_property [get_pins $name] arrival_max_rise]]
    }
    set arrivals [tap_arrivals]
    puts [format "route repair: taps trimmed to %s ns, spread %.3f ns" [join [lmap value $arrivals {format %.3f $value}] {, }] \
      [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
  }

  # Only the repairs that a miss calls for are run. Rebuffering for setup or slew stopped on a
  # development top with RSZ-0074 (a net's tree could not be built from the global routes of the
  # database read from disk), with and without a fresh global route. Hold repair adds buffers at
  # the load pins and needs no such tree.
  foreach net [trunk_nets] {
    trunk_make_special $net
  }
  global_route -start_incremental

  # Hold-back chains into the partitions' register window, ahead of hold repair. The trim joins
  # and adds nets, so it runs inside the incremental route, which then routes them.
  if {$trim_outside} {
    trim_hold_back $trim_margin
    # the repairs below go by the slack after the trim
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    set setup_slack [worst_slack -max]
    unset_case_analysis [get_ports {scan_en test_mode}]
    set hold_slack [worst_slack -min]
    puts [format "route repair: after the trim, setup %.3f ns, hold %.3f ns" $setup_slack $hold_slack]
  }

  foreach pair $far_dummies {
    lassign $pair dummy driver
    $dummy setLocation {*}[$driver getLocation]
    $dummy setPlacementStatus PLACED
  }
  set twin_count 0
  foreach twin $twins {
    lassign $twin net loads
    set driver [[net_driver $net] getInst]
    set copy [odb::dbInst_create [ord::get_db_block] [$driver getMaster] [$driver getName]_twin]
    set copy_net [odb::dbNet_create [ord::get_db_block] [$driver getName]_twin_net]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    [$copy findITerm X] connect $copy_net
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $copy_net
    }
    $copy setLocation {*}[$driver getLocation]
    $copy setPlacementStatus PLACED
    foreach wired [list $net [[$driver findITerm A] getNet]] {
      if {[$wired getWire] ne "NULL"} {
        odb::dbWire_destroy [$wired getWire]
      }
    }
    incr twin_count
  }
  puts "route repair: $twin_count twin clock drivers, [llength $far_dummies] dummy loads moved"

  # each load of those nets more than 800 um from the driver gets a clkbuf_16 halfway along its path
  set far_loads 0
  foreach net $far_clock {
    lassign [lmap value [lrange [[net_driver $net] getAvgXY] 1 2] {ord::dbu_to_microns $value}] driver_x driver_y
    foreach iterm [net_loads $net] {
      lassign [lmap value [lrange [$iterm getAvgXY] 1 2] {ord::dbu_to_microns $value}] x y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$distance <= 800.0} continue
      set along [expr {$distance / 2}]
      set dx [expr {abs($x - $driver_x)}]
      if {$along <= $dx} {
        set location [list [expr {$driver_x + ($x > $driver_x ? $along : -$along)}] $driver_y]
      } else {
        set location [list $x [expr {$driver_y + ($y > $driver_y ? 1 : -1) * ($along - $dx)}]]
      }
      insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins [sta_pin $iterm] -location $location \
        -buffer_name clk_far_$far_loads -net_name clk_far_${far_loads}_net
      incr far_loads
    }
  }
  puts "route repair: $far_loads far clock loads repeated halfway"

  set_dont_use [get_lib_cells $delay_cells]
  if {[string match *VIOLATED* $electrical]} {
    repair_design
  }
  if {$setup_slack < 0} {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100
    unset_case_analysis [get_ports {scan_en test_mode}]
  }
  unset_dont_use [get_lib_cells $delay_cells]
  # Clock drivers are sized up on the extracted wires. Nets that the repair adds have no
  # parasitics until the next extraction, which sign-off and the final report make.
  if {[llength $clock_over]} {
    # The tree stage holds each hold-back chain FIRM at its site, so the slew repair left the last
    # cell of a chain with its pins over the limit as it was (0.151 ns at tt on four pins of a
    # name slot). Such a cell may be sized up here, and detailed placement legalizes it.
    set released {}
    foreach net [clock_network_nets] {
      set driver [net_driver $net]
      if {$driver eq ""} continue
      set driver [$driver getInst]
      if {[string match clk_match_* [$driver getName]] && [$driver getPlacementStatus] eq "FIRM" && [worst_slew [net_sinks $net]] > $clock_slew_limit} {
        $driver setPlacementStatus PLACED
        lappend released [$driver getName]
      }
    }
    puts "route repair: [llength $released] hold-back cells released for the slew repair: $released"
    repair_clock_slew $clock_slew_limit {} list 0
  }
  if {$hold_slack < 0} {
    repair_timing -hold -hold_margin $hold_margin
  }
  detailed_placement
  check_placement
  global_connect

  # Their old wires go, so that both routers route those nets afresh.
  set changed 0
  foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq $now} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  puts "cells added, sized or moved: $changed"
  global_route -end_incremental -allow_congestion

  detailed_route -droute_end_iter $route_end_iteration \
    -output_drc $build/6_repair_drc.rpt -output_maze $build/6_repair_maze.log -verbose 1
  for {set round 1} {$round <= $antenna_rounds && [check_antennas]} {incr round} {
    repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_ratio_margin
    global_connect
    detailed_route -droute_end_iter $route_end_iteration \
      -output_drc $build/6_repair_drc.rpt -output_maze $build/6_repair_maze.log -verbose 1
  }
  puts "route violations: [detailed_route_num_drvs]"
  foreach net [trunk_nets] {
    trunk_make_regular $net
  }
}
check_antennas -report_file $build/6_repair_antennas.rpt

if {![design_is_routed]} {
  error "route repair: nets left unrouted"
}
report_design_area

set faults [expr {[check_constrained] + [check_supplies] + [check_macros]}]
write_db $build/6_repair.unchecked.odb
if {$faults} {
  error "route repair: $faults faults, database kept as 6_repair.unchecked.odb"
}
file rename -force $build/6_repair.unchecked.odb $build/6_repair.odb
