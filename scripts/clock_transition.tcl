# One mode and one corner a session, as sign-off times them.
set mode $::env(CLOCK_MODE)
set corner $::env(CORNER)
set report_file $::env(REPORT)
set sram_cell sky130_sram_2kbyte_1rw1r_32x512_8
set partition_cell quadrant

# The quadrant is read alone without the memory's and its own views.
set views {}
foreach variable {DATABASE SPEF CLOCK_SDC SRAM_LIB QUADRANT_LIB} {
  if {$variable in {SRAM_LIB QUADRANT_LIB} && ![info exists ::env($variable)]} continue
  if {![info exists ::env($variable)] || ![file isfile $::env($variable)]} {
    error "clock_transition: $variable names no file ([expr {[info exists ::env($variable)] ? $::env($variable) : "unset"}])"
  }
  if {$variable in {SRAM_LIB QUADRANT_LIB}} {
    lappend views $::env($variable)
  }
}

set faults {}
set over_total 0
set lines {}

proc fault {text} {
  lappend ::faults $text
  puts "clock_transition: $text"
}

proc note {{text ""}} {
  lappend ::lines $text
}

# The report is written however the run ends, and its last line is the verdict.
proc finish {verdict_text} {
  global faults over_total mode corner report_file
  if {[llength $faults]} {
    note
    note "Faults"
    foreach text $faults {
      note "  $text"
    }
  }
  set verdict [expr {[llength $faults] || $over_total ? "FAIL" : "PASS"}]
  note
  note "$verdict $mode $::corner_name($corner): $verdict_text, [llength $faults] faults"
  set channel [open $report_file w]
  puts $channel [join $::lines "\n"]
  close $channel
  puts "\n[join $::lines "\n"]"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# cells of this corner alone, then the memory's typical view and the quadrant's view of the corner
set ::corners [list $corner]
source flow/common/libraries.tcl
read_db $::env(DATABASE)
foreach view $views {
  read_liberty -corner $corner $view
}
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

note "Clock transition, mode $mode, corner $::corner_name($corner)"
note "  layout       $::env(DATABASE)"
note "  parasitics   $::env(SPEF)"
note "  constraints  $::env(CLOCK_SDC)"
set liberty [list [file tail $::corner_lib($corner)]]
if {[info exists ::env(SRAM_LIB)]} {
  lappend liberty "[file tail $::env(SRAM_LIB)] (typical view at every corner)"
}
if {[info exists ::env(QUADRANT_LIB)]} {
  lappend liberty [file tail $::env(QUADRANT_LIB)]
}
note "  Liberty      [join $liberty {, }]"

# The limit is read back from the constraints as loaded, since the SDC sources other files.
set written_sdc [file rootname $report_file].sdc
write_sdc -no_timestamp $written_sdc
set channel [open $written_sdc]
set written [split [read $channel] "\n"]
close $channel
set limits {}
foreach line $written {
  if {![regexp {^set_max_transition ([^\[]*)(.*)$} $line -> options objects] || "-clock_path" ni [split $options]} continue
  set values [lsearch -all -inline -regexp [split $options] {^[0-9]*\.?[0-9]+$}]
  if {![regexp {^\[get_clocks \{([^\}]+)\}\]$} $objects -> clock_names] || [llength $values] != 1} {
    fault "limit: unparsed line '$line'"
    continue
  }
  foreach clock_name $clock_names {
    dict lappend limits $clock_name [lindex $values 0]
  }
}
set clock_names [lmap clock [all_clocks] {get_name $clock}]
foreach clock_name $clock_names {
  if {![dict exists $limits $clock_name]} {
    fault "limit: no set_max_transition -clock_path on $clock_name"
  }
}
set values [lsort -unique -real [concat {*}[dict values $limits]]]
if {[llength $values] != 1} {
  fault "limit: expected one clock-path limit, found [expr {[llength $values] ? "[join $values {, }] ns" : "none"}]"
  finish "no single clock-path limit"
}
set limit [lindex $values 0]
note [format "  limit        %.3f ns on clock paths (%s), as written back from the loaded constraints" $limit [join [dict keys $limits] {, }]]

# Follows a clock from its ports along wires and through the combinational arcs of cells. With case
# analysis respected, a constant pin or an arc that a constant turns off ends the walk and is listed
# in stops. Arcs off by set_disable_timing, or cut to break a loop, end it in either case.
proc walk {clock network stops cells respect_case} {
  upvar 1 $network pins $stops blocked $cells tree_cells
  set clock_name [get_name $clock]
  set queue {}
  foreach source [get_property $clock sources] {
    set name [get_full_name $source]
    if {![dict exists $pins $name]} {
      dict set pins $name [dict create pin $source kind port driver $source clocks {} outputs {}]
    }
    lappend queue $source
  }
  while {[llength $queue]} {
    set queue [lassign $queue driver]
    set driver_name [get_full_name $driver]
    if {![dict exists $pins $driver_name]} {
      dict set pins $driver_name [dict create pin $driver kind tree_output driver $driver clocks {} outputs {}]
    }
    if {$clock_name in [dict get $pins $driver_name clocks]} continue
    dict set pins $driver_name clocks [concat [dict get $pins $driver_name clocks] $clock_name]
    foreach vertex [$driver vertices] {
      set wires [$vertex out_edge_iterator]
      while {[$wires has_next]} {
        set wire [$wires next]
        if {[$wire role] ne "wire"} continue
        dict set pins $driver_name wired 1
        set load [$wire to_pin]
        set name [get_full_name $load]
        if {[dict exists $pins $name]} {
          if {$clock_name ni [dict get $pins $name clocks]} {
            dict set pins $name clocks [concat [dict get $pins $name clocks] $clock_name]
            lappend queue {*}[dict get $pins $name outputs]
          }
          continue
        }
        if {$respect_case && [sta::pin_sim_logic_value $load] in {0 1}} {
          dict set blocked $name "$clock_name, held at [sta::pin_sim_logic_value $load]"
          continue
        }
        set cell [[$load instance] cell]
        set outputs {}
        set register 0
        set stopped 0
        foreach load_vertex [$load vertices] {
          set arcs [$load_vertex out_edge_iterator]
          while {[$arcs has_next]} {
            set arc [$arcs next]
            set role [$arc role]
            if {$role in {"Reg Clk to Q" "Latch En to Q"}} {
              set register 1
              continue
            } elseif {$role ne "combinational"} {
              continue
            }
            set output [$arc to_pin]
            set reason ""
            if {$respect_case && [$arc is_disabled_constant]} {
              set reason "arc from $name off by case analysis"
            } elseif {$respect_case && [sta::pin_sim_logic_value $output] in {0 1}} {
              set reason "held at [sta::pin_sim_logic_value $output]"
            } elseif {[$arc is_disabled_constraint]} {
              set reason "arc from $name off by set_disable_timing"
            } elseif {[$arc is_disabled_loop]} {
              set reason "arc from $name cut to break a loop"
            }
            if {$reason eq ""} {
              lappend outputs $output
            } else {
              incr stopped
              dict set blocked [get_full_name $output] "$clock_name, $reason"
            }
          }
          $arcs finish
        }
        if {[$cell name] eq $::sram_cell} {
          set kind macro
          set outputs {}
        } elseif {[$cell name] eq $::partition_cell} {
          set kind partition
          set outputs {}
        } elseif {$register} {
          set kind register
          set outputs {}
        } elseif {[llength $outputs] || $stopped} {
          set kind tree_input
          dict set tree_cells [get_full_name [$load instance]] [$cell name]
        } else {
          set kind other
        }
        dict set pins $name [dict create pin $load kind $kind driver [$wire from_pin] clocks [list $clock_name] outputs [lsort -unique $outputs]]
        lappend queue {*}$outputs
      }
      $wires finish
    }
  }
}

set kind_names {
  port "clock ports"
  tree_input "tree cell inputs"
  tree_output "tree cell outputs"
  register "register clock pins"
  macro "macro clock pins"
  partition "partition clock pins"
  other "other loads of clock nets"
}
set kind_labels {
  port "clock port"
  tree_input "tree cell input"
  tree_output "tree cell output"
  register "register clock pin"
  macro "macro clock pin"
  partition "partition clock pin"
  other "other load"
}

# The walk without case analysis shows what the constants of this mode cut off.
set pins {}
set blocked {}
set tree_cells {}
set reach {}
set reach_blocked {}
set reach_cells {}
foreach clock [all_clocks] {
  walk $clock pins blocked tree_cells 1
  walk $clock reach reach_blocked reach_cells 0
}
set cut_off {}
foreach name [dict keys $reach] {
  if {![dict exists $pins $name]} {
    dict set cut_off $name [dict get $reach $name kind]
  }
}

# case analysis as set by the constraints, and the tree cell inputs that it holds
set constants {}
foreach line $written {
  if {[regexp {^set_case_analysis (\S+) \[get_(?:ports|pins) \{([^\}]+)\}\]$} $line -> value objects]} {
    lappend constants "$objects $value"
  } elseif {[string match "set_case_analysis *" $line]} {
    fault "case: unparsed line '$line'"
  }
}
set held {}
dict for {instance cell_name} $tree_cells {
  foreach pin [get_pins -of_objects [get_cells $instance] -filter "direction == input"] {
    set value [sta::pin_sim_logic_value $pin]
    if {$value in {0 1}} {
      dict incr held "[get_property $pin lib_pin_name] of $cell_name at $value"
    }
  }
}
set held [expr {[dict size $held] ? [join [lmap {text count} $held {string cat "$count $text"}] {, }] : "none"}]
note "  case         [expr {[llength $constants] ? [join [lsort $constants] {, }] : "none"}]"
note "  constant     tree cell inputs: $held"
if {[dict size $blocked]} {
  set examples [lmap {name reason} [lrange $blocked 0 9] {string cat "$name ($reason)"}]
  note "  stopped      clocks at [dict size $blocked] pins: [join $examples {, }]"
  set counts {}
  dict for {name kind} $cut_off {
    dict incr counts [dict get $kind_names $kind]
  }
  note "  cut off      [expr {[dict size $counts] ? [join [lmap {label count} $counts {string cat "$count $label"}] {, }] : "no pin"}], which are not read in this mode"
} else {
  note "  stopped      nowhere, since no pin that the clocks reach is constant and no arc from one is turned off"
}

