set database $::env(DATABASE)
if {![file exists $database]} {
  error "leg_lengths: no database $database"
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "leg_lengths: $database holds no design"
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "leg_lengths: no instance $name"
  }
  return $inst
}

proc pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    error "leg_lengths: no pin [$inst getName]/$name"
  }
  if {[$iterm getNet] eq "NULL"} {
    error "leg_lengths: [$inst getName]/$name is not connected"
  }
  return $iterm
}

proc place {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "leg_lengths: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no shape"
  }
  return [list $x $y]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "leg_lengths: net [$net getName] has no driving cell"
}

proc sequential {inst} {
  return [regexp {__(s?e?df[xrsb]|dl[xr]|s?dlclkp)} [[$inst getMaster] getName]]
}

proc repeater {inst} {
  return [regexp {__(buf|clkbuf|inv|clkinv|dlygate|dlymetal|clkdlybuf)} [[$inst getMaster] getName]]
}

# Wire segments and vias of a routed net, each segment as layer and end points, each via as its
# point and its two layers.
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "leg_lengths: net [$net getName] is not routed"
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set segments {}
  set vias {}
  set points [dict create]
  set layer {}
  set last {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_PATH} {
      set layer [[$decoder getLayer] getName]
      set last {}
    } elseif {$opcode in [list $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
      set last [dict get $points [$decoder getJunctionValue]]
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $last]} {
        lappend segments [list $layer {*}$last {*}$point]
      }
      set last $point
      dict set points [$decoder getJunctionId] $point
    } elseif {$opcode in [list $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA]} {
      if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
        set via [$decoder getTechVia]
      } else {
        set via [$decoder getVia]
      }
      set bottom [[$via getBottomLayer] getName]
      set top [[$via getTopLayer] getName]
      lappend vias [list {*}$last $bottom $top]
      set layer [expr {$layer eq $top ? $bottom : $top}]
      dict set points [$decoder getJunctionId] $last
    }
  }
  return [list $segments $vias]
}

