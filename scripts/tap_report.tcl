# One corner a session, as sign-off times them: with several loaded, arrivals mix the corners.
set corner $::env(CORNER)
set ::corners [list $corner]
source flow/hit_buffer/settings.tcl
source flow/common/libraries.tcl
source flow/common/constraints.tcl

set database $::env(TAP_DATABASE)
read_db $database
read_liberty -corner $corner $::env(SRAM_LIB)
set partition_lib $::env(QUADRANT_LIB_[string toupper $corner])
read_liberty -corner $corner $partition_lib
source flow/common/cells.tcl
source flow/common/parasitics.tcl
# clock wires estimated as the tree stage estimates them
source flow/hit_buffer/clock_wire_rc.tcl
set ::clock_tree_built 1
read_constraints $::env(TOP_SDC)

# the routed top is read with its extracted parasitics, the tree stage with estimates
if {[info exists ::env(TAP_SPEF)] && $::env(TAP_SPEF) ne ""} {
  read_spef $::env(TAP_SPEF)
  set parasitics "extracted, $::env(TAP_SPEF)"

  # a clock net without its wires would read early, so any unannotated clock driver stops the report
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.} $annotation -> unannotated names partial]} {
    error "tap_report: report_parasitic_annotation gave no counts"
  }
  set clock_missing {}
  foreach name [split [string trim $names] "\n"] {
    # unconnected outputs (Q_N, tie LO, unread partition outputs) have no net in the database, and
    # a driver named alone is a top port
    set driver [get_pins -quiet [string trim $name]]
    if {$driver eq ""} {
      set driver [get_ports -quiet [string trim $name]]
    }
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq "" || [sta::sta_to_db_net $net] eq "NULL"} continue
    if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
      lappend clock_missing [string trim $name]
    }
  }
  if {[llength $clock_missing] || $partial} {
    error "tap_report: [llength $clock_missing] clock drivers without parasitics ([lrange $clock_missing 0 4]), $partial drivers partly annotated"
  }
} else {
  estimate_parasitics -placement
  set parasitics "placement parasitics"
}

# targets of the requirements
set insertion_limit 6.0
set tap_spread_limit 0.100
set skew_limit 0.7
set sink_edge_limit 0.150

source flow/common/partition_insertion.tcl
set latency [partition_insertion $::env(QUADRANT_INSERTION_[string toupper $corner])]

proc arrival {pin side} {
  set value [get_property $pin arrival_${side}_rise]
  if {$value eq "" || $value eq "INF" || $value eq "-INF" || abs($value) > 1e6} {
    error "tap_report: no $side arrival of clk at [get_full_name $pin]"
  }
  return $value
}

# main-domain clock pins by kind
set taps {}
set banks {}
set flops {}
foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "is_clock==1"] {
  set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
  if {![$master isBlock]} {
    lappend flops $pin
  } elseif {[string match sky130_sram_* [$master getName]]} {
    lappend banks $pin
  } elseif {[get_property $pin lib_pin_name] eq "clk"} {
    lappend taps $pin
  }
}
if {[llength $taps] != 4 || [llength $banks] != 12 || ![llength $flops]} {
  error "tap_report: expected 4 partition taps and 12 memory clock pins, found [llength $taps] and [llength $banks], with [llength $flops] flip-flops"
}
set taps [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $taps]
set banks [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $banks]

# One row a pin or group: early and late arrival of the rising edge, both in ns from the clk port.
set rows {}
set late_values {}
set early_values {}
set tap_late {}
foreach pin $taps {
  set early [arrival $pin min]
  set late [arrival $pin max]
  lappend tap_late $late
  lappend rows [list "tap [get_full_name $pin]" 1 $early $late]
  set register_early [expr {$early + [dict get $latency min]}]
  set register_late [expr {$late + [dict get $latency max]}]
  lappend rows [list "  registers behind it" 1 $register_early $register_late]
  lappend early_values $register_early
  lappend late_values $register_late
  lappend partition_late [expr {$late + [dict get $latency min]}]
}
foreach pin $banks {
  set early [arrival $pin min]
  set late [arrival $pin max]
  lappend rows [list "memory [get_full_name $pin]" 1 $early $late]
  lappend early_values $early
  lappend late_values $late
  lappend partition_late $late
}
set flop_early [lmap pin $flops {arrival $pin min}]
set flop_late [lmap pin $flops {arrival $pin max}]
lappend rows [list "top flip-flops" [llength $flops] [tcl::mathfunc::min {*}$flop_early] [tcl::mathfunc::max {*}$flop_late]]

