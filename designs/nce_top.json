{
  "top": "nce_top",
  "files": [
    "rtl/nce_pkg.sv",
    "rtl/nce_clock_gate.sv",
    "rtl/nce_sram_512x64.sv",
    "rtl/nce_sram_1024x16.sv",
    "rtl/nce_hsiao_enc.sv",
    "rtl/nce_hsiao_dec.sv",
    "rtl/nce_wbuf.sv",
    "rtl/nce_pe_array.sv",
    "rtl/nce_part_ctrl.sv",
    "rtl/nce_part.sv",
    "rtl/nce_voter.sv",
    "rtl/nce_sync.sv",
    "rtl/nce_reset_sync.sv",
    "rtl/nce_apb_if.sv",
    "rtl/nce_regs.sv",
    "rtl/nce_agu.sv",
    "rtl/nce_stream.sv",
    "rtl/nce_abuf.sv",
    "rtl/nce_cmp.sv",
    "rtl/nce_requant.sv",
    "rtl/nce_l1_if.sv",
    "rtl/nce_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_i",
      "period_ns": 9.71,
      "target_ns": 9.71
    },
    {
      "port": "pclk_i",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_ni",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "nce_tb",
    "files": [
      "tb/nce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=perf_workload",
      "+test=redundant_workload",
      "+test=ecc,perf_after_stop,mismatch_at_stop",
      "+test=replay,case_bank_release,clip_flag",
      "+test=replay_limit,restart_after_stop,stop_drain_restart,stop_drain_compare,stop_held_request",
      "+test=saturation,saturation_recovered",
      "+test=step_index",
      "+test=mode_refusal,weights_after_reset",
      "+test=core_reset,core_reset_window,core_reset_twice",
      "+test=apb_reset,apb_reset_payload",
      "+test=grants",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/nce_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x16_c2_bm_bist",
    "nce_part"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/nce_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_perf_macs_per_channel",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "presetn_i",
      "active": "low",
      "sync": false
    }
  ]
}
