source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl

# Setup and hold repair of the shift paths, in a session that holds the shift constraints
# only, since the functional mode ties scan_en low.
read_db $build/7_1_cts.odb
read_corner_views
set_dont_use $::env(DONT_USE)
set_placement_padding -global -left $::env(CELL_PADDING) -right $::env(CELL_PADDING)
set_parasitics_estimate
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $::env(SDC_SHIFT)
set_propagated_clock [all_clocks]

puts "shift before repair: [corner_summary slow]"
puts "shift before repair: [corner_summary fast]"
report_checks -path_delay min -corner fast -group_path_count 5 -format end

# Test mode takes apb_rst_n past its synchroniser to the registers of the APB unit, a path
# that only the shift constraints time and no functional repair sees (-328.1 ps at SS
# into apb_pslverr here in run next-7).
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_buffer_removal

unset_dont_use HB*_ASAP7_75t_*
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use $::env(DONT_USE)
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
write_db $build/7_cts.odb

set file [open $reports/cts_summary.txt a]
puts $file "shift, after its hold repair"
puts $file [corner_summary slow]
puts $file [corner_summary fast]
close $file
report_checks -path_delay min -corner fast -group_path_count 10 -format end > $reports/cts_shift_paths.txt
report_checks -path_delay min -corner fast -fields {fanout cap slew} -digits 1 >> $reports/cts_shift_paths.txt
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1 >> $reports/cts_shift_paths.txt
