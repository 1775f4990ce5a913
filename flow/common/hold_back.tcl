# Clock pins that arrive early are held back by buffers in front of them, one stage at a time,
# until they are within 0.1 ns of their target. Each stage is inserted as the strongest buffer and
# then given the slowest cell of the list that keeps the pins within 0.05 ns past the target, since
# a cell's delay depends on the load behind it (a clkbuf_2 adds 0.2 ns before a few flip-flops and
# 0.7 ns before 300 fF). The tree builder ignores latencies set on pins, so this is done after it.
# Arrivals are at the slow corner.
set hold_back_cells {
  sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2
  sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s50_2
}

proc hold_back {name load_pins measure target} {
  set arrival [{*}$measure]
  for {set stage 0} {$stage < 12 && $target - $arrival >= 0.1} {incr stage} {
    set location [lrange [lmap value [[sta::sta_to_db_pin [lindex $load_pins 0]] getAvgXY] {ord::dbu_to_microns $value}] 1 2]
    insert_buffer -buffer_cell [lindex $::hold_back_cells 0] -load_pins $load_pins -location $location \
      -buffer_name ${name}_$stage -net_name ${name}_${stage}_net
    estimate_parasitics -placement
    set inst ""
    foreach iterm [[[sta::sta_to_db_pin [lindex $load_pins 0]] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [[$iterm getInst] getName]
      }
    }
    # the slowest cell that stays within 0.05 ns of the target, found by halving the list
    set low 0
    set high [expr {[llength $::hold_back_cells] - 1}]
    set best 0
    while {$low <= $high} {
      set middle [expr {($low + $high) / 2}]
      replace_cell $inst [lindex [get_lib_cells */[lindex $::hold_back_cells $middle]] 0]
      estimate_parasitics -placement
      if {[{*}$measure] <= $target + 0.05} {
        set best $middle
        set low [expr {$middle + 1}]
      } else {
        set high [expr {$middle - 1}]
      }
    }
    replace_cell $inst [lindex [get_lib_cells */[lindex $::hold_back_cells $best]] 0]
    estimate_parasitics -placement
    set arrival [{*}$measure]
    if {$arrival > $target + 0.05} break
  }
  puts [format "clock tree: %s at %.3f ns against %.3f ns after %d stages" $name $arrival $target $stage]
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}
