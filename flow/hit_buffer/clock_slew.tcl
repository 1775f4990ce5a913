source flow/hit_buffer/clock_repair.tcl

# Sign-off holds every clock pin of a register, memory or partition to 150 ps at tt. A clock
# buffer's edge at ss is about 1.6 times its edge at tt, so those pins are held to 0.22 ns at ss,
# which the flow's sessions load. Pins inside the tree are held to the SDC's clock-path limit.
set clock_slew_limit 0.22
set clock_path_limit 0.55

# clock tree cells; any other load of a clock net is a clock pin that sign-off reads
proc tree_cell {inst} {
  return [regexp {__(clkbuf|buf|clkinv|inv|dlclkp|sdlclkp|clkdlybuf|dlygate|dlymetal)} [[$inst getMaster] getName]]
}

proc net_sinks {net} {
  return [lmap iterm [net_loads $net] {expr {[tree_cell [$iterm getInst]] ? [continue] : $iterm}}]
}

proc worst_slew {iterms} {
  set worst 0.0
  foreach iterm $iterms {
    set worst [expr {max($worst, [pin_slew [sta_pin $iterm]])}]
  }
  return $worst
}

# A net whose clock pins see an edge over the limit gets its driver sized up, and then a clkbuf_8
# beside each group of those pins away from the driver, a group keeping to sink_group pins and
# sink_span um. The wire then runs in front of the new buffers, whose inputs are held only to the
# clock-path limit. Splitting whole nets into halves instead, in the seventh attempt's repair,
# took 624 splits and left 345 nets over.
set sink_group 16
set sink_span 100.0

proc repair_sink_edges {limit scripted} {
  set sizes {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
  set resized 0
  set local 0
  for {set round 0} {$round < 3} {incr round} {
    set over {}
    foreach net [clock_network_nets] {
      if {[$net getName] in $scripted || [net_driver $net] eq ""} continue
      set sinks [net_sinks $net]
      if {[llength $sinks] && [worst_slew $sinks] > $limit} {
        lappend over $net
      }
    }
    if {![llength $over]} break

    # drivers first, then the parasitics refreshed before any insert_buffer (EST-0104)
    set split {}
    set changed 0
    foreach net $over {
      set driver [[net_driver $net] getInst]
      set master [[$driver getMaster] getName]
      if {[regexp {__clkbuf_\d+$} $master] && $master ne [lindex $sizes end] && [$driver getPlacementStatus] ne "FIRM"} {
        replace_cell [$driver getName] [lindex [get_lib_cells */[lindex $sizes end]] 0]
        incr resized
        incr changed
      } else {
        lappend split $net
      }
    }
    if {$changed} {
      estimate_parasitics -placement
    }

    foreach net $split {
      lassign [lrange [[net_driver $net] getAvgXY] 1 2] driver_x driver_y
      set points [lsort -real -index 0 [lmap iterm [net_sinks $net] {
        lassign [$iterm getAvgXY] found x y
        list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $iterm
      }]]
      set groups {}
      set group {}
      foreach point $points {
        set trial [concat $group [list $point]]
        set xs [lmap entry $trial {lindex $entry 0}]
        set ys [lmap entry $trial {lindex $entry 1}]
        set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {[llength $group] && ([llength $trial] > $::sink_group || $span > $::sink_span)} {
          lappend groups $group
          set group [list $point]
        } else {
          set group $trial
        }
      }
      lappend groups $group
      foreach group $groups {
        set x [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 0}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / [llength $group]}]
        set distance [expr {abs($x - [ord::dbu_to_microns $driver_x]) + abs($y - [ord::dbu_to_microns $driver_y])}]
        if {[llength $groups] == 1 && $distance < $::sink_span} continue
        insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -load_pins [lmap entry $group {sta_pin [lindex $entry 2]}] \
          -location [list $x $y] -buffer_name clk_sink_$local -net_name clk_sink_${local}_net
        incr local
      }
    }
    estimate_parasitics -placement
  }

  set left {}
  foreach net [clock_network_nets] {
    if {[net_driver $net] eq ""} continue
    set sinks [net_sinks $net]
    if {[llength $sinks] && [worst_slew $sinks] > $limit} {
      lappend left [format "%s %.3f" [$net getName] [worst_slew $sinks]]
    }
  }
  puts "clock sink edges: $resized drivers sized up, $local buffers beside groups of clock pins, [llength $left] nets with clock pins over [format %.2f $limit] ns: [lrange $left 0 9]"
  return [llength $left]
}

