{
  "top": "ptr_tile",
  "files": [
    "rtl/ptr_pkg.sv",
    "rtl/ptr_clock_gate.sv",
    "rtl/ptr_feedthrough.sv",
    "rtl/ptr_tile_queue.sv",
    "rtl/ptr_cover.sv",
    "rtl/ptr_issue.sv",
    "rtl/ptr_evaluator.sv",
    "rtl/ptr_pixel_rf.sv",
    "rtl/ptr_resolve.sv",
    "rtl/ptr_ring_node.sv",
    "rtl/ptr_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ptr_top_tb",
    "files": [
      "rtl/ptr_sync.sv",
      "rtl/ptr_reset_sync.sv",
      "rtl/ptr_sram_256x128.sv",
      "rtl/ptr_sram_64x256.sv",
      "rtl/ptr_splat_in.sv",
      "rtl/ptr_setup.sv",
      "rtl/ptr_broadcast.sv",
      "rtl/ptr_collect.sv",
      "rtl/ptr_pixel_out.sv",
      "rtl/ptr_hold_control.sv",
      "rtl/ptr_ring_top.sv",
      "rtl/ptr_top.sv",
      "tb/ptr_tb_pkg.sv",
      "tb/ptr_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "instance": "dut.g_row[0].g_col[0].u_tile",
    "plusargs": [
      "+test=workload",
      "+test=overflow",
      "+test=backpressure",
      "+test=saturation",
      "+test=sparse",
      "+test=cull",
      "+test=empty",
      "+test=ring",
      "+test=hold",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=bus"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ptr_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/ptr_tile/config.mk",
    "sdc": [
      "constraints/ptr_tile_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
