source flow/hit_buffer/settings.tcl
source flow/common/libraries.tcl
source flow/common/constraints.tcl
source flow/common/stage_checks.tcl
source flow/common/clock_insertion.tcl
source flow/hit_buffer/clock_repair.tcl
source flow/hit_buffer/clock_slew.tcl
source flow/hit_buffer/trunk_wires.tcl

set build $::env(BUILD_DIR)
read_db $build/3_place.odb
foreach corner $::corners {
  read_liberty -corner $corner $::env(SRAM_LIB)
  read_liberty -corner $corner $::env(QUADRANT_LIB_[string toupper $corner])
}
source flow/common/cells.tcl
source flow/common/parasitics.tcl
read_constraints $::env(TOP_SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers

source flow/hit_buffer/clock_wire_rc.tcl

# macros by kind, in x order
set block [ord::get_db_block]
set quadrants {}
set banks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set entry [list [[$inst getBBox] xMin] $inst]
  if {[string match sky130_sram_* [[$inst getMaster] getName]]} {
    lappend banks $entry
  } else {
    lappend quadrants $entry
  }
}
set quadrants [lmap entry [lsort -integer -index 0 $quadrants] {lindex $entry 1}]
set banks [lmap entry [lsort -integer -index 0 $banks] {lindex $entry 1}]
if {[llength $quadrants] != 4 || [llength $banks] != 6} {
  error "clock_tree: expected 4 partitions and 6 banks, found [llength $quadrants] and [llength $banks]"
}

# every sink of clk before the tree
set clock_net [[$block findBTerm clk] getNet]
set partition_pins {}
set leaf_pins {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isOutputSignal]} {
    error "clock_tree: clk is driven by [[$iterm getInst] getName], expected only the port"
  }
  if {[[$iterm getInst] getMaster] in [lmap inst $quadrants {$inst getMaster}]} {
    dict set partition_pins [$iterm getInst] $iterm
  } else {
    lappend leaf_pins $iterm
  }
}
foreach iterm [concat [dict values $partition_pins] $leaf_pins] {
  $iterm disconnect
}

# geometry of the tree, from the partitions' clk pins
proc pin_x {iterm} {
  return [ord::dbu_to_microns [lindex [$iterm getAvgXY] 1]]
}
set tap_x [lmap inst $quadrants {pin_x [dict get $partition_pins $inst]}]
set partition_bottom [ord::dbu_to_microns [[[lindex $quadrants 0] getBBox] yMin]]
set middle_x [expr {([lindex $tap_x 0] + [lindex $tap_x 3]) / 2}]
set split_x [list [expr {([lindex $tap_x 0] + [lindex $tap_x 1]) / 2}] [expr {([lindex $tap_x 2] + [lindex $tap_x 3]) / 2}]]
set pin_box [[$block findBTerm clk] getBBox]
set pin_y [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]

# The met5 runs of the trunk, the first split and the second split lie 8 um apart in the gap
# between the met5 strap pairs under the partitions, the second split nearest them.
set levels [dict create trunk [expr {$partition_bottom - 52.0}] first [expr {$partition_bottom - 44.0}] \
  second [expr {$partition_bottom - 36.0}]]
dict for {name level} $levels {
  set low [ord::microns_to_dbu [expr {$level - 2.4}]]
  set high [ord::microns_to_dbu [expr {$level + 2.4}]]
  foreach supply {VDD VSS} {
    foreach swire [[$block findNet $supply] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "met5" && [$box yMax] > $low && [$box yMin] < $high} {
          error "clock_tree: the $name level at $level um meets a met5 strap of $supply"
        }
      }
    }
  }
}
set rows_y [expr {[dict get $levels trunk] - 10.0}]

# Every trunk and first-split stage is a pair of clkbuf_16 in parallel, in two rows at one x, and
# every second-split arm and riser has one clkbuf_16 of its own. A stage drives the wire to the
# next, so its delay follows that wire. Mirrored stages face left.
set tree_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set tree_instances {}
set tree_nets {}
set laid_levels {}

proc tree_stage {name count input x y mirrored} {
  set insts {}
  foreach suffix [lrange {{} _parallel} 0 [expr {$count - 1}]] {
    set inst [odb::dbInst_create $::block $::tree_master $name$suffix]
    [$inst findITerm A] connect $input
    lappend insts $inst
  }
  trunk_place $insts $x $y $mirrored
  # the net takes a name of its own: a SPEF node such as clk_root:1 would read as a pin of the
  # buffer clk_root if the net had the buffer's name, and the net would lose its wires
  set output [odb::dbNet_create $::block ${name}_net]
  $output setSigType CLOCK
  foreach inst $insts {
    [$inst findITerm X] connect $output
  }
  lappend ::tree_instances {*}$insts
  lappend ::tree_nets $output
  return $output
}

