{
  "top": "stsv_corr",
  "files": [
    "build/eco2/src/rtl/stsv_sync.sv",
    "build/eco2/src/rtl/stsv_reset_sync.sv",
    "build/eco2/src/rtl/stsv_icg.sv",
    "build/eco2/src/rtl/stsv_sram_256x32.sv",
    "build/eco2/src/rtl/stsv_beat_fifo.sv",
    "build/eco2/src/rtl/stsv_align.sv",
    "build/eco2/src/rtl/stsv_pol_buf.sv",
    "build/eco2/src/rtl/stsv_corr_ctrl.sv",
    "build/eco2/src/rtl/stsv_tap_array.sv",
    "build/eco2/src/rtl/stsv_corr_bank.sv",
    "build/eco2/src/rtl/stsv_corr.sv"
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
      "build/eco2/src/rtl/stsv_pol_bcast.sv",
      "build/eco2/src/rtl/stsv_cordic.sv",
      "build/eco2/src/rtl/stsv_verify.sv",
      "build/eco2/src/rtl/stsv_cir_sum.sv",
      "build/eco2/src/rtl/stsv_cir_acc.sv",
      "build/eco2/src/rtl/stsv_axi_regs.sv",
      "build/eco2/src/rtl/stsv_axi.sv",
      "build/eco2/src/rtl/stsv_top.sv",
      "build/eco2/src/tb/stsv_tb_pkg.sv",
      "build/eco2/src/tb/stsv_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco2/src/tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=rate",
      "+test=offsets",
      "+test=attacks",
      "+test=rx_resets",
      "+test=rst_core",
      "+test=rst_axi",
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
  "model": "build/eco2/src/model/stsv_model.py",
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
