set build $::env(BUILD_DIR)
set reports $::env(REPORT_DIR)
set_thread_count $::env(THREADS)

proc read_views {} {
  suppress_message STA 1212
  # standard cells first, so that the session's units are the cells' ps and fF
  foreach lib $::env(CELL_LIBS) {
    read_liberty $lib
  }
  foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
  }
}

proc read_lefs {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
}

proc set_parasitics_estimate {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  # the platform leaves M8 and M9 without resistance, which stops grid analysis
  set_layer_rc -layer M8 -resistance 8.4e-03 -capacitance 1.47e-01
  set_layer_rc -layer M9 -resistance 8.9e-03 -capacitance 1.47e-01
  set_routing_layers -signal M2-M7 -clock M4-M7
}

# A name in the SDC that matches nothing stops the flow, so while the file is read each
# pattern given to a get_* command must find something on its own.
proc strict_find {finder args} {
  set options {}
  set patterns {}
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    if {$word in {-filter -of_objects -hierarchical_separator}} {
      lappend options $word [lindex $args [incr i]]
    } elseif {[string match -* $word]} {
      lappend options $word
    } else {
      lappend patterns {*}$word
    }
  }
  foreach pattern $patterns {
    if {[llength [::strict_$finder {*}$options $pattern]] == 0} {
      error "$finder $pattern matches nothing"
    }
  }
  return [::strict_$finder {*}$args]
}

proc read_constraints {file} {
  set finders {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach finder $finders {
    rename ::$finder ::strict_$finder
    interp alias {} ::$finder {} strict_find $finder
  }
  set failed [catch {read_sdc $file} message]
  foreach finder $finders {
    rename ::$finder {}
    rename ::strict_$finder ::$finder
  }
  if {$failed} {
    error "$file: $message"
  }
}

# Every supply pin of every instance must sit on VDD or VSS, and each grid must be in one
# piece. Before legalisation only the fixed instances are held to the grid.
proc check_supplies {args} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins are unconnected, first [lrange $open 0 9]"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net {*}$args
  }
}

# Repair can leave a buffer where the legaliser's default search finds no free site (three
# wire buffers after the global route stage's repair in the trial of the fifteenth pass), so
# a failed legalisation is tried once more with a wider search.
proc legalise_placement {} {
  if {[catch {detailed_placement} message]} {
    puts "legalisation failed ($message), tried again with a displacement of up to 100 um"
    detailed_placement -max_displacement {100 100}
  }
}
