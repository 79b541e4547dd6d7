source $::env(FLOW_DIR)/common.tcl

set route_db $::env(EXTRACT_DB)
set rules $::env(EXTRACT_RULES)
set spef $::env(EXTRACT_SPEF)
foreach file [list $route_db $rules] {
  if {![file exists $file]} {
    error "$file does not exist"
  }
}
file mkdir [file dirname $spef]
read_db $route_db

# Extraction reorders the wires that it reads, which on run next-2's route shortened about
# 76,000 of them by 5 nm, so it runs in a session of its own that writes no database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $spef
if {![file exists $spef] || [file size $spef] == 0} {
  error "no parasitics were written to $spef"
}
