source flow/quadrant/settings.tcl
source flow/common/libraries.tcl
source flow/common/constraints.tcl
source flow/common/stage_checks.tcl
source flow/quadrant/spine.tcl

set build $::env(BUILD_DIR)
read_db $::env(START_DATABASE)
source flow/common/cells.tcl
source flow/common/parasitics.tcl
set ::clock_tree_built 1
read_constraints constraints/quadrant_func.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# the start's extracted wires; nets that the ECO adds or joins get a load estimate below
foreach corner $::corners {
  read_spef -corner $corner $::env(START_SPEF_[string toupper $corner])
}

set block [ord::get_db_block]
set master(room) sky130_fd_sc_hd__and4bb_1
set master(step) sky130_fd_sc_hd__and2_4
set master(and) sky130_fd_sc_hd__and2_1
set master(and_low) sky130_fd_sc_hd__and2b_1
set master(and3_low) sky130_fd_sc_hd__and3b_1
set master(xor) sky130_fd_sc_hd__xor2_1

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the start database"
  }
  return $inst
}

proc iterm_xy {iterm} {
  return [lmap value [lrange [$iterm getAvgXY] 1 2] {ord::dbu_to_microns $value}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc q_net {name} {
  return [[[find_inst $name] findITerm Q] getNet]
}

# the registers of oldest and of the number after it, with their present next-state nets
set oldest_flops {}
for {set k 0} {$k < 10} {incr k} {
  lappend oldest_flops [find_inst "u_hit_arbiter.oldest\\\[$k\\\]\$[expr {$k == 9 ? "_SDFFE_PN0P_" : "_SDFF_PN0_"}]"]
}
set following_flops {}
for {set k 0} {$k < 9} {incr k} {
  lappend following_flops [find_inst "u_hit_arbiter.oldest_plus_one\\\[$k\\\]\$[expr {$k == 0 ? "_SDFF_PN1_" : "_SDFF_PN0_"}]"]
}
set oldest [lmap flop $oldest_flops {[$flop findITerm Q] getNet}]

# The start computes "any FIFO head valid", "hit register free" (empty, or taken by the writer)
# and "no main reset and no restart" once, each on one net, found by simulating the start's netlist
# against these functions. Their drivers are checked here, and sign-off's equivalence check proves
# the whole patch.
proc start_net {name kind} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL" || [net_driver $net] eq "" || ![string match *__${kind}_* [[[[net_driver $net] getInst] getMaster] getName]]} {
    error "eco: net $name, driven by a $kind, is not in the start database"
  }
  return $net
}
set any_head [start_net _03649_ nand4]
set free [start_net _03018_ nand4]
set running [start_net _14695_ nor2]
set jump_room [q_net "u_hit_arbiter.jump_room\$_SDFF_PP0_"]
set oldest_room [q_net "u_hit_arbiter.oldest_room\$_SDFF_PP0_"]

# before: every cell with its master, place and status
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

global_route -start_incremental

# new cells start at the middle of the registers they feed and are legalized beside them
set xs {}
set ys {}
foreach flop [concat $oldest_flops $following_flops] {
  lassign [iterm_xy [$flop findITerm D]] x y
  lappend xs $x
  lappend ys $y
}
set mid_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
set mid_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
puts [format "eco: oldest registers around %.1f %.1f um" $mid_x $mid_y]

set added {}
set touched [list $any_head $free $running $jump_room $oldest_room]
proc add_cell {kind name x y} {
  set lib_master [[ord::get_db] findMaster $::master($kind)]
  set inst [odb::dbInst_create [ord::get_db_block] $lib_master $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  lappend ::added $inst
  return $inst
}
proc add_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}
proc join_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  $iterm connect $net
}
proc gate {kind name inputs output} {
  set inst [add_cell $kind $name $::mid_x $::mid_y]
  foreach {pin net} $inputs {
    join_pin $inst $pin $net
  }
  set net [add_net ${name}_net]
  join_pin $inst $output $net
  return $net
}

# Step condition: hit register free, every FIFO empty, no jump room, oldest room, and no reset or
# restart. The reset comes last, because the reset port's tree makes it the latest input.
set room [gate room eco_oldest_room [list A_N $any_head B_N $jump_room C $oldest_room D $free] X]
set step [gate step eco_oldest_step [list A $room B $running] X]

