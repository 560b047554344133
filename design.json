{
  "top": "alf_est",
  "files": [
    "rtl/alf_solver_pkg.sv",
    "rtl/alf_sync.sv",
    "rtl/alf_reset_sync.sv",
    "rtl/alf_clock_gate.sv",
    "rtl/alf_sram_tp_128x64.sv",
    "rtl/alf_sram_tp_64x64.sv",
    "rtl/alf_sram_sp_256x128.sv",
    "rtl/alf_sram_sp_256x64.sv",
    "rtl/alf_row_stream.sv",
    "rtl/alf_original_queue.sv",
    "rtl/alf_tap_queue.sv",
    "rtl/alf_window.sv",
    "rtl/alf_corr_lane.sv",
    "rtl/alf_corr_array.sv",
    "rtl/alf_ctu_region.sv",
    "rtl/alf_group_sum.sv",
    "rtl/alf_flush.sv",
    "rtl/alf_solver_mult.sv",
    "rtl/alf_recip.sv",
    "rtl/alf_solver_seq.sv",
    "rtl/alf_solver.sv",
    "rtl/alf_merge.sv",
    "rtl/alf_ctu_pass.sv",
    "rtl/alf_out.sv",
    "rtl/alf_regs.sv",
    "rtl/alf_est.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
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
    "top": "alf_est_tb",
    "files": [
      "tb/alf_est_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case=workload +complete=0",
      "+test=solve +case=regions",
      "+test=stall +seed=3",
      "+test=config +case=reconfig +seed=4",
      "+test=content +case=extremes +seed=5",
      "+test=registers +seed=6",
      "+test=commit_race +seed=7 +race_first=8 +race_last=13",
      "+test=reset_core +seed=8",
      "+test=reset_cfg +seed=9",
      "+test=reset_commit +seed=10",
      "+test=reset_status +seed=11",
      "+test=back_to_back +case=short +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/alf_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/alf_est_func.sdc"
    ]
  },
  "goal": {
    "figure": "sample_rate_shortfall",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}