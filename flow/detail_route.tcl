source $::env(FLOW_DIR)/common.tcl

read_db $build/8_global_route.odb
set_routing_layers -signal M2-M7 -clock M4-M7

file delete $reports/route_drc.rpt

# A database after every router iteration, since one iteration takes about an hour here and
# a session can end before the last.
file delete -force $build/route_iterations
file mkdir $build/route_iterations
detailed_route_debug -snapshot_dir $build/route_iterations
set_debug_level DRT snapshot 1
detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 5 \
  -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1

# the router writes its last violations to the report, so a missing report is a failure
if {![file exists $reports/route_drc.rpt]} {
  error "detailed route wrote no violation report"
}
set file [open $reports/route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file

set file [open $reports/route_summary.txt w]
puts $file "detailed route violations $violations"
close $file
# A pass that must reach sign-off however dirty sets ROUTE_KEEP_VIOLATIONS, and the
# violations stand in the summary and in the sign-off checks.
if {$violations > 0 && !$::env(ROUTE_KEEP_VIOLATIONS)} {
  write_db $build/9_route_failed.odb
  error "detailed route left $violations violations, see $reports/route_drc.rpt"
}
write_db $build/9_route.odb
