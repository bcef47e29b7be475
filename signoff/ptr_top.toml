include = "signoff/ptr_top.limits.toml"
design = "designs/ptr_top.json"

[vars]
tile_views = "build/ptr_tile/views"

[files]
synth = "build/ptr_top/synth/ptr_top.v"
def = "build/ptr_top/6_final.def"
gds = "build/ptr_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ptr_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ptr_top_shift.sdc"]

# PORTS
# The specification's budgets bind the functional ports in functional mode. The entries below cover the
# clock, reset and scan ports, and every port in shift mode, where the functional budgets stay as written.
[[timing.port]]
name = ["clk", "ring_clk", "rst_n", "ring_rst_n", "scan_en"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["splat_*"]
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["pixel_*"]
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["isp_bus_in*"]
modes = ["shift"]
input_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["isp_bus_out*"]
modes = ["shift"]
output_ns = [0.0, 0.5]
load_ff = 10.0

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# MACROS
[[macro]]
name = "ptr_tile"
lef = "$tile_views/ptr_tile.lef"
gds = "build/ptr_tile/6_final.gds"
lib = { slow = "$tile_views/ptr_tile_SS.lib", typical = "$tile_views/ptr_tile_TT.lib", fast = "$tile_views/ptr_tile_FF.lib" }

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each released by a two-flop synchronizer on its own clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_top.hold_request"]
reason = "the ring's hold request enters the core through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_hold_control.hold_grant"]
reason = "the core's hold grant enters the ring node through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_splat_in.drop_count", "u_splat_in.bin_counter"]
reason = "status counters, read by the ring node only while the synchronized grant holds the core idle"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own chains are stitched after the first global placement, and the tiles' chains pass through"

