# The route steps of the flow, with workers nine tiles wide instead of seven. A worker
# whose edge cuts a pin with none of the router's access points inside stops the router
# with DRT-1231. On the ECO's database this happened with seven tiles in the sweep and in
# the first step (g_lane[0].u_lane.g_bank[0].stored[73] SE at x = 27.93 um, then
# u_rewrite.u_datapath.u_template_merge.head[330] SE one tile further on) and with eight
# tiles in the sweep (g_link[3].u_link.pending_index[6] SI at x = 200.64 um), while the
# sweep with nine passed. A step that stops so is run once more one tile further on. A
# negative offset in the sweep is no way out, since its first worker then starts outside
# the die and the router aborts. The second repair's route (twelfth pass) stopped so in its
# second step at offset -1 and again at -2, on the D pin of a template merge slot and on a
# lane's SI pin, so a step of the schedule is now tried at up to four further offsets,
# each within the worker's size. The sweep (ripup mode 3) gets no retry.
rename drt::step_dr drt::step_dr_flow
proc drt::step_dr {size offset maze drc marker fixed decay mode args} {
  set size [expr {$size == 7 ? 9 : $size}]
  set tries [list $offset]
  if {$mode != 3} {
    foreach shift {1 2 3 4} {
      lappend tries [expr {-((-$offset + $shift) % $size)}]
    }
  }
  foreach try $tries {
    if {![catch {drt::step_dr_flow $size $try $maze $drc $marker $fixed $decay $mode {*}$args} message]} {
      return
    }
    if {![string match "*DRT-1231*" $message]} {
      error $message
    }
    puts "route steps: step at offset $try stopped with $message"
  }
  error "route steps: every offset of the step stopped with DRT-1231"
}

source $::env(FLOW_DIR)/route_steps.tcl
