kind = "block"
kit = "asap7"
cells = 58000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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

# Outline at RTL freeze: square, 52% starting utilization of the synthesized cells.
[[goal]]
figure = "die_area_um2"
min = 8540
max = 8720

# Power on the sustained workload at 1.2 GHz, within the 1.0 GHz grade's goal.
[[goal]]
figure = "power_mw"
max = 9.5
