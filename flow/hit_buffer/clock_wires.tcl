# Clock wire rule. The router puts the clock nets on met3 across and met4 up and down (the eighth
# attempt's trunk went to met3 although it was planned on met5), where a minimum-width wire has
# 8.8 times met5's resistance per um and 1.4 times its capacitance (the platform's layer values).
# The width of a met3 or met4 wire adds little capacitance, since its fringe and coupling are most
# of it (the technology LEF: 0.012 fF/um2 of area against 0.041 fF/um of edge on met3), so the
# trunk and every clock net without clock pins of more than clock_wire_min_length um run at three
# times the width on met3 and met4, a third of the resistance, and at double spacing on met3 to
# met5. Nets with clock pins keep the plain rule, since they are short and the router estimates
# them as signals.
set clock_wire_rule clock_wide
set clock_wire_width 3
set clock_wire_min_length 200.0

proc create_clock_wire_rule {} {
  create_ndr -name $::clock_wire_rule -width [list met3:met4 *$::clock_wire_width] -spacing {met3:met5 *2}
}

# Estimates for clock nets without clock pins: met3 across and met4 up and down at the rule's
# width, so a third of the minimum-width resistance and the capacitance of a minimum-width wire.
proc clock_wire_rc {} {
  foreach corner $::corners {
    lassign $::layer_rc($corner,met3) h_res h_cap
    lassign $::layer_rc($corner,met4) v_res v_cap
    set_wire_rc -corner $corner -clock -h_resistance [expr {$h_res / $::clock_wire_width}] -h_capacitance $h_cap \
      -v_resistance [expr {$v_res / $::clock_wire_width}] -v_capacitance $v_cap
  }
}

# A clock net without clock pins: every load is a clock tree cell.
proc clock_inner_net {net} {
  set loads [net_loads $net]
  if {![llength $loads]} {
    return 0
  }
  foreach iterm $loads {
    if {[[[$iterm getInst] getMaster] isBlock] || ![tree_cell [$iterm getInst]]} {
      return 0
    }
  }
  return 1
}

proc assign_clock_wire_rule {} {
  set count 0
  set length 0.0
  foreach net [clock_network_nets] {
    if {[net_driver $net] eq "" || [$net getNonDefaultRule] ne "NULL" || ![clock_inner_net $net]} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set span [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    if {$span < $::clock_wire_min_length} continue
    assign_ndr -ndr $::clock_wire_rule -net [$net getName]
    incr count
    set length [expr {$length + $span}]
  }
  puts [format "clock wires: %d more clock nets without clock pins on %s, %.0f um of half-perimeter" $count $::clock_wire_rule $length]
}
