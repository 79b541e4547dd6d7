source $::env(FLOW_DIR)/common.tcl

set start $::env(ECO_START)
set update $::env(KIT_UPDATE_DIR)
set eco $::env(ECO_DIR)
foreach file [list $start $update/rcx_patterns.rules] {
  if {![file exists $file]} {
    error "$file does not exist"
  }
}
file mkdir $eco
read_db $start

# The closed route's wires with the updated rules. Extraction reorders the wires that it
# reads, which on run next-2's route shortened about 76,000 of them by 5 nm, so it runs
# in a session of its own that writes no database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $update/rcx_patterns.rules
write_spef $eco/0_start.spef
if {![file exists $eco/0_start.spef] || [file size $eco/0_start.spef] == 0} {
  error "no parasitics were written to $eco/0_start.spef"
}
