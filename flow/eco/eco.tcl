source flow/hit_buffer/settings.tcl
source flow/common/libraries.tcl
source flow/common/constraints.tcl
source flow/common/stage_checks.tcl
source flow/hit_buffer/clock_slew.tcl
source flow/hit_buffer/clock_trim.tcl
source flow/hit_buffer/trunk_wires.tcl

set build $::env(BUILD_DIR)
read_db $::env(START_DATABASE)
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

# the start's extracted wires; nets that the ECO adds or joins get a load estimate below
foreach corner $::corners {
  read_spef -corner $corner $::env(START_SPEF_[string toupper $corner])
}

set block [ord::get_db_block]
set bits 12
set low_bit 9
set master(flop) sky130_fd_sc_hd__sdfxtp_1
set master(gate) sky130_fd_sc_hd__a31o_1
set master(mux) sky130_fd_sc_hd__mux2_1
set master(and) sky130_fd_sc_hd__and2_1
set master(xor) sky130_fd_sc_hd__xor2_1
set master(inv) sky130_fd_sc_hd__inv_1
set master(feed) sky130_fd_sc_hd__buf_8
set master(feed_and) sky130_fd_sc_hd__and2_4
set master(clock) sky130_fd_sc_hd__clkbuf_8
set master(clock_delay) sky130_fd_sc_hd__clkdlybuf4s50_2

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the start database"
  }
  return $inst
}

proc out_data_flop {bit} {
  return [find_inst "u_event_builder.out_data\\\[$bit\\\]\$_SDFFE_PN0P_"]
}

proc iterm_xy {iterm} {
  return [lmap value [lrange [$iterm getAvgXY] 1 2] {ord::dbu_to_microns $value}]
}

# nets of a signal behind non-inverting buffers, from its source net
proc buffered_copies {net} {
  set copies [list $net]
  set frontier [list $net]
  while {[llength $frontier]} {
    set next {}
    foreach current $frontier {
      foreach iterm [net_loads $current] {
        set inst [$iterm getInst]
        if {![regexp {__(buf|clkbuf|dlygate4sd\d|dlymetal6s\ds)_\d+$} [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL" && [lsearch -exact $copies $output] < 0} {
          lappend copies $output
          lappend next $output
        }
      }
    }
    set frontier $next
  }
  return $copies
}

# the copy whose driver lies nearest to a point
proc nearest_copy {net x y} {
  set best ""
  set best_distance 1e12
  foreach copy [buffered_copies $net] {
    lassign [iterm_xy [net_driver $copy]] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance < $best_distance} {
      set best $copy
      set best_distance $distance
    }
  }
  return $best
}

# The start database is release 1.1's routed top, and the patch is written for its netlist. The
# counter counts the name queue's pops, the output of one nor2 between the output handshake and
# the queue's compare. A header bit takes the number where out_data loads a word in the header
# stage, from the load enable (one inverter) and the stage register's header bit. Built from the
# pop alone, the gate agreed with the patched RTL's synthesis in every reachable state but not
# where the one-hot stage register holds two states, which equivalence also compares.
proc start_net {name kind} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL" || [net_driver $net] eq "" || ![string match *__${kind}_* [[[[net_driver $net] getInst] getMaster] getName]]} {
    error "eco: net $name, driven by a $kind, is not in the start database"
  }
  return $net
}
set pop_source [start_net _02369_ nor2]
set load_source [start_net _02814_ inv]
set header_source [[[find_inst "u_event_builder.stage\\\[0\\\]\$_DFF_P_"] findITerm Q] getNet]
set reset_source [[[find_inst top_rst_n\$_DFF_P_] findITerm Q] getNet]

# before: every cell with its master, place and status
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
set start_nets [llength [$block getNets]]

foreach net [trunk_nets] {
  trunk_make_special $net
}
global_route -start_incremental

# the new cells sit in the out_data rows, beside the bits that they feed
set anchor {}
for {set k 0} {$k < $bits} {incr k} {
  lappend anchor [iterm_xy [[out_data_flop [expr {$low_bit + $k}]] findITerm D]]
}
set mid_x [expr {([lindex $anchor 0 0] + [lindex $anchor end 0]) / 2}]
set mid_y [expr {([lindex $anchor 0 1] + [lindex $anchor end 1]) / 2}]
# A feed cell sits beside the copy that it reads where that copy's driver is far from the counter
# (the pop and the stage register lie about 680 um up, in the event builder's control logic), so
# that the start net gains a stub, and the feed cell's own net carries the long wire.
proc driver_xy {net} {
  return [iterm_xy [net_driver $net]]
}
proc feed_site {net} {
  lassign [driver_xy $net] x y
  if {abs($x - $::mid_x) + abs($y - $::mid_y) > 150.0} {
    return [list $x $y]
  }
  return [list $::mid_x $::mid_y]
}
set pop_copy [nearest_copy $pop_source $mid_x $mid_y]
set reset_copy [nearest_copy $reset_source $mid_x $mid_y]
set header_copy [nearest_copy $header_source $mid_x $mid_y]
set header_site [feed_site $header_copy]
set load_copy [nearest_copy $load_source {*}$header_site]
puts "eco: pop from [$pop_copy getName], reset from [$reset_copy getName], header stage from [$header_copy getName], load from [$load_copy getName]"

