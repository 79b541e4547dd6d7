source $::env(FLOW_DIR)/common.tcl

read_db $build/8_global_route.odb
set_routing_layers -signal M2-M7 -clock M4-M7

file delete $reports/route_drc_sweeps.rpt

# The router's first three iterations sweep the whole die, about an hour each here, with a
# database after every one, since a session can end before the last. The marked regions are
# then routed in steps of their own (route_steps.tcl), which can start again from the
# database that this stage writes.
file delete -force $build/route_iterations
file mkdir $build/route_iterations
detailed_route_debug -snapshot_dir $build/route_iterations
set_debug_level DRT snapshot 1
detailed_route -output_drc $reports/route_drc_sweeps.rpt -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1
write_db $build/9_1_route.odb
