source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl

read_db $build/$::env(CLOCK_REPORT_DB)
read_corner_views
set_parasitics_estimate
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# the port must drive a tree, not the registers or SRAMs themselves
set block [ord::get_db_block]
foreach iterm [[$block findNet clk] getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock] || [string match *DFF* [$master getName]] || [string match SDF* [$master getName]]} {
    error "the clk port drives [[$iterm getInst] getName] directly, so there is no tree to report"
  }
}

# registers of clk, as signoff measures them, and their mean at each corner
lassign [::clock_arrival::measure clk] name registers means
if {[dict size $registers] == 0} {
  error "clk reaches no register"
}

# Port registers are found in the netlist: a flop whose D is in the fanout of an input,
# or whose output reaches an output through logic alone. Clocks, resets and the test
# pins held by case analysis are left out.
set held {clk apb_clk rst_n apb_rst_n scan_en test_mode}
set sequential {*DFF* SDF* DHL* DLL* ICG*}

set nets {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "INPUT" && [$bterm getName] ni $held} {
    lappend nets [$bterm getNet]
  }
}
set seen {}
set port_registers {}
while {[llength $nets]} {
  set nets [lassign $nets net]
  if {[dict exists $seen $net]} continue
  dict set seen $net 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set registered 0
    foreach pattern $sequential {
      if {[string match $pattern [$master getName]]} {
        set registered 1
      }
    }
    if {$registered} {
      if {[[$iterm getMTerm] getName] eq "D"} {
        dict set port_registers [$inst getName] input
      }
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
}

set nets {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT"} {
    lappend nets [$bterm getNet]
  }
}
set seen {}
while {[llength $nets]} {
  set nets [lassign $nets net]
  if {[dict exists $seen $net]} continue
  dict set seen $net 1
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set registered 0
  foreach pattern $sequential {
    if {[string match $pattern [$master getName]]} {
      set registered 1
    }
  }
  if {$registered} {
    if {[dict exists $port_registers [$inst getName]]} {
      dict set port_registers [$inst getName] both
    } else {
      dict set port_registers [$inst getName] output
    }
    continue
  }
  foreach input [$inst getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      lappend nets [$input getNet]
    }
  }
}

set port_clock_pins {}
set counts {input 0 output 0 both 0}
dict for {name side} $port_registers {
  set pin [get_pins -quiet $name/CLK]
  if {[llength $pin] == 0} {
    error "register $name has no CLK pin"
  }
  if {[dict exists $registers $pin]} {
    lappend port_clock_pins $pin
    dict incr counts $side
  }
}
if {[llength $port_clock_pins] == 0} {
  error "no port register of clk found"
}

# SRAM clock pins
set macro_clock_pins {}
foreach inst [get_cells -filter "ref_name =~ fake*"] {
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      lappend macro_clock_pins $pin
    }
  }
}
if {[llength $macro_clock_pins] == 0} {
  error "no SRAM clock pin found"
}

set file [open $reports/clock_ports.txt w]
puts $file [format "%-14s %-6s %6s %8s %8s %8s %8s %8s %12s" set corner pins min max mean skew mean_off worst_off]
foreach corner {slow fast} {
  set all_mean [dict get $means $corner]
  set rows [list all [dict keys $registers] ports $port_clock_pins macros $macro_clock_pins]
  foreach {label pins} $rows {
    set times {}
    set worst 0.0
    set worst_pin ""
    foreach pin $pins {
      set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {![dict exists $found clk $corner]} {
        error "no clk arrival at [get_full_name $pin] at $corner"
      }
      set time [dict get $found clk $corner]
      lappend times $time
      if {abs($time - $all_mean) > abs($worst)} {
        set worst [expr {$time - $all_mean}]
        set worst_pin [get_full_name $pin]
      }
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $file [format "%-14s %-6s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %12.1f  %s" $label $corner [llength $times] \
      [sta::time_sta_ui $low] [sta::time_sta_ui $high] [sta::time_sta_ui $mean] [sta::time_sta_ui [expr {$high - $low}]] \
      [sta::time_sta_ui [expr {$mean - $all_mean}]] [sta::time_sta_ui $worst] $worst_pin]
  }
}
set detail [open $reports/clock_latencies.txt w]
dict for {pin corners} $registers {
  puts $detail [format "%s %.1f %.1f" [get_full_name $pin] [sta::time_sta_ui [dict get $corners slow]] [sta::time_sta_ui [dict get $corners fast]]]
}
close $detail

puts $file "\nport registers of clk: [dict get $counts input] from inputs, [dict get $counts output] to outputs, [dict get $counts both] both"
puts $file "latencies in ps, mean of early and late; offsets against the mean of all registers of clk"
close $file
