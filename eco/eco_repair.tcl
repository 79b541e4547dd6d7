source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/wire_changes.tcl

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

# moves and new pins are found against the cells after the swap
keep_start_places

# The swap leaves the closed route's parasitics as they are, so they are read with the
# updated rules, and the nets that repair changes get the updated layer RC.
read_corner_views
set_dont_use $dont_use
set_placement_padding -global -left $::env(CELL_PADDING) -right $::env(CELL_PADDING)
read_route_parasitics $eco/0_start.spef $update/layer_rc.tcl

set summary [open $reports/eco_repair.txt w]
puts $summary "[file tail $start], updated kit, extracted parasitics, changed nets estimated from placement"
puts $summary "banned instances swapped: $swapped"
dict for {name count} $swaps {
  puts $summary [format "  %-28s %5d to %s" $name $count [[dict get $twins $name] getName]]
}
report_repair $summary "func, after the swap" "" $reports/eco_electrical_start.txt
repair_func $dont_use $reports/eco_congestion.rpt
report_repair $summary "func, after repair" $reports/eco_paths.txt $reports/eco_electrical.txt

repair_shift $dont_use
write_db $eco/8_repair.odb

puts $summary "shift, after its repair"
puts $summary [corner_summary slow]
puts $summary [corner_summary fast]
puts $summary "wires cleared for rerouting: $::cleared nets"
close $summary
