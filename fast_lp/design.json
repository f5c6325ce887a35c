{
  "top": "percale_enc",
  "files": [
    "fast_lp/rtl/percale_bank.sv",
    "rtl/percale_bis_encoder.sv",
    "fast_lp/rtl/percale_buffer.sv",
    "rtl/percale_clock_gate.sv",
    "fast_lp/rtl/percale_enc.sv",
    "fast_lp/rtl/percale_frame_builder.sv",
    "fast_lp/rtl/percale_ldc_encoder.sv",
    "fast_lp/rtl/percale_ldc_remainder.sv",
    "fast_lp/rtl/percale_load_register.sv",
    "rtl/percale_mod_candidates.sv",
    "rtl/percale_mod_decision.sv",
    "rtl/percale_mod_final.sv",
    "rtl/percale_mod_rules.sv",
    "rtl/percale_mod_source.sv",
    "rtl/percale_mod_step.sv",
    "rtl/percale_mod_window.sv",
    "rtl/percale_modulator.sv",
    "rtl/percale_regs.sv",
    "fast/rtl/percale_reset_repeat.sv",
    "rtl/percale_reset_sync.sv",
    "rtl/percale_rs_encoder.sv",
    "fast_lp/rtl/percale_sequencer.sv",
    "rtl/percale_sram.sv",
    "fast_lp/rtl/percale_stream_in.sv",
    "rtl/percale_sync.sv",
    "rtl/percale_tie.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ch_clk",
      "period_ns": 7.246,
      "target_ns": 7.246
    },
    {
      "port": "fab_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "ch_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "percale_enc_tb",
    "files": [
      "tb/percale_enc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 12,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=stalls +seed=2",
      "+test=registers +seed=3",
      "+test=reset_ch +seed=4",
      "+test=reset_fab +seed=5",
      "+test=reset_both +seed=6",
      "+test=framing +seed=7",
      "+test=decision +seed=8",
      "+test=stop +seed=9",
      "+test=rds +seed=10",
      "+test=phases +seed=11",
      "+test=polarity +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/percale_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "fast_lp/flow/config.tcl",
    "sdc": [
      "fast_lp/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
