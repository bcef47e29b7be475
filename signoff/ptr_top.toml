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

# The spare cells need no [[allow]]. Their outputs are open, so structure finds no constant output among
# them, and an entry that matches no finding fails.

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
reason = "status counters, read by the ring node only through two agreeing samples taken under the synchronized grant, which holds the core idle"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own chains are stitched after the first global placement, and the tiles' chains pass through"

# POWER
# Feed points on the M9 straps under each bump's 16 um pad, rails' bumps 50 um apart. They are written from
# the floorplan's grid by flow/floorplan_top.py sources, which stops the floorplan when this table differs.
[power]
sources.VDD = [
  ["M9", 28.125, 18.0],
  ["M9", 28.125, 25.0],
  ["M9", 28.125, 32.0],
  ["M9", 21.875, 18.0],
  ["M9", 21.875, 25.0],
  ["M9", 21.875, 32.0],
  ["M9", 28.125, 68.0],
  ["M9", 28.125, 75.0],
  ["M9", 28.125, 82.0],
  ["M9", 21.875, 68.0],
  ["M9", 21.875, 75.0],
  ["M9", 21.875, 82.0],
  ["M9", 28.125, 118.0],
  ["M9", 28.125, 125.0],
  ["M9", 28.125, 132.0],
  ["M9", 21.875, 118.0],
  ["M9", 21.875, 125.0],
  ["M9", 21.875, 132.0],
  ["M9", 28.125, 168.0],
  ["M9", 28.125, 175.0],
  ["M9", 28.125, 182.0],
  ["M9", 21.875, 168.0],
  ["M9", 21.875, 175.0],
  ["M9", 21.875, 182.0],
  ["M9", 28.125, 218.0],
  ["M9", 28.125, 225.0],
  ["M9", 28.125, 232.0],
  ["M9", 21.875, 218.0],
  ["M9", 21.875, 225.0],
  ["M9", 21.875, 232.0],
  ["M9", 28.125, 268.0],
  ["M9", 28.125, 275.0],
  ["M9", 28.125, 282.0],
  ["M9", 21.875, 268.0],
  ["M9", 21.875, 275.0],
  ["M9", 21.875, 282.0],
  ["M9", 28.125, 318.0],
  ["M9", 28.125, 325.0],
  ["M9", 28.125, 332.0],
  ["M9", 21.875, 318.0],
  ["M9", 21.875, 325.0],
  ["M9", 21.875, 332.0],
  ["M9", 28.125, 368.0],
  ["M9", 28.125, 375.0],
  ["M9", 28.125, 382.0],
  ["M9", 21.875, 368.0],
  ["M9", 21.875, 375.0],
  ["M9", 21.875, 382.0],
  ["M9", 78.125, 18.0],
  ["M9", 78.125, 25.0],
  ["M9", 78.125, 32.0],
  ["M9", 71.875, 18.0],
  ["M9", 71.875, 25.0],
  ["M9", 71.875, 32.0],
  ["M9", 78.125, 68.0],
  ["M9", 78.125, 75.0],
  ["M9", 78.125, 82.0],
  ["M9", 71.875, 68.0],
  ["M9", 71.875, 75.0],
  ["M9", 71.875, 82.0],
  ["M9", 78.125, 118.0],
  ["M9", 78.125, 125.0],
  ["M9", 78.125, 132.0],
  ["M9", 71.875, 118.0],
  ["M9", 71.875, 125.0],
  ["M9", 71.875, 132.0],
  ["M9", 78.125, 168.0],
  ["M9", 78.125, 175.0],
  ["M9", 78.125, 182.0],
  ["M9", 71.875, 168.0],
  ["M9", 71.875, 175.0],
  ["M9", 71.875, 182.0],
  ["M9", 78.125, 218.0],
  ["M9", 78.125, 225.0],
  ["M9", 78.125, 232.0],
  ["M9", 71.875, 218.0],
  ["M9", 71.875, 225.0],
  ["M9", 71.875, 232.0],
  ["M9", 78.125, 268.0],
  ["M9", 78.125, 275.0],
  ["M9", 78.125, 282.0],
  ["M9", 71.875, 268.0],
  ["M9", 71.875, 275.0],
  ["M9", 71.875, 282.0],
  ["M9", 78.125, 318.0],
  ["M9", 78.125, 325.0],
  ["M9", 78.125, 332.0],
  ["M9", 71.875, 318.0],
  ["M9", 71.875, 325.0],
  ["M9", 71.875, 332.0],
  ["M9", 78.125, 368.0],
  ["M9", 78.125, 375.0],
  ["M9", 78.125, 382.0],
  ["M9", 71.875, 368.0],
  ["M9", 71.875, 375.0],
  ["M9", 71.875, 382.0],
  ["M9", 128.125, 18.0],
  ["M9", 128.125, 25.0],
  ["M9", 128.125, 32.0],
  ["M9", 121.875, 18.0],
  ["M9", 121.875, 25.0],
  ["M9", 121.875, 32.0],
  ["M9", 128.125, 68.0],
  ["M9", 128.125, 75.0],
  ["M9", 128.125, 82.0],
  ["M9", 121.875, 68.0],
  ["M9", 121.875, 75.0],
  ["M9", 121.875, 82.0],
  ["M9", 128.125, 118.0],
  ["M9", 128.125, 125.0],
  ["M9", 128.125, 132.0],
  ["M9", 121.875, 118.0],
  ["M9", 121.875, 125.0],
  ["M9", 121.875, 132.0],
  ["M9", 128.125, 168.0],
  ["M9", 128.125, 175.0],
  ["M9", 128.125, 182.0],
  ["M9", 121.875, 168.0],
  ["M9", 121.875, 175.0],
  ["M9", 121.875, 182.0],
  ["M9", 128.125, 218.0],
  ["M9", 128.125, 225.0],
  ["M9", 128.125, 232.0],
  ["M9", 121.875, 218.0],
  ["M9", 121.875, 225.0],
  ["M9", 121.875, 232.0],
  ["M9", 128.125, 268.0],
  ["M9", 128.125, 275.0],
  ["M9", 128.125, 282.0],
  ["M9", 121.875, 268.0],
  ["M9", 121.875, 275.0],
  ["M9", 121.875, 282.0],
  ["M9", 128.125, 318.0],
  ["M9", 128.125, 325.0],
  ["M9", 128.125, 332.0],
  ["M9", 121.875, 318.0],
  ["M9", 121.875, 325.0],
  ["M9", 121.875, 332.0],
  ["M9", 128.125, 368.0],
  ["M9", 128.125, 375.0],
  ["M9", 128.125, 382.0],
  ["M9", 121.875, 368.0],
  ["M9", 121.875, 375.0],
  ["M9", 121.875, 382.0],
  ["M9", 178.125, 18.0],
  ["M9", 178.125, 25.0],
  ["M9", 178.125, 32.0],
  ["M9", 171.875, 18.0],
  ["M9", 171.875, 25.0],
  ["M9", 171.875, 32.0],
  ["M9", 178.125, 68.0],
  ["M9", 178.125, 75.0],
  ["M9", 178.125, 82.0],
  ["M9", 171.875, 68.0],
  ["M9", 171.875, 75.0],
  ["M9", 171.875, 82.0],
  ["M9", 178.125, 118.0],
  ["M9", 178.125, 125.0],
  ["M9", 178.125, 132.0],
  ["M9", 171.875, 118.0],
  ["M9", 171.875, 125.0],
  ["M9", 171.875, 132.0],
  ["M9", 178.125, 168.0],
  ["M9", 178.125, 175.0],
  ["M9", 178.125, 182.0],
  ["M9", 171.875, 168.0],
  ["M9", 171.875, 175.0],
  ["M9", 171.875, 182.0],
  ["M9", 178.125, 218.0],
  ["M9", 178.125, 225.0],
  ["M9", 178.125, 232.0],
  ["M9", 171.875, 218.0],
  ["M9", 171.875, 225.0],
  ["M9", 171.875, 232.0],
  ["M9", 178.125, 268.0],
  ["M9", 178.125, 275.0],
  ["M9", 178.125, 282.0],
  ["M9", 171.875, 268.0],
  ["M9", 171.875, 275.0],
  ["M9", 171.875, 282.0],
  ["M9", 178.125, 318.0],
  ["M9", 178.125, 325.0],
  ["M9", 178.125, 332.0],
  ["M9", 171.875, 318.0],
  ["M9", 171.875, 325.0],
  ["M9", 171.875, 332.0],
  ["M9", 178.125, 368.0],
  ["M9", 178.125, 375.0],
  ["M9", 178.125, 382.0],
  ["M9", 171.875, 368.0],
  ["M9", 171.875, 375.0],
  ["M9", 171.875, 382.0],
  ["M9", 228.125, 18.0],
  ["M9", 228.125, 25.0],
  ["M9", 228.125, 32.0],
  ["M9", 221.875, 18.0],
  ["M9", 221.875, 25.0],
  ["M9", 221.875, 32.0],
  ["M9", 228.125, 68.0],
  ["M9", 228.125, 75.0],
  ["M9", 228.125, 82.0],
  ["M9", 221.875, 68.0],
  ["M9", 221.875, 75.0],
  ["M9", 221.875, 82.0],
  ["M9", 228.125, 118.0],
  ["M9", 228.125, 125.0],
  ["M9", 228.125, 132.0],
  ["M9", 221.875, 118.0],
  ["M9", 221.875, 125.0],
  ["M9", 221.875, 132.0],
  ["M9", 228.125, 168.0],
  ["M9", 228.125, 175.0],
  ["M9", 228.125, 182.0],
  ["M9", 221.875, 168.0],
  ["M9", 221.875, 175.0],
  ["M9", 221.875, 182.0],
  ["M9", 228.125, 218.0],
  ["M9", 228.125, 225.0],
  ["M9", 228.125, 232.0],
  ["M9", 221.875, 218.0],
  ["M9", 221.875, 225.0],
  ["M9", 221.875, 232.0],
  ["M9", 228.125, 268.0],
  ["M9", 228.125, 275.0],
  ["M9", 228.125, 282.0],
  ["M9", 221.875, 268.0],
  ["M9", 221.875, 275.0],
  ["M9", 221.875, 282.0],
  ["M9", 228.125, 318.0],
  ["M9", 228.125, 325.0],
  ["M9", 228.125, 332.0],
  ["M9", 221.875, 318.0],
  ["M9", 221.875, 325.0],
  ["M9", 221.875, 332.0],
  ["M9", 228.125, 368.0],
  ["M9", 228.125, 375.0],
  ["M9", 228.125, 382.0],
  ["M9", 221.875, 368.0],
  ["M9", 221.875, 375.0],
  ["M9", 221.875, 382.0],
  ["M9", 278.125, 18.0],
  ["M9", 278.125, 25.0],
  ["M9", 278.125, 32.0],
  ["M9", 271.875, 18.0],
  ["M9", 271.875, 25.0],
  ["M9", 271.875, 32.0],
  ["M9", 278.125, 68.0],
  ["M9", 278.125, 75.0],
  ["M9", 278.125, 82.0],
  ["M9", 271.875, 68.0],
  ["M9", 271.875, 75.0],
  ["M9", 271.875, 82.0],
  ["M9", 278.125, 118.0],
  ["M9", 278.125, 125.0],
  ["M9", 278.125, 132.0],
  ["M9", 271.875, 118.0],
  ["M9", 271.875, 125.0],
  ["M9", 271.875, 132.0],
  ["M9", 278.125, 168.0],
  ["M9", 278.125, 175.0],
  ["M9", 278.125, 182.0],
  ["M9", 271.875, 168.0],
  ["M9", 271.875, 175.0],
  ["M9", 271.875, 182.0],
  ["M9", 278.125, 218.0],
  ["M9", 278.125, 225.0],
  ["M9", 278.125, 232.0],
  ["M9", 271.875, 218.0],
  ["M9", 271.875, 225.0],
  ["M9", 271.875, 232.0],
  ["M9", 278.125, 268.0],
  ["M9", 278.125, 275.0],
  ["M9", 278.125, 282.0],
  ["M9", 271.875, 268.0],
  ["M9", 271.875, 275.0],
  ["M9", 271.875, 282.0],
  ["M9", 278.125, 318.0],
  ["M9", 278.125, 325.0],
  ["M9", 278.125, 332.0],
  ["M9", 271.875, 318.0],
  ["M9", 271.875, 325.0],
  ["M9", 271.875, 332.0],
  ["M9", 278.125, 368.0],
  ["M9", 278.125, 375.0],
  ["M9", 278.125, 382.0],
  ["M9", 271.875, 368.0],
  ["M9", 271.875, 375.0],
  ["M9", 271.875, 382.0],
  ["M9", 328.125, 18.0],
  ["M9", 328.125, 25.0],
  ["M9", 328.125, 32.0],
  ["M9", 321.875, 18.0],
  ["M9", 321.875, 25.0],
  ["M9", 321.875, 32.0],
  ["M9", 328.125, 68.0],
  ["M9", 328.125, 75.0],
  ["M9", 328.125, 82.0],
  ["M9", 321.875, 68.0],
  ["M9", 321.875, 75.0],
  ["M9", 321.875, 82.0],
  ["M9", 328.125, 118.0],
  ["M9", 328.125, 125.0],
  ["M9", 328.125, 132.0],
  ["M9", 321.875, 118.0],
  ["M9", 321.875, 125.0],
  ["M9", 321.875, 132.0],
  ["M9", 328.125, 168.0],
  ["M9", 328.125, 175.0],
  ["M9", 328.125, 182.0],
  ["M9", 321.875, 168.0],
  ["M9", 321.875, 175.0],
  ["M9", 321.875, 182.0],
  ["M9", 328.125, 218.0],
  ["M9", 328.125, 225.0],
  ["M9", 328.125, 232.0],
  ["M9", 321.875, 218.0],
  ["M9", 321.875, 225.0],
  ["M9", 321.875, 232.0],
  ["M9", 328.125, 268.0],
  ["M9", 328.125, 275.0],
  ["M9", 328.125, 282.0],
  ["M9", 321.875, 268.0],
  ["M9", 321.875, 275.0],
  ["M9", 321.875, 282.0],
  ["M9", 328.125, 318.0],
  ["M9", 328.125, 325.0],
  ["M9", 328.125, 332.0],
  ["M9", 321.875, 318.0],
  ["M9", 321.875, 325.0],
  ["M9", 321.875, 332.0],
  ["M9", 328.125, 368.0],
  ["M9", 328.125, 375.0],
  ["M9", 328.125, 382.0],
  ["M9", 321.875, 368.0],
  ["M9", 321.875, 375.0],
  ["M9", 321.875, 382.0],
  ["M9", 378.125, 18.0],
  ["M9", 378.125, 25.0],
  ["M9", 378.125, 32.0],
  ["M9", 371.875, 18.0],
  ["M9", 371.875, 25.0],
  ["M9", 371.875, 32.0],
  ["M9", 378.125, 68.0],
  ["M9", 378.125, 75.0],
  ["M9", 378.125, 82.0],
  ["M9", 371.875, 68.0],
  ["M9", 371.875, 75.0],
  ["M9", 371.875, 82.0],
  ["M9", 378.125, 118.0],
  ["M9", 378.125, 125.0],
  ["M9", 378.125, 132.0],
  ["M9", 371.875, 118.0],
  ["M9", 371.875, 125.0],
  ["M9", 371.875, 132.0],
  ["M9", 378.125, 168.0],
  ["M9", 378.125, 175.0],
  ["M9", 378.125, 182.0],
  ["M9", 371.875, 168.0],
  ["M9", 371.875, 175.0],
  ["M9", 371.875, 182.0],
  ["M9", 378.125, 218.0],
  ["M9", 378.125, 225.0],
  ["M9", 378.125, 232.0],
  ["M9", 371.875, 218.0],
  ["M9", 371.875, 225.0],
  ["M9", 371.875, 232.0],
  ["M9", 378.125, 268.0],
  ["M9", 378.125, 275.0],
  ["M9", 378.125, 282.0],
  ["M9", 371.875, 268.0],
  ["M9", 371.875, 275.0],
  ["M9", 371.875, 282.0],
  ["M9", 378.125, 318.0],
  ["M9", 378.125, 325.0],
  ["M9", 378.125, 332.0],
  ["M9", 371.875, 318.0],
  ["M9", 371.875, 325.0],
  ["M9", 371.875, 332.0],
  ["M9", 378.125, 368.0],
  ["M9", 378.125, 375.0],
  ["M9", 378.125, 382.0],
  ["M9", 371.875, 368.0],
  ["M9", 371.875, 375.0],
  ["M9", 371.875, 382.0],
  ["M9", 428.125, 18.0],
  ["M9", 428.125, 25.0],
  ["M9", 428.125, 32.0],
  ["M9", 421.875, 18.0],
  ["M9", 421.875, 25.0],
  ["M9", 421.875, 32.0],
  ["M9", 428.125, 68.0],
  ["M9", 428.125, 75.0],
  ["M9", 428.125, 82.0],
  ["M9", 421.875, 68.0],
  ["M9", 421.875, 75.0],
  ["M9", 421.875, 82.0],
  ["M9", 428.125, 118.0],
  ["M9", 428.125, 125.0],
  ["M9", 428.125, 132.0],
  ["M9", 421.875, 118.0],
  ["M9", 421.875, 125.0],
  ["M9", 421.875, 132.0],
  ["M9", 428.125, 168.0],
  ["M9", 428.125, 175.0],
  ["M9", 428.125, 182.0],
  ["M9", 421.875, 168.0],
  ["M9", 421.875, 175.0],
  ["M9", 421.875, 182.0],
  ["M9", 428.125, 218.0],
  ["M9", 428.125, 225.0],
  ["M9", 428.125, 232.0],
  ["M9", 421.875, 218.0],
  ["M9", 421.875, 225.0],
  ["M9", 421.875, 232.0],
  ["M9", 428.125, 268.0],
  ["M9", 428.125, 275.0],
  ["M9", 428.125, 282.0],
  ["M9", 421.875, 268.0],
  ["M9", 421.875, 275.0],
  ["M9", 421.875, 282.0],
  ["M9", 428.125, 318.0],
  ["M9", 428.125, 325.0],
  ["M9", 428.125, 332.0],
  ["M9", 421.875, 318.0],
  ["M9", 421.875, 325.0],
  ["M9", 421.875, 332.0],
  ["M9", 428.125, 368.0],
  ["M9", 428.125, 375.0],
  ["M9", 428.125, 382.0],
  ["M9", 421.875, 368.0],
  ["M9", 421.875, 375.0],
  ["M9", 421.875, 382.0],
]
sources.VSS = [
  ["M9", 56.25, 43.0],
  ["M9", 56.25, 50.0],
  ["M9", 56.25, 57.0],
  ["M9", 50.0, 43.0],
  ["M9", 50.0, 50.0],
  ["M9", 50.0, 57.0],
  ["M9", 43.75, 43.0],
  ["M9", 43.75, 50.0],
  ["M9", 43.75, 57.0],
  ["M9", 56.25, 93.0],
  ["M9", 56.25, 100.0],
  ["M9", 56.25, 107.0],
  ["M9", 50.0, 93.0],
  ["M9", 50.0, 100.0],
  ["M9", 50.0, 107.0],
  ["M9", 43.75, 93.0],
  ["M9", 43.75, 100.0],
  ["M9", 43.75, 107.0],
  ["M9", 56.25, 143.0],
  ["M9", 56.25, 150.0],
  ["M9", 56.25, 157.0],
  ["M9", 50.0, 143.0],
  ["M9", 50.0, 150.0],
  ["M9", 50.0, 157.0],
  ["M9", 43.75, 143.0],
  ["M9", 43.75, 150.0],
  ["M9", 43.75, 157.0],
  ["M9", 56.25, 193.0],
  ["M9", 56.25, 200.0],
  ["M9", 56.25, 207.0],
  ["M9", 50.0, 193.0],
  ["M9", 50.0, 200.0],
  ["M9", 50.0, 207.0],
  ["M9", 43.75, 193.0],
  ["M9", 43.75, 200.0],
  ["M9", 43.75, 207.0],
  ["M9", 56.25, 243.0],
  ["M9", 56.25, 250.0],
  ["M9", 56.25, 257.0],
  ["M9", 50.0, 243.0],
  ["M9", 50.0, 250.0],
  ["M9", 50.0, 257.0],
  ["M9", 43.75, 243.0],
  ["M9", 43.75, 250.0],
  ["M9", 43.75, 257.0],
  ["M9", 56.25, 293.0],
  ["M9", 56.25, 300.0],
  ["M9", 56.25, 307.0],
  ["M9", 50.0, 293.0],
  ["M9", 50.0, 300.0],
  ["M9", 50.0, 307.0],
  ["M9", 43.75, 293.0],
  ["M9", 43.75, 300.0],
  ["M9", 43.75, 307.0],
  ["M9", 56.25, 343.0],
  ["M9", 56.25, 350.0],
  ["M9", 56.25, 357.0],
  ["M9", 50.0, 343.0],
  ["M9", 50.0, 350.0],
  ["M9", 50.0, 357.0],
  ["M9", 43.75, 343.0],
  ["M9", 43.75, 350.0],
  ["M9", 43.75, 357.0],
  ["M9", 56.25, 393.0],
  ["M9", 56.25, 400.0],
  ["M9", 56.25, 407.0],
  ["M9", 50.0, 393.0],
  ["M9", 50.0, 400.0],
  ["M9", 50.0, 407.0],
  ["M9", 43.75, 393.0],
  ["M9", 43.75, 400.0],
  ["M9", 43.75, 407.0],
  ["M9", 106.25, 43.0],
  ["M9", 106.25, 50.0],
  ["M9", 106.25, 57.0],
  ["M9", 100.0, 43.0],
  ["M9", 100.0, 50.0],
  ["M9", 100.0, 57.0],
  ["M9", 93.75, 43.0],
  ["M9", 93.75, 50.0],
  ["M9", 93.75, 57.0],
  ["M9", 106.25, 93.0],
  ["M9", 106.25, 100.0],
  ["M9", 106.25, 107.0],
  ["M9", 100.0, 93.0],
  ["M9", 100.0, 100.0],
  ["M9", 100.0, 107.0],
  ["M9", 93.75, 93.0],
  ["M9", 93.75, 100.0],
  ["M9", 93.75, 107.0],
  ["M9", 106.25, 143.0],
  ["M9", 106.25, 150.0],
  ["M9", 106.25, 157.0],
  ["M9", 100.0, 143.0],
  ["M9", 100.0, 150.0],
  ["M9", 100.0, 157.0],
  ["M9", 93.75, 143.0],
  ["M9", 93.75, 150.0],
  ["M9", 93.75, 157.0],
  ["M9", 106.25, 193.0],
  ["M9", 106.25, 200.0],
  ["M9", 106.25, 207.0],
  ["M9", 100.0, 193.0],
  ["M9", 100.0, 200.0],
  ["M9", 100.0, 207.0],
  ["M9", 93.75, 193.0],
  ["M9", 93.75, 200.0],
  ["M9", 93.75, 207.0],
  ["M9", 106.25, 243.0],
  ["M9", 106.25, 250.0],
  ["M9", 106.25, 257.0],
  ["M9", 100.0, 243.0],
  ["M9", 100.0, 250.0],
  ["M9", 100.0, 257.0],
  ["M9", 93.75, 243.0],
  ["M9", 93.75, 250.0],
  ["M9", 93.75, 257.0],
  ["M9", 106.25, 293.0],
  ["M9", 106.25, 300.0],
  ["M9", 106.25, 307.0],
  ["M9", 100.0, 293.0],
  ["M9", 100.0, 300.0],
  ["M9", 100.0, 307.0],
  ["M9", 93.75, 293.0],
  ["M9", 93.75, 300.0],
  ["M9", 93.75, 307.0],
  ["M9", 106.25, 343.0],
  ["M9", 106.25, 350.0],
  ["M9", 106.25, 357.0],
  ["M9", 100.0, 343.0],
  ["M9", 100.0, 350.0],
  ["M9", 100.0, 357.0],
  ["M9", 93.75, 343.0],
  ["M9", 93.75, 350.0],
  ["M9", 93.75, 357.0],
  ["M9", 106.25, 393.0],
  ["M9", 106.25, 400.0],
  ["M9", 106.25, 407.0],
  ["M9", 100.0, 393.0],
  ["M9", 100.0, 400.0],
  ["M9", 100.0, 407.0],
  ["M9", 93.75, 393.0],
  ["M9", 93.75, 400.0],
  ["M9", 93.75, 407.0],
  ["M9", 156.25, 43.0],
  ["M9", 156.25, 50.0],
  ["M9", 156.25, 57.0],
  ["M9", 150.0, 43.0],
  ["M9", 150.0, 50.0],
  ["M9", 150.0, 57.0],
  ["M9", 143.75, 43.0],
  ["M9", 143.75, 50.0],
  ["M9", 143.75, 57.0],
  ["M9", 156.25, 93.0],
  ["M9", 156.25, 100.0],
  ["M9", 156.25, 107.0],
  ["M9", 150.0, 93.0],
  ["M9", 150.0, 100.0],
  ["M9", 150.0, 107.0],
  ["M9", 143.75, 93.0],
  ["M9", 143.75, 100.0],
  ["M9", 143.75, 107.0],
  ["M9", 156.25, 143.0],
  ["M9", 156.25, 150.0],
  ["M9", 156.25, 157.0],
  ["M9", 150.0, 143.0],
  ["M9", 150.0, 150.0],
  ["M9", 150.0, 157.0],
  ["M9", 143.75, 143.0],
  ["M9", 143.75, 150.0],
  ["M9", 143.75, 157.0],
  ["M9", 156.25, 193.0],
  ["M9", 156.25, 200.0],
  ["M9", 156.25, 207.0],
  ["M9", 150.0, 193.0],
  ["M9", 150.0, 200.0],
  ["M9", 150.0, 207.0],
  ["M9", 143.75, 193.0],
  ["M9", 143.75, 200.0],
  ["M9", 143.75, 207.0],
  ["M9", 156.25, 243.0],
  ["M9", 156.25, 250.0],
  ["M9", 156.25, 257.0],
  ["M9", 150.0, 243.0],
  ["M9", 150.0, 250.0],
  ["M9", 150.0, 257.0],
  ["M9", 143.75, 243.0],
  ["M9", 143.75, 250.0],
  ["M9", 143.75, 257.0],
  ["M9", 156.25, 293.0],
  ["M9", 156.25, 300.0],
  ["M9", 156.25, 307.0],
  ["M9", 150.0, 293.0],
  ["M9", 150.0, 300.0],
  ["M9", 150.0, 307.0],
  ["M9", 143.75, 293.0],
  ["M9", 143.75, 300.0],
  ["M9", 143.75, 307.0],
  ["M9", 156.25, 343.0],
  ["M9", 156.25, 350.0],
  ["M9", 156.25, 357.0],
  ["M9", 150.0, 343.0],
  ["M9", 150.0, 350.0],
  ["M9", 150.0, 357.0],
  ["M9", 143.75, 343.0],
  ["M9", 143.75, 350.0],
  ["M9", 143.75, 357.0],
  ["M9", 156.25, 393.0],
  ["M9", 156.25, 400.0],
  ["M9", 156.25, 407.0],
  ["M9", 150.0, 393.0],
  ["M9", 150.0, 400.0],
  ["M9", 150.0, 407.0],
  ["M9", 143.75, 393.0],
  ["M9", 143.75, 400.0],
  ["M9", 143.75, 407.0],
  ["M9", 206.25, 43.0],
  ["M9", 206.25, 50.0],
  ["M9", 206.25, 57.0],
  ["M9", 200.0, 43.0],
  ["M9", 200.0, 50.0],
  ["M9", 200.0, 57.0],
  ["M9", 193.75, 43.0],
  ["M9", 193.75, 50.0],
  ["M9", 193.75, 57.0],
  ["M9", 206.25, 93.0],
  ["M9", 206.25, 100.0],
  ["M9", 206.25, 107.0],
  ["M9", 200.0, 93.0],
  ["M9", 200.0, 100.0],
  ["M9", 200.0, 107.0],
  ["M9", 193.75, 93.0],
  ["M9", 193.75, 100.0],
  ["M9", 193.75, 107.0],
  ["M9", 206.25, 143.0],
  ["M9", 206.25, 150.0],
  ["M9", 206.25, 157.0],
  ["M9", 200.0, 143.0],
  ["M9", 200.0, 150.0],
  ["M9", 200.0, 157.0],
  ["M9", 193.75, 143.0],
  ["M9", 193.75, 150.0],
  ["M9", 193.75, 157.0],
  ["M9", 206.25, 193.0],
  ["M9", 206.25, 200.0],
  ["M9", 206.25, 207.0],
  ["M9", 200.0, 193.0],
  ["M9", 200.0, 200.0],
  ["M9", 200.0, 207.0],
  ["M9", 193.75, 193.0],
  ["M9", 193.75, 200.0],
  ["M9", 193.75, 207.0],
  ["M9", 206.25, 243.0],
  ["M9", 206.25, 250.0],
  ["M9", 206.25, 257.0],
  ["M9", 200.0, 243.0],
  ["M9", 200.0, 250.0],
  ["M9", 200.0, 257.0],
  ["M9", 193.75, 243.0],
  ["M9", 193.75, 250.0],
  ["M9", 193.75, 257.0],
  ["M9", 206.25, 293.0],
  ["M9", 206.25, 300.0],
  ["M9", 206.25, 307.0],
  ["M9", 200.0, 293.0],
  ["M9", 200.0, 300.0],
  ["M9", 200.0, 307.0],
  ["M9", 193.75, 293.0],
  ["M9", 193.75, 300.0],
  ["M9", 193.75, 307.0],
  ["M9", 206.25, 343.0],
  ["M9", 206.25, 350.0],
  ["M9", 206.25, 357.0],
  ["M9", 200.0, 343.0],
  ["M9", 200.0, 350.0],
  ["M9", 200.0, 357.0],
  ["M9", 193.75, 343.0],
  ["M9", 193.75, 350.0],
  ["M9", 193.75, 357.0],
  ["M9", 206.25, 393.0],
  ["M9", 206.25, 400.0],
  ["M9", 206.25, 407.0],
  ["M9", 200.0, 393.0],
  ["M9", 200.0, 400.0],
  ["M9", 200.0, 407.0],
  ["M9", 193.75, 393.0],
  ["M9", 193.75, 400.0],
  ["M9", 193.75, 407.0],
  ["M9", 256.25, 43.0],
  ["M9", 256.25, 50.0],
  ["M9", 256.25, 57.0],
  ["M9", 250.0, 43.0],
  ["M9", 250.0, 50.0],
  ["M9", 250.0, 57.0],
  ["M9", 243.75, 43.0],
  ["M9", 243.75, 50.0],
  ["M9", 243.75, 57.0],
  ["M9", 256.25, 93.0],
  ["M9", 256.25, 100.0],
  ["M9", 256.25, 107.0],
  ["M9", 250.0, 93.0],
  ["M9", 250.0, 100.0],
  ["M9", 250.0, 107.0],
  ["M9", 243.75, 93.0],
  ["M9", 243.75, 100.0],
  ["M9", 243.75, 107.0],
  ["M9", 256.25, 143.0],
  ["M9", 256.25, 150.0],
  ["M9", 256.25, 157.0],
  ["M9", 250.0, 143.0],
  ["M9", 250.0, 150.0],
  ["M9", 250.0, 157.0],
  ["M9", 243.75, 143.0],
  ["M9", 243.75, 150.0],
  ["M9", 243.75, 157.0],
  ["M9", 256.25, 193.0],
  ["M9", 256.25, 200.0],
  ["M9", 256.25, 207.0],
  ["M9", 250.0, 193.0],
  ["M9", 250.0, 200.0],
  ["M9", 250.0, 207.0],
  ["M9", 243.75, 193.0],
  ["M9", 243.75, 200.0],
  ["M9", 243.75, 207.0],
  ["M9", 256.25, 243.0],
  ["M9", 256.25, 250.0],
  ["M9", 256.25, 257.0],
  ["M9", 250.0, 243.0],
  ["M9", 250.0, 250.0],
  ["M9", 250.0, 257.0],
  ["M9", 243.75, 243.0],
  ["M9", 243.75, 250.0],
  ["M9", 243.75, 257.0],
  ["M9", 256.25, 293.0],
  ["M9", 256.25, 300.0],
  ["M9", 256.25, 307.0],
  ["M9", 250.0, 293.0],
  ["M9", 250.0, 300.0],
  ["M9", 250.0, 307.0],
  ["M9", 243.75, 293.0],
  ["M9", 243.75, 300.0],
  ["M9", 243.75, 307.0],
  ["M9", 256.25, 343.0],
  ["M9", 256.25, 350.0],
  ["M9", 256.25, 357.0],
  ["M9", 250.0, 343.0],
  ["M9", 250.0, 350.0],
  ["M9", 250.0, 357.0],
  ["M9", 243.75, 343.0],
  ["M9", 243.75, 350.0],
  ["M9", 243.75, 357.0],
  ["M9", 256.25, 393.0],
  ["M9", 256.25, 400.0],
  ["M9", 256.25, 407.0],
  ["M9", 250.0, 393.0],
  ["M9", 250.0, 400.0],
  ["M9", 250.0, 407.0],
  ["M9", 243.75, 393.0],
  ["M9", 243.75, 400.0],
  ["M9", 243.75, 407.0],
  ["M9", 306.25, 43.0],
  ["M9", 306.25, 50.0],
  ["M9", 306.25, 57.0],
  ["M9", 300.0, 43.0],
  ["M9", 300.0, 50.0],
  ["M9", 300.0, 57.0],
  ["M9", 293.75, 43.0],
  ["M9", 293.75, 50.0],
  ["M9", 293.75, 57.0],
  ["M9", 306.25, 93.0],
  ["M9", 306.25, 100.0],
  ["M9", 306.25, 107.0],
  ["M9", 300.0, 93.0],
  ["M9", 300.0, 100.0],
  ["M9", 300.0, 107.0],
  ["M9", 293.75, 93.0],
  ["M9", 293.75, 100.0],
  ["M9", 293.75, 107.0],
  ["M9", 306.25, 143.0],
  ["M9", 306.25, 150.0],
  ["M9", 306.25, 157.0],
  ["M9", 300.0, 143.0],
  ["M9", 300.0, 150.0],
  ["M9", 300.0, 157.0],
  ["M9", 293.75, 143.0],
  ["M9", 293.75, 150.0],
  ["M9", 293.75, 157.0],
  ["M9", 306.25, 193.0],
  ["M9", 306.25, 200.0],
  ["M9", 306.25, 207.0],
  ["M9", 300.0, 193.0],
  ["M9", 300.0, 200.0],
  ["M9", 300.0, 207.0],
  ["M9", 293.75, 193.0],
  ["M9", 293.75, 200.0],
  ["M9", 293.75, 207.0],
  ["M9", 306.25, 243.0],
  ["M9", 306.25, 250.0],
  ["M9", 306.25, 257.0],
  ["M9", 300.0, 243.0],
  ["M9", 300.0, 250.0],
  ["M9", 300.0, 257.0],
  ["M9", 293.75, 243.0],
  ["M9", 293.75, 250.0],
  ["M9", 293.75, 257.0],
  ["M9", 306.25, 293.0],
  ["M9", 306.25, 300.0],
  ["M9", 306.25, 307.0],
  ["M9", 300.0, 293.0],
  ["M9", 300.0, 300.0],
  ["M9", 300.0, 307.0],
  ["M9", 293.75, 293.0],
  ["M9", 293.75, 300.0],
  ["M9", 293.75, 307.0],
  ["M9", 306.25, 343.0],
  ["M9", 306.25, 350.0],
  ["M9", 306.25, 357.0],
  ["M9", 300.0, 343.0],
  ["M9", 300.0, 350.0],
  ["M9", 300.0, 357.0],
  ["M9", 293.75, 343.0],
  ["M9", 293.75, 350.0],
  ["M9", 293.75, 357.0],
  ["M9", 306.25, 393.0],
  ["M9", 306.25, 400.0],
  ["M9", 306.25, 407.0],
  ["M9", 300.0, 393.0],
  ["M9", 300.0, 400.0],
  ["M9", 300.0, 407.0],
  ["M9", 293.75, 393.0],
  ["M9", 293.75, 400.0],
  ["M9", 293.75, 407.0],
  ["M9", 356.25, 43.0],
  ["M9", 356.25, 50.0],
  ["M9", 356.25, 57.0],
  ["M9", 350.0, 43.0],
  ["M9", 350.0, 50.0],
  ["M9", 350.0, 57.0],
  ["M9", 343.75, 43.0],
  ["M9", 343.75, 50.0],
  ["M9", 343.75, 57.0],
  ["M9", 356.25, 93.0],
  ["M9", 356.25, 100.0],
  ["M9", 356.25, 107.0],
  ["M9", 350.0, 93.0],
  ["M9", 350.0, 100.0],
  ["M9", 350.0, 107.0],
  ["M9", 343.75, 93.0],
  ["M9", 343.75, 100.0],
  ["M9", 343.75, 107.0],
  ["M9", 356.25, 143.0],
  ["M9", 356.25, 150.0],
  ["M9", 356.25, 157.0],
  ["M9", 350.0, 143.0],
  ["M9", 350.0, 150.0],
  ["M9", 350.0, 157.0],
  ["M9", 343.75, 143.0],
  ["M9", 343.75, 150.0],
  ["M9", 343.75, 157.0],
  ["M9", 356.25, 193.0],
  ["M9", 356.25, 200.0],
  ["M9", 356.25, 207.0],
  ["M9", 350.0, 193.0],
  ["M9", 350.0, 200.0],
  ["M9", 350.0, 207.0],
  ["M9", 343.75, 193.0],
  ["M9", 343.75, 200.0],
  ["M9", 343.75, 207.0],
  ["M9", 356.25, 243.0],
  ["M9", 356.25, 250.0],
  ["M9", 356.25, 257.0],
  ["M9", 350.0, 243.0],
  ["M9", 350.0, 250.0],
  ["M9", 350.0, 257.0],
  ["M9", 343.75, 243.0],
  ["M9", 343.75, 250.0],
  ["M9", 343.75, 257.0],
  ["M9", 356.25, 293.0],
  ["M9", 356.25, 300.0],
  ["M9", 356.25, 307.0],
  ["M9", 350.0, 293.0],
  ["M9", 350.0, 300.0],
  ["M9", 350.0, 307.0],
  ["M9", 343.75, 293.0],
  ["M9", 343.75, 300.0],
  ["M9", 343.75, 307.0],
  ["M9", 356.25, 343.0],
  ["M9", 356.25, 350.0],
  ["M9", 356.25, 357.0],
  ["M9", 350.0, 343.0],
  ["M9", 350.0, 350.0],
  ["M9", 350.0, 357.0],
  ["M9", 343.75, 343.0],
  ["M9", 343.75, 350.0],
  ["M9", 343.75, 357.0],
  ["M9", 356.25, 393.0],
  ["M9", 356.25, 400.0],
  ["M9", 356.25, 407.0],
  ["M9", 350.0, 393.0],
  ["M9", 350.0, 400.0],
  ["M9", 350.0, 407.0],
  ["M9", 343.75, 393.0],
  ["M9", 343.75, 400.0],
  ["M9", 343.75, 407.0],
  ["M9", 406.25, 43.0],
  ["M9", 406.25, 50.0],
  ["M9", 406.25, 57.0],
  ["M9", 400.0, 43.0],
  ["M9", 400.0, 50.0],
  ["M9", 400.0, 57.0],
  ["M9", 393.75, 43.0],
  ["M9", 393.75, 50.0],
  ["M9", 393.75, 57.0],
  ["M9", 406.25, 93.0],
  ["M9", 406.25, 100.0],
  ["M9", 406.25, 107.0],
  ["M9", 400.0, 93.0],
  ["M9", 400.0, 100.0],
  ["M9", 400.0, 107.0],
  ["M9", 393.75, 93.0],
  ["M9", 393.75, 100.0],
  ["M9", 393.75, 107.0],
  ["M9", 406.25, 143.0],
  ["M9", 406.25, 150.0],
  ["M9", 406.25, 157.0],
  ["M9", 400.0, 143.0],
  ["M9", 400.0, 150.0],
  ["M9", 400.0, 157.0],
  ["M9", 393.75, 143.0],
  ["M9", 393.75, 150.0],
  ["M9", 393.75, 157.0],
  ["M9", 406.25, 193.0],
  ["M9", 406.25, 200.0],
  ["M9", 406.25, 207.0],
  ["M9", 400.0, 193.0],
  ["M9", 400.0, 200.0],
  ["M9", 400.0, 207.0],
  ["M9", 393.75, 193.0],
  ["M9", 393.75, 200.0],
  ["M9", 393.75, 207.0],
  ["M9", 406.25, 243.0],
  ["M9", 406.25, 250.0],
  ["M9", 406.25, 257.0],
  ["M9", 400.0, 243.0],
  ["M9", 400.0, 250.0],
  ["M9", 400.0, 257.0],
  ["M9", 393.75, 243.0],
  ["M9", 393.75, 250.0],
  ["M9", 393.75, 257.0],
  ["M9", 406.25, 293.0],
  ["M9", 406.25, 300.0],
  ["M9", 406.25, 307.0],
  ["M9", 400.0, 293.0],
  ["M9", 400.0, 300.0],
  ["M9", 400.0, 307.0],
  ["M9", 393.75, 293.0],
  ["M9", 393.75, 300.0],
  ["M9", 393.75, 307.0],
  ["M9", 406.25, 343.0],
  ["M9", 406.25, 350.0],
  ["M9", 406.25, 357.0],
  ["M9", 400.0, 343.0],
  ["M9", 400.0, 350.0],
  ["M9", 400.0, 357.0],
  ["M9", 393.75, 343.0],
  ["M9", 393.75, 350.0],
  ["M9", 393.75, 357.0],
  ["M9", 406.25, 393.0],
  ["M9", 406.25, 400.0],
  ["M9", 406.25, 407.0],
  ["M9", 400.0, 393.0],
  ["M9", 400.0, 400.0],
  ["M9", 400.0, 407.0],
  ["M9", 393.75, 393.0],
  ["M9", 393.75, 400.0],
  ["M9", 393.75, 407.0],
  ["M9", 456.25, 43.0],
  ["M9", 456.25, 50.0],
  ["M9", 456.25, 57.0],
  ["M9", 450.0, 43.0],
  ["M9", 450.0, 50.0],
  ["M9", 450.0, 57.0],
  ["M9", 443.75, 43.0],
  ["M9", 443.75, 50.0],
  ["M9", 443.75, 57.0],
  ["M9", 456.25, 93.0],
  ["M9", 456.25, 100.0],
  ["M9", 456.25, 107.0],
  ["M9", 450.0, 93.0],
  ["M9", 450.0, 100.0],
  ["M9", 450.0, 107.0],
  ["M9", 443.75, 93.0],
  ["M9", 443.75, 100.0],
  ["M9", 443.75, 107.0],
  ["M9", 456.25, 143.0],
  ["M9", 456.25, 150.0],
  ["M9", 456.25, 157.0],
  ["M9", 450.0, 143.0],
  ["M9", 450.0, 150.0],
  ["M9", 450.0, 157.0],
  ["M9", 443.75, 143.0],
  ["M9", 443.75, 150.0],
  ["M9", 443.75, 157.0],
  ["M9", 456.25, 193.0],
  ["M9", 456.25, 200.0],
  ["M9", 456.25, 207.0],
  ["M9", 450.0, 193.0],
  ["M9", 450.0, 200.0],
  ["M9", 450.0, 207.0],
  ["M9", 443.75, 193.0],
  ["M9", 443.75, 200.0],
  ["M9", 443.75, 207.0],
  ["M9", 456.25, 243.0],
  ["M9", 456.25, 250.0],
  ["M9", 456.25, 257.0],
  ["M9", 450.0, 243.0],
  ["M9", 450.0, 250.0],
  ["M9", 450.0, 257.0],
  ["M9", 443.75, 243.0],
  ["M9", 443.75, 250.0],
  ["M9", 443.75, 257.0],
  ["M9", 456.25, 293.0],
  ["M9", 456.25, 300.0],
  ["M9", 456.25, 307.0],
  ["M9", 450.0, 293.0],
  ["M9", 450.0, 300.0],
  ["M9", 450.0, 307.0],
  ["M9", 443.75, 293.0],
  ["M9", 443.75, 300.0],
  ["M9", 443.75, 307.0],
  ["M9", 456.25, 343.0],
  ["M9", 456.25, 350.0],
  ["M9", 456.25, 357.0],
  ["M9", 450.0, 343.0],
  ["M9", 450.0, 350.0],
  ["M9", 450.0, 357.0],
  ["M9", 443.75, 343.0],
  ["M9", 443.75, 350.0],
  ["M9", 443.75, 357.0],
  ["M9", 456.25, 393.0],
  ["M9", 456.25, 400.0],
  ["M9", 456.25, 407.0],
  ["M9", 450.0, 393.0],
  ["M9", 450.0, 400.0],
  ["M9", 450.0, 407.0],
  ["M9", 443.75, 393.0],
  ["M9", 443.75, 400.0],
  ["M9", 443.75, 407.0],
]
