{
  "top": "hoylake_dpd",
  "files": [
    "rtl/dpd_sync.sv",
    "rtl/dpd_sync_clear.sv",
    "rtl/dpd_reset_sync.sv",
    "rtl/dpd_clock_gate.sv",
    "rtl/dpd_rf_128x64.sv",
    "rtl/dpd_ram_256x128.sv",
    "rtl/dpd_ram_64x256.sv",
    "rtl/dpd_axi_regs.sv",
    "rtl/dpd_core_regs.sv",
    "rtl/dpd_obs_fifo.sv",
    "rtl/dpd_sequencer.sv",
    "rtl/dpd_act_compress.sv",
    "rtl/dpd_act_product.sv",
    "rtl/dpd_act_cmul.sv",
    "rtl/dpd_actuator.sv",
    "rtl/dpd_capture.sv",
    "rtl/dpd_basis.sv",
    "rtl/dpd_adapt_feed.sv",
    "rtl/dpd_mac_lane.sv",
    "rtl/dpd_gram.sv",
    "rtl/dpd_adapt.sv",
    "rtl/dpd_fp_mul.sv",
    "rtl/dpd_fp_add.sv",
    "rtl/dpd_fp_from_int.sv",
    "rtl/dpd_fp_recip.sv",
    "rtl/dpd_fp_to_gain.sv",
    "rtl/dpd_solve.sv",
    "rtl/hoylake_dpd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8138,
      "target_ns": 0.8138
    },
    {
      "port": "clk_fabric",
      "period_ns": 1.6276,
      "target_ns": 1.6276
    },
    {
      "port": "clk_obs",
      "period_ns": 1.6276,
      "target_ns": 1.6276
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_obs_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hoylake_dpd_tb",
    "files": [
      "tb/hoylake_dpd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=conflicts",
      "+test=uplink",
      "+test=fullscale",
      "+test=solve_fail",
      "+test=obs_drift",
      "+test=registers",
      "+test=narrowband",
      "+test=dropped",
      "+test=saturated"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dpd_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/hoylake_dpd.func.sdc"
    ]
  },
  "goal": {
    "figure": "lane_cycles_per_vector",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
