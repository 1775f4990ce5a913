source flow/hit_buffer/settings.tcl
source flow/common/libraries.tcl

set build $::env(BUILD_DIR)
read_db $build/7_fill.odb

write_db $build/final.odb
write_def $build/final.def

# The netlist leaves out fill and tap cells, which have no Liberty view for write_verilog to drop them by.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in [concat $fill_cells $tap_cell]} {
    odb::dbInst_destroy $inst
  }
}
write_verilog $build/final.v
