{
  "top": "lpe_top",
  "files": [
    "rtl/common/lpe_pkg.sv",
    "rtl/common/lpe_[!p]*.sv",
    "rtl/lane/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "hclk",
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
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lpe_tb",
    "files": [
      "tb/lpe_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=window",
      "+test=overrun +seed=3",
      "+test=window_error",
      "+test=sort",
      "+test=dark_early",
      "+test=ahb",
      "+test=host +seed=4",
      "+test=reset_core +seed=5",
      "+test=reset_ahb +seed=7",
      "+test=reset_both +seed=11",
      "+test=stalls +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/lpe_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "lpe_lane"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/top.mk",
    "sdc": [
      "constraints/lpe_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
