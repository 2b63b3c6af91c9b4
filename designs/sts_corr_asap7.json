{
  "top": "sts_corr",
  "files": [
    "rtl/corr_sync.sv",
    "rtl/corr_reset_sync.sv",
    "rtl/corr_input.sv",
    "rtl/corr_stream.sv",
    "rtl/corr_ctrl.sv",
    "rtl/corr_clip.sv",
    "rtl/corr_accum.sv",
    "rtl/corr_compress.sv",
    "rtl/corr_history.sv",
    "rtl/corr_median.sv",
    "rtl/corr_combine.sv",
    "rtl/corr_regs.sv",
    "rtl/corr_apb.sv",
    "rtl/asap7/corr_clock_gate.sv",
    "rtl/sts_corr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.801,
      "target_ns": 0.801
    },
    {
      "port": "pclk",
      "period_ns": 4.0,
      "target_ns": 4.0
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
      "tb/corr_model.sv",
      "tb/sts_corr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +pclk_ns=4.0",
      "+test=handset +pclk_ns=4.0",
      "+test=random +pclk_ns=4.0",
      "+test=limits +pclk_ns=4.0",
      "+test=sequencing +pclk_ns=4.0",
      "+test=registers +pclk_ns=4.0",
      "+test=core_reset +pclk_ns=4.0",
      "+test=apb_reset +pclk_ns=4.0",
      "+test=readback +pclk_ns=4.0",
      "+test=result +pclk_ns=4.0",
      "+test=reset_fall +pclk_ns=4.0",
      "+test=reset_short +pclk_ns=2.5"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/corr_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/asap7.tcl",
    "sdc": [
      "constraints/sts_corr_asap7_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
