{
  "top": "ananas_trg",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_sp_256x64.sv",
    "rtl/sram_tp_512x32.sv",
    "rtl/tmr_reg.sv",
    "rtl/apb_slave.sv",
    "rtl/cfg_regs.sv",
    "rtl/pad_frame.sv",
    "rtl/bcid_vote.sv",
    "rtl/quad_majority.sv",
    "rtl/tower_select.sv",
    "rtl/band_map.sv",
    "rtl/fetch_ctrl.sv",
    "rtl/charge_buffer.sv",
    "rtl/centroid.sv",
    "rtl/track_fit.sv",
    "rtl/ip_window.sv",
    "rtl/fit_quality.sv",
    "rtl/cand_out.sv",
    "rtl/ananas_trg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.316,
      "target_ns": 8.316
    },
    {
      "port": "apb_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ananas_trg_tb",
    "files": [
      "tb/ananas_trg_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=masking,link_errors",
      "+test=bcid_vote",
      "+test=stale",
      "+test=bypass",
      "+test=parity,band_map_wait",
      "+test=fit",
      "+test=random_1",
      "+test=random_2",
      "+test=apb",
      "+test=tmr",
      "+test=resets,test_mode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ananas_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ananas_trg.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_candidate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Pad Trigger Logic Board, Preliminary Design Review (NSW Electronics)"
    ]
  }
}
