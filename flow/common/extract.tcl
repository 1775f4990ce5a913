set ::corners [list $::env(CORNER)]
source flow/common/libraries.tcl

read_db $::env(DATABASE)

# The session ends here, because extraction drops the router's patches from the database in memory.
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$::corner_rc($::env(CORNER)).calibre
define_process_corner -ext_model_index 0 $rules
extract_parasitics -ext_model_file $rules
write_spef $::env(SPEF)
