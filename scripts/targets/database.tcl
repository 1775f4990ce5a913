set failed 0

proc verdict {name ok detail} {
  puts [format "%-4s %-26s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failed
  }
}

proc finish {} {
  exit [expr {$::failed ? 1 : 0}]
}

# cell libraries, then the macros' abstracts, then the database named by DATABASE
proc open_database {check} {
  set platform $::env(FLOW_HOME)/platforms/sky130hd
  set lefs [list $platform/lef/sky130_fd_sc_hd.tlef $platform/lef/sky130_fd_sc_hd_merged.lef]
  if {[info exists ::env(MACRO_LEFS)]} {
    lappend lefs {*}$::env(MACRO_LEFS)
  }
  if {![info exists ::env(DATABASE)]} {
    verdict $check 0 "DATABASE is not set"
    finish
  }
  foreach file [concat $lefs [list $::env(DATABASE)]] {
    if {![file isfile $file]} {
      verdict $check 0 "no file $file"
      finish
    }
  }
  foreach lef $lefs {
    read_lef $lef
  }
  read_db $::env(DATABASE)
  set ::dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  return [ord::get_db_block]
}

proc area {master} {
  return [expr {[$master getWidth] * [$master getHeight] / $::dbu / $::dbu}]
}

# Fill, decap and tap cells are told by their names, since the kit's LEF gives the decaps the
# plain CORE class. Anything else outside the CORE classes is a macro.
proc cell_kind {master} {
  set name [$master getName]
  if {[regexp {__fill_} $name]} {
    return fill
  }
  if {[regexp {__(decap|lpflow_decapkapwr)_} $name]} {
    return decap
  }
  if {[regexp {__(tap|tapvpwrvgnd)_} $name]} {
    return tap
  }
  if {![string match CORE* [$master getType]]} {
    return macro
  }
  return cell
}

# memories carry no standard cells, every other macro is a partition
proc partition {master} {
  return [expr {[cell_kind $master] eq "macro" && ![string match sky130_sram_* [$master getName]]}]
}
