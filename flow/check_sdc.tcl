source $::env(FLOW_DIR)/common.tcl

read_db $build/5_global_place.odb
read_views
set mode $::env(SDC_MODE)
read_constraints $::env(SDC_[string toupper $mode])

set checks {-loops -generated_clocks -multiple_clock -unconstrained_endpoints -no_clock}
check_setup -verbose {*}$checks > $reports/check_setup_$mode.txt
set file [open $reports/check_setup_$mode.txt]
set findings [string trim [read $file]]
close $file
if {$findings ne ""} {
  puts $findings
  error "$mode: check_setup has findings"
}
puts "$mode: constraints read, check_setup clean"
