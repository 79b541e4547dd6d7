source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl

set start $::env(ECO_START)
set update $::env(KIT_UPDATE_DIR)
set eco $::env(ECO_DIR)
set reports $eco/reports
foreach file [list $start $update/dont_use.txt $update/layer_rc.tcl $eco/0_start.spef] {
  if {![file exists $file]} {
    error "$file does not exist"
  }
}
file mkdir $reports
read_db $start
set block [ord::get_db_block]
set db [ord::get_db]

# updated don't-use list: the flow's patterns, then the update's banned cells by name
set file [open $update/dont_use.txt]
set dont_use [split [string trim [read $file]] "\n"]
close $file
set banned [lsearch -all -inline -not -glob $dont_use {*\**}]
if {[llength $banned] == 0} {
  error "$update/dont_use.txt names no banned cell"
}

remove_fillers

# Each banned master gets the LVT cell of the same name and drive, or else the RVT one,
# and only where size, pin names and pin shapes are all equal, so the wires stay valid.
proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

set twins [dict create]
foreach name $banned {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    continue
  }
  foreach suffix {_L _R} {
    set twin [$db findMaster [regsub {_SL$} $name $suffix]]
    if {$twin ne "NULL" && [$twin getWidth] == [$master getWidth] && [$twin getHeight] == [$master getHeight]
        && [pin_shapes $twin] eq [pin_shapes $master]} {
      dict set twins $name $twin
      break
    }
  }
  if {![dict exists $twins $name]} {
    error "no LVT or RVT cell of the footprint of $name"
  }
}

set swaps [dict create]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[dict exists $twins $name]} {
    $inst swapMaster [dict get $twins $name]
    dict incr swaps $name
  }
}
set swapped [tcl::mathop::+ 0 {*}[dict values $swaps]]
puts "swapped $swapped banned instances"

# cells and pin places after the swap, against which moves and new pins are found
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

proc pin_places {net} {
  set places {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend places [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    lappend places [$bterm getName]
  }
  return [lsort $places]
}

proc signal_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
      lappend nets $net
    }
  }
  return $nets
}

set start_pins [dict create]
foreach net [signal_nets] {
  dict set start_pins [$net getName] [pin_places $net]
}

# Cells that the ECO has not resized are locked while the legaliser runs, so that only
# new and resized cells move.
proc legalise {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_cells $name] && [$inst getPlacementStatus] eq "PLACED"
        && [lindex [dict get $::start_cells $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "legalised with [llength $locked] cells locked"
}

# The detailed router keeps the wires it finds, so a net whose pins were added, removed
# or moved loses its wire and is routed anew from its guides.
set cleared 0
proc clear_changed_wires {} {
  foreach net [signal_nets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set name [$net getName]
    if {![dict exists $::start_pins $name] || [dict get $::start_pins $name] ne [pin_places $net]} {
      odb::dbWire_destroy $wire
      incr ::cleared
    }
  }
}

# Timing reads the closed route's parasitics with the updated rules, which the swap leaves
# as they are. The guides stored with a detailed route do not reach every pin (EST-0026,
# then RSZ-0074 in repair_design), so they serve the incremental router only, and the
# nets that repair changes are estimated from placement with the updated layer RC.
read_corner_views
set_dont_use $dont_use
set_placement_padding -global -left $::env(CELL_PADDING) -right $::env(CELL_PADDING)
set_parasitics_estimate
source $update/layer_rc.tcl
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
estimate_parasitics -placement
read_spef -corner slow $eco/0_start.spef
read_spef -corner fast $eco/0_start.spef
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

set summary [open $reports/eco_repair.txt w]
puts $summary "[file tail $start], updated kit, extracted parasitics, changed nets estimated from placement"
puts $summary "banned instances swapped: $swapped"
dict for {name count} $swaps {
  puts $summary [format "  %-28s %5d to %s" $name $count [[dict get $twins $name] getName]]
}
puts $summary "func, after the swap"
puts $summary [corner_summary slow]
puts $summary [corner_summary fast]
flush $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical_start.txt

# functional repair as at global route, with the test inputs released for repair_design
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode scan_in[*]}]
repair_design
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns $::env(CTS_REPAIR_TNS) -skip_buffer_removal
unset_dont_use HB*_ASAP7_75t_*
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use $dont_use
legalise
clear_changed_wires
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

puts $summary "func, after repair"
puts $summary [corner_summary slow]
puts $summary [corner_summary fast]
flush $summary
report_checks -path_delay max -corner slow -group_path_count 10 -format end > $reports/eco_paths.txt
report_checks -path_delay min -corner fast -group_path_count 10 -format end >> $reports/eco_paths.txt
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1 >> $reports/eco_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.txt

# hold of the shift paths last, as the flow does it
global_route -start_incremental
read_constraints $::env(SDC_SHIFT)
unset_case_analysis [get_ports {scan_in[*]}]
set_shift_on_flops
unset_dont_use HB*_ASAP7_75t_*
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use $dont_use
legalise
clear_changed_wires
global_route -end_incremental
check_placement -verbose
global_connect
write_db $eco/8_repair.odb

puts $summary "shift, after its hold repair"
foreach corner {slow fast} {
  puts $summary [format "%-5s hold WNS %7.1f  TNS %9.1f" $corner [sta::worst_slack -min -corner $corner] \
    [sta::total_negative_slack -min -corner $corner]]
}
puts $summary "wires cleared for rerouting: $cleared nets"
close $summary
