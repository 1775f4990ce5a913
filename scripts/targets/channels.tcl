source [file join [file dirname [info script]] database.tcl]
set block [open_database channels]

set partitions {}
foreach inst [$block getInsts] {
  if {[partition [$inst getMaster]]} {
    lappend partitions [list [[$inst getBBox] xMin] $inst]
  }
}
set partitions [lmap pair [lsort -integer -index 0 $partitions] {lindex $pair 1}]
set unplaced [lmap inst $partitions {expr {[$inst isPlaced] ? [continue] : [$inst getName]}}]
verdict channels/partitions [expr {[llength $partitions] == 4 && ![llength $unplaced]}] \
  "[llength $partitions] partition instances (4 expected), [llength $unplaced] unplaced"

# gap between each partition and the next to its right, in one row
set limit [expr {round(40.0 * $dbu)}]
set widest 0
set faults 0
foreach left [lrange $partitions 0 end-1] right [lrange $partitions 1 end] {
  set left_box [$left getBBox]
  set right_box [$right getBBox]
  set gap [expr {[$right_box xMin] - [$left_box xMax]}]
  set widest [expr {max($widest, $gap)}]
  set apart [expr {[$right_box yMin] >= [$left_box yMax] || [$left_box yMin] >= [$right_box yMax]}]
  set fault [expr {$gap <= 0 || $gap > $limit || $apart}]
  incr faults $fault
  puts [format "     %s to %s: %.2f um%s" [$left getName] [$right getName] [expr {$gap / $dbu}] \
    [expr {$apart ? ", not side by side" : ""}]]
}
verdict channels [expr {[llength $partitions] > 1 && !$faults}] \
  [format "widest %.2f um (at most 40.0 um), %d of %d channels too wide, overlapping or not side by side" \
    [expr {$widest / $dbu}] $faults [expr {max([llength $partitions] - 1, 0)}]]
finish
