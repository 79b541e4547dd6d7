source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl

read_db $build/7_cts.odb
read_corner_views
set_dont_use $::env(DONT_USE)
set_placement_padding -global -left $::env(CELL_PADDING) -right $::env(CELL_PADDING)
set_parasitics_estimate
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# The incremental route has no congestion iterations, so after a repair it can leave a few
# edges over capacity (five, by one each, after the second setup repair in run next-11),
# and it then stops with GRT-0116. The nets are then routed again in full. With
# -allow_congestion instead, the router wrote its report to the first route's file only.
proc finish_incremental_route {report} {
  if {[catch {global_route -end_incremental -congestion_report_file $report} message]} {
    puts "incremental route left overflow ($message), every net routed again"
    global_route -congestion_iterations 50 -verbose -congestion_report_file $report
  }
}

# M1 is left to pin access, and M8 and M9 carry the grid
set_routing_layers -signal M2-M7 -clock M4-M7
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -verbose -congestion_report_file $reports/global_route_congestion.rpt

# Without -allow_congestion the router stops the stage on any overflow that is left.
# The kit's LEFs carry no antenna rules and the kit has no diode, so there is nothing
# to repair.

estimate_parasitics -global_routing
puts "global route: [corner_summary slow]"
puts "global route: [corner_summary fast]"

# Repair moves and adds cells, and the router then mends its own guides. repair_design
# leaves the nets of inputs held by case analysis alone, so the test inputs are released
# while it runs, as at placement: run next-2 left five scan_en nets at 324 to 366 ps here.
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode scan_in[*]}]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN)
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns $::env(CTS_REPAIR_TNS) -skip_buffer_removal
unset_dont_use HB*_ASAP7_75t_*
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use $::env(DONT_USE)
legalise_placement
finish_incremental_route $reports/global_route_congestion_repair.rpt
check_placement -verbose
global_connect
estimate_parasitics -global_routing

write_db $build/8_1_global_route.odb

# The repaired nets came out longer once routed than repair had estimated them (run next-10:
# setup +0.0 ps after repair and -96.3 ps once routed, on the template merge's select into
# the lanes), so setup is repaired once more on the routed guides.
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns $::env(CTS_REPAIR_TNS) -skip_buffer_removal
legalise_placement
finish_incremental_route $reports/global_route_congestion_setup.rpt
check_placement -verbose
global_connect
estimate_parasitics -global_routing

set file [open $reports/global_route_summary.txt w]
puts $file "func, global route parasitics"
puts $file [corner_summary slow]
puts $file [corner_summary fast]
close $file
report_checks -path_delay max -corner slow -group_path_count 10 -format end > $reports/global_route_paths.txt
report_checks -path_delay min -corner fast -group_path_count 10 -format end >> $reports/global_route_paths.txt
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1 >> $reports/global_route_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/global_route_electrical.txt

# Hold of the shift paths once more, last, since OpenSTA keeps the functional port delays
# beside the shift ones in one session. Their minimum is 0 in both modes, so hold is read
# right, and setup in shift is not read here. The functional exceptions between the two
# clocks stay too, so a chain's hop from one clock to the other keeps the tree stage's
# repair. The new buffers sit on scan inputs, which the functional mode never selects,
# so the reports above stand.
global_route -start_incremental
read_constraints $::env(SDC_SHIFT)
unset_case_analysis [get_ports {scan_in[*] scan_en}]
unset_dont_use HB*_ASAP7_75t_*
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use $::env(DONT_USE)

# Hold buffers load the nets that repair_design had just mended (40 pins over the slew limit
# in run next-3 here), so the nets are mended again, with the same margin.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN)
legalise_placement
finish_incremental_route $reports/global_route_congestion_shift.rpt
check_placement -verbose
global_connect
estimate_parasitics -global_routing
write_db $build/8_global_route.odb

set file [open $reports/global_route_summary.txt a]
puts $file "shift, after its hold repair"
foreach corner {slow fast} {
  puts $file [format "%-5s hold WNS %7.1f  TNS %9.1f" $corner [sta::worst_slack -min -corner $corner] \
    [sta::total_negative_slack -min -corner $corner]]
}
close $file