# POWER
# Feed points on the M9 straps under each bump's 16 um pad, rails' bumps 50 um apart, written from the
# floorplan's grid by flow/floorplan_top.py sources.
[power]
sources.VDD = [
  ["M9", 25.0, 18.0],
  ["M9", 25.0, 25.0],
  ["M9", 25.0, 32.0],
  ["M9", 25.0, 68.0],
  ["M9", 25.0, 75.0],
  ["M9", 25.0, 82.0],
  ["M9", 25.0, 118.0],
  ["M9", 25.0, 125.0],
  ["M9", 25.0, 132.0],
  ["M9", 25.0, 168.0],
  ["M9", 25.0, 175.0],
  ["M9", 25.0, 182.0],
  ["M9", 25.0, 218.0],
  ["M9", 25.0, 225.0],
  ["M9", 25.0, 232.0],
  ["M9", 25.0, 268.0],
  ["M9", 25.0, 275.0],
  ["M9", 25.0, 282.0],
  ["M9", 25.0, 318.0],
  ["M9", 25.0, 325.0],
  ["M9", 25.0, 332.0],
  ["M9", 25.0, 368.0],
  ["M9", 25.0, 375.0],
  ["M9", 25.0, 382.0],
  ["M9", 75.0, 18.0],
  ["M9", 75.0, 25.0],
  ["M9", 75.0, 32.0],
  ["M9", 75.0, 68.0],
  ["M9", 75.0, 75.0],
  ["M9", 75.0, 82.0],
  ["M9", 75.0, 118.0],
  ["M9", 75.0, 125.0],
  ["M9", 75.0, 132.0],
  ["M9", 75.0, 168.0],
  ["M9", 75.0, 175.0],
  ["M9", 75.0, 182.0],
  ["M9", 75.0, 218.0],
  ["M9", 75.0, 225.0],
  ["M9", 75.0, 232.0],
  ["M9", 75.0, 268.0],
  ["M9", 75.0, 275.0],
  ["M9", 75.0, 282.0],
  ["M9", 75.0, 318.0],
  ["M9", 75.0, 325.0],
  ["M9", 75.0, 332.0],
  ["M9", 75.0, 368.0],
  ["M9", 75.0, 375.0],
  ["M9", 75.0, 382.0],
  ["M9", 125.0, 18.0],
  ["M9", 125.0, 25.0],
  ["M9", 125.0, 32.0],
  ["M9", 125.0, 68.0],
  ["M9", 125.0, 75.0],
  ["M9", 125.0, 82.0],
  ["M9", 125.0, 118.0],
  ["M9", 125.0, 125.0],
  ["M9", 125.0, 132.0],
  ["M9", 125.0, 168.0],
  ["M9", 125.0, 175.0],
  ["M9", 125.0, 182.0],
  ["M9", 125.0, 218.0],
  ["M9", 125.0, 225.0],
  ["M9", 125.0, 232.0],
  ["M9", 125.0, 268.0],
  ["M9", 125.0, 275.0],
  ["M9", 125.0, 282.0],
  ["M9", 125.0, 318.0],
  ["M9", 125.0, 325.0],
  ["M9", 125.0, 332.0],
  ["M9", 125.0, 368.0],
  ["M9", 125.0, 375.0],
  ["M9", 125.0, 382.0],
  ["M9", 175.0, 18.0],
  ["M9", 175.0, 25.0],
  ["M9", 175.0, 32.0],
  ["M9", 175.0, 68.0],
  ["M9", 175.0, 75.0],
  ["M9", 175.0, 82.0],
  ["M9", 175.0, 118.0],
  ["M9", 175.0, 125.0],
  ["M9", 175.0, 132.0],
  ["M9", 175.0, 168.0],
  ["M9", 175.0, 175.0],
  ["M9", 175.0, 182.0],
  ["M9", 175.0, 218.0],
  ["M9", 175.0, 225.0],
  ["M9", 175.0, 232.0],
  ["M9", 175.0, 268.0],
  ["M9", 175.0, 275.0],
  ["M9", 175.0, 282.0],
  ["M9", 175.0, 318.0],
  ["M9", 175.0, 325.0],
  ["M9", 175.0, 332.0],
  ["M9", 175.0, 368.0],
  ["M9", 175.0, 375.0],
  ["M9", 175.0, 382.0],
  ["M9", 225.0, 18.0],
  ["M9", 225.0, 25.0],
  ["M9", 225.0, 32.0],
  ["M9", 225.0, 68.0],
  ["M9", 225.0, 75.0],
  ["M9", 225.0, 82.0],
  ["M9", 225.0, 118.0],
  ["M9", 225.0, 125.0],
  ["M9", 225.0, 132.0],
  ["M9", 225.0, 168.0],
  ["M9", 225.0, 175.0],
  ["M9", 225.0, 182.0],
  ["M9", 225.0, 218.0],
  ["M9", 225.0, 225.0],
  ["M9", 225.0, 232.0],
  ["M9", 225.0, 268.0],
  ["M9", 225.0, 275.0],
  ["M9", 225.0, 282.0],
  ["M9", 225.0, 318.0],
  ["M9", 225.0, 325.0],
  ["M9", 225.0, 332.0],
  ["M9", 225.0, 368.0],
  ["M9", 225.0, 375.0],
  ["M9", 225.0, 382.0],
  ["M9", 275.0, 18.0],
  ["M9", 275.0, 25.0],
  ["M9", 275.0, 32.0],
  ["M9", 275.0, 68.0],
  ["M9", 275.0, 75.0],
  ["M9", 275.0, 82.0],
  ["M9", 275.0, 118.0],
  ["M9", 275.0, 125.0],
  ["M9", 275.0, 132.0],
  ["M9", 275.0, 168.0],
  ["M9", 275.0, 175.0],
  ["M9", 275.0, 182.0],
  ["M9", 275.0, 218.0],
  ["M9", 275.0, 225.0],
  ["M9", 275.0, 232.0],
  ["M9", 275.0, 268.0],
  ["M9", 275.0, 275.0],
  ["M9", 275.0, 282.0],
  ["M9", 275.0, 318.0],
  ["M9", 275.0, 325.0],
  ["M9", 275.0, 332.0],
  ["M9", 275.0, 368.0],
  ["M9", 275.0, 375.0],
  ["M9", 275.0, 382.0],
  ["M9", 325.0, 18.0],
  ["M9", 325.0, 25.0],
  ["M9", 325.0, 32.0],
  ["M9", 325.0, 68.0],
  ["M9", 325.0, 75.0],
  ["M9", 325.0, 82.0],
  ["M9", 325.0, 118.0],
  ["M9", 325.0, 125.0],
  ["M9", 325.0, 132.0],
  ["M9", 325.0, 168.0],
  ["M9", 325.0, 175.0],
  ["M9", 325.0, 182.0],
  ["M9", 325.0, 218.0],
  ["M9", 325.0, 225.0],
  ["M9", 325.0, 232.0],
  ["M9", 325.0, 268.0],
  ["M9", 325.0, 275.0],
  ["M9", 325.0, 282.0],
  ["M9", 325.0, 318.0],
  ["M9", 325.0, 325.0],
  ["M9", 325.0, 332.0],
  ["M9", 325.0, 368.0],
  ["M9", 325.0, 375.0],
  ["M9", 325.0, 382.0],
  ["M9", 375.0, 18.0],
  ["M9", 375.0, 25.0],
  ["M9", 375.0, 32.0],
  ["M9", 375.0, 68.0],
  ["M9", 375.0, 75.0],
  ["M9", 375.0, 82.0],
  ["M9", 375.0, 118.0],
  ["M9", 375.0, 125.0],
  ["M9", 375.0, 132.0],
  ["M9", 375.0, 168.0],
  ["M9", 375.0, 175.0],
  ["M9", 375.0, 182.0],
  ["M9", 375.0, 218.0],
  ["M9", 375.0, 225.0],
  ["M9", 375.0, 232.0],
  ["M9", 375.0, 268.0],
  ["M9", 375.0, 275.0],
  ["M9", 375.0, 282.0],
  ["M9", 375.0, 318.0],
  ["M9", 375.0, 325.0],
  ["M9", 375.0, 332.0],
  ["M9", 375.0, 368.0],
  ["M9", 375.0, 375.0],
  ["M9", 375.0, 382.0],
  ["M9", 425.0, 18.0],
  ["M9", 425.0, 25.0],
  ["M9", 425.0, 32.0],
  ["M9", 425.0, 68.0],
  ["M9", 425.0, 75.0],
  ["M9", 425.0, 82.0],
  ["M9", 425.0, 118.0],
  ["M9", 425.0, 125.0],
  ["M9", 425.0, 132.0],
  ["M9", 425.0, 168.0],
  ["M9", 425.0, 175.0],
  ["M9", 425.0, 182.0],
  ["M9", 425.0, 218.0],
  ["M9", 425.0, 225.0],
  ["M9", 425.0, 232.0],
  ["M9", 425.0, 268.0],
  ["M9", 425.0, 275.0],
  ["M9", 425.0, 282.0],
  ["M9", 425.0, 318.0],
  ["M9", 425.0, 325.0],
  ["M9", 425.0, 332.0],
  ["M9", 425.0, 368.0],
  ["M9", 425.0, 375.0],
  ["M9", 425.0, 382.0],
]
sources.VSS = [
  ["M9", 50.0, 43.0],
  ["M9", 50.0, 50.0],
  ["M9", 50.0, 57.0],
  ["M9", 50.0, 93.0],
  ["M9", 50.0, 100.0],
  ["M9", 50.0, 107.0],
  ["M9", 50.0, 143.0],
  ["M9", 50.0, 150.0],
  ["M9", 50.0, 157.0],
  ["M9", 50.0, 193.0],
  ["M9", 50.0, 200.0],
  ["M9", 50.0, 207.0],
  ["M9", 50.0, 243.0],
  ["M9", 50.0, 250.0],
  ["M9", 50.0, 257.0],
  ["M9", 50.0, 293.0],
  ["M9", 50.0, 300.0],
  ["M9", 50.0, 307.0],
  ["M9", 50.0, 343.0],
  ["M9", 50.0, 350.0],
  ["M9", 50.0, 357.0],
  ["M9", 50.0, 393.0],
  ["M9", 50.0, 400.0],
  ["M9", 50.0, 407.0],
  ["M9", 100.0, 43.0],
  ["M9", 100.0, 50.0],
  ["M9", 100.0, 57.0],
  ["M9", 100.0, 93.0],
  ["M9", 100.0, 100.0],
  ["M9", 100.0, 107.0],
  ["M9", 100.0, 143.0],
  ["M9", 100.0, 150.0],
  ["M9", 100.0, 157.0],
  ["M9", 100.0, 193.0],
  ["M9", 100.0, 200.0],
  ["M9", 100.0, 207.0],
  ["M9", 100.0, 243.0],
  ["M9", 100.0, 250.0],
  ["M9", 100.0, 257.0],
  ["M9", 100.0, 293.0],
  ["M9", 100.0, 300.0],
  ["M9", 100.0, 307.0],
  ["M9", 100.0, 343.0],
  ["M9", 100.0, 350.0],
  ["M9", 100.0, 357.0],
  ["M9", 100.0, 393.0],
  ["M9", 100.0, 400.0],
  ["M9", 100.0, 407.0],
  ["M9", 150.0, 43.0],
  ["M9", 150.0, 50.0],
  ["M9", 150.0, 57.0],
  ["M9", 150.0, 93.0],
  ["M9", 150.0, 100.0],
  ["M9", 150.0, 107.0],
  ["M9", 150.0, 143.0],
  ["M9", 150.0, 150.0],
  ["M9", 150.0, 157.0],
  ["M9", 150.0, 193.0],
  ["M9", 150.0, 200.0],
  ["M9", 150.0, 207.0],
  ["M9", 150.0, 243.0],
  ["M9", 150.0, 250.0],
  ["M9", 150.0, 257.0],
  ["M9", 150.0, 293.0],
  ["M9", 150.0, 300.0],
  ["M9", 150.0, 307.0],
  ["M9", 150.0, 343.0],
  ["M9", 150.0, 350.0],
  ["M9", 150.0, 357.0],
  ["M9", 150.0, 393.0],
  ["M9", 150.0, 400.0],
  ["M9", 150.0, 407.0],
  ["M9", 200.0, 43.0],
  ["M9", 200.0, 50.0],
  ["M9", 200.0, 57.0],
  ["M9", 200.0, 93.0],
  ["M9", 200.0, 100.0],
  ["M9", 200.0, 107.0],
  ["M9", 200.0, 143.0],
  ["M9", 200.0, 150.0],
  ["M9", 200.0, 157.0],
  ["M9", 200.0, 193.0],
  ["M9", 200.0, 200.0],
  ["M9", 200.0, 207.0],
  ["M9", 200.0, 243.0],
  ["M9", 200.0, 250.0],
  ["M9", 200.0, 257.0],
  ["M9", 200.0, 293.0],
  ["M9", 200.0, 300.0],
  ["M9", 200.0, 307.0],
  ["M9", 200.0, 343.0],
  ["M9", 200.0, 350.0],
  ["M9", 200.0, 357.0],
  ["M9", 200.0, 393.0],
  ["M9", 200.0, 400.0],
  ["M9", 200.0, 407.0],
  ["M9", 250.0, 43.0],
  ["M9", 250.0, 50.0],
  ["M9", 250.0, 57.0],
  ["M9", 250.0, 93.0],
  ["M9", 250.0, 100.0],
  ["M9", 250.0, 107.0],
  ["M9", 250.0, 143.0],
  ["M9", 250.0, 150.0],
  ["M9", 250.0, 157.0],
  ["M9", 250.0, 193.0],
  ["M9", 250.0, 200.0],
  ["M9", 250.0, 207.0],
  ["M9", 250.0, 243.0],
  ["M9", 250.0, 250.0],
  ["M9", 250.0, 257.0],
  ["M9", 250.0, 293.0],
  ["M9", 250.0, 300.0],
  ["M9", 250.0, 307.0],
  ["M9", 250.0, 343.0],
  ["M9", 250.0, 350.0],
  ["M9", 250.0, 357.0],
  ["M9", 250.0, 393.0],
  ["M9", 250.0, 400.0],
  ["M9", 250.0, 407.0],
  ["M9", 300.0, 43.0],
  ["M9", 300.0, 50.0],
  ["M9", 300.0, 57.0],
  ["M9", 300.0, 93.0],
  ["M9", 300.0, 100.0],
  ["M9", 300.0, 107.0],
  ["M9", 300.0, 143.0],
  ["M9", 300.0, 150.0],
  ["M9", 300.0, 157.0],
  ["M9", 300.0, 193.0],
  ["M9", 300.0, 200.0],
  ["M9", 300.0, 207.0],
  ["M9", 300.0, 243.0],
  ["M9", 300.0, 250.0],
  ["M9", 300.0, 257.0],
  ["M9", 300.0, 293.0],
  ["M9", 300.0, 300.0],
  ["M9", 300.0, 307.0],
  ["M9", 300.0, 343.0],
  ["M9", 300.0, 350.0],
  ["M9", 300.0, 357.0],
  ["M9", 300.0, 393.0],
  ["M9", 300.0, 400.0],
  ["M9", 300.0, 407.0],
  ["M9", 350.0, 43.0],
  ["M9", 350.0, 50.0],
  ["M9", 350.0, 57.0],
  ["M9", 350.0, 93.0],
  ["M9", 350.0, 100.0],
  ["M9", 350.0, 107.0],
  ["M9", 350.0, 143.0],
  ["M9", 350.0, 150.0],
  ["M9", 350.0, 157.0],
  ["M9", 350.0, 193.0],
  ["M9", 350.0, 200.0],
  ["M9", 350.0, 207.0],
  ["M9", 350.0, 243.0],
  ["M9", 350.0, 250.0],
  ["M9", 350.0, 257.0],
  ["M9", 350.0, 293.0],
  ["M9", 350.0, 300.0],
  ["M9", 350.0, 307.0],
  ["M9", 350.0, 343.0],
  ["M9", 350.0, 350.0],
  ["M9", 350.0, 357.0],
  ["M9", 350.0, 393.0],
  ["M9", 350.0, 400.0],
  ["M9", 350.0, 407.0],
  ["M9", 400.0, 43.0],
  ["M9", 400.0, 50.0],
  ["M9", 400.0, 57.0],
  ["M9", 400.0, 93.0],
  ["M9", 400.0, 100.0],
  ["M9", 400.0, 107.0],
  ["M9", 400.0, 143.0],
  ["M9", 400.0, 150.0],
  ["M9", 400.0, 157.0],
  ["M9", 400.0, 193.0],
  ["M9", 400.0, 200.0],
  ["M9", 400.0, 207.0],
  ["M9", 400.0, 243.0],
  ["M9", 400.0, 250.0],
  ["M9", 400.0, 257.0],
  ["M9", 400.0, 293.0],
  ["M9", 400.0, 300.0],
  ["M9", 400.0, 307.0],
  ["M9", 400.0, 343.0],
  ["M9", 400.0, 350.0],
  ["M9", 400.0, 357.0],
  ["M9", 400.0, 393.0],
  ["M9", 400.0, 400.0],
  ["M9", 400.0, 407.0],
  ["M9", 450.0, 43.0],
  ["M9", 450.0, 50.0],
  ["M9", 450.0, 57.0],
  ["M9", 450.0, 93.0],
  ["M9", 450.0, 100.0],
  ["M9", 450.0, 107.0],
  ["M9", 450.0, 143.0],
  ["M9", 450.0, 150.0],
  ["M9", 450.0, 157.0],
  ["M9", 450.0, 193.0],
  ["M9", 450.0, 200.0],
  ["M9", 450.0, 207.0],
  ["M9", 450.0, 243.0],
  ["M9", 450.0, 250.0],
  ["M9", 450.0, 257.0],
  ["M9", 450.0, 293.0],
  ["M9", 450.0, 300.0],
  ["M9", 450.0, 307.0],
  ["M9", 450.0, 343.0],
  ["M9", 450.0, 350.0],
  ["M9", 450.0, 357.0],
  ["M9", 450.0, 393.0],
  ["M9", 450.0, 400.0],
  ["M9", 450.0, 407.0],
]
