# run from the project's root; CHECK_ODB names a database other than the placed one

source flow/quadrant/settings.tcl
source flow/common/scan_chains.tcl
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
set odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "build/quadrant/4_place.odb"}]
read_db $odb

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set passed 0
set failed 0

proc verdict {name ok detail} {
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  incr ::[expr {$ok ? "passed" : "failed"}]
}

proc um {value} {
  return [expr {$value / $::dbu}]
}

# utilization of the core, cells and taps
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set placed [expr {$cell_area / $core_area}]
verdict utilization_setting [expr {$utilization == 0.48}] "outline set for $utilization"
# The tree, the repairs and the hold buffers add about six points after placement, so a placed
# core of 39 to 45% routes near 48% with its taps.
verdict utilization [expr {$placed >= 0.39 && $placed <= 0.45}] [format "placed %.1f%%, held to 39 to 45%%" [expr {100 * $placed}]]

# keep-outs: the margin between die and core stays free for pin escape
set die [$block getDieArea]
set margins [list [um [expr {[$core xMin] - [$die xMin]}]] [um [expr {[$core yMin] - [$die yMin]}]] \
  [um [expr {[$die xMax] - [$core xMax]}]] [um [expr {[$die yMax] - [$core yMax]}]]]
verdict core_margin [expr {[tcl::mathfunc::min {*}$margins] >= $core_margin}] "margins $margins um, at least $core_margin"
set outside 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    incr outside
  }
}
verdict cells_in_core [expr {$outside == 0}] "$outside cells outside the core"

# pin sides and layers
proc pin_of {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
  set side inside
  if {[$box yMax] == [$::die yMax]} { set side top }
  if {[$box yMin] == [$::die yMin]} { set side bottom }
  if {[$box xMin] == [$::die xMin]} { set side left }
  if {[$box xMax] == [$::die xMax]} { set side right }
  return [list $side $x $y $layer]
}

proc bus {name width} {
  if {$width == 1} {
    return [list $name]
  }
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

proc on_side {names side} {
  set wrong {}
  foreach name $names {
    if {[lindex [pin_of $name] 0] ne $side} {
      lappend wrong $name
    }
  }
  return $wrong
}

# column pins on the top edge, group by group from the left, valid first
set column_order {}
for {set group 0} {$group < 8} {incr group} {
  lappend column_order "col_valid\[$group\]"
  for {set bit 0} {$bit < 20} {incr bit} {
    lappend column_order "col_data\[[expr {20 * $group + $bit}]\]"
  }
}
set wrong [on_side $column_order top]
verdict column_pins_top [expr {![llength $wrong]}] "[llength $wrong] off the top edge"
set xs [lmap name $column_order {lindex [pin_of $name] 1}]
verdict column_pin_order [expr {$xs eq [lsort -real $xs]}] "valid and data of groups 0 to 7 from left to right"

# bottom edge: clk at the middle, write, read, allocation and match groups in that order
lassign [pin_of clk] side x
set middle [expr {[um [$die xMax]] / 2.0}]
verdict clk_pin [expr {$side eq "bottom" && abs($x - $middle) < 5.0}] "clk on $side at $x um, middle $middle um"
set groups [list \
  write [concat [bus wr_en 6] [bus wr_addr 9] [bus wr_data 32]] \
  read [concat [bus rd_en 6] [bus rd_addr 9] [bus rd_data 32]] \
  allocation [concat bank_req bank_free [bus bank_free_id 3] bank_grant [bus bank_grant_id 3]] \
  match [concat match_valid match_last [bus match_data 32] match_credit]]
set bottom_others [concat [bus bcid 9] bcid_step trig_valid [bus trig_bcid 9] rst_n ring_rst_n ring_clk \
  scan_en test_mode [bus scan_in 5] [bus scan_out 5]]
set wrong [on_side [concat {*}[dict values $groups] $bottom_others] bottom]
verdict bottom_pins [expr {![llength $wrong]}] "[llength $wrong] of bank, allocation, match, crossing, trigger, reset and scan pins off the bottom edge"
set previous -1.0
set ordered 1
dict for {group names} $groups {
  set xs [lmap name $names {lindex [pin_of $name] 1}]
  if {[tcl::mathfunc::min {*}$xs] < $previous} {
    set ordered 0
  }
  set previous [tcl::mathfunc::max {*}$xs]
}
verdict bottom_group_order $ordered "write, read, allocation and match from left to right"

# register ring across the channels
set ring_in [concat ring_in_valid [bus ring_in_data 8]]
set ring_out [concat ring_out_valid [bus ring_out_data 8]]
set wrong [concat [on_side $ring_in left] [on_side $ring_out right]]
set heights_in [lmap name $ring_in {lindex [pin_of $name] 2}]
set heights_out [lmap name $ring_out {lindex [pin_of $name] 2}]
verdict ring_pins [expr {![llength $wrong] && $heights_in eq $heights_out}] "in on the left, out on the right at the same heights"

# routing layers met1 to met4, supply pins on met4
set high {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni {met1 met2 met3 met4}} {
        lappend high [$bterm getName]
      }
      if {[$bterm getSigType] in {POWER GROUND} && $layer ne $supply_layer} {
        lappend high [$bterm getName]
      }
    }
  }
}
verdict routing_settings [expr {$signal_layers eq "met1-met4" && $clock_layers eq "met3-met4" && $supply_layer eq "met4"}] "signals $signal_layers, clocks $clock_layers, supply pins $supply_layer"
verdict pin_layers [expr {![llength $high]}] "[llength [lsort -unique $high]] ports with shapes off their layers"
set supply_pins 0
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    incr supply_pins [llength [$bterm getBPins]]
  }
}
verdict supply_pins [expr {$supply_pins > 0 && [$block findBTerm VDD] ne "NULL" && [$block findBTerm VSS] ne "NULL"}] "$supply_pins VDD and VSS pins, on $supply_layer"

