{
  "top": "lbist_engine",
  "files": ["rtl/clock_gate.sv", "rtl/engine_bank.sv", "rtl/engine_control.sv", "rtl/engine_record_buffer.sv", "rtl/lbist_engine.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 8.695, "target_ns": 8.695}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": null,
  "spec": "doc/plan.rst",
  "model": "model/engine.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/lbist_engine/setup.tcl", "sdc": ["constraints/lbist_engine.func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
