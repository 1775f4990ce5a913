# Hold-back chains of the top's flip-flops, trimmed on the extracted route into the partitions'
# register window. The tree stage holds each early group back on placement estimates, and routed,
# the groups came up to 0.2 ns outside the window at both ends (0.869 ns of main-domain skew at ss
# against 0.7 ns), all of them behind hold-back chains. A chain is the series of clk_match cells
# in front of a group's pins. One of its cells is swapped for another of the hold-back lists where
# that brings the group's arrivals into the window, or nearest to it, with the pins' edges within
# the clock slew limit and the chain's own inputs within the clock-path limit. Cells keep their
# nets, so only the swapped cells and any that legalizing moves are routed again. A swapped cell
# is legalized again, since the tree stage held it FIRM at its site and another width overlapped
# its neighbours (26 overlaps on the first trial).

source flow/common/partition_insertion.tcl

# the register window at the slow corner: the earliest tap plus the partition's least insertion to
# the latest tap plus its most
proc partition_window {} {
  set insertion [partition_insertion $::env(QUADRANT_INSERTION_SLOW)]
  set taps {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && ![string match sky130_sram_* [[$inst getMaster] getName]]} {
      lappend taps [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
    }
  }
  if {[llength $taps] != 4} {
    error "partition_window: expected 4 partition clk pins, found [llength $taps]"
  }
  return [list [expr {[tcl::mathfunc::min {*}$taps] + [dict get $insertion min]}] \
    [expr {[tcl::mathfunc::max {*}$taps] + [dict get $insertion max]}]]
}

# the top's clk pins behind a hold-back chain, by the chain's last cell
proc hold_back_groups {} {
  set groups {}
  foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "is_clock==1"] {
    set iterm [sta::sta_to_db_pin $pin]
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] && ![string match sky130_sram_* [$master getName]]} continue
    set driver [net_driver [$iterm getNet]]
    if {$driver eq "" || ![string match clk_match_* [[$driver getInst] getName]]} continue
    dict lappend groups [[$driver getInst] getName] $pin
  }
  return $groups
}

# the chain's cells from the pins up, each driving only the next
proc hold_back_chain {head} {
  set chain [list $head]
  set inst $head
  while 1 {
    set input [$inst findITerm A]
    if {$input eq "NULL" || $input eq ""} break
    set driver [net_driver [$input getNet]]
    if {$driver eq "" || [llength [[$input getNet] getITerms]] != 2} break
    set inst [$driver getInst]
    if {![string match clk_match_* [$inst getName]]} break
    lappend chain $inst
  }
  return $chain
}

proc group_span {pins} {
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# how far a group lies outside [low, high], and whether its edges keep their limits
proc group_cost {pins chain low high} {
  lassign [group_span $pins] early late
  set cost [expr {max(0.0, $late - $high) + max(0.0, $low - $early)}]
  set edges_ok [expr {[tcl::mathfunc::max {*}[lmap pin $pins {pin_slew $pin}]] <= $::clock_slew_limit}]
  foreach inst $chain {
    if {[pin_slew [get_pins [$inst getName]/A]] > $::clock_path_limit} {
      set edges_ok 0
    }
  }
  return [list $cost $edges_ok]
}

# A chain stage taken out: its loads go to its input net, and the wires of both nets go, so that
# the routers route the joined net afresh.
proc trim_remove_stage {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach net [list $input $output] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set loads [net_loads $output]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Trims every group outside the window less margin; returns the groups still outside it.
proc trim_hold_back {margin} {
  lassign [partition_window] window_low window_high
  set low [expr {$window_low + $margin}]
  set high [expr {$window_high - $margin}]
  set swapped 0
  set removed 0
  set inserted 0
  set outside {}
  set groups [hold_back_groups]
  dict for {head pins} $groups {
    set chain [hold_back_chain [[ord::get_db_block] findInst $head]]
    lassign [group_cost $pins $chain $low $high] cost edges_ok
    if {$cost <= 0.002} continue
    lassign [group_span $pins] early late
    set before [format "%.3f to %.3f" $early $late]
    # one swap at a time, the best of all cells and sizes, up to three rounds
    for {set round 0} {$round < 5 && $cost > 0.002} {incr round} {
      set best ""
      set best_cost $cost
      foreach inst $chain index [lsearch -all $chain *] {
        set current [[$inst getMaster] getName]
        set sizes [expr {$index == 0 ? $::hold_back_cells : $::hold_back_delay_cells}]
        foreach size $sizes {
          if {$size eq $current} continue
          replace_cell [$inst getName] [lindex [get_lib_cells */$size] 0]
          lassign [group_cost $pins $chain $low $high] trial trial_ok
          if {$trial_ok && $trial < $best_cost - 0.001} {
            set best [list $inst $size]
            set best_cost $trial
          }
          replace_cell [$inst getName] [lindex [get_lib_cells */$current] 0]
        }
      }
      if {$best eq ""} {
        # No swap helps: a late group loses the chain stage above its last cell whose delay comes
        # nearest to its excess, and an early group gets one more stage in front of its chain.
        lassign [group_span $pins] early late
        if {$late > $high && [llength $chain] > 1} {
          set excess [expr {$late - $high}]
          set pick ""
          set pick_error 1e9
          foreach inst [lrange $chain 1 end] {
            set delay [expr {[get_property [get_pins [$inst getName]/X] arrival_max_rise] - [get_property [get_pins [$inst getName]/A] arrival_max_rise]}]
            if {$early - $delay < $low} continue
            if {abs($delay - $excess) < $pick_error} {
              set pick $inst
              set pick_error [expr {abs($delay - $excess)}]
            }
          }
          if {$pick eq ""} break
          trim_remove_stage $pick
          set chain [lsearch -all -inline -not -exact $chain $pick]
          incr removed
        } elseif {$early < $low} {
          set top [lindex $chain end]
          set location [lmap value [lrange [[$top findITerm A] getAvgXY] 1 2] {ord::dbu_to_microns $value}]
          set name [$top getName]_trim
          insert_buffer -buffer_cell [lindex $::hold_back_delay_cells end] -load_pins [get_pins [$top getName]/A] \
            -location $location -buffer_name $name -net_name ${name}_net
          set added [[net_driver [[$top findITerm A] getNet]] getInst]
          $added setPlacementStatus PLACED
          lappend chain $added
          incr inserted
        } else {
          break
        }
        lassign [group_cost $pins $chain $low $high] cost edges_ok
        continue
      }
      lassign $best inst size
      replace_cell [$inst getName] [lindex [get_lib_cells */$size] 0]
      # held FIRM at its site by the tree stage; a cell of another width is legalized again
      $inst setPlacementStatus PLACED
      incr swapped
      set cost $best_cost
    }
    lassign [group_span $pins] early late
    puts [format "clock trim: %s, %d pins, %s ns to %.3f to %.3f ns" $head [llength $pins] $before $early $late]
    if {$cost > 0.002} {
      lappend outside [format "%s %.3f" $head $cost]
    }
  }
  puts [format "clock trim: window %.3f to %.3f ns at ss, %d cells swapped, %d stages removed, %d added, %d groups still outside it less %.2f ns: %s" \
    $window_low $window_high $swapped $removed $inserted [llength $outside] $margin [lrange $outside 0 9]]
  return $outside
}

# groups outside the window less margin, without changing anything
proc hold_back_outside {margin} {
  lassign [partition_window] window_low window_high
  set count 0
  dict for {head pins} [hold_back_groups] {
    lassign [group_span $pins] early late
    if {$late > $window_high - $margin || $early < $window_low + $margin} {
      incr count
    }
  }
  return $count
}
