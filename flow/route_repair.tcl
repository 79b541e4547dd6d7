source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/wire_changes.tcl

read_db $build/9_2_route.odb
keep_start_places
read_corner_views
set_dont_use $::env(DONT_USE)
set_placement_padding -global -left $::env(CELL_PADDING) -right $::env(CELL_PADDING)
read_route_parasitics $build/9_2_route.spef

set summary [open $reports/route_repair.txt w]
report_repair $summary "func, extracted, changed nets estimated from placement" "" \
  $reports/route_repair_electrical_start.txt
repair_func $::env(DONT_USE) $reports/route_repair_congestion.rpt
report_repair $summary "func, after repair" $reports/route_repair_paths.txt $reports/route_repair_electrical.txt

repair_shift $::env(DONT_USE)
write_db $build/9_3_repair.odb

puts $summary "shift, after its repair"
puts $summary [corner_summary slow]
puts $summary [corner_summary fast]
puts $summary "wires cleared for rerouting: $::cleared nets"
close $summary
