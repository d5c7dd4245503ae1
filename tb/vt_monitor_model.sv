`timescale 1ns / 1ps

module vt_monitor (
  input  logic        clk,
  input  logic        start,
  input  logic [1:0]  select,
  output logic [11:0] code,
  output logic        valid,
  output logic        alarm
);

  import vt_monitor_stimulus_pkg::*;

  logic [1:0]  selected;
  int unsigned remaining;

  initial begin
    selected = 2'd0;
    remaining = 0;
    code = 12'h000;
    valid = 1'b0;
    alarm = 1'b0;
  end

  // conversion
  // A start while a conversion runs abandons it and begins a new one with the new select.
  always @(posedge clk) begin
    if (start) begin
      selected <= select;
      remaining <= (conversion_cycles == 0) ? 1 : conversion_cycles;
    end else if (remaining != 0) begin
      remaining <= remaining - 1;
    end
  end

  // outputs at the fast end of the datasheet's 1.0 to 6.0 ns
  always @(posedge clk) begin
    if (remaining == 1) begin
      code <= #1.0 code_value[selected];
    end
    valid <= #1.0 (remaining == 1);
    alarm <= #1.0 alarm_request;
  end

  // alarm time for the testbench
  always @(posedge alarm) begin
    alarm_rise_ns <= $realtime;
  end

endmodule
