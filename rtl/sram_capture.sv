module sram_capture #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] read_data,
  output logic [WIDTH-1:0] captured
);

  // loads every cycle, so that the SRAM's data pins see no gate before the flop
  logic [WIDTH-1:0] data_q;

  always_ff @(posedge clk) begin
    data_q <= read_data;
  end

  assign captured = data_q;

endmodule
