{
  "top": "ltm",
  "files": [
    "rtl/ltm_pkg.sv",
    "rtl/ltm_sync.sv",
    "rtl/ltm_reset_sync.sv",
    "rtl/ltm_clock_gate.sv",
    "rtl/ltm_sram_256x128.sv",
    "rtl/ltm_rf_64x64.sv",
    "rtl/ltm_rf_128x64.sv",
    "rtl/ltm_regs.sv",
    "rtl/ltm_cfg_cdc.sv",
    "rtl/ltm_frame_divider.sv",
    "rtl/ltm_frame.sv",
    "rtl/ltm_stats_multiplier.sv",
    "rtl/ltm_stats.sv",
    "rtl/ltm_solver_mac.sv",
    "rtl/ltm_solver_rows.sv",
    "rtl/ltm_solver.sv",
    "rtl/ltm_cr_weights.sv",
    "rtl/ltm_vinterp.sv",
    "rtl/ltm_pixel.sv",
    "rtl/ltm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ltm_tb",
    "files": [
      "tb/ltm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+case=workload",
      "+case=core_reset",
      "+case=cfg_reset",
      "+case=early_sof",
      "+case=update_solve",
      "+case=phase +cfg_phase_ps=1300",
      "+case=phase +cfg_phase_ps=3700",
      "+case=geometry",
      "+case=edge_377",
      "+case=variance_overshoot",
      "+case=errors",
      "+case=freeze_all"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ltm_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