# trunk: a pair beside the corner pin, its wire up the left edge on met4 and along the band on
# met5, and two more pairs at thirds of the path to the middle
set cell_width [ord::dbu_to_microns [$tree_master getWidth]]
set root_x [expr {$core_margin_x + 16.0}]
set trunk_level [dict get $levels trunk]
set trunk [tree_stage clk_root 2 $clock_net $root_x [expr {$pin_y - $row_height}] 0]
dict set laid_levels $trunk $trunk_level
set rise [expr {$trunk_level - $pin_y}]
set third [expr {($rise + $middle_x - $root_x - $cell_width) / 3.0}]
foreach stage {1 2} {
  set x [expr {$root_x + $cell_width + $stage * $third - $rise}]
  set trunk [tree_stage clk_root_$stage 2 $trunk $x $rows_y 0]
  dict set laid_levels $trunk $trunk_level
}

# First split: a pair on each side of the middle drives the arm halfway to its junction, and a
# second pair there drives the rest. Routed, the arm of 1.66 mm carried 0.364 pF with the tracks
# under it kept free, and one clkbuf_16 (the timer gives a pair's loads one cell's edge) gave its
# loads 0.58 to 0.60 ns at ss, over the 0.55 ns clock-path limit. Each half carries about 0.18 pF.
set offset 14.0
set halfway_x [lmap x $split_x {expr {($x + $middle_x) / 2.0}}]
set first_halves [list \
  [tree_stage clk_split_left 2 $trunk [expr {$middle_x - $offset - $cell_width}] $rows_y 1] \
  [tree_stage clk_split_right 2 $trunk [expr {$middle_x + $offset}] $rows_y 0]]
set junctions [list \
  [tree_stage clk_split_left_1 2 [lindex $first_halves 0] [expr {[lindex $halfway_x 0] - $cell_width / 2.0}] $rows_y 1] \
  [tree_stage clk_split_right_1 2 [lindex $first_halves 1] [expr {[lindex $halfway_x 1] - $cell_width / 2.0}] $rows_y 0]]
foreach net [concat $first_halves $junctions] {
  dict set laid_levels $net [dict get $levels first]
}

# second split: at each junction one buffer for each arm, and at each tap the riser's foot, whose
# output goes up to the partition's clk pin
set tap_nets {}
foreach inst $quadrants x $tap_x index {0 1 2 3} {
  set junction [lindex $junctions [expr {$index / 2}]]
  set junction_x [lindex $split_x [expr {$index / 2}]]
  set leftward [expr {$index % 2 == 0}]
  set arm_x [expr {$leftward ? $junction_x - $offset - $cell_width : $junction_x + $offset}]
  set arm [tree_stage clk_tap_$index 1 $junction $arm_x $rows_y $leftward]
  dict set laid_levels $arm [dict get $levels second]
  # the foot's X pin straight under the partition's pin
  set foot_x [expr {$x - [lindex [dict get $trunk_pin_points X] 0]}]
  if {$leftward} {
    set foot_x [expr {$x - $cell_width + [lindex [dict get $trunk_pin_points X] 0]}]
  }
  set tap [tree_stage clk_tap_${index}_riser 1 $arm $foot_x [expr {[dict get $levels second] + 2.0}] $leftward]
  [dict get $partition_pins $inst] connect $tap
  lappend tap_nets $tap
}

