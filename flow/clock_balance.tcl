# Clock balancing after the tree. The builder leaves the registers of clk up to 150 ps apart
# at SS, while port registers must sit within 50 ps of the mean of all registers, and it
# clocks the gates well ahead of their own registers, which costs the enable paths.
# Nothing is made faster, so the target is the latest leaf's mean arrival at SS less an
# allowance, and the mean of all registers ends within that of the latest. Each clock gate whose
# latest leaf arrives early gets buffers in front of its clock pin, which gives its enable
# path that much more time too; then each leaf net whose registers arrive early gets buffers
# in front of them, at their centre. Buffers go in series, one for each step of the deficit,
# and each round measures again.

# slow-corner arrival of each register clock pin, keyed by the database pin
proc clock_balance_arrivals {} {
  estimate_parasitics -placement
  lassign [::clock_arrival::measure clk] name registers means
  if {[dict size $registers] == 0} {
    error "clk reaches no register"
  }
  set found {}
  dict for {pin corners} $registers {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "" || $iterm eq "NULL"} {
      error "no clock pin [get_full_name $pin] in the database"
    }
    dict set found $iterm [dict get $corners slow]
  }
  return $found
}

proc clock_balance_summary {label times target} {
  set sorted [lsort -real [dict values $times]]
  set count [llength $sorted]
  set mean [expr {[tcl::mathop::+ {*}$sorted] / $count}]
  set spread [expr {[lindex $sorted [expr {int($count * 0.99)}]] - [lindex $sorted [expr {int($count * 0.01)}]]}]
  puts [format "balance %s: %d registers, mean %.1f ps, 1-99%% spread %.1f ps, target %.1f ps" $label $count \
    [sta::time_sta_ui $mean] [sta::time_sta_ui $spread] [sta::time_sta_ui $target]]
}

# buffers in series between the net and the pins, at one place; returns the last buffer's net
proc clock_balance_insert {master count net pins x y prefix} {
  global clock_balance_added
  set block [ord::get_db_block]
  for {set i 0} {$i < $count} {incr i} {
    set buffer [odb::dbInst_create $block $master ${prefix}_$clock_balance_added]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block clknet_balance_$clock_balance_added]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    set net $output
    incr clock_balance_added
  }
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
}

# mean arrival of each leaf net behind a clock gate, through buffers and inverters of the tree
proc clock_balance_gated {gate times} {
  set leaves {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      if {[dict exists $times $iterm]} {
        dict lappend leaves $net [dict get $times $iterm]
        continue
      }
      if {[regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
        set output [[$iterm getInst] findITerm Y]
        if {$output ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  set means {}
  dict for {net values} $leaves {
    lappend means [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $means
}

proc balance_clock {master_name allowance tolerance step rounds} {
  global clock_balance_added
  set clock_balance_added 0
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  set tolerance [sta::time_ui_sta $tolerance]
  set step [sta::time_ui_sta $step]

  set times [clock_balance_arrivals]
  set leaves {}
  dict for {iterm time} $times {
    dict lappend leaves [$iterm getNet] $time
  }
  set latest 0.0
  dict for {net values} $leaves {
    set latest [expr {max($latest, [tcl::mathop::+ {*}$values] / [llength $values])}]
  }
  set target [expr {$latest - [sta::time_ui_sta $allowance]}]
  clock_balance_summary "at start, latest leaf [format %.1f [sta::time_sta_ui $latest]] ps" $times $target

  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }

  # clock gates, on the latest leaf behind each
  for {set round 0} {$round < $rounds} {incr round} {
    set early 0
    foreach gate $gates {
      set behind [clock_balance_gated $gate $times]
      if {[llength $behind] == 0} continue
      set deficit [expr {$target - [tcl::mathfunc::max {*}$behind]}]
      if {$deficit <= $tolerance} continue
      incr early
      set clock_pin [$gate findITerm CLK]
      lassign [$gate getLocation] x y
      clock_balance_insert $master [expr {max(1, int($deficit / $step))}] [$clock_pin getNet] \
        [list $clock_pin] $x $y clkbuf_balance_gate
    }
    set times [clock_balance_arrivals]
    clock_balance_summary "gates round $round, $early gates delayed" $times $target
    if {$early == 0} break
  }

  # leaf nets, on the mean of their registers
  for {set round 0} {$round < $rounds} {incr round} {
    set leaves {}
    dict for {iterm time} $times {
      dict lappend leaves [$iterm getNet] $iterm
    }
    set early 0
    dict for {net pins} $leaves {
      set sum 0.0
      set x 0
      set y 0
      foreach pin $pins {
        set sum [expr {$sum + [dict get $times $pin]}]
        set box [[$pin getInst] getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      set deficit [expr {$target - $sum / [llength $pins]}]
      if {$deficit <= $tolerance} continue
      incr early
      clock_balance_insert $master [expr {max(1, int($deficit / $step))}] $net $pins \
        [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}] clkbuf_balance_leaf
    }
    set times [clock_balance_arrivals]
    clock_balance_summary "leaves round $round, $early leaves delayed" $times $target
    if {$early == 0} break
  }
  puts "balance: $clock_balance_added buffers"
  global_connect
  detailed_placement
  estimate_parasitics -placement
}
