source $::env(FLOW_DIR)/common.tcl

set route_in $::env(ROUTE_IN)
set route_out $::env(ROUTE_OUT)
set drc_report $::env(ROUTE_DRC_REPORT)
read_db $route_in
set_routing_layers -signal M2-M7 -clock M4-M7

# The router keeps every net that already has wires through its first three iterations, and
# those iterations still sweep the whole die (about an hour each here). One such sweep is
# run here by hand, which routes the nets without wires and finds the markers, and the
# router's own schedule then goes on from its fourth iteration, where it works on the marked
# regions only.
file delete $drc_report
detailed_route -single_step_dr -output_drc $drc_report -verbose 1
set shape_cost 8
set marker_cost 32
drt::step_dr 7 0 3 $shape_cost 0 $shape_cost 0.95 3 1
puts "route steps: sweep left [drt::detailed_route_num_drvs] violations"

# size, offset, maze iterations, cost factors of shapes, markers and fixed shapes, decay,
# ripup mode (0 marked regions, 1 all, 2 near markers), as in the router's iterations 3 to 37
set schedule {
  {7  0 8 1 1 2 0.95 0} {7 -1 8 1 1 2 0.95 0} {7 -2 8 1 1 2 0.95 0} {7 -3 8 1 1 2 0.95 0}
  {7 -4 8 1 1 2 0.95 0} {7 -5 8 1 1 2 0.95 0} {7 -6 8 1 1 2 0.95 0}
  {7  0 8 2 1 3 0.95 0} {7 -1 8 2 1 3 0.95 0} {7 -2 8 2 1 3 0.95 0} {7 -3 8 2 1 3 0.95 0}
  {7 -4 8 2 1 3 0.95 0} {7 -5 8 2 1 4 0.95 0} {7 -6 8 2 1 4 0.95 0} {7 -3 8 1 1 4 0.95 1}
  {7  0 8 4 1 4 0.95 0} {7 -1 8 4 1 4 0.95 0} {7 -2 8 4 1 10 0.95 0} {7 -3 8 4 1 10 0.95 0}
  {7 -4 8 4 1 10 0.95 0} {7 -5 8 1 1 10 0.95 2} {7 -6 8 4 1 10 0.95 0} {5 -2 8 1 1 10 0.95 1}
  {7  0 8 8 2 10 0.95 0} {7 -1 8 8 2 10 0.95 0} {7 -2 8 8 2 10 0.95 0} {7 -3 8 8 2 10 0.95 0}
  {7 -4 8 1 1 50 0.95 2} {7 -5 8 8 2 50 0.95 0} {7 -6 8 8 2 50 0.95 0} {3 -1 8 1 1 50 0.95 1}
  {7  0 8 16 4 50 0.95 0} {7 -1 8 16 4 50 0.95 0} {7 -2 8 16 4 50 0.95 0} {7 -3 8 1 1 50 0.95 2}
}

# Above 100 violations, and in ripup mode 1, a step works on the whole die again (about
# an hour here), and below that on the marked tiles only, in minutes. A step is started
# only if it can end before the deadline at that pace.
set deadline $::env(ROUTE_DEADLINE)
set last 0
set step_count 0
foreach step $schedule {
  if {[drt::detailed_route_num_drvs] == 0} {
    break
  }
  set start [clock seconds]
  set needed [expr {[drt::detailed_route_num_drvs] > 100 ? $last : 0}]
  if {[lindex $step 7] == 1} {
    set needed 3600
  }
  if {$deadline > 0 && $start + $needed > $deadline} {
    puts "route steps: stopped at the deadline"
    break
  }
  lassign $step size offset maze drc marker fixed decay mode
  drt::step_dr $size $offset $maze [expr {$drc * $shape_cost}] [expr {$marker * $marker_cost}] \
    [expr {$fixed * $shape_cost}] $decay $mode 0
  set last [expr {[clock seconds] - $start}]
  incr step_count
  puts "route steps: step $step_count ($step) left [drt::detailed_route_num_drvs] violations in $last s"
}
drt::step_end

# the router writes its last violations to the report, so a missing report is a failure
if {![file exists $drc_report]} {
  error "detailed route wrote no violation report"
}
set file [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file
set file [open $::env(ROUTE_SUMMARY) w]
puts $file "detailed route violations $violations"
close $file
if {$violations > 0 && !$::env(ROUTE_KEEP_VIOLATIONS)} {
  write_db [file rootname $route_out]_failed.odb
  error "detailed route left $violations violations, see $drc_report"
}
write_db $route_out
