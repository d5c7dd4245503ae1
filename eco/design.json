{
  "top": "lbist_top",
  "files": [
    "build/lbist_top_eco/src/rtl/top_pkg.sv",
    "build/lbist_top_eco/src/rtl/clock_gate.sv",
    "build/lbist_top_eco/src/rtl/engine_bank.sv",
    "build/lbist_top_eco/src/rtl/engine_control.sv",
    "build/lbist_top_eco/src/rtl/engine_record_buffer.sv",
    "build/lbist_top_eco/src/rtl/lbist_engine.sv",
    "build/lbist_top_eco/src/rtl/lbist_top.sv",
    "build/lbist_top_eco/src/rtl/record_ram.sv",
    "build/lbist_top_eco/src/rtl/sram_capture.sv",
    "build/lbist_top_eco/src/rtl/sync_2ff.sv",
    "build/lbist_top_eco/src/rtl/table_ram.sv",
    "build/lbist_top_eco/src/rtl/top_host_bridge.sv",
    "build/lbist_top_eco/src/rtl/top_monitor_if.sv",
    "build/lbist_top_eco/src/rtl/top_packet_decoder.sv",
    "build/lbist_top_eco/src/rtl/top_record_loader.sv",
    "build/lbist_top_eco/src/rtl/top_registers.sv",
    "build/lbist_top_eco/src/rtl/top_response_output.sv",
    "build/lbist_top_eco/src/rtl/top_result_logger.sv",
    "build/lbist_top_eco/src/rtl/revision_ties.sv",
    "build/lbist_top_eco/src/rtl/top_retiming_station.sv",
    "build/lbist_top_eco/src/rtl/top_scheduler.sv",
    "build/lbist_top_eco/src/rtl/top_start_check.sv",
    "build/lbist_top_eco/src/rtl/top_table_port.sv",
    "build/lbist_top_eco/src/rtl/vt_monitor.sv"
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
    "top": "lbist_top_tb",
    "files": [
      "build/lbist_top_eco/src/tb/vt_monitor_stimulus_pkg.sv",
      "build/lbist_top_eco/src/tb/top_bench_pkg.sv",
      "build/lbist_top_eco/src/tb/top_domain.sv",
      "build/lbist_top_eco/src/tb/lbist_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=alarm +seed=2",
      "+test=resets +seed=3",
      "+test=random_start +seed=4 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=packets +seed=5",
      "+test=faults +seed=6",
      "+test=refusals +seed=7",
      "+test=timeout +seed=8",
      "+test=shortest +seed=9",
      "+test=failing +seed=10",
      "+test=alarm_seen +seed=11"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/engine.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "vt_monitor",
    "lbist_engine"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/lbist_top/setup.tcl",
    "sdc": [
      "constraints/lbist_top.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
