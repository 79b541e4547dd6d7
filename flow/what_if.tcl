source $::env(FLOW_DIR)/common.tcl

set database $::env(WHAT_IF_DB)
set update $::env(KIT_UPDATE_DIR)
foreach file [list $database $update/layer_rc.tcl $update/rcx_patterns.rules] {
  if {![file exists $file]} {
    error "$file does not exist"
  }
}
read_db $database
read_views

# Sign-off reads the SDC with propagated clocks once the tree is built. Before the tree, clk
# drives every register straight from the port, and the clocks are left ideal.
set block [ord::get_db_block]
set clock_loads [llength [[[$block findBTerm clk] getNet] getITerms]]
set ::clock_tree_built [expr {$clock_loads <= 16}]
read_constraints $::env(SDC_FUNC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# extraction once routed, estimates from placement before
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

proc measure {} {
  return [list [expr {[sta::worst_slack -max]}] [expr {[sta::total_negative_slack -max]}] [sta::endpoint_violation_count max]]
}

proc extract {rules spef} {
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  read_spef $spef
}

# original kit
set_parasitics_estimate
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract $::env(PLATFORM_DIR)/rcx_patterns.rules $build/what_if_original.spef
} else {
  estimate_parasitics -placement
}
set original [measure]

# updated layer RC and extraction rules
source $update/layer_rc.tcl
if {$routed} {
  extract $update/rcx_patterns.rules $build/what_if_updated.spef
} else {
  estimate_parasitics -placement
}
set updated [measure]

set file [open $reports/what_if.txt w]
puts $file "Setup at SS, func mode, [file tail $database]"
puts $file "parasitics: [expr {$routed ? "extracted with the kit's rules" : "estimated from placement (wire RC)"}]"
puts $file "clocks: [expr {$::clock_tree_built ? "propagated" : "ideal, clk drives $clock_loads pins from the port"}]"
puts $file ""
puts $file [format "%-12s %10s %14s %10s" "" "WNS (ps)" "TNS (ps)" "failing"]
foreach label {original updated} values [list $original $updated] {
  puts $file [format "%-12s %10.1f %14.1f %10d" $label {*}$values]
}
puts $file [format "%-12s %10.1f %14.1f %10d" change \
  [expr {[lindex $updated 0] - [lindex $original 0]}] \
  [expr {[lindex $updated 1] - [lindex $original 1]}] \
  [expr {[lindex $updated 2] - [lindex $original 2]}]]
close $file
report_checks -path_delay max -group_path_count 5 -format end > $reports/what_if_paths.txt
