{
  "top": "lbist_top",
  "files": [
    "rtl/top_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/engine_bank.sv",
    "rtl/engine_control.sv",
    "rtl/engine_record_buffer.sv",
    "rtl/lbist_engine.sv",
    "rtl/lbist_top.sv",
    "rtl/record_ram.sv",
    "rtl/sram_capture.sv",
    "rtl/sync_2ff.sv",
    "rtl/table_ram.sv",
    "rtl/top_domain_clock.sv",
    "rtl/top_host_bridge.sv",
    "rtl/top_monitor_if.sv",
    "rtl/top_packet_decoder.sv",
    "rtl/top_record_loader.sv",
    "rtl/top_record_write.sv",
    "rtl/top_registers.sv",
    "rtl/top_response_output.sv",
    "rtl/top_result_logger.sv",
    "rtl/revision_ties.sv",
    "rtl/top_retiming_station.sv",
    "rtl/top_scheduler.sv",
    "rtl/top_start_check.sv",
    "rtl/top_table_port.sv",
    "rtl/vt_monitor.sv"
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
      "tb/vt_monitor_stimulus_pkg.sv",
      "tb/top_bench_pkg.sv",
      "tb/top_domain.sv",
      "tb/lbist_top_tb.sv"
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
