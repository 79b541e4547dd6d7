# clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk apb_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk apb_clk}]

# Both test pins are held low in functional operation. Shift mode times scan_en into the
# scan enables and test_mode's bypass of the reset synchronisers.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/cullera_pb_common.tcl

# port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set registers [at_mean_arrival apb_clk]

# cells from the parser, cells to the traffic manager, read requests
set_port_budget input $core $write_inputs 400
set_port_budget output $core $write_outputs 400
set_port_budget input $core $read_inputs 450
set_port_budget output $core $read_outputs 450
set_port_budget input $core $request_inputs 450
set_port_budget output $core $request_outputs 450

# edit commands and head descriptors
set_port_budget input $core $command_inputs 500
set_port_budget output $core $command_outputs 500
set_port_budget input $core $head_inputs 400
set_port_budget output $core $head_outputs 400

# test pins, held static in functional operation
set_port_budget input $core $test_inputs 500
set_port_budget output $core $test_outputs 500
# Each scan_in reaches only the scan input of its chain's first flop, which scan_en holds
# unselected in functional operation, so its value is taken as 0. Timed, the chain that
# starts in the apb_clk domain would meet the crossing bound from a clk budget.
# scripts/check_chains.py checks that scan_in drives nothing else.
set_case_analysis 0 [get_ports {scan_in[*]}]

# register access
set_port_budget input $registers $apb_inputs 5000
set_port_budget output $registers $apb_outputs 5000

# unrelated clocks, and every crossing passes a synchroniser or a handshake with held data
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
# hold between unrelated clocks has no meaning, and the bound above stays in force
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]

# both resets assert asynchronously and release through a synchroniser in their own domain
set_max_delay 1000 -ignore_clock_latency -from $reset_inputs
# the reset pins have no clock, so hold on their paths has no reference
set_false_path -hold -from $reset_inputs
