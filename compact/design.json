{
  "top": "percale_enc",
  "files": [
    "compact/rtl/percale_bank.sv",
    "compact/rtl/percale_bis_encoder.sv",
    "compact/rtl/percale_buffer.sv",
    "rtl/percale_clock_gate.sv",
    "compact/rtl/percale_enc.sv",
    "compact/rtl/percale_frame_builder.sv",
    "compact/rtl/percale_ldc_encoder.sv",
    "rtl/percale_mod_candidates.sv",
    "rtl/percale_mod_decision.sv",
    "rtl/percale_mod_final.sv",
    "rtl/percale_mod_rules.sv",
    "rtl/percale_mod_source.sv",
    "rtl/percale_mod_step.sv",
    "rtl/percale_mod_window.sv",
    "rtl/percale_modulator.sv",
    "compact/rtl/percale_regs.sv",
    "rtl/percale_reset_sync.sv",
    "rtl/percale_rs_encoder.sv",
    "rtl/percale_sequencer.sv",
    "compact/rtl/percale_sram.sv",
    "rtl/percale_stream_in.sv",
    "rtl/percale_sync.sv",
    "rtl/percale_tie.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ch_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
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
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "compact/flow/config.tcl",
    "sdc": [
      "constraints/func.sdc"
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
