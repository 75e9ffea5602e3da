kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["core_clk", "ring_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.port]]
name = ["req_*", "res_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.61]
output_ns = [0.0, 0.61]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[goal]]
figure = "bench_cycles_per_lookup"
max = 10.0

# outline fixed at RTL freeze from 54% starting utilization (core 254.124 x 159.030 um)
[[goal]]
figure = "die_area_um2"
max = 42300

# macro clocks gated by their access: sign-off power on the bench workload, 68.1 mW with free-running macro clocks
[[goal]]
figure = "power_mw"
max = 56.0
