source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/wire_changes.tcl

set update $::env(KIT_UPDATE_DIR)
set eco $::env(ECO_DIR)
set reports $eco/reports
set route_db $eco/9_1_route.odb
set route_spef $eco/9_1_route.spef
foreach file [list $route_db $route_spef $update/dont_use.txt $update/layer_rc.tcl] {
  if {![file exists $file]} {
    error "$file does not exist"
  }
}
read_db $route_db
keep_start_places

set file [open $update/dont_use.txt]
set dont_use [split [string trim [read $file]] "\n"]
close $file

# The first repair judged the nets that it changed from placement, and their routed wires
# came out slower (-45.0 ps before the route, -120.2 ps after it on run next-9). This
# second pass reads the route's own parasitics for every net, so slew and setup are
# repaired on the wires as routed, and only the nets that it changes are estimated.
read_corner_views
set_dont_use $dont_use
set_placement_padding -global -left $::env(CELL_PADDING) -right $::env(CELL_PADDING)
read_route_parasitics $route_spef $update/layer_rc.tcl

set summary [open $reports/eco_route_repair.txt w]
puts $summary "[file tail $route_db], updated kit, extracted parasitics, changed nets estimated from placement"
report_repair $summary "func, routed" "" $reports/eco_route_repair_electrical_start.txt
repair_func $dont_use $reports/eco_route_repair_congestion.rpt
report_repair $summary "func, after repair" $reports/eco_route_repair_paths.txt $reports/eco_route_repair_electrical.txt

repair_shift $dont_use
write_db $eco/9_2_repair.odb

puts $summary "shift, after its repair"
puts $summary [corner_summary slow]
puts $summary [corner_summary fast]
puts $summary "wires cleared for rerouting: $::cleared nets"
close $summary
