{
  "top": "dfse_tile",
  "files": [
    "rtl/dfse_tile_pkg.sv",
    "rtl/dfse_clock_gate.sv",
    "rtl/dfse_window_buffer.sv",
    "rtl/dfse_branch_metrics.sv",
    "rtl/dfse_acs.sv",
    "rtl/dfse_survivor.sv",
    "rtl/dfse_result_select.sv",
    "rtl/dfse_engine.sv",
    "rtl/dfse_tile.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.941176, "target_ns": 0.941176}],
  "reset": {"port": "rst", "active": "high", "sync": true},
  "bench": {
    "top": "dfse_tile_tb",
    "files": ["tb/dfse_tile_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 20,
    "plusargs": ["+case=tile_workload", "+case=tile_commit", "+case=tile_patterns", "+case=tile_resets"]
  },
  "spec": "doc/specification.rst",
  "model": "model/dfse_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile/config.mk",
    "sdc": ["constraints/dfse_tile.sdc", "constraints/dfse_tile_shift.sdc"]
  },
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
