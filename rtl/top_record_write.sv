module top_record_write (
  input  logic        clk,
  input  logic        word_issue,
  input  logic [31:0] word_part,
  output logic [63:0] write_data
);

  // Each SRAM times the two parts with strobes of its own, since one pair of strobes shared by all eight lets
  // synthesis merge the load gates of all eight registers and send each part twice across the die.
  logic even_q;
  logic odd_q;

  always_ff @(posedge clk) begin
    even_q <= word_issue;
    odd_q  <= even_q;
  end

  // bit j of the bus feeds the neighbouring data pins 2j and 2j+1
  logic [63:0] data_q;

  always_ff @(posedge clk) begin
    for (int j = 0; j < 32; j++) begin
      if (even_q) begin
        data_q[2 * j] <= word_part[j];
      end
      if (odd_q) begin
        data_q[2 * j + 1] <= word_part[j];
      end
    end
  end

  assign write_data = data_q;

endmodule