# Every register, memory and partition clock pin of the design is reached, unless case analysis cuts it off.
set expected {register {} macro {} partition {}}
foreach pin [all_registers -clock_pins] {
  set cell_name [[[$pin instance] cell] name]
  set kind [expr {$cell_name eq $sram_cell ? "macro" : ($cell_name eq $partition_cell ? "partition" : "register")}]
  dict lappend expected $kind [get_full_name $pin]
}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $partition_cell" *] -filter "name == clk || name == ring_clk"] {
  dict lappend expected partition [get_full_name $pin]
}
dict for {kind names} $expected {
  set unreached {}
  foreach name [lsort -unique $names] {
    if {![dict exists $pins $name] && ![dict exists $cut_off $name]} {
      lappend unreached $name
    } elseif {[dict exists $pins $name] && [dict get $pins $name kind] ne $kind} {
      fault "walk: $name read as [dict get $kind_labels [dict get $pins $name kind]], expected as [dict get $kind_labels $kind]"
    }
  }
  if {[llength $unreached]} {
    fault "walk: [llength $unreached] [dict get $kind_names $kind] of the design not reached from a clock port, among them [join [lrange $unreached 0 4] {, }]"
  }
}

# The timer's own clock network must hold the pins walked, and none other but those cut off.
set timer_only {}
foreach pin [concat [get_pins -hierarchical *] [lmap port [get_ports *] {sta::find_pin [get_full_name $port]}]] {
  if {[sta::is_clock $pin] && ![dict exists $pins [get_full_name $pin]] && ![dict exists $cut_off [get_full_name $pin]]} {
    lappend timer_only [get_full_name $pin]
  }
}
set walk_only {}
dict for {name entry} $pins {
  if {![sta::is_clock [dict get $entry pin]]} {
    lappend walk_only $name
  }
}
if {[llength $timer_only]} {
  fault "walk: [llength $timer_only] pins of the timer's clock network not walked, among them [join [lrange $timer_only 0 4] {, }]"
}
if {[llength $walk_only]} {
  fault "walk: [llength $walk_only] pins walked that the timer does not count as clock pins, among them [join [lrange $walk_only 0 4] {, }]"
}

