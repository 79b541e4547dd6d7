source $::env(FLOW_DIR)/common.tcl

set eco $::env(ECO_DIR)
set reports $eco/reports
read_db $eco/8_repair.odb
set_routing_layers -signal M2-M7 -clock M4-M7

# The router reads the wires that it finds and routes the cleared nets from their guides.
# On the dirty route of run next-2 it took up the whole design as well and passed the
# memory ceiling within 15 minutes (ECO trial, section Detailed route).
file delete $reports/eco_route_drc.rpt
detailed_route -output_drc $reports/eco_route_drc.rpt -drc_report_iter_step 5 \
  -droute_end_iter $::env(ECO_DRT_END_ITERATION) -verbose 1

if {![file exists $reports/eco_route_drc.rpt]} {
  error "detailed route wrote no violation report"
}
set file [open $reports/eco_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file

set file [open $reports/eco_route_summary.txt w]
puts $file "detailed route violations $violations"
close $file
write_db $eco/9_route.odb
