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