# A clock net without its wires would read a sharp edge, so any unannotated clock driver ends the run.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n(.*)$} $annotation -> unannotated unannotated_list partial partial_list]} {
  fault "parasitics: report_parasitic_annotation gave no counts"
  finish "parasitics not checked"
}
set clock_missing {}
foreach name [concat [split [string trim $unannotated_list] "\n"] [split [string trim $partial_list] "\n"]] {
  set name [string trim $name]
  # an output with no load, such as that of a tree builder's dummy load, drives no wire
  if {[dict exists $pins $name wired]} {
    lappend clock_missing $name
  }
}
note "  annotation   $unannotated unannotated and $partial partly annotated drivers in the design, [llength $clock_missing] of them on the clock network"
if {[llength $clock_missing]} {
  fault "parasitics: [llength $clock_missing] clock drivers without full parasitics, among them [join [lrange $clock_missing 0 4] {, }]"
  finish "clock nets not annotated"
}

# worst max slew of either edge at every walked pin
set rows {}
foreach name [dict keys $pins] {
  set pin [dict get $pins $name pin]
  set rise [get_property $pin slew_max_rise]
  set fall [get_property $pin slew_max_fall]
  if {![string is double -strict $rise] || ![string is double -strict $fall] || $rise <= 0.0 || $fall <= 0.0 || max($rise, $fall) > 1e3} {
    fault "slew: none at $name (rise '$rise', fall '$fall')"
    continue
  }
  lappend rows [list $name [dict get $pins $name kind] $rise $fall [expr {max($rise, $fall)}]]
}
if {![llength $rows]} {
  fault "slew: no pin of the clock network has one"
  finish "no slew read"
}
set rows [lsort -real -decreasing -index 4 $rows]

