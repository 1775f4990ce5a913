source flow/quadrant/settings.tcl
source flow/common/libraries.tcl

set build $::env(BUILD_DIR)
read_db $build/7_repair.odb

# filler cells in every gap of the rows, so that wells and implants run through
filler_placement $fill_cells
global_connect
check_placement

# metal fill for density, on the partition's own layers only
density_fill -rules $::env(FILL_RULES)

report_design_area
write_db $build/8_fill.odb
