module sync_2ff (
  input  logic clk,
  input  logic data,
  output logic synced
);

  // no reset: after a reset the engine waits for the acknowledge to be seen low
  logic [1:0] sync_q;

  always_ff @(posedge clk) begin
    sync_q[0] <= data;
    sync_q[1] <= sync_q[0];
  end

  assign synced = sync_q[1];

endmodule
