source flow/hit_buffer/settings.tcl
source flow/common/libraries.tcl

set build $::env(BUILD_DIR)
read_db $build/6_repair.odb

# filler cells in every gap of the rows, so that wells and implants run through
filler_placement $fill_cells
global_connect
check_placement

# metal fill for density on met1 to met5, kept off the partitions and memories by their obstructions
density_fill -rules $::env(FILL_RULES)

report_design_area
write_db $build/7_fill.odb