proc wire_length {net} {
  set length 0
  foreach segment [lindex [wire_shapes $net] 0] {
    lassign $segment layer x0 y0 x1 y1
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $length
}

# Length along the routed wire from the driver's pin to one load's pin. The router writes each
# segment on its own, so the wire is joined again at equal points on a layer, at points that
# fall inside another segment, at vias and through the shapes of the net's pins, which the
# router also uses to pass the signal on.
proc wire_path_length {net from to} {
  lassign [wire_shapes $net] segments vias
  set nodes [dict create]
  foreach segment $segments {
    lassign $segment layer x0 y0 x1 y1
    dict set nodes "$x0 $y0 $layer" {}
    dict set nodes "$x1 $y1 $layer" {}
  }
  foreach via $vias {
    lassign $via x y bottom top
    dict set nodes "$x $y $bottom" {}
    dict set nodes "$x $y $top" {}
  }
  set edges [dict create]
  foreach segment $segments {
    lassign $segment layer x0 y0 x1 y1
    set inside [list [list $x0 $y0] [list $x1 $y1]]
    dict for {node unused} $nodes {
      lassign $node x y node_layer
      if {$node_layer eq $layer && $x >= min($x0, $x1) && $x <= max($x0, $x1) && $y >= min($y0, $y1) && $y <= max($y0, $y1)} {
        lappend inside [list $x $y]
      }
    }
    set inside [lsort -integer -index [expr {$x0 == $x1 ? 1 : 0}] [lsort -unique $inside]]
    foreach a [lrange $inside 0 end-1] b [lrange $inside 1 end] {
      set length [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
      dict lappend edges "$a $layer" [list "$b $layer" $length]
      dict lappend edges "$b $layer" [list "$a $layer" $length]
    }
  }
  foreach via $vias {
    lassign $via x y bottom top
    dict lappend edges "$x $y $bottom" [list "$x $y $top" 0]
    dict lappend edges "$x $y $top" [list "$x $y $bottom" 0]
  }
  foreach iterm [$net getITerms] {
    set inside [pin_nodes $nodes $iterm]
    foreach a $inside {
      foreach b $inside {
        if {$a ne $b} {
          dict lappend edges $a [list $b [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]]
        }
      }
    }
  }

  # shortest distances from the driver's pin, relaxed until none improves
  set distance [dict create]
  set previous [dict create]
  set queue {}
  set start [pin_nodes $nodes $from]
  set end [pin_nodes $nodes $to]
  if {![llength $start] || ![llength $end]} {
    error "leg_lengths: no wire of [$net getName] ends on [pin_text [expr {[llength $start] ? $to : $from}]]"
  }
  foreach node $start {
    dict set distance $node 0
    lappend queue $node
  }
  while {[llength $queue]} {
    set queue [lassign $queue node]
    set here [dict get $distance $node]
    if {![dict exists $edges $node]} continue
    foreach edge [dict get $edges $node] {
      lassign $edge next length
      if {![dict exists $distance $next] || [dict get $distance $next] > $here + $length} {
        dict set distance $next [expr {$here + $length}]
        dict set previous $next $node
        lappend queue $next
      }
    }
  }
  set best {}
  foreach node $end {
    if {[dict exists $distance $node] && ($best eq "" || [dict get $distance $node] < [dict get $distance $best])} {
      set best $node
    }
  }
  if {$best eq ""} {
    error "leg_lengths: the wire of [$net getName] does not join [pin_text $from] to [pin_text $to]"
  }

  # places where the wire passes the middle of the SRAM row, from the driver on
  set middle [expr {($::row_bottom + $::row_top) / 2}]
  set crossings {}
  set node $best
  while {[dict exists $previous $node]} {
    set back [dict get $previous $node]
    lassign $node x y
    lassign $back back_x back_y
    if {$x == $back_x && min($y, $back_y) < $middle && max($y, $back_y) > $middle} {
      set crossings [linsert $crossings 0 [list $x $middle]]
    }
    set node $back
  }
  return [list [dict get $distance $best] $crossings]
}

proc pin_text {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# wire points on the shapes of a pin
proc pin_nodes {nodes iterm} {
  set found {}
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer box
    set layer [$layer getName]
    dict for {node unused} $nodes {
      lassign $node x y node_layer
      if {$node_layer eq $layer && $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        lappend found $node
      }
    }
  }
  return $found
}

# Nets from the source to the pin, each as its driving pin and the load pin on the path. The
# search goes back through combinational cells only and ends at the first register or
# partition pin.
proc trace_back {iterm is_source} {
  set from [driver [$iterm getNet]]
  set inst [$from getInst]
  set step [list $from $iterm]
  if {[{*}$is_source $from]} {
    return [list $step]
  }
  if {[[$inst getMaster] isBlock] || [sequential $inst]} {
    return {}
  }
  foreach input [$inst getITerms] {
    if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
    set path [trace_back $input $is_source]
    if {[llength $path]} {
      return [concat $path [list $step]]
    }
  }
  return {}
}

proc is_inst {inst iterm} {
  return [expr {[$iterm getInst] eq $inst}]
}

proc is_register {iterm} {
  return [sequential [$iterm getInst]]
}

set quadrant_0 [instance u_quadrant_0]
set quadrant_3 [instance u_quadrant_3]
set bank [instance u_bank_5.u_sram]

# SRAM row and its gaps, core edges included
set boxes {}
foreach inst [$block getInsts] {
  if {[string match sky130_sram_* [[$inst getMaster] getName]]} {
    lappend boxes [$inst getBBox]
  }
}
if {[llength $boxes] != 6} {
  error "leg_lengths: expected 6 SRAM instances, found [llength $boxes]"
}
set boxes [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $boxes]
set row_bottom [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
set row_top [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
set core [$block getCoreArea]
set gaps {}
set left [$core xMin]
foreach box $boxes {
  lappend gaps [list $left [$box xMin]]
  set left [$box xMax]
}
lappend gaps [list $left [$core xMax]]

# A point is above the SRAM row (crossbar band and partitions), below it (bottom band) or in a
# gap of the row. A memory pin on a top or bottom edge lies within 1 um of the row's edge.
proc side {point} {
  global row_bottom row_top
  set y [lindex $point 1]
  if {$y >= $row_top - [ord::microns_to_dbu 1]} {
    return above
  }
  if {$y <= $row_bottom + [ord::microns_to_dbu 1]} {
    return below
  }
  return gap
}

# Manhattan length between two points along the bands. Between the bands the route crosses the
# SRAM row in a gap, with a detour when no gap lies between the two ends.
proc band_length {a b} {
  global gaps
  lassign $a x0 y0
  lassign $b x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  if {[side $a] eq "gap" || [side $b] eq "gap" || [side $a] eq [side $b]} {
    return $length
  }
  set low [expr {min($x0, $x1)}]
  set high [expr {max($x0, $x1)}]
  set detours {}
  foreach gap $gaps {
    lassign $gap gap_left gap_right
    lappend detours [expr {2 * max(0, $gap_left - $high, $low - $gap_right)}]
  }
  return [expr {$length + [tcl::mathfunc::min {*}$detours]}]
}

proc manhattan {points} {
  set length 0
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    set length [expr {$length + [band_length $a $b]}]
  }
  return $length
}

set legs {}
proc leg {title pairs} {
  lappend ::legs [list $title $pairs]
}

# pairs of source pin, source test and sink pin
set pairs {}
foreach index {0 1 2 3 4 5 6 7 8} {
  lappend pairs [list [pin $quadrant_0 rd_addr\[$index\]] [list is_inst $quadrant_0] [pin $bank addr1\[$index\]]]
}
lappend pairs [list [pin $quadrant_0 rd_en\[5\]] [list is_inst $quadrant_0] [pin $bank csb1]]
leg "read, u_quadrant_0 rd_addr and rd_en\[5\] to u_bank_5.u_sram addr1 and csb1" $pairs

set pairs {}
foreach index {0 1 2 3 4 5 6 7 8} {
  lappend pairs [list [pin $quadrant_0 wr_addr\[$index\]] [list is_inst $quadrant_0] [pin $bank addr0\[$index\]]]
}
for {set index 0} {$index < 32} {incr index} {
  lappend pairs [list [pin $quadrant_0 wr_data\[$index\]] [list is_inst $quadrant_0] [pin $bank din0\[$index\]]]
}
lappend pairs [list [pin $quadrant_0 wr_en\[5\]] [list is_inst $quadrant_0] [pin $bank csb0]]
leg "write, u_quadrant_0 wr_addr, wr_data and wr_en\[5\] to u_bank_5.u_sram addr0, din0 and csb0" $pairs

# The bank register of a bit is the register that its dout1 net loads. The route is measured
# from the dout1 pin, the path from that register.
set pairs {}
for {set index 0} {$index < 32} {incr index} {
  set output [pin $bank dout1\[$index\]]
  set register {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal] && [sequential [$iterm getInst]]} {
      set register [$iterm getInst]
    }
  }
  if {$register eq ""} {
    error "leg_lengths: no register on [[$output getNet] getName]"
  }
  lappend pairs [list $output [list is_inst $register] [pin $quadrant_0 rd_data\[$index\]]]
}
leg "return, u_bank_5.u_sram dout1 to u_quadrant_0 rd_data" $pairs

# broadcasts start at the first register behind the pin
set pairs {}
foreach name {bcid[0] bcid[1] bcid[2] bcid[3] bcid[4] bcid[5] bcid[6] bcid[7] bcid[8] bcid_step \
  trig_valid trig_bcid[0] trig_bcid[1] trig_bcid[2] trig_bcid[3] trig_bcid[4] trig_bcid[5] trig_bcid[6] \
  trig_bcid[7] trig_bcid[8]} {
  lappend pairs [list {} is_register [pin $quadrant_3 $name]]
}
leg "broadcast, control block to u_quadrant_3 bcid, bcid_step, trig_valid and trig_bcid" $pairs

proc point_text {point} {
  return [format "%.2f, %.2f" [um [lindex $point 0]] [um [lindex $point 1]]]
}

puts "SRAM row y [um $row_bottom] to [um $row_top] um, gaps at x [join [lmap gap $gaps {format %.2f-%.2f [um [lindex $gap 0]] [um [lindex $gap 1]]}] {, }] um"
set format "%-14s %-20s %-20s %8s %8s %8s %8s %8s %5s %9s %5s  %-10s %s"
foreach entry $legs {
  lassign $entry title pairs
  puts ""
  puts "leg: $title"
  puts [format $format "Sink pin" "Source (um)" "Sink (um)" "Route" "Shortest" "Placed" "Routed" "Wire" "Nets" "Repeaters" "Logic" "Crossing" "Source"]
  set rows {}
  foreach pair $pairs {
    lassign $pair source is_source sink

    # real path through the routed netlist
    set path [trace_back $sink $is_source]
    if {![llength $path]} {
      error "leg_lengths: no path to [pin_text $sink] from its source"
    }
    if {$source eq ""} {
      set source [lindex $path 0 0]
    }
    set placed 0
    set routed 0
    set wire 0
    set repeaters 0
    set logic {}
    set waypoints {}
    set crossed {}
    foreach step $path {
      lassign $step from to
      if {$from ne [lindex $path 0 0]} {
        set inst [$from getInst]
        if {[repeater $inst]} {
          incr repeaters
        } else {
          set box [$inst getBBox]
          set centre [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
          lappend logic $centre
          lappend waypoints $centre
        }
      }
      set net [$from getNet]
      lassign [wire_path_length $net $from $to] length crossings
      set placed [expr {$placed + [manhattan [concat [list [place $from]] $crossings [list [place $to]]]]}]
      set routed [expr {$routed + $length}]
      set wire [expr {$wire + [wire_length $net]}]
      lappend waypoints {*}$crossings
      lappend crossed {*}[lmap point $crossings {format %.0f [um [lindex $point 0]]}]
    }

    # Route along the bands through the path's logic cells and the places where its wire crosses
    # the SRAM row, and the shortest such route, through the logic cells and the nearest gaps.
    # The placed length also passes every repeater.
    set from [place $source]
    set to [place $sink]
    set route [manhattan [concat [list $from] $waypoints [list $to]]]
    set shortest [manhattan [concat [list $from] $logic [list $to]]]
    set sink_name [[$sink getMTerm] getName]
    lappend rows [list $sink_name $route $routed $repeaters]
    puts [format $format $sink_name [point_text $from] [point_text $to] [format %.1f [um $route]] \
      [format %.1f [um $shortest]] [format %.1f [um $placed]] [format %.1f [um $routed]] [format %.1f [um $wire]] [llength $path] $repeaters \
      [llength $logic] [expr {[llength $crossed] ? "x [join $crossed /]" : "-"}] [pin_text $source]]
  }

  set longest [lindex [lsort -real -index 1 -decreasing $rows] 0]
  set routed [lmap row $rows {lindex $row 2}]
  set repeaters [lmap row $rows {lindex $row 3}]
  puts [format "longest route %.1f um to %s (routed %.1f um, %d repeaters), routed %.1f to %.1f um and %d to %d repeaters a bit" \
    [um [lindex $longest 1]] [lindex $longest 0] [um [lindex $longest 2]] [lindex $longest 3] \
    [um [tcl::mathfunc::min {*}$routed]] [um [tcl::mathfunc::max {*}$routed]] \
    [tcl::mathfunc::min {*}$repeaters] [tcl::mathfunc::max {*}$repeaters]]
}