# Banks and the top's logic take the second split nearest them, through a branch buffer beside
# the junction, so that the trunk and the first split are common to each neighbouring pair. The
# event builder, which spans the middle of the strip, takes a branch of its own from the trunk's
# end there.
# Each half of the strip has two branches on its first split, one at the junction for the logic
# outside it and one halfway to the middle for the logic inside it, the second beside the halfway
# pair on the net that it drives toward the junction. With one branch a half, the builder's trees
# spanned 3.3 mm and their latest flip-flops came 0.44 ns after the partitions' latest registers.
set leaf_nets {}
foreach side {left right} junction $junctions x $split_x half_x $halfway_x mirrored {0 1} {
  set leaf_x [expr {$mirrored ? $x - 4 * $offset - $cell_width : $x + 4 * $offset}]
  dict set leaf_nets $side [tree_stage clk_leaf_$side 1 $junction $leaf_x $rows_y $mirrored]
  set inner_x [expr {$mirrored ? $half_x + 4 * $offset : $half_x - 4 * $offset - $cell_width}]
  dict set leaf_nets ${side}_inner [tree_stage clk_leaf_${side}_inner 1 $junction $inner_x $rows_y $mirrored]
}
dict set leaf_nets middle [tree_stage clk_leaf_middle 1 $trunk [expr {$middle_x - 4 * $offset - $cell_width}] $rows_y 0]
set middle_dbu [ord::microns_to_dbu $middle_x]
set split_dbu [lmap x $split_x {ord::microns_to_dbu $x}]
proc leaf_side {iterm} {
  if {[string match u_event_builder.* [[$iterm getInst] getName]]} {
    return middle
  }
  set x [lindex [$iterm getAvgXY] 1]
  if {$x < $::middle_dbu} {
    return [expr {$x < [lindex $::split_dbu 0] ? "left" : "left_inner"}]
  }
  return [expr {$x > [lindex $::split_dbu 1] ? "right" : "right_inner"}]
}
foreach iterm $leaf_pins {
  $iterm connect [dict get $leaf_nets [leaf_side $iterm]]
}
puts "clock tree: [llength $tree_instances] buffers, taps at x [join [lmap x $tap_x {format %.1f $x}] {, }] um"

# wires of the trunk and the splits, each pair's pins on one spine
dict for {net level} $laid_levels {
  set groups {}
  foreach iterm [$net getITerms] {
    dict lappend groups [regsub {_parallel$} [[$iterm getInst] getName] {}]/[[$iterm getMTerm] getName] $iterm
  }
  trunk_layout $net [ord::microns_to_dbu $level] [dict values $groups]
  trunk_write_wire $net
  puts [format "clock tree: %s laid at y %.2f um, %s" [$net getName] $level [trunk_layer_lengths $net]]
}
set laid_nets [dict keys $laid_levels]
set_dont_touch [get_nets [lmap net $laid_nets {$net getName}]]
foreach inst $tree_instances {
  set_dont_touch [get_cells [$inst getName]]
}

# risers at double spacing on met4 and met5
create_ndr -name clock_trunk -spacing {met4:met5 *2}
foreach net $tap_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# ring_clk buffers, with repeaters at equal steps of at most stage_length along an arm
set stage_length 1800.0

proc place_buffer {name x y input} {
  set inst [odb::dbInst_create $::block $::tree_master $name]
  place_clock_cell $inst $x $y
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $::block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  lappend ::tree_instances $inst
  lappend ::tree_nets $output
  return $output
}

proc arm {name input points} {
  set length 0.0
  for {set i 1} {$i < [llength $points]} {incr i} {
    lassign [lindex $points [expr {$i - 1}]] x0 y0
    lassign [lindex $points $i] x1 y1
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  set net [place_buffer $name {*}[lindex $points 0] $input]
  set stages [expr {max(1, int(ceil($length / $::stage_length)))}]
  for {set stage 1} {$stage < $stages} {incr stage} {
    set remaining [expr {$length * $stage / $stages}]
    for {set i 1} {$i < [llength $points]} {incr i} {
      lassign [lindex $points [expr {$i - 1}]] x0 y0
      lassign [lindex $points $i] x1 y1
      set segment [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$remaining <= $segment + 1e-6} break
      set remaining [expr {$remaining - $segment}]
    }
    set fraction [expr {$segment > 0 ? $remaining / $segment : 0.0}]
    set net [place_buffer ${name}_$stage [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}] $net]
  }
  return $net
}

