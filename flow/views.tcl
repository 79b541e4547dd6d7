source $::env(FLOW_DIR)/common.tcl

# one corner a session, because with both loaded the fast view takes the slow delays
set corner $::env(VIEW_CORNER)
set views $build/views
file mkdir $views
read_db $build/10_final.odb
suppress_message STA 1212
foreach lib $::env(CELL_LIBS) {
  if {$corner eq "fast"} {
    set lib [string map {_SS_ _FF_} $lib]
  }
  read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_spef $build/10_final.spef

# The views leave the port drivers out, because the chip times its own drivers at the top.
set ::clock_tree_built 1
set ::timing_view 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
write_timing_model -library_name $::env(DESIGN)_$corner $views/$::env(DESIGN)_$corner.lib

if {$corner eq "slow"} {
  write_verilog $views/$::env(DESIGN).v
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN).lef
  write_sdc -no_timestamp $views/$::env(DESIGN)_func.sdc
  file copy -force $build/10_final.spef $views/$::env(DESIGN).spef
  file copy -force $build/$::env(DESIGN).gds $views/$::env(DESIGN).gds
}
