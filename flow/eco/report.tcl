set ::corners [list $::env(CORNER)]
source flow/hit_buffer/settings.tcl
source flow/common/libraries.tcl

read_db $::env(DATABASE)
read_liberty -corner $::env(CORNER) $::env(SRAM_LIB)
read_liberty -corner $::env(CORNER) $::env(QUADRANT_LIB)
source flow/common/cells.tcl
read_spef -corner $::env(CORNER) $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

set mode $::env(MODE)
set corner $::corner_name($::env(CORNER))
set check [expr {$::env(CORNER) eq "slow" ? "max" : "min"}]
puts [format "eco report: %s %s, worst %s slack %.3f ns" $mode $corner [expr {$check eq "max" ? "setup" : "hold"}] [worst_slack -$check]]

# the counter's ends and the out_data bits that it feeds, where the database has them
set ends {}
foreach pattern {{u_event_builder.number[*]$_SDFFE_PN0P_/D} {u_event_builder.number[*]$_SDFFE_PN0P_/SCD}} {
  set ends [concat $ends [get_pins -quiet $pattern]]
}
for {set bit 9} {$bit <= 21} {incr bit} {
  foreach pin {D SCD} {
    set ends [concat $ends [get_pins -quiet "u_event_builder.out_data\\\[$bit\\\]\$_SDFFE_PN0P_/$pin"]]
  }
}
set worst ""
foreach pin $ends {
  set slack [get_property $pin slack_$check]
  if {$slack eq "" || $slack eq "INF"} continue
  if {$worst eq "" || $slack < [lindex $worst 0]} {
    set worst [list $slack [get_full_name $pin]]
  }
}
if {$worst eq ""} {
  puts "eco report: $mode $corner, no timed end among [llength $ends] counter and out_data pins"
} else {
  puts [format "eco report: %s %s, %d counter and out_data pins, worst %s slack %.3f ns at %s" $mode $corner [llength $ends] \
    [expr {$check eq "max" ? "setup" : "hold"}] {*}$worst]
}

# arrivals of the counter and of out_data at the clock pins
foreach pattern {{u_event_builder.number[*]$_SDFFE_PN0P_/CLK} {u_event_builder.out_data[*]$_SDFFE_PN0P_/CLK}} {
  set pins [get_pins -quiet $pattern]
  if {![llength $pins]} continue
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  set slews [lmap pin $pins {get_property $pin slew_max_rise}]
  puts [format "eco report: %s %s, %d clock pins %s, arrival %.3f to %.3f ns, edge up to %.3f ns" $mode $corner [llength $pins] $pattern \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [tcl::mathfunc::max {*}$slews]]
}
