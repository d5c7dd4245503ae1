{
  "top": "lbist_engine",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/engine_bank.sv",
    "rtl/engine_control.sv",
    "rtl/engine_record_buffer.sv",
    "rtl/lbist_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "lbist_engine_tb",
    "files": [
      "tb/engine_tb_station.sv",
      "tb/engine_tb_clock_controller.sv",
      "tb/engine_tb_domain.sv",
      "tb/engine_tb_loader.sv",
      "tb/engine_tb_reference.sv",
      "tb/lbist_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors/engine"
    ],
    "seconds": 2,
    "plusargs": [
      "+test=workload",
      "+test=windows",
      "+test=faults",
      "+test=golden",
      "+test=patterns",
      "+test=halt",
      "+test=abort",
      "+test=resets",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+7",
      "+test=short",
      "+test=latency +load_latency=4"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/engine.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/lbist_engine/setup.tcl",
    "sdc": [
      "constraints/lbist_engine.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
