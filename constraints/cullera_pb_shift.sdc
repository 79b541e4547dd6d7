# both clocks come from the tester at 200 MHz with the same edges
create_clock -name clk -period 5000 [get_ports clk]
create_clock -name apb_clk -period 5000 [get_ports apb_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk apb_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk apb_clk}]

set scan_flops [get_cells -filter "ref_name =~ SDFH*"]
if {[llength $scan_flops] > 0} {
  # Shift is set on the scan flops' own SE pins and not on scan_en, because OpenSTA passes
  # no clock through a clock gate whose SE is held at 1 and would leave every gated register
  # untimed. The gates' SE stays free, so their clocks are timed. A netlist before scan
  # insertion has no scan flop and gets no case analysis here.
  set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
}
# test mode takes both resets straight from their pins, past the synchronisers
set_case_analysis 1 [get_ports test_mode]

source constraints/cullera_pb_common.tcl

# every pin at 2 ns from the tester, resets and scan_en included
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set registers [at_mean_arrival apb_clk]
foreach ports [list $write_inputs $read_inputs $request_inputs $command_inputs $head_inputs \
                 [get_ports {rst_n scan_en scan_in[*]}]] {
  set_port_budget input $core $ports 2000
}
foreach ports [list $write_outputs $read_outputs $request_outputs $command_outputs $head_outputs $test_outputs] {
  set_port_budget output $core $ports 2000
}
set_port_budget input $registers [concat $apb_inputs [get_ports apb_rst_n]] 2000
set_port_budget output $registers $apb_outputs 2000

# Crossings between the clocks end at D pins that capture nothing in shift, because SE at 1
# selects SI in every scan flop. The SDFH views keep a check on D that no condition turns
# off, and hold repair for it would add delay against the crossing's 1 ns bound in func.
# Their hold is therefore not timed in shift, while the shift period still bounds them.
# The scan path itself, SI through the lockup latch, stays timed.
foreach {launch capture} {apb_clk clk clk apb_clk} {
  set captured {}
  foreach flop [all_registers -clock $capture -edge_triggered] {
    if {[string match SDFH* [get_property $flop ref_name]]} {
      lappend captured {*}[get_pins -of_objects $flop -filter "lib_pin_name == D"]
    }
  }
  if {[llength $captured] > 0} {
    set_false_path -hold -from [get_clocks $launch] -to $captured
  }
}
