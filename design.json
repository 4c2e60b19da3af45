{
  "top": "ssbs",
  "files": [
    "rtl/ssbs_clock_gate.sv",
    "rtl/ssbs_sync.sv",
    "rtl/ssbs_reset_sync.sv",
    "rtl/ssbs_sram_64x256.sv",
    "rtl/ssbs_sram_256x128.sv",
    "rtl/ssbs_passthru.sv",
    "rtl/ssbs_cfg_bridge.sv",
    "rtl/ssbs_regs.sv",
    "rtl/ssbs_sequencer.sv",
    "rtl/ssbs_coef_mem.sv",
    "rtl/ssbs_corr_lane.sv",
    "rtl/ssbs_correlator.sv",
    "rtl/ssbs_phase_quant.sv",
    "rtl/ssbs_rotator.sv",
    "rtl/ssbs_phase_align.sv",
    "rtl/ssbs_combiner.sv",
    "rtl/ssbs_bank.sv",
    "rtl/ssbs_ranker.sv",
    "rtl/ssbs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9042,
      "target_ns": 0.9042
    },
    {
      "port": "cfg_clk",
      "period_ns": 4.069,
      "target_ns": 4.069
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ssbs_tb",
    "files": [
      "tb/ssbs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=dr1_quant,dr2_round,quant_nearest",
      "+test=dr4_peak",
      "+test=overrun,error_irq",
      "+test=strobes,strobe_sample,error_strobes",
      "+test=abort",
      "+test=rst_compute",
      "+test=rst_cfg,error_resets",
      "+test=collide",
      "+test=pss",
      "+test=saturate,rank_ties",
      "+test=rst_short,rst_sweep"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ssbs_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_segments_per_sample",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Discovering Optimal Constant Matrix Multiplication Circuits with Boolean Satisfiability (Fiege and Zipf), Section III-A and Table III"
    ]
  }
}
