source $::env(FLOW_DIR)/common.tcl

read_db $build/9_route.odb

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_supplies
write_db $build/10_final.odb
write_def $build/10_final.def

# parasitics from the platform's extraction rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/10_final.spef

# extraction of an unrouted net only warns, and writes no file
if {![file exists $build/10_final.spef] || [file size $build/10_final.spef] == 0} {
  error "no parasitics were written to $build/10_final.spef"
}
