source [file join [file dirname [info script]] database.tcl]
set block [open_database hold_buffers]
set level [$block getName]

# repair_timing -hold names every buffer that it inserts hold<N>
set hold_count 0
set hold_area 0.0
set cell_area 0.0
set other_delay_cells 0
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[partition $master]} {
    dict incr partitions [$master getName]
  }
  if {[cell_kind $master] ne "cell"} continue
  set cell_area [expr {$cell_area + [area $master]}]
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + [area $master]}]
  } elseif {[regexp {__(dlygate|dlymetal|clkdlybuf)} [$master getName]]} {
    incr other_delay_cells
  }
}

puts "     hold cells: instances named hold<N>, as repair_timing -hold names them"
puts "     cell area: standard cells without fill, decap and tap cells, macros left out"
if {$other_delay_cells} {
  puts "     $other_delay_cells delay cells under other names (clock tree balancing) not counted"
}
verdict hold_buffers/$level [expr {$cell_area > 0 && $hold_area < 0.08 * $cell_area}] \
  [format "%d cells, %.1f of %.1f um2, %.2f%% (under 8%%)" $hold_count $hold_area $cell_area \
    [expr {$cell_area > 0 ? 100.0 * $hold_area / $cell_area : 0.0}]]

# figures kept for the level above
set figures $::env(FIGURES)
file mkdir $figures
set out [open $figures/$level.hold w]
puts $out [list $hold_count $hold_area $cell_area]
close $out

# The assembled block counts each partition's own figures once per instance. The partitions'
# databases are read in runs of their own, ahead of this one.
if {[info exists ::env(ASSEMBLE)] && $::env(ASSEMBLE)} {
  set total_count $hold_count
  set total_hold $hold_area
  set total_cells $cell_area
  set missing {}
  dict for {name instances} $partitions {
    if {![file isfile $figures/$name.hold]} {
      lappend missing $name
      continue
    }
    set in [open $figures/$name.hold]
    lassign [read $in] count hold cells
    close $in
    puts [format "     %d x %s: %d cells, %.1f of %.1f um2" $instances $name $count $hold $cells]
    incr total_count [expr {$instances * $count}]
    set total_hold [expr {$total_hold + $instances * $hold}]
    set total_cells [expr {$total_cells + $instances * $cells}]
  }
  if {![dict size $partitions] || [llength $missing]} {
    verdict hold_buffers/assembled 0 "[dict size $partitions] partition masters, no figures for: $missing"
  } else {
    verdict hold_buffers/assembled [expr {$total_hold < 0.08 * $total_cells}] \
      [format "%d cells, %.1f of %.1f um2, %.2f%% (under 8%%)" $total_count $total_hold $total_cells \
        [expr {100.0 * $total_hold / $total_cells}]]
  }
}
finish