# Leaf trees below the branch buffers, one below each clock gate there, and ring_clk from its pin.
# Net names go to the builder as one string, since it splits on blanks and reads no Tcl braces.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match *dlclkp* [[$inst getMaster] getName]]} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
# ring_clk gets a root buffer beside its pin, since the builder puts its root at the middle of
# the sinks and the port then drove a long, diode-laden net (516 fF, 856 ps at the sinks).
set ring_port [$block findBTerm ring_clk]
set ring_port_net [$ring_port getNet]
set ring_loads [lmap iterm [$ring_port_net getITerms] {set iterm}]
set ring_box [$ring_port getBBox]
set ring_x [ord::dbu_to_microns [$ring_box xMin]]
set ring_y [ord::dbu_to_microns [$ring_box yMin]]
set ring_root [place_buffer clk_ring_root [expr {$ring_x + 2.0}] $ring_y $ring_port_net]
[$block findInst clk_ring_root] setPlacementStatus PLACED
foreach iterm $ring_loads {
  $iterm disconnect
  $iterm connect $ring_root
}
set ring_net [$ring_root getName]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
clock_tree_synthesis -clk_nets [join [concat [lmap net [dict values $leaf_nets] {$net getName}] $gated_nets $ring_net] " "] \
  -root_buf sky130_fd_sc_hd__clkbuf_16 -buf_list {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 150 \
  -repair_clock_nets -apply_ndr none

# The builder moves the ring root buffer to the middle of its sinks, and the port then drove a long
# net (498 fF, a 2.1 ns edge at ss). An arm of repeaters runs from beside the pin, up the left edge
# and along the band, to that buffer.
set ring_root_inst [$block findInst clk_ring_root]
lassign [lmap value [$ring_root_inst getLocation] {ord::dbu_to_microns $value}] root_x root_y
[$ring_root_inst findITerm A] disconnect
set ring_feed [arm clk_ring_feed $ring_port_net [list [list [expr {$ring_x + 2.0}] $ring_y] \
  [list [expr {$ring_x + 2.0}] $root_y] [list $root_x $root_y]]]
[$ring_root_inst findITerm A] connect $ring_feed
puts [format "clock tree: ring_clk root at %.1f, %.1f um, fed from its pin by %s" $root_x $root_y \
  [join [lmap inst $tree_instances {expr {[string match clk_ring_feed* [$inst getName]] ? [$inst getName] : [continue]}}] {, }]]

# Port budgets now count from the built tree's mean arrival, so the SDC is read again.
set ::clock_tree_built 1
read_constraints $::env(TOP_SDC)
estimate_parasitics -placement

# The builder left a leaf-tree level driving 0.89 pF (a 1.3 ns edge at ss). The long clock nets
# below the branch buffers get repeaters, with the trunk, the splits and the taps left as scripted.
# The length stays above the scripted stages, since a dont_touch net that it would buffer stops it
# (RSZ-3006). The edge repair further down takes the shorter nets.
# The nets from the branch buffers and the ring root to the builder's roots are repaired too, since
# the builder can put its root far from them.
set scripted_names [lmap net $tree_nets {
  expr {[regexp {^clk_(leaf_((left|right)(_inner)?|middle)|ring_root)_net$} [$net getName]] ? [continue] : [$net getName]}
}]
set scripted_nets [get_nets $scripted_names]
set_dont_touch $scripted_nets
set_max_transition $hold_back_slew_limit [all_clocks] -clock_path
repair_clock_nets -max_wire_length [expr {$stage_length + 200.0}]
unset_dont_touch $scripted_nets

# That repair goes by wire length only. A level of the builder's leaf trees that fans out to many
# branch buffers across the band (15 of them on 0.89 pF) is split by x into groups of four, each
# behind a buffer at its middle.
set groups 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getName] in $scripted_names} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list [lindex [$iterm getAvgXY] 1] [lindex [$iterm getAvgXY] 2] $iterm]
    }
  }
  if {[llength $loads] < 6} continue
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set span [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  if {$span < 600.0} continue
  set loads [lsort -integer -index 0 $loads]
  for {set first 0} {$first < [llength $loads]} {incr first 4} {
    set group [lrange $loads $first [expr {$first + 3}]]
    set pins [lmap load $group {get_pins "[[[lindex $load 2] getInst] getName]/[[[lindex $load 2] getMTerm] getName]"}]
    set x [expr {[::tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group]}]
    set y [expr {[::tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins $pins \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clk_split_group_$groups -net_name clk_split_group_${groups}_net
    incr groups
  }
  puts [format "clock tree: %s, %d loads over %.0f um, split into groups of four" [$net getName] [llength $loads] $span]
}
estimate_parasitics -placement

# The clock pins below the scripted tree are brought within the edge limit before the balancing,
# so that the balancing sees the repair's buffers. Repaired after it, the leaf nets of the seventh
# attempt left 70 register clock pins over 150 ps at tt.
set trunk_names [lmap net $tree_nets {
  expr {[regexp {^clk_(leaf_((left|right)(_inner)?|middle)|ring_root)_net$} [$net getName]] ? [continue] : [$net getName]}
}]
repair_sink_edges $clock_slew_limit $trunk_names
estimate_parasitics -placement

# The sink repair's buffers sit by their clock pins, so the wire runs in front of them: a ring_clk
# builder net routed that way gave a sink buffer 0.775 ns at ss. Nets whose tree cells see more
# than the clock-path limit get their repeaters here, before the balancing, which later rounds
# only resize under.
repair_clock_slew $clock_slew_limit $trunk_names {estimate_parasitics -placement} 1
estimate_parasitics -placement

source flow/common/partition_insertion.tcl

# Each leaf tree as a whole first, against the partitions' mean on its side, then each memory clock
# pin, which the builder can clock early as a macro sink, and each early group.
set partition_offset [dict get [partition_insertion $::env(QUADRANT_INSERTION_SLOW)] mean]
set partition_masters [lmap inst $quadrants {$inst getMaster}]
set sinks [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "is_clock==1"]

# Where the leaf trees, which span half the strip each, come out later than the partitions'
# registers, the taps are held back by the same cells in front of every partition, so that their
# spread stays. The leaf trees are then matched to the taps below.
set top_sinks {}
foreach pin $sinks {
  if {[[[sta::sta_to_db_pin $pin] getInst] getMaster] ni $partition_masters} {
    lappend top_sinks $pin
  }
}
set tap_pins [lmap inst $quadrants {get_pins [$inst getName]/clk}]
set leaf_mean [mean_arrival $top_sinks]
puts [format "clock tree: top registers and memories at %.3f ns, partition registers at %.3f ns" \
  $leaf_mean [expr {[mean_arrival $tap_pins] + $partition_offset}]]
hold_back_clock clk_tap_hold_0 [lindex $tap_pins 0] \
  [list apply {{pin offset} {expr {[get_property $pin arrival_max_rise] + $offset}}} [lindex $tap_pins 0] $partition_offset] $leaf_mean
# the cells in front of tap 0, walked back from its pin and then put in insertion order
set tap_cells {}
set driver_pin [sta::sta_to_db_pin [lindex $tap_pins 0]]
while 1 {
  set driver ""
  foreach iterm [[$driver_pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match clk_tap_hold_0* [$driver getName]]} break
  set tap_cells [linsert $tap_cells 0 [[$driver getMaster] getName]]
  set driver_pin [$driver findITerm A]
}
foreach pin [lrange $tap_pins 1 end] index {1 2 3} {
  set location [lrange [lmap value [[sta::sta_to_db_pin $pin] getAvgXY] {ord::dbu_to_microns $value}] 1 2]
  foreach cell $tap_cells stage [lsearch -all $tap_cells *] {
    insert_buffer -buffer_cell $cell -load_pins $pin -location $location \
      -buffer_name clk_tap_hold_${index}_$stage -net_name clk_tap_hold_${index}_${stage}_net
    place_clock_cell [[net_driver [[sta::sta_to_db_pin $pin] getNet]] getInst] {*}$location
  }
}
estimate_parasitics -placement
puts "clock tree: taps held back by [llength $tap_cells] stages ([join $tap_cells {, }])"
# the leaf tree of a clock pin, found by walking up its drivers to a branch buffer
proc sink_side {iterm} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [net_driver [$iterm getNet]]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[regexp {^clk_leaf_((left|right)(_inner)?|middle)$} [$inst getName] -> side]} {
      return $side
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm CLK]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

foreach side {left left_inner right right_inner middle} indexes {{0 1} {0 1} {2 3} {2 3} {1 2}} {
  set target 0.0
  foreach index $indexes {
    set target [expr {$target + [get_property [get_pins [[lindex $quadrants $index] getName]/clk] arrival_max_rise] + $partition_offset}]
  }
  set target [expr {$target / 2}]
  set side_sinks {}
  set memory_pins {}
  foreach pin $sinks {
    set iterm [sta::sta_to_db_pin $pin]
    set master [[$iterm getInst] getMaster]
    if {$master in $partition_masters} continue
    if {[sink_side $iterm] ne $side} continue
    lappend side_sinks $pin
    if {[$master isBlock]} {
      lappend memory_pins $pin
    }
  }
  # The whole leaf tree is held back only until its latest pin reaches the target, since the memory
  # pins came 0.5 ns late when it was held back to its mean. Early groups follow on their own. The
  # stages go behind the branch buffer, whose input is on a laid wire.
  set leaf_loads [lmap iterm [net_loads [$block findNet clk_leaf_${side}_net]] {sta_pin $iterm}]
  hold_back_clock clk_match_$side $leaf_loads [list max_arrival $side_sinks] $target
  foreach pin $memory_pins {
    set name clk_match_[string map {. _ / _} [get_full_name $pin]]
    hold_back_clock $name $pin [list get_property $pin arrival_max_rise] $target
  }

  # Over half the strip the builder leaves some flip-flops up to 0.9 ns early, those near its
  # root. Where the flip-flops of one driver (a clock buffer or gate) are more than 0.1 ns early on
  # average, they get a buffer of their own, since that driver can drive further clock buffers too.
  # A group is held back until its latest flip-flop reaches the target, as the whole leaf tree is.
  # Held back until its mean reached the target, a group reached past it by half its spread, and
  # routed, the event builder's latest flip-flops came 0.2 ns after the partitions' latest
  # registers, 6.003 ns at ss, with 0.824 ns of main-domain skew.
  set clusters {}
  foreach pin $side_sinks {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    set driver ""
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} continue
    dict lappend clusters [$driver getName] $pin
  }
  dict for {driver pins} $clusters {
    if {[mean_arrival $pins] < $target - 0.1} {
      set part 0
      foreach group [split_sinks $pins] {
        if {[max_arrival $group] < $target - 0.1} {
          hold_back_clock clk_match_[string map {. _ \\ {} [ _ ] _} $driver]_[incr part] $group [list max_arrival $group] $target
        }
      }
    }
  }

  # A driver can feed flip-flops and further clock buffers at once, and its own flip-flops then
  # stay early. Any flip-flop still 0.25 ns early gets a buffer of its own.
  foreach pin $side_sinks {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    if {[get_property $pin arrival_max_rise] < $target - 0.25} {
      set name clk_match_[string map {. _ / _ \\ {} [ _ ] _ $ _} [get_full_name $pin]]
      hold_back_clock $name $pin [list get_property $pin arrival_max_rise] $target
    }
  }
}
# The top's ring registers are held back to the partitions' ring registers, since a port register
# of ring_clk came 2.1 ns before their mean in shift, where the limit is 1.5 ns.
set ring_offset [dict get [partition_insertion $::env(QUADRANT_INSERTION_SLOW) ring_clk] mean]
set ring_partition_pins [lmap inst $quadrants {get_pins [$inst getName]/ring_clk}]
set ring_target [expr {[mean_arrival $ring_partition_pins] + $ring_offset}]
set ring_sinks {}
foreach pin [get_pins -of_objects [all_registers -clock ring_clk -edge_triggered] -filter "is_clock==1"] {
  if {[[[sta::sta_to_db_pin $pin] getInst] getMaster] ni $partition_masters} {
    lappend ring_sinks $pin
  }
}
puts [format "clock tree: top ring registers at %.3f ns, partition ring registers at %.3f ns" [mean_arrival $ring_sinks] $ring_target]
set clusters {}
foreach pin $ring_sinks {
  set driver [net_driver [[sta::sta_to_db_pin $pin] getNet]]
  if {$driver ne ""} {
    dict lappend clusters [[$driver getInst] getName] $pin
  }
}
dict for {driver pins} $clusters {
  if {[mean_arrival $pins] < $ring_target - 0.1} {
    set part 0
    foreach group [split_sinks $pins] {
      hold_back_clock clk_ring_match_[string map {. _ \\ {} [ _ ] _} $driver]_[incr part] $group [list mean_arrival $group] $ring_target
    }
  }
}
foreach pin $ring_sinks {
  if {[get_property $pin arrival_max_rise] < $ring_target - 0.25} {
    set name clk_ring_match_[string map {. _ / _ \\ {} [ _ ] _ $ _} [get_full_name $pin]]
    hold_back_clock $name $pin [list get_property $pin arrival_max_rise] $ring_target
  }
}

# edges at the clock pins after the balancing, at ss on placement parasitics
estimate_parasitics -placement
set edge_over {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
  if {[pin_slew $pin] > $clock_slew_limit} {
    lappend edge_over [format "%s %.3f" [get_full_name $pin] [pin_slew $pin]]
  }
}
puts "clock tree: [llength $edge_over] clock pins over [format %.2f $clock_slew_limit] ns at ss: [lrange $edge_over 0 9]"

# The balanced tree is a stage of its own, since its hold-back takes most of the stage's time and the
# slew repair after it is judged on a fresh estimate.
estimate_parasitics -placement
report_clock_insertion clk
report_clock_insertion ring_clk
write_db $build/4_cts_balanced.odb
