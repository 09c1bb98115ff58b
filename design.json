{
  "top": "jaleo_me",
  "files": [
    "rtl/jme_sync.sv",
    "rtl/jme_reset_sync.sv",
    "rtl/jme_clock_gate.sv",
    "rtl/jme_sram_256x128.sv",
    "rtl/jme_sram_64x256.sv",
    "rtl/jme_regs.sv",
    "rtl/jme_fill.sv",
    "rtl/jme_eglen.sv",
    "rtl/jme_seedq.sv",
    "rtl/jme_lanecost.sv",
    "rtl/jme_rowgen.sv",
    "rtl/jme_candgen.sv",
    "rtl/jme_align.sv",
    "rtl/jme_sad_lane.sv",
    "rtl/jme_bcast.sv",
    "rtl/jme_reduce.sv",
    "rtl/jme_best.sv",
    "rtl/jaleo_me.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "reg_clk",
      "period_ns": 1.4814,
      "target_ns": 1.4814
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "jme_tb",
    "files": [
      "model/jme_model.sv",
      "tb/jme_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=dr1_recon",
      "+test=dr2_window",
      "+test=dr3_ctu",
      "+test=dr4_resets",
      "+test=dr5_lists",
      "+test=dr6_regs",
      "+test=dr9_banks",
      "+test=dr10_axil",
      "+test=backpressure",
      "+test=claims"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/jme_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