# the three earliest and the three latest flip-flops name the ends of the spread
set ranked [lsort -real -index 1 [lmap pin $flops late $flop_late {list $pin $late}]]
foreach entry [concat [lrange $ranked 0 2] [lrange $ranked end-2 end]] {
  set pin [lindex $entry 0]
  lappend rows [list "  [get_full_name $pin]" 1 [arrival $pin min] [arrival $pin max]]
}
lappend early_values {*}$flop_early
lappend late_values {*}$flop_late
lappend partition_late {*}$flop_late

# Skew is the spread of late arrivals at one corner, taking a partition's registers from its tap
# plus the least and the most of its own insertion.
set insertion [tcl::mathfunc::max {*}$late_values]
set tap_spread [expr {[tcl::mathfunc::max {*}$tap_late] - [tcl::mathfunc::min {*}$tap_late]}]
set skew [expr {$insertion - [tcl::mathfunc::min {*}$partition_late]}]

puts ""
puts "clock tap report, $database, $::corner_name($corner), $parasitics"
puts [format "partition insertion, measured in its own database: %.3f to %.3f ns" [dict get $latency min] [dict get $latency max]]
puts ""
puts [format "%-52s %6s %9s %9s" "clock pins" "count" "early ns" "late ns"]
foreach row $rows {
  lassign $row name count early late
  puts [format "%-52s %6d %9.3f %9.3f" $name $count $early $late]
}

# Port budgets count from the mean arrival at the top's own registers, midway between early and
# late, as the constraints take it. The partitions' registers are shown beside it for the chip.
puts ""
foreach clock {clk ring_clk} {
  set mean [mean_clock_arrival $clock]
  if {$mean <= 0.0} {
    error "tap_report: no propagated arrival of $clock at the top's registers"
  }
  set reference [lindex [at_mean_arrival $clock] end]
  puts [format "mean arrival of %s at the top's registers (port budget reference): %.3f ns, nearest %s" \
    $clock $mean [get_full_name $reference]]
}
set tap_middle [lmap pin $taps {expr {([arrival $pin min] + [arrival $pin max]) / 2}}]
set partition_mean [expr {[tcl::mathop::+ {*}$tap_middle] / [llength $tap_middle] + [dict get $latency mean]}]
puts [format "mean arrival of clk at the partitions' registers (taps and their own mean insertion): %.3f ns" $partition_mean]
# Edge at every clock pin of a register, memory or partition, on both clocks. Sign-off reads these
# at tt against 150 ps, so the tree is judged on them before it is routed.
set edges {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
  set worst 0.0
  foreach property {slew_max_rise slew_max_fall} {
    set value [get_property $pin $property]
    if {$value eq "" || $value eq "INF" || abs($value) > 1e6} {
      error "tap_report: no edge at [get_full_name $pin]"
    }
    set worst [expr {max($worst, $value)}]
  }
  lappend edges [list [get_full_name $pin] $worst]
}
set edges [lsort -real -decreasing -index 1 $edges]
set edge_over [llength [lmap entry $edges {expr {[lindex $entry 1] > $sink_edge_limit ? 1 : [continue]}}]]
puts ""
puts [format "edge at the %d clock pins: worst %.3f ns, %d over %.3f ns" [llength $edges] [lindex $edges 0 1] $edge_over $sink_edge_limit]
foreach entry [lrange $edges 0 4] {
  puts [format "  %-60s %7.3f" {*}$entry]
}

puts ""
puts [format "%-36s %9s %9s %6s" "target" "measured" "limit" "result"]
set misses 0
set targets [list "insertion, corner pin to any sink" $insertion $insertion_limit \
                  "spread of the partition taps" $tap_spread $tap_spread_limit \
                  "main-domain skew" $skew $skew_limit]
if {$corner eq "typical"} {
  lappend targets "worst edge at a clock pin" [lindex $edges 0 1] $sink_edge_limit
}
foreach {name value limit} $targets {
  set result [expr {$value <= $limit ? "pass" : "FAIL"}]
  if {$result eq "FAIL"} {
    incr misses
  }
  puts [format "%-36s %9.3f %9.3f %6s" $name $value $limit $result]
}
if {$misses} {
  error "tap_report: $misses targets missed at $::corner_name($corner)"
}
