{
  "top": "npdfe",
  "files": [
    "rtl/npdfe_pkg.sv",
    "rtl/npdfe_sync.sv",
    "rtl/npdfe_reset_sync.sv",
    "rtl/npdfe_clock_gate.sv",
    "rtl/npdfe_mbist_pattern.sv",
    "rtl/npdfe_sram_sp.sv",
    "rtl/npdfe_sram_tp.sv",
    "rtl/npdfe_writer.sv",
    "rtl/npdfe_sequencer.sv",
    "rtl/npdfe_ffe_bank.sv",
    "rtl/npdfe_ffe_acc.sv",
    "rtl/npdfe_tap_update.sv",
    "rtl/npdfe_predictor.sv",
    "rtl/npdfe_training.sv",
    "rtl/npdfe_output.sv",
    "rtl/npdfe_ahb.sv",
    "rtl/npdfe_cdc.sv",
    "rtl/npdfe_mbist.sv",
    "rtl/npdfe.sv"
  ],
  "inc": [],
  "defines": [
    "FUNCTIONAL"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "hclk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
      "active": "low"
    }
  ],
  "bench": {
    "top": "npdfe_tb",
    "files": [
      "tb/npdfe_tb_pkg.sv",
      "tb/npdfe_tb_checks.sv",
      "tb/npdfe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=train",
      "+test=regs",
      "+test=taps",
      "+test=halt",
      "+test=rst_clk",
      "+test=rst_h",
      "+test=backpressure +seed=3",
      "+test=rst_taps",
      "+test=watchdog",
      "+test=phase +seed=5 +hclk_ns=10.03",
      "+test=freeze +seed=2 +hclk_ns=9.97"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/npdfe_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/npdfe.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_symbol",
    "claimed": 12.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
