{
  "top": "lpe_lane",
  "files": [
    "rtl/common/lpe_pkg.sv",
    "rtl/common/lpe_clock_gate.sv",
    "rtl/lane/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "lpe_tb",
    "files": [
      "rtl/common/lpe_sync.sv",
      "rtl/common/lpe_reset_sync.sv",
      "rtl/common/lpe_bank_ram.sv",
      "rtl/top/*.sv",
      "tb/lpe_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_lane0",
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
  "macros": [],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/lane.mk",
    "sdc": [
      "constraints/lpe_lane/func.sdc"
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
