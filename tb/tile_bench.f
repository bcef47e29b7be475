rtl/ptr_pkg.sv
rtl/ptr_clock_gate.sv
rtl/ptr_feedthrough.sv
rtl/ptr_tile_queue.sv
rtl/ptr_cover.sv
rtl/ptr_issue.sv
rtl/ptr_evaluator.sv
rtl/ptr_pixel_rf.sv
rtl/ptr_resolve.sv
rtl/ptr_ring_node.sv
rtl/ptr_tile.sv
tb/models/ICGx1_ASAP7_75t_L.sv
tb/ptr_tb_pkg.sv
tb/ptr_tile_tb.sv