note
note "Pins read"
note [format "  %-28s[string repeat " %9s" [llength $clock_names]] %7s %10s %6s" kind {*}$clock_names all "worst ns" over]
dict for {kind label} $kind_names {
  set count 0
  set per_clock [dict create {*}[concat {*}[lmap clock_name $clock_names {list $clock_name 0}]]]
  set worst ""
  set over 0
  foreach row $rows {
    lassign $row name row_kind rise fall slew
    if {$row_kind ne $kind} continue
    incr count
    foreach clock_name [dict get $pins $name clocks] {
      dict incr per_clock $clock_name
    }
    if {$worst eq ""} {
      set worst [format %.3f $slew]
    }
    if {$slew > $limit} {
      incr over
    }
  }
  incr over_total $over
  set present [expr {$kind ni {macro partition} || [llength [dict get $expected $kind]]}]
  if {$kind ni {port other} && $present && !$count} {
    fault "kind: no [dict get $kind_labels $kind] read"
  }
  if {$worst eq ""} {
    set worst -
  }
  note [format "  %-28s[string repeat " %9d" [llength $clock_names]] %7d %10s %6d" $label {*}[dict values $per_clock] $count $worst $over]
}
note [format "  %-28s[string repeat " %9s" [llength $clock_names]] %7d %10.3f %6d" "all pins" {*}[lrepeat [llength $clock_names] ""] [llength $rows] [lindex $rows 0 4] $over_total]

# tree cells by function
set functions {}
dict for {instance cell_name} $tree_cells {
  set lib_cell [get_lib_cells */$cell_name]
  if {[regexp {dlclkp} $cell_name]} {
    dict incr functions "clock gates"
  } elseif {[regexp {dlygate|dlymetal|clkdlybuf} $cell_name]} {
    dict incr functions "delay cells"
  } elseif {[regexp {mux} $cell_name]} {
    dict incr functions muxes
  } elseif {[$lib_cell is_buffer]} {
    dict incr functions buffers
  } elseif {[$lib_cell is_inverter]} {
    dict incr functions inverters
  } else {
    dict incr functions "other cells"
  }
}
set other_cells {}
dict for {name entry} $pins {
  if {[dict get $entry kind] eq "other"} {
    dict incr other_cells [[[[dict get $entry pin] instance] cell] name]
  }
}
note
note "Tree cells: [dict size $tree_cells], of them [join [lmap {function count} $functions {string cat "$count $function"}] {, }]"
note "Other loads: [expr {[dict size $other_cells] ? [join [lmap {cell_name count} $other_cells {string cat "$count $cell_name"}] {, }] : "none"}]"
if {[llength [dict get $expected partition]]} {
  note "Not read: pins inside the quadrants, whose views end at their clk and ring_clk pins"
}

# worst pins and what drives them
note
note [format "Worst pins against %.3f ns" $limit]
note [format "  %-56s %-20s %8s %8s  %s" pin kind "rise ns" "fall ns" "driven by"]
foreach row [lrange $rows 0 9] {
  lassign $row name kind rise fall
  set driver [dict get $pins $name driver]
  if {[$driver is_top_level_port]} {
    set driven "port [get_full_name $driver]"
  } else {
    set driven "[get_full_name [$driver instance]] ([[[$driver instance] cell] name])"
  }
  note [format "  %-56s %-20s %8.3f %8.3f  %s" $name [dict get $kind_labels $kind] $rise $fall $driven]
}

finish [format "%d pins read, %d over the %.3f ns limit, worst %.3f ns at %s" [llength $rows] $over_total $limit [lindex $rows 0 4] [lindex $rows 0 0]]
