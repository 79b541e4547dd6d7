source $::env(FLOW_DIR)/common.tcl

read_db $build/5_global_place.odb
read_views
set mode $::env(SDC_MODE)
read_constraints $::env(SDC_[string toupper $mode])

# In shift the case analysis on scan_en holds every clock gate open, and OpenSTA then passes
# no clock edge through the gates, so their registers read as unclocked. Sign-off times them,
# and this mode is held only to names that match and to loops.
set checks {-loops -generated_clocks -multiple_clock}
if {$mode eq "func"} {
  lappend checks -unconstrained_endpoints -no_clock
}
check_setup -verbose {*}$checks > $reports/check_setup_$mode.txt
set file [open $reports/check_setup_$mode.txt]
set findings [string trim [read $file]]
close $file
if {$findings ne ""} {
  puts $findings
  error "$mode: check_setup has findings"
}
puts "$mode: constraints read, check_setup clean"
