{
  "top": "priego_sde",
  "files": [
    "rtl/common/sde_pkg.sv",
    "rtl/common/sde_clock_gate.sv",
    "rtl/common/sde_sync.sv",
    "rtl/common/sde_reset_sync.sv",
    "rtl/common/sde_sram_256x64.sv",
    "rtl/common/sde_sram_512x64.sv",
    "rtl/corr/corr_lane.sv",
    "rtl/corr/corr_window.sv",
    "rtl/corr/corr_sums.sv",
    "rtl/corr/corr_norm.sv",
    "rtl/corr/corr_peak.sv",
    "rtl/corr/corr_refine.sv",
    "rtl/corr/corr_copy.sv",
    "rtl/corr/corr_job.sv",
    "rtl/corr/corr_result.sv",
    "rtl/corr/sde_correlator.sv",
    "rtl/top/sde_pix_in.sv",
    "rtl/top/sde_band_buffer.sv",
    "rtl/top/sde_load_xbar.sv",
    "rtl/top/sde_dispatch.sv",
    "rtl/top/sde_res_merge.sv",
    "rtl/top/sde_ahb_regs.sv",
    "rtl/top/sde_cfg_cdc.sv",
    "rtl/top/priego_sde.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "hclk",
      "period_ns": 16.667,
      "target_ns": 16.667
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "priego_sde_tb",
    "files": [
      "model/sde_model_pkg.sv",
      "model/sde_scene_pkg.sv",
      "tb/priego_sde_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=short_frame",
      "+test=answered",
      "+test=thresholds",
      "+test=ratio_boundary",
      "+test=registers",
      "+test=corner_rate",
      "+test=wide_frame",
      "+test=counter_age",
      "+test=row_overwrite"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/sde_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "sde_correlator"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/priego_sde.mk",
    "sdc": [
      "constraints/priego_sde/func.sdc"
    ]
  },
  "goal": {
    "figure": "corner_interval_times_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
