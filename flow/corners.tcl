# Slow and fast views in one session, for repair and reports at both corners. The fast
# cell views have the slow ones' names with FF for SS, and the macros have one view,
# which serves both corners.
proc read_corner_views {} {
  suppress_message STA 1212
  define_corners slow fast
  foreach lib $::env(CELL_LIBS) {
    read_liberty -corner slow $lib
    set fast [string map {_SS_ _FF_} $lib]
    if {![file exists $fast]} {
      error "no fast view $fast"
    }
    read_liberty -corner fast $fast
  }
  foreach lib $::env(MACRO_LIBS) {
    read_liberty -corner slow $lib
    read_liberty -corner fast $lib
  }
}

# worst slacks and total negative slack at one corner, in ps
proc corner_summary {corner} {
  format "%-5s setup WNS %8.1f  TNS %10.1f  hold WNS %7.1f  TNS %9.1f" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]
}

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which would leave
# the gated registers untimed in shift. Shift is therefore set on the scan flops' own SE
# pins, and the clock gates' SE is left free.
proc set_shift_on_flops {} {
  unset_case_analysis [get_ports scan_en]
  set pins [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SE"]
  if {[llength $pins] == 0} {
    error "no scan flop SE pin found"
  }
  set_case_analysis 1 $pins
  puts "shift set on [llength $pins] scan flops"
}