set added {}
set touched [list $pop_copy $load_copy $header_copy $reset_copy]
proc add_cell {kind name x y} {
  set lib_master [[ord::get_db] findMaster $::master($kind)]
  set inst [odb::dbInst_create [ord::get_db_block] $lib_master $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  lappend ::added $inst
  return $inst
}
proc add_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  return $net
}
proc join_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  $iterm connect $net
}

# Each start net gains one load: the pop and the reset reach the counter through buffers of
# their own, and the header load is one gate.
set pop [add_net eco_number_pop_net]
set gate [add_cell feed eco_number_pop {*}[feed_site $pop_copy]]
join_pin $gate A $pop_copy
join_pin $gate X $pop
set reset [add_net eco_number_reset_net]
set gate [add_cell feed eco_number_reset {*}[feed_site $reset_copy]]
join_pin $gate A $reset_copy
join_pin $gate X $reset
set header_load [add_net eco_header_load_net]
set gate [add_cell feed_and eco_header_load {*}$header_site]
join_pin $gate A $load_copy
join_pin $gate B $header_copy
join_pin $gate X $header_load

# counter flip-flops, with names as synthesis gives them
set number {}
set flops {}
for {set k 0} {$k < $bits} {incr k} {
  lassign [lindex $anchor $k] x y
  set flop [add_cell flop "u_event_builder.number\\\[$k\\\]\$_SDFFE_PN0P_" $x $y]
  set net [add_net "u_event_builder.number\\\[$k\\\]"]
  join_pin $flop Q $net
  lappend flops $flop
  lappend number $net
}

# incrementer, carry first
set carry [list ""]
lappend carry [lindex $number 0]
for {set k 2} {$k < $bits} {incr k} {
  lassign [lindex $anchor $k] x y
  set gate [add_cell and eco_number_carry_$k $x $y]
  join_pin $gate A [lindex $carry end]
  join_pin $gate B [lindex $number [expr {$k - 1}]]
  set net [add_net eco_number_carry_${k}_net]
  join_pin $gate X $net
  lappend carry $net
}

# each bit: its increment, the enable mux, the reset and the gate in front of out_data
for {set k 0} {$k < $bits} {incr k} {
  lassign [lindex $anchor $k] x y
  set increment [add_net eco_number_increment_${k}_net]
  if {$k == 0} {
    set gate [add_cell inv eco_number_increment_$k $x $y]
    join_pin $gate A [lindex $number 0]
    join_pin $gate Y $increment
  } else {
    set gate [add_cell xor eco_number_increment_$k $x $y]
    join_pin $gate A [lindex $number $k]
    join_pin $gate B [lindex $carry $k]
    join_pin $gate X $increment
  }

  set next [add_net eco_number_next_${k}_net]
  set mux [add_cell mux eco_number_enable_$k $x $y]
  join_pin $mux A0 [lindex $number $k]
  join_pin $mux A1 $increment
  join_pin $mux S $pop
  join_pin $mux X $next

  set data [add_net eco_number_data_${k}_net]
  set gate [add_cell and eco_number_clear_$k $x $y]
  join_pin $gate A $next
  join_pin $gate B $reset
  join_pin $gate X $data
  join_pin [lindex $flops $k] D $data

  # the old next value of the bit, or the number when a header is loaded out of reset
  set target [out_data_flop [expr {$low_bit + $k}]]
  set old [[$target findITerm D] getNet]
  set header [add_net eco_header_number_${k}_net]
  set gate [add_cell gate eco_header_number_$k $x $y]
  join_pin $gate A1 [lindex $number $k]
  join_pin $gate A2 $header_load
  join_pin $gate A3 $reset
  join_pin $gate B1 $old
  join_pin $gate X $header
  [$target findITerm D] disconnect
  join_pin $target D $header
  lappend touched $old
}

