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
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "ring_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": true}],
  "bench": null,
  "spec": "doc/interface.rst",
  "model": "model/ptr_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/ptr_tile/config.mk", "sdc": ["constraints/ptr_tile_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
