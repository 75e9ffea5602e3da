kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# speed grade for the 4,000 MT/s NAND interface: core clock 1,000 MHz, ring and scan shift unchanged
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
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

# core-clock port budgets as the requirements give them: the logic outside the block keeps its
# 500, 450 and 610 ps at 1,000 MHz, as at 900 MHz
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

# the outline of releases 1.0 and 1.1 (core 254.124 x 159.030 um), so that the grade is a drop-in
[[goal]]
figure = "die_area_um2"
max = 42300

# macro clocks gated by their access: sign-off power on the bench workload, 76.0 mW with free-running macro clocks
[[goal]]
figure = "power_mw"
max = 56.0