# Scan: the counter joins the chain that holds out_data, between two neighbouring out_data flops,
# so that both new links stay within the out_data rows.
set link_bit ""
set link_distance 1e12
for {set bit [expr {$low_bit + 1}]} {$bit < $low_bit + $bits} {incr bit} {
  set scan_input [[out_data_flop $bit] findITerm SCD]
  set driver [net_driver [$scan_input getNet]]
  if {$driver eq "" || [$driver getInst] ne [out_data_flop [expr {$bit - 1}]]} continue
  lassign [iterm_xy $scan_input] x y
  set distance [expr {abs($x - $mid_x) + abs($y - $mid_y)}]
  if {$distance < $link_distance} {
    set link_bit $bit
    set link_distance $distance
  }
}
if {$link_bit eq ""} {
  error "eco: no scan link between two out_data flip-flops of bits $low_bit to [expr {$low_bit + $bits - 1}]"
}
set scan_enable [[[out_data_flop $link_bit] findITerm SCE] getNet]
set scan_from [[[out_data_flop $link_bit] findITerm SCD] getNet]
set chain_order [lsort -real -index 1 [lmap flop $flops k [lsearch -all $flops *] {list $k [lindex $anchor $k 0]}]]
set previous $scan_from
foreach entry $chain_order {
  set flop [lindex $flops [lindex $entry 0]]
  join_pin $flop SCE $scan_enable
  join_pin $flop SCD $previous
  set previous [[$flop findITerm Q] getNet]
}
[[out_data_flop $link_bit] findITerm SCD] disconnect
join_pin [out_data_flop $link_bit] SCD $previous
lappend touched $scan_enable $scan_from
puts "eco: counter stitched between out_data\[[expr {$link_bit - 1}]\] and out_data\[$link_bit\], in the order [lmap entry $chain_order {lindex $entry 0}]"

# Clock: the counter gets its own hold-back chain from the input of the chain that clocks the
# latest group of the bits it feeds, so that it loads no start clock net but that input, and is
# trimmed to that group's arrival. Both stages sit amid the counter, where the strong driver of
# that input carries the longer wire.
set groups [hold_back_groups]
set capture ""
set capture_late -1e9
dict for {head pins} $groups {
  set names [lmap pin $pins {get_full_name $pin}]
  set feeds 0
  for {set bit $low_bit} {$bit < $low_bit + $bits} {incr bit} {
    if {[lsearch -exact $names "u_event_builder.out_data\[$bit\]\$_SDFFE_PN0P_/CLK"] >= 0} {
      incr feeds
    }
  }
  if {!$feeds} continue
  lassign [group_span $pins] early late
  puts [format "eco: out_data group %s, %d of the bits, %.3f to %.3f ns at ss" $head $feeds $early $late]
  if {$late > $capture_late} {
    set capture $head
    set capture_late $late
    set capture_span [list $early $late]
  }
}
set capture_chain [hold_back_chain [find_inst $capture]]
set clock_input [[[lindex $capture_chain end] findITerm A] getNet]
set clock_delay [add_cell clock_delay clk_match_eco_number_1 $mid_x $mid_y]
join_pin $clock_delay A $clock_input
set net [add_net clk_match_eco_number_1_net]
join_pin $clock_delay X $net
set clock_driver [add_cell clock clk_match_eco_number_0 $mid_x $mid_y]
join_pin $clock_driver A $net
set clock_net [add_net clk_match_eco_number_0_net]
join_pin $clock_driver X $clock_net
foreach flop $flops {
  join_pin $flop CLK $clock_net
}
lappend touched $clock_input
global_connect

# new nets get a wire load from their pins' spread until they are routed and extracted
proc estimate_loads {} {
  lassign $::layer_rc(slow,met3) resistance capacitance
  foreach net [concat $::new_nets] {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [iterm_xy $iterm] x y
      lappend xs $x
      lappend ys $y
    }
    set length [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set_load [expr {$length * $capacitance * (1 + 0.04 * max(0, [llength [$net getITerms]] - 3))}] [get_nets [$net getName]]
  }
}
set new_nets {}
foreach net [$block getNets] {
  if {[string match eco_* [$net getName]] || [string match clk_match_eco_* [$net getName]] || [string match {u_event_builder.number*} [$net getName]]} {
    lappend new_nets $net
  }
}
puts "eco: [llength $added] cells and [llength $new_nets] nets added"

# legal sites for the new cells, every start cell locked
proc legalize {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[dict exists $::start_cells [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[dict exists $::start_cells [$inst getName]]} {
      $inst setPlacementStatus [lindex [dict get $::start_cells [$inst getName]] 3]
    }
  }
  check_placement
}
legalize
estimate_loads

