{
  "top": "dfse",
  "files": [
    "rtl/dfse_tile_pkg.sv",
    "rtl/dfse_clock_gate.sv",
    "rtl/dfse_window_buffer.sv",
    "rtl/dfse_branch_metrics.sv",
    "rtl/dfse_acs.sv",
    "rtl/dfse_survivor.sv",
    "rtl/dfse_result_select.sv",
    "rtl/dfse_engine.sv",
    "rtl/dfse_tile.sv",
    "rtl/dfse_axi_slave.sv",
    "rtl/dfse_coef_path.sv",
    "rtl/dfse_collect.sv",
    "rtl/dfse_config_registers.sv",
    "rtl/dfse_decision_port.sv",
    "rtl/dfse_distribution.sv",
    "rtl/dfse_reset_release.sv",
    "rtl/dfse_reset_sync.sv",
    "rtl/dfse_sample_port.sv",
    "rtl/dfse_scheduler.sv",
    "rtl/dfse_valid_delay.sv",
    "rtl/dfse.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "axi_clk",
      "period_ns": 1.882353,
      "target_ns": 1.882353
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dfse_tb",
    "files": [
      "tb/dfse_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=workload",
      "+case=commit",
      "+case=core_reset",
      "+case=axi_reset",
      "+case=reset_edges",
      "+case=valid_gaps",
      "+case=full_swing",
      "+case=extremes",
      "+case=ties",
      "+case=registers",
      "+case=registers +axi_stress",
      "+case=patterns"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dfse_model.py",
  "macros": [
    "dfse_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/dfse.sdc",
      "constraints/dfse_shift.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
