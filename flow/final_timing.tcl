source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl

# one session a mode, on the extracted parasitics, read for each corner
set mode $::env(TIMING_MODE)
read_db $build/10_final.odb
read_corner_views
read_spef -corner slow $build/10_final.spef
read_spef -corner fast $build/10_final.spef
set ::clock_tree_built 1
if {$mode eq "func"} {
  read_constraints $::env(SDC_FUNC)
} else {
  read_constraints $::env(SDC_SHIFT)
}
set_propagated_clock [all_clocks]

set file [open $reports/final_$mode.txt w]
puts $file "$mode, extracted"
puts $file [corner_summary slow]
puts $file [corner_summary fast]
close $file
report_clock_skew -setup -digits 1 >> $reports/final_$mode.txt
report_clock_skew -hold -digits 1 >> $reports/final_$mode.txt
report_checks -path_delay max -corner slow -group_path_count 10 -format end >> $reports/final_$mode.txt
report_checks -path_delay min -corner fast -group_path_count 10 -format end >> $reports/final_$mode.txt
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1 >> $reports/final_$mode.txt
report_checks -path_delay min -corner fast -fields {fanout cap slew} -digits 1 >> $reports/final_$mode.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/final_$mode.txt