# the counter's chain, trimmed to the capture group's arrival by the route repair's procedure
lassign $capture_span capture_early capture_late
# The counter may come up to 10 ps before the group, which its hold on out_data covers, and up
# to 30 ps after it, which costs setup only on the counter's short paths.
set eco_window [list [expr {$capture_early - 0.010}] [expr {$capture_late + 0.030}]]
proc partition_window {} {
  return $::eco_window
}
proc hold_back_groups {} {
  return [dict create clk_match_eco_number_0 [lmap flop $::flops {get_pins [$flop getName]/CLK}]]
}
lassign [group_span [dict get [hold_back_groups] clk_match_eco_number_0]] early late
puts [format "eco: counter clock %.3f to %.3f ns at ss before the trim, target %.3f to %.3f ns" $early $late {*}$eco_window]
set outside [trim_hold_back 0.0]
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && [lsearch -exact $added $inst] < 0} {
    lappend added $inst
  }
}
foreach net [$block getNets] {
  if {[string match clk_match_eco_* [$net getName]] && [lsearch -exact $new_nets $net] < 0} {
    lappend new_nets $net
  }
}
legalize
estimate_loads
lassign [group_span [dict get [hold_back_groups] clk_match_eco_number_0]] early late
puts [format "eco: counter clock %.3f to %.3f ns at ss, chain %s" $early $late \
  [lmap inst [hold_back_chain [find_inst clk_match_eco_number_0]] {[$inst getMaster] getName}]]
if {[llength $outside]} {
  error "eco: the counter's clock is outside the capture group's arrival: $outside"
}

# Electrical repair on the changed nets alone: every other net and every start cell is kept.
set kept {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend kept $inst
  }
}
set open_nets [concat $touched $new_nets]
foreach net [$block getNets] {
  if {![$net isSpecial] && ![$net isDoNotTouch] && [lsearch -exact $open_nets $net] < 0} {
    $net setDoNotTouch 1
    lappend kept $net
  }
}
set before_repair [llength [$block getInsts]]
set_dont_use [get_lib_cells $delay_cells]
repair_design
unset_dont_use [get_lib_cells $delay_cells]
set repair_cells [expr {[llength [$block getInsts]] - $before_repair}]
foreach object $kept {
  $object setDoNotTouch 0
}
puts "eco: repair_design on [llength $open_nets] changed nets added $repair_cells cells"
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && [lsearch -exact $added $inst] < 0} {
    lappend added $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $open_nets $net] < 0} {
        lappend open_nets $net
      }
    }
  }
}
legalize
global_connect

# hold on the counter's paths and links, shift mode's scan_en left free
estimate_loads
set ends [concat [lmap flop $flops {get_pins [$flop getName]/D}] [lmap flop $flops {get_pins [$flop getName]/SCD}] \
  [get_pins [[out_data_flop $link_bit] getName]/SCD] \
  [lmap k [lsearch -all $flops *] {get_pins [[out_data_flop [expr {$low_bit + $k}]] getName]/D}]]
report_checks -path_delay min -to $ends -group_path_count 3 -format end -scenes fast
report_checks -path_delay max -to $ends -group_path_count 3 -format end -scenes slow
set hold_ends [lmap pin $ends {get_property $pin slack_min}]
puts [format "eco: least hold slack on the counter's ends %.3f ns at ff" [tcl::mathfunc::min {*}$hold_ends]]

# cells added by kind
set kinds {}
foreach inst $added {
  dict incr kinds [[$inst getMaster] getName]
}
dict for {kind count} $kinds {
  puts "eco: added $count $kind"
}
puts "eco: [llength $added] cells added"

# only the nets whose pins changed lose their wires and are routed again
set rerouted 0
foreach net $open_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "eco: $rerouted nets routed again"
global_route -end_incremental -allow_congestion

detailed_route -droute_end_iter $route_end_iteration \
  -output_drc $build/6_eco_drc.rpt -output_maze $build/6_eco_maze.log -verbose 1
for {set round 1} {$round <= $antenna_rounds && [check_antennas]} {incr round} {
  repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_ratio_margin
  global_connect
  detailed_route -droute_end_iter $route_end_iteration \
    -output_drc $build/6_eco_drc.rpt -output_maze $build/6_eco_maze.log -verbose 1
}
puts "route violations: [detailed_route_num_drvs]"
foreach net [trunk_nets] {
  trunk_make_regular $net
}
check_antennas -report_file $build/6_eco_antennas.rpt
if {![design_is_routed]} {
  error "eco: nets left unrouted"
}

# start cells moved, resized or removed
set moved 0
foreach {name before} $start_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "eco: start cell $name removed"
    incr moved
    continue
  }
  if {[lrange $before 0 2] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    puts "eco: start cell $name changed from $before"
    incr moved
  }
}
puts "eco: $moved start cells moved, resized or removed"
report_design_area

write_db $build/6_repair.unchecked.odb
if {$moved} {
  error "eco: $moved start cells changed, database kept as 6_repair.unchecked.odb"
}
