source [file join [file dirname [info script]] database.tcl]
set block [open_database utilization]

set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set areas [dict create cell 0.0 tap 0.0 fill 0.0 decap 0.0 macro 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict set areas [cell_kind $master] [expr {[dict get $areas [cell_kind $master]] + [area $master]}]
}
set cells [dict get $areas cell]
set taps [dict get $areas tap]
set with_taps [expr {100.0 * ($cells + $taps) / $core_area}]
set without_taps [expr {100.0 * $cells / $core_area}]

puts [format "     core %.1f um2, cells %.1f um2, tap cells %.1f um2, fill and decap cells (%.1f um2) left out" \
  $core_area $cells $taps [expr {[dict get $areas fill] + [dict get $areas decap]}]]
if {[dict get $areas macro] > 0} {
  puts [format "     macros (%.1f um2) left out" [dict get $areas macro]]
}
verdict utilization/[$block getName] [expr {$cells > 0 && $with_taps <= 48.0}] \
  [format "%.2f%% with tap cells (at most 48.0%%), %.2f%% without" $with_taps $without_taps]
finish
