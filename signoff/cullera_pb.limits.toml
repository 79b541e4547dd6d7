# Cullera-PB sign-off limits, from the specification's targets
kind = "block"
kit = "asap7"

# planned size is 82,000 cells at synthesis with two edit engines (the first
# estimate was 50,000); the ceiling allows for synthesis settings
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"

# The check adds macro_mw to the power that each SRAM's Liberty view gives at the
# workload's activity. With the adder below, every data macro reaches at least the
# specification's 4 mW (its view gives 2.9 to 3.4 mW). The link and template views
# already give more than the specification's 1.5 mW, so they get no adder.
[power]
corner = "SS"
macro_mw = { fakeram_256x128 = 1.1 }

[timing]
max_delay_ns = 1.0

# clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk", "apb_clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# functional port budgets by interface
[[timing.port]]
name = ["clk", "apb_clk"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["wr_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["cmd_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["rd_*", "rq_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["hd_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["apb_*", "irq"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# scan shift at 200 MHz from the tester
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# outline frozen with the pin order: 54% starting utilisation, about 1.6:1
[[goal]]
figure = "die_area_um2"
max = 70800

# sustained workload and rewrite latency
[[goal]]
figure = "bench_cells_in_per_cycle"
min = 1.0

[[goal]]
figure = "bench_cells_out_per_cycle"
min = 1.0

[[goal]]
figure = "bench_rewrites_per_cycle"
min = 0.475

[[goal]]
figure = "bench_rewrite_slots_lost_pct"
max = 5.0

[[goal]]
figure = "bench_rewrite_latency_max"
max = 12
