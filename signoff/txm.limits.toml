kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x256 = 5.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "reg_clk"
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.030]
optional = true

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "dac_*"
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.8]

[[goal]]
figure = "bench_samples_per_cycle"
min = 96

[[goal]]
figure = "bench_latency_cycles"
max = 11

[[goal]]
figure = "die_area_um2"
max = 148000
