module vt_monitor (
  input  logic        clk,
  input  logic        start,
  input  logic [1:0]  select,
  output logic [11:0] code,
  output logic        valid,
  output logic        alarm
);
endmodule