# scan: every flip-flop a scan flip-flop, every gate and flip-flop enabled by scan_en
set scan_enable [[$block findBTerm scan_en] getNet]
set plain {}
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential]} continue
  if {[$inst findITerm SCE] eq "NULL"} {
    lappend plain [$inst getName]
    continue
  }
  if {[$inst findITerm SCD] ne "NULL"} {
    dict set flops [$inst getName] 0
  }
}
verdict scan_flops [expr {![llength $plain] && [dict size $flops] > 0}] "[dict size $flops] scan flip-flops, [llength $plain] sequential cells without a scan or test pin"

# The enable may pass through repair buffers: follow buffers from the port.
proc through_buffers {net} {
  set loads {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set output [$inst findITerm X]
      if {[regexp {__(buf|clkbuf|dlygate|dlymetal)} [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      } else {
        lappend loads $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend loads $bterm
      }
    }
  }
  return $loads
}

set enabled 0
foreach load [through_buffers $scan_enable] {
  if {![catch {$load getMTerm} mterm] && [$mterm getName] eq "SCE"} {
    incr enabled
  }
}
set gates 0
foreach inst [$block getInsts] {
  if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
    incr gates
  }
}
verdict scan_enable [expr {$enabled == [dict size $flops] + $gates}] "$enabled of [dict size $flops] flip-flops and $gates clock gates on scan_en"

# chains from scan_in[k] to scan_out[k], with their clocks
set chains 0
set stitched 0
set faults {}
for {set index 0} {$index < [llength $scan_chains]} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set last ""
  while {1} {
    set next {}
    set out 0
    foreach load [through_buffers $net] {
      if {[catch {$load getMTerm}]} {
        if {[$load getName] eq "scan_out\[$index\]"} {
          set out 1
        }
        continue
      }
      if {[[$load getMTerm] getName] eq "SCD"} {
        lappend next [$load getInst]
      }
    }
    if {$out && ![llength $next]} {
      break
    }
    if {[llength $next] != 1} {
      lappend faults "chain $index breaks after $length flip-flops"
      break
    }
    set last [lindex $next 0]
    if {[dict exists $flops [$last getName]] && [dict get $flops [$last getName]]} {
      lappend faults "chain $index meets [$last getName] twice"
      break
    }
    dict set flops [$last getName] 1
    if {[clock_root [$last findITerm CLK]] ne [lindex $scan_chains $index]} {
      lappend faults "chain $index holds [$last getName] of another clock"
    }
    incr length
    set net [[$last findITerm Q] getNet]
  }
  if {$last ne "" && [string match *stage1* [$last getName]]} {
    lappend faults "chain $index ends on [$last getName]"
  }
  incr stitched $length
  if {$length} {
    incr chains
  }
  puts "     chain $index ([lindex $scan_chains $index]): $length flip-flops"
}
verdict scan_chains [expr {$chains == 5 && [llength $scan_chains] == 5 && ![llength $faults]}] "$chains of 5 chains whole [join $faults {; }]"
verdict scan_coverage [expr {$stitched == [dict size $flops]}] "$stitched of [dict size $flops] scan flip-flops on a chain"

puts "floorplan check: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
