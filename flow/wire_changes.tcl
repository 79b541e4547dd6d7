# Repair on a routed database moves and adds cells under the detailed route's wires. The
# cells and pin places before repair are kept, so that the legaliser moves only new and
# resized cells and every net whose pins changed loses its wire for the router.

proc signal_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
      lappend nets $net
    }
  }
  return $nets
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

proc keep_start_places {} {
  set ::start_cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set ::start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
  }
  set ::start_pins [dict create]
  foreach net [signal_nets] {
    dict set ::start_pins [$net getName] [pin_places $net]
  }
  set ::cleared 0
}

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
  legalise_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "legalised with [llength $locked] cells locked"
}

# The detailed router keeps the wires it finds, so a net whose pins were added, removed
# or moved loses its wire and is routed anew from its guides.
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

# Timing reads the route's extracted parasitics, and the nets that repair changes are
# estimated from placement. The guides stored with a detailed route do not reach every
# pin (EST-0026, then RSZ-0074 in repair_design), so they serve the incremental router only.
proc read_route_parasitics {spef {layer_rc ""}} {
  set_parasitics_estimate
  if {$layer_rc ne ""} {
    source $layer_rc
  }
  foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  estimate_parasitics -placement
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  set ::clock_tree_built 1
  read_constraints $::env(SDC_FUNC)
  set_propagated_clock [all_clocks]
}

# functional repair as at global route, with the test inputs released for repair_design
proc repair_func {dont_use congestion_report} {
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
  global_route -end_incremental -congestion_report_file $congestion_report
}

# shift paths last, setup before hold
# Test mode takes apb_rst_n past its synchroniser into apb_pready, a port-to-port path that
# only the shift constraints time, so the routed database repairs its setup here too.
proc repair_shift {dont_use} {
  global_route -start_incremental

  # The functional exceptions would stay loaded under the shift clocks. In test mode the reset
  # pins reach ports and registers directly, and the crossings are shift paths, so they are
  # removed before the shift constraints add their own.
  set resets [get_ports {rst_n apb_rst_n}]
  unset_path_exceptions -from $resets
  unset_path_exceptions -hold -from $resets
  foreach {from to} {clk apb_clk apb_clk clk} {
    unset_path_exceptions -from [get_clocks $from] -to [get_clocks $to]
    unset_path_exceptions -hold -from [get_clocks $from] -to [get_clocks $to]
  }
  read_constraints $::env(SDC_SHIFT)
  unset_case_analysis [get_ports {scan_in[*] scan_en}]

  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_buffer_removal
  unset_dont_use HB*_ASAP7_75t_*
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
  set_dont_use $dont_use
  legalise
  clear_changed_wires
  global_route -end_incremental
  check_placement -verbose
  global_connect
}

proc report_repair {summary heading paths electrical} {
  puts $summary $heading
  puts $summary [corner_summary slow]
  puts $summary [corner_summary fast]
  flush $summary
  if {$paths ne ""} {
    report_checks -path_delay max -corner slow -group_path_count 10 -format end > $paths
    report_checks -path_delay min -corner fast -group_path_count 10 -format end >> $paths
    report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1 >> $paths
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $electrical
}
