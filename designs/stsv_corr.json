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
    "top": "stsv_tb",
    "files": [
      "rtl/stsv_pol_bcast.sv",
      "rtl/stsv_cordic.sv",
      "rtl/stsv_verify.sv",
      "rtl/stsv_cir_sum.sv",
      "rtl/stsv_cir_acc.sv",
      "rtl/stsv_axi_regs.sv",
      "rtl/stsv_axi.sv",
      "rtl/stsv_top.sv",
      "tb/stsv_tb_pkg.sv",
      "tb/stsv_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=rate",
      "+test=offsets",
      "+test=attacks",
      "+test=rx_resets",
      "+test=rst_core",
      "+test=finish_race",
      "+test=silent",
      "+test=polstall",
      "+test=axi",
      "+test=loss",
      "+test=abort_bank"
    ],
    "instance": "dut.u_corr0",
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
