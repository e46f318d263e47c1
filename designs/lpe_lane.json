{
  "top": "lpe_lane",
  "files": ["rtl/common/lpe_pkg.sv", "rtl/common/lpe_clock_gate.sv", "rtl/lane/*.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 12.5, "target_ns": 12.5}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "lpe_tb",
    "files": ["rtl/common/lpe_sync.sv", "rtl/common/lpe_reset_sync.sv", "rtl/common/lpe_bank_ram.sv", "rtl/top/*.sv", "tb/lpe_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "instance": "dut.u_lane0",
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/spec.rst",
  "model": "model/lpe_model.py",
  "macros": [],
  "platform": "sky130hd",
  "flow": {"config": "flow/lane.mk", "sdc": ["constraints/lpe_lane/func.sdc"]},
  "goal": {"figure": "setup_slack_ns", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