# Clock nets whose clock pins see an edge over the limit, or whose tree cells see one over the
# clock-path limit: a buffer driver that legalizing may move is
# sized up to clkbuf_16, and a net of at most 400 um with many loads is split by x into two groups
# behind a clkbuf_16 each. Splitting a longer net that way only moved its wire in front of the new
# buffers (0.6 ns edges at ss), so a longer net gets a repeater halfway to its loads instead.
# Scripted nets are only reported. The estimate command refreshes the parasitics. With split at 0
# only buffers are resized: after the balancing, the splits and repeaters of six rounds took the
# top's clock pins from 7.8 to 10.7 ns at ss, against 7.6 ns at the partitions' registers.
proc repair_clock_slew {limit scripted estimate {split 1}} {
  set sizes {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
  set resized 0
  set groups 0
  for {set round 0} {$round < 6} {incr round} {
    set over {}
    foreach net [clock_network_nets] {
      if {[$net getName] in $scripted || [net_driver $net] eq ""} continue
      if {[worst_slew [net_sinks $net]] > $limit || [worst_load_slew $net] > $::clock_path_limit} {
        lappend over $net
      }
    }
    if {![llength $over]} break
    # Buffers are resized first and the parasitics refreshed, since insert_buffer on a design with
    # a resized cell not yet estimated stops with EST-0104.
    set changed 0
    set split_nets {}
    foreach net $over {
      set driver [[net_driver $net] getInst]
      set master [[$driver getMaster] getName]
      if {[regexp {__(clkbuf|buf)_\d+$} $master] && $master ne [lindex $sizes end]} {
        if {[$driver getPlacementStatus] ne "FIRM"} {
          replace_cell [$driver getName] [lindex [get_lib_cells */[lindex $sizes end]] 0]
          incr resized
          incr changed
        }
      } elseif {$split} {
        lappend split_nets $net
      }
    }
    if {$changed} {
      {*}$estimate
    }
    set long {}
    foreach net $split_nets {
      set loads [lsort -integer -index 0 [lmap iterm [net_loads $net] {
        list [lindex [$iterm getAvgXY] 1] [lindex [$iterm getAvgXY] 2] $iterm
      }]]
      set xs [lmap load $loads {lindex $load 0}]
      set ys [lmap load $loads {lindex $load 1}]
      lassign [lrange [[net_driver $net] getAvgXY] 1 2] driver_x driver_y
      lappend xs $driver_x
      lappend ys $driver_y
      set span [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
      if {$span > 400.0} {
        lappend long $net
        continue
      }
      if {[llength $loads] < 2} continue
      set half [expr {([llength $loads] + 1) / 2}]
      foreach group [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]] {
        set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
        insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins [lmap load $group {sta_pin [lindex $load 2]}] \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
          -buffer_name clk_slew_$groups -net_name clk_slew_${groups}_net
        incr groups
        incr changed
      }
    }
    # A long net gets a repeater halfway from its driver to its loads on each side of the driver.
    if {[llength $long]} {
      {*}$estimate
    }
    foreach net $long {
      lassign [lrange [[net_driver $net] getAvgXY] 1 2] driver_x driver_y
      set sides {}
      foreach iterm [net_loads $net] {
        dict lappend sides [expr {[lindex [$iterm getAvgXY] 1] < $driver_x}] $iterm
      }
      dict for {side iterms} $sides {
        set x [expr {([tcl::mathop::+ {*}[lmap iterm $iterms {lindex [$iterm getAvgXY] 1}]] / [llength $iterms] + $driver_x) / 2}]
        set y [expr {([tcl::mathop::+ {*}[lmap iterm $iterms {lindex [$iterm getAvgXY] 2}]] / [llength $iterms] + $driver_y) / 2}]
        insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins [lmap iterm $iterms {sta_pin $iterm}] \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
          -buffer_name clk_slew_$groups -net_name clk_slew_${groups}_net
        incr groups
        incr changed
      }
    }
    if {!$changed} break
    {*}$estimate
  }
  set left {}
  foreach net [clock_network_nets] {
    if {[net_driver $net] eq ""} continue
    set sink_slew [worst_slew [net_sinks $net]]
    set slew [worst_load_slew $net]
    if {$sink_slew > $limit || $slew > $::clock_path_limit} {
      lappend left [format "%s %.3f" [$net getName] $slew]
    }
  }
  puts "clock slew repair: $resized drivers sized up, $groups groups split, [llength $left] nets over [format %.2f $limit] ns at clock pins or [format %.2f $::clock_path_limit] ns in the tree: [lrange $left 0 9]"
  return [llength $left]
}
