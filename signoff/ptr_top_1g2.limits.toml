kind = "block"
kit = "asap7"
cells = 34000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x128 = 6.0, fakeram7_64x256 = 7.0 }

# The 1.2 GHz grade of the same layout.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk", "ring_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["splat_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["pixel_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["isp_bus_in*"]
modes = ["func"]
input_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["isp_bus_out*"]
modes = ["func"]
output_ns = [0.0, 0.5]
load_ff = 10.0

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[goal]]
figure = "bench_bin_overhead_cycles"
max = 40

[[goal]]
figure = "bench_max_bus_latency_cycles"
max = 5

[[goal]]
figure = "bench_max_bus_latency_spread_cycles"
max = 0

# Outline at RTL freeze: the 4x4 tile array with channels of at most 10 um, and the west column.
[[goal]]
figure = "die_area_um2"
max = 205000

# Power of the block on the sustained workload at 1.2 GHz, within the 1.0 GHz grade's goal.
[[goal]]
figure = "power_mw"
max = 205.0
