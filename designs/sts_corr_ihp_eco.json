{
  "top": "sts_corr",
  "files": [
    "build/eco_src/rtl/corr_sync.sv",
    "build/eco_src/rtl/corr_reset_sync.sv",
    "build/eco_src/rtl/corr_input.sv",
    "build/eco_src/rtl/corr_stream.sv",
    "build/eco_src/rtl/corr_ctrl.sv",
    "build/eco_src/rtl/corr_clip.sv",
    "build/eco_src/rtl/corr_accum.sv",
    "build/eco_src/rtl/corr_compress.sv",
    "build/eco_src/rtl/corr_history.sv",
    "build/eco_src/rtl/corr_median.sv",
    "build/eco_src/rtl/corr_combine.sv",
    "build/eco_src/rtl/corr_regs.sv",
    "build/eco_src/rtl/corr_apb.sv",
    "build/eco_src/rtl/ihp/corr_clock_gate.sv",
    "build/eco_src/rtl/sts_corr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 5.341,
      "target_ns": 5.341
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "preset_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sts_corr_tb",
    "files": [
      "build/eco_src/tb/corr_model.sv",
      "build/eco_src/tb/sts_corr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +pclk_ns=20.0",
      "+test=handset +pclk_ns=20.0",
      "+test=random +pclk_ns=20.0",
      "+test=limits +pclk_ns=20.0",
      "+test=sequencing +pclk_ns=20.0",
      "+test=registers +pclk_ns=20.0",
      "+test=core_reset +pclk_ns=20.0",
      "+test=apb_reset +pclk_ns=20.0",
      "+test=readback +pclk_ns=20.0",
      "+test=result +pclk_ns=20.0"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco_src/tb/corr_model.sv",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/ihp.tcl",
    "sdc": [
      "constraints/sts_corr_ihp_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
