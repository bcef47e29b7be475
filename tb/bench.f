rtl/ptr_pkg.sv
rtl/ptr_clock_gate.sv
rtl/ptr_sync.sv
rtl/ptr_reset_sync.sv
rtl/ptr_feedthrough.sv
rtl/ptr_tile_queue.sv
rtl/ptr_cover.sv
rtl/ptr_issue.sv
rtl/ptr_evaluator.sv
rtl/ptr_pixel_rf.sv
rtl/ptr_resolve.sv
rtl/ptr_ring_node.sv
rtl/ptr_tile.sv
rtl/ptr_sram_256x128.sv
rtl/ptr_sram_64x256.sv
rtl/ptr_splat_in.sv
rtl/ptr_setup.sv
rtl/ptr_broadcast.sv
rtl/ptr_collect.sv
rtl/ptr_pixel_out.sv
rtl/ptr_hold_control.sv
rtl/ptr_ring_top.sv
rtl/ptr_top.sv
tb/models/ICGx1_ASAP7_75t_L.sv
tb/models/fakeram_256x128.sv
tb/models/fakeram7_64x256.sv
tb/ptr_tb_pkg.sv
tb/ptr_top_tb.sv
