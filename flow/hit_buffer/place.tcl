source flow/hit_buffer/settings.tcl
source flow/common/libraries.tcl
source flow/common/constraints.tcl
source flow/common/scan_chains.tcl
source flow/common/stage_checks.tcl

set build $::env(BUILD_DIR)
read_db $build/2_3_pdn.odb
foreach corner $::corners {
  read_liberty -corner $corner $::env(SRAM_LIB)
  read_liberty -corner $corner $::env(QUADRANT_LIB_[string toupper $corner])
}
source flow/common/cells.tcl
source flow/common/parasitics.tcl
read_constraints $::env(TOP_SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers

# macros by kind, each in index order
set block [ord::get_db_block]
set quadrants {}
set banks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  regexp {(\d+)\D*$} [$inst getName] -> index
  if {[string match sky130_sram_* [[$inst getMaster] getName]]} {
    lappend banks [list $index $inst]
  } else {
    lappend quadrants [list $index $inst]
  }
}
set quadrants [lmap pair [lsort -integer -index 0 $quadrants] {lindex $pair 1}]
set banks [lmap pair [lsort -integer -index 0 $banks] {lindex $pair 1}]

# Cells that must sit at one spot are seeded there, FIRM, so that global placement works around
# them, and released before legalisation. Regions served worse, since a nearly empty one made
# global placement diverge.
proc seed {inst x y} {
  set x [expr {$::site_width * round($x / $::site_width)}]
  set row_y [expr {$::core_margin_y + $::row_height * round(($y - $::core_margin_y) / $::row_height)}]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $row_y]
  $inst setPlacementStatus FIRM
}

# A bank register takes dout1 after the falling edge and so has half a cycle. It goes right
# above its dout1 pin.
foreach inst $banks {
  set register_y [expr {[ord::dbu_to_microns [[$inst getBBox] yMax]] + $macro_halo + $row_height}]
  set registers 0
  foreach iterm [$inst getITerms] {
    if {![string match dout1* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set box [$iterm getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [[$load getInst] getMaster] ne [$inst getMaster]} {
        seed [$load getInst] $x $register_y
        incr registers
      }
    }
  }
  if {!$registers} {
    error "no register takes dout1 of [$inst getName]"
  }
}

# The trigger queue's hit flags take the column valid bits after the 4.4 ns input budget. The
# logic that a partition's column pins feed, up to the first register, goes under the middle
# of that partition, where the pins are nearest.
proc column_cone {quadrant} {
  set cone {}
  set frontier {}
  foreach iterm [$quadrant getITerms] {
    if {![string match col_* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
        lappend frontier [$load getInst]
      }
    }
  }
  while {[llength $frontier]} {
    set next {}
    foreach inst $frontier {
      if {[dict exists $cone [$inst getName]]} continue
      dict set cone [$inst getName] $inst
      if {[[$inst getMaster] findMTerm CLK] ne "NULL"} continue
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach load [[$output getNet] getITerms] {
          if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
            lappend next [$load getInst]
          }
        }
      }
    }
    set frontier $next
  }
  return $cone
}

set owner {}
foreach inst $quadrants {
  dict for {name member} [column_cone $inst] {
    dict lappend owner $name $inst
  }
}
foreach inst $quadrants {
  set box [$inst getBBox]
  set column_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set column_y [expr {[ord::dbu_to_microns [$box yMin]] - $macro_halo - 2 * $row_height}]
  set members 0
  dict for {name quadrant_list} $owner {
    if {[llength $quadrant_list] == 1 && [lindex $quadrant_list 0] eq $inst} {
      seed [$block findInst $name] $column_x $column_y
      incr members
    }
  }
  puts "[$inst getName]: $members cells fed by its column pins seeded under it"
}

# The write select of a bank feeds its port-0 pins on the bottom and left edges. It goes in the
# bottom band under the bank, so that the quadrants' write buses run along that band and no
# bank's write word has to come down a channel on its own.
proc input_cone {iterm} {
  set cone {}
  set frontier [list $iterm]
  while {[llength $frontier]} {
    set next {}
    foreach sink $frontier {
      set net [$sink getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]]} continue
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master findMTerm CLK] ne "NULL" || [dict exists $cone [$inst getName]]} continue
        dict set cone [$inst getName] $inst
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            lappend next $input
          }
        }
      }
    }
    set frontier $next
  }
  return $cone
}

set write_owner {}
set write_x {}
set corner_clearance [ord::microns_to_dbu 20.0]
foreach bank $banks {
  set box [$bank getBBox]
  foreach iterm [$bank getITerms] {
    if {![regexp {^(din0|addr0|csb0|web0|wmask0)} [[$iterm getMTerm] getName]]} continue
    set pin_x [expr {max([$box xMin] + $corner_clearance, min([$box xMax] - $corner_clearance, [lindex [$iterm getAvgXY] 1]))}]
    dict for {name inst} [input_cone $iterm] {
      dict lappend write_owner $name $bank
      if {![dict exists $write_x $name]} {
        dict set write_x $name [ord::dbu_to_microns $pin_x]
      }
    }
  }
}
foreach bank $banks {
  set select_y [expr {([ord::dbu_to_microns [[$bank getBBox] yMin]] + $core_margin_y) / 2}]
  set members 0
  dict for {name owners} $write_owner {
    if {[lsort -unique $owners] eq $bank} {
      seed [$block findInst $name] [dict get $write_x $name] $select_y
      incr members
    }
  }
  puts "[$bank getName]: $members write select cells seeded under it"
}

# Registers that drive an output port go beside its pin, so that the port's budget covers only the
# pin's buffer. The ring's output registers had been placed toward quadrant 3, where the ring
# returns, 4.6 mm from their pins.
set core [$block getCoreArea]
set registers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] || [[$inst getMaster] findMTerm CLK] eq "NULL"} continue
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    seed $inst [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
    incr registers
  }
}
puts "$registers output registers seeded beside their pins"

# Synthesis leaves one tie cell for each constant, and the write enables and masks of all six
# banks hung on one net across the strip, whose diodes then gave a 10 ns edge at the banks. Each
# load gets a tie cell of its own, placed with the rest.
set tie_library [get_name [get_property [lindex [get_lib_cells */sky130_fd_sc_hd__conb_1] 0] library]]
repair_tie_fanout -separation 5 $tie_library/sky130_fd_sc_hd__conb_1/HI
repair_tie_fanout -separation 5 $tie_library/sky130_fd_sc_hd__conb_1/LO

# global placement
global_placement -density $place_density -timing_driven

# release the seeded cells
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# the top's own scan chains by location, the partitions' chains passing straight through
stitch_scan_chains $scan_chains

# port buffers and electrical repair
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $port_buffer
repair_design
repair_timing -setup
global_connect

# legal placement
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement

# timing at the slow corner, hold at the fast one
estimate_parasitics -placement
report_tns -max
report_wns -max
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -format full_clock_expanded -group_path_count 5
report_checks -path_delay min -corner fast -group_path_count 5
report_design_area

# stage checks
set faults [expr {[check_constrained] + [check_supplies] + [check_macros]}]
write_db $build/3_place.unchecked.odb
if {$faults} {
  error "place: $faults faults, database kept as 3_place.unchecked.odb"
}
file rename -force $build/3_place.unchecked.odb $build/3_place.odb
