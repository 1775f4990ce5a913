source flow/hit_buffer/clock_repair.tcl

# Sign-off holds every clock pin to 150 ps at tt. A clock buffer's edge at ss is about 1.5 times
# its edge at tt (0.380 and 0.243 ns on one placed net), so the top's clock nets are held to
# 0.22 ns at ss, which the flow's sessions load.
set clock_slew_limit 0.22

# Clock nets whose loads see an edge over the limit: a buffer driver that legalizing may move is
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
      if {[worst_load_slew $net] > $limit} {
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
    set slew [worst_load_slew $net]
    if {$slew > $limit} {
      lappend left [format "%s %.3f" [$net getName] $slew]
    }
  }
  puts "clock slew repair: $resized drivers sized up, $groups groups split, [llength $left] nets over [format %.2f $limit] ns: [lrange $left 0 9]"
  return [llength $left]
}
