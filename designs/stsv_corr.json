{
  "top": "stsv_corr",
  "files": [
    "rtl/stsv_sync.sv",
    "rtl/stsv_reset_sync.sv",
    "rtl/stsv_icg.sv",
    "rtl/stsv_sram_256x32.sv",
    "rtl/stsv_beat_fifo.sv",
    "rtl/stsv_align.sv",
    "rtl/stsv_pol_buf.sv",
    "rtl/stsv_corr_ctrl.sv",
    "rtl/stsv_tap_array.sv",
    "rtl/stsv_corr_bank.sv",
    "rtl/stsv_corr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.14,
      "target_ns": 7.14
    },
    {
      "port": "smp_clk",
      "period_ns": 16.02,
      "target_ns": 16.02
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "smp_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "stsv_corr_tb",
    "files": [
      "tb/stsv_corr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=rate",
      "+test=frames",
      "+test=scale",
      "+test=aborts",
      "+test=resets",
      "+test=lost",
      "+test=edges",
      "+test=tails",
      "+test=seg_cfg",
      "+test=wb_abort"
    ],
    "seconds": 40
  },
  "spec": "doc/specification.rst",
  "model": "model/stsv_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/stsv_corr/config.mk",
    "sdc": [
      "constraints/stsv_corr.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
