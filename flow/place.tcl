source $::env(FLOW_DIR)/common.tcl

read_db $build/6_1_port_trees.odb
read_views
read_constraints $::env(SDC_FUNC)
set_dont_use $::env(DONT_USE)
set_placement_padding -global -left $::env(CELL_PADDING) -right $::env(CELL_PADDING)
set_parasitics_estimate
estimate_parasitics -placement

# Every port gets its own buffer (the trees' roots serve scan_en and test_mode), and slew,
# capacitance and fanout are repaired with LVT and RVT buffers, leaving SLVT to setup repair.
# buffer_ports skips inputs held by case analysis, and repair_design leaves their nets
# alone, so the test inputs are released while both run.
set_dont_use *_ASAP7_75t_SL
unset_case_analysis [get_ports {scan_in[*]}]
buffer_ports -inputs -outputs
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
read_constraints $::env(SDC_FUNC)
unset_dont_use *_ASAP7_75t_SL
set_dont_use $::env(DONT_USE)
detailed_placement
estimate_parasitics -placement

# port buffers stay, so that no port drives a long wire
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal
set_dont_use *_ASAP7_75t_SL
repair_design
unset_dont_use *_ASAP7_75t_SL
set_dont_use $::env(DONT_USE)
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies
estimate_parasitics -placement
write_db $build/6_place.odb

# timing at the slow corner
report_checks -path_delay max -group_path_count 20 -format end > $reports/place_paths.txt
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $reports/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt

# cell mix, area and the instances that the kit update bans
set block [ord::get_db_block]
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
set banned {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* $name]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
    if {[regexp {xp33_ASAP7_75t_SL$|^XN?OR} $name]} {
      lappend banned "[$inst getName] $name"
    }
  }
}
set file [open $reports/place_banned.txt w]
puts $file [join $banned \n]
close $file

set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set file [open $reports/place_summary.txt w]
puts $file [format "worst setup slack %.1f ps, total negative slack %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts $file [format "standard cells %d, SLVT %.1f%% (at most %s%%), banned by the kit update %d (%.2f%%)" \
  $cells [expr {100.0 * $slvt / $cells}] $::env(MAX_SLVT_PERCENT) [llength $banned] [expr {100.0 * [llength $banned] / $cells}]]
puts $file [format "cell area %.0f um2, macro area %.0f um2, core %.0f um2, utilisation %.1f%%" \
  $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $file

# Layout picture without the power grid, last because the picture hands the log to the
# viewer. Cells show only at 0.12 um a pixel or finer.
save_image -resolution 0.12 -display_option {Nets/Power false} -display_option {Nets/Ground false} $reports/place.png
