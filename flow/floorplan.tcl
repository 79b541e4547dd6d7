source $::env(FLOW_DIR)/common.tcl

read_lefs
read_views
read_verilog $build/synth.v
link_design $::env(DESIGN)
read_constraints $::env(SDC_FUNC)

# one tie cell for each constant input, placed later beside its load
foreach cell $::env(TIE_CELLS) port {H L} {
  set lib [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout $lib/$cell/$port
}

# synthesised cell and macro area
set block [ord::get_db_block]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# The outline was frozen with the pin order, at 54% of the first full pass's synthesised
# area, so later netlists keep it and only the utilisation moves. The height is a whole
# number of row pairs times four (2.16 um), so that the core top, where the data macros
# stand, falls on the M4 track grid. The width steps by 0.432 um, common to the site and to
# the M5 tracks.
set row_step 2.16
set column_step 0.432
set width $::env(CORE_WIDTH)
set height $::env(CORE_HEIGHT)
foreach {size step} [list $width $column_step $height $row_step] {
  if {abs($size / $step - round($size / $step)) > 1e-6} {
    error "core size $size um is off its $step um grid"
  }
}
set margin $::env(CORE_MARGIN)
initialize_floorplan \
  -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]] \
  -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set file [open $reports/floorplan.txt w]
puts $file [format "instance area %.1f um2, core %.3f x %.3f um, utilisation %.1f%%" \
  $area $width $height [expr {100.0 * $area / ($width * $height)}]]
close $file

write_db $build/2_1_floorplan.odb
