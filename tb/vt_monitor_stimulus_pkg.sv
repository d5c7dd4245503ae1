`timescale 1ns / 1ps

package vt_monitor_stimulus_pkg;

  // set by the testbench
  bit          alarm_request = 1'b0;
  bit [11:0]   code_value [4] = '{12'h000, 12'h000, 12'h000, 12'h000};
  int unsigned conversion_cycles = 8;

  // written by the model, in ns
  realtime     alarm_rise_ns;

endpackage