# While the step applies the present logic holds both registers, so each bit is its old next state
# with the bit that the step changes flipped. That puts one gate after the old next state, whose
# latest input is the reset port's tree. Oldest bit k flips where every lower bit is 1, and bit k of
# the number after it (oldest + 1, which becomes oldest + 2) where bit 0 is 0 and bits 1 to k - 1
# are 1, bit 0 always and bit 1 where bit 0 is 0.
set carry [list "" [lindex $oldest 0]]
for {set k 2} {$k < 10} {incr k} {
  lappend carry [gate and eco_oldest_carry_$k [list A [lindex $carry end] B [lindex $oldest [expr {$k - 1}]]] X]
}
set following_carry [list "" "" [lindex $oldest 1]]
for {set k 3} {$k < 9} {incr k} {
  lappend following_carry [gate and eco_oldest_following_carry_$k [list A [lindex $following_carry end] B [lindex $oldest [expr {$k - 1}]]] X]
}
set flip [list $step]
for {set k 1} {$k < 10} {incr k} {
  lappend flip [gate and eco_oldest_flip_$k [list A $step B [lindex $carry $k]] X]
}
set following_flip [list $step [gate and_low eco_oldest_following_flip_1 [list A_N [lindex $oldest 0] B $step] X]]
for {set k 2} {$k < 9} {incr k} {
  lappend following_flip [gate and3_low eco_oldest_following_flip_$k [list A_N [lindex $oldest 0] B $step C [lindex $following_carry $k]] X]
}

# Each xor2 sits at its register's data pin, so that the old next state and the new one stay as
# short as the start's wire. Placed amid the group, they took 23 fF each way and 0.6 ns of setup.
proc flip_bit {flop flip name} {
  set target [$flop findITerm D]
  set old [$target getNet]
  set gate [add_cell xor $name {*}[iterm_xy $target]]
  join_pin $gate A $old
  join_pin $gate B $flip
  set net [add_net ${name}_net]
  join_pin $gate X $net
  $target disconnect
  $target connect $net
  lappend ::touched $old
}
foreach flop $oldest_flops value $flip k [lsearch -all $oldest_flops *] {
  flip_bit $flop $value eco_oldest_next_$k
}
foreach flop $following_flops value $following_flip k [lsearch -all $following_flops *] {
  flip_bit $flop $value eco_oldest_following_next_$k
}
foreach net $oldest {
  lappend touched $net
}
global_connect

set new_nets {}
foreach net [$block getNets] {
  if {[string match eco_* [$net getName]]} {
    lappend new_nets $net
  }
}
puts "eco: [llength $added] cells and [llength $new_nets] nets added"

# new nets and the start nets that gained a pin get a wire load from their pins' spread until
# they are routed and extracted
proc estimate_loads {} {
  lassign $::layer_rc(slow,met3) resistance capacitance
  foreach net [concat $::new_nets $::touched] {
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

# setup and hold at the registers that the patch feeds, against the start's wires and the estimates
estimate_loads
set ends [lmap flop [concat $oldest_flops $following_flops] {get_pins [$flop getName]/D}]
report_checks -path_delay max -to $ends -group_path_count 3 -format end -scenes slow
report_checks -path_delay max -to $ends -scenes slow -fields {slew cap fanout} -digits 3
report_checks -path_delay min -to $ends -group_path_count 3 -format end -scenes fast
puts [format "eco: least setup slack on the patched registers %.3f ns at ss" [tcl::mathfunc::min {*}[lmap pin $ends {get_property $pin slack_max}]]]
puts [format "eco: least hold slack on the patched registers %.3f ns at ff" [tcl::mathfunc::min {*}[lmap pin $ends {get_property $pin slack_min}]]]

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
hold_spine

detailed_route -droute_end_iter $route_end_iteration \
  -output_drc $build/7_eco_drc.rpt -output_maze $build/7_eco_maze.log -verbose 1
for {set round 1} {$round <= $antenna_rounds && [check_antennas]} {incr round} {
  repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_ratio_margin
  global_connect
  detailed_route -droute_end_iter $route_end_iteration \
    -output_drc $build/7_eco_drc.rpt -output_maze $build/7_eco_maze.log -verbose 1
}
puts "route violations: [detailed_route_num_drvs]"
lay_spine
check_antennas -report_file $build/7_eco_antennas.rpt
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
set kinds {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    dict incr kinds [[$inst getMaster] getName]
  }
}
dict for {kind count} $kinds {
  puts "eco: in the routed database $count $kind added"
}
puts "eco: [tcl::mathop::+ 0 {*}[dict values $kinds]] cells added in all, antenna diodes included"
report_design_area

set faults [expr {[check_constrained] + [check_supplies]}]
write_db $build/7_repair.unchecked.odb
if {$moved || $faults} {
  error "eco: $moved start cells changed and $faults faults, database kept as 7_repair.unchecked.odb"
}
file rename -force $build/7_repair.unchecked.odb $build/7_repair.odb
