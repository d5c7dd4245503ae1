module top_response_output (
  input  logic        clk,
  input  logic        rst_n,

  // words from the decoder
  input  logic        push,
  input  logic        push_last,
  input  logic [31:0] push_word,
  output logic [2:0]  free,

  // response port
  output logic        rsp_valid,
  output logic        rsp_last,
  output logic [31:0] rsp_data,
  input  logic        rsp_ready
);

  localparam int DEPTH = 4;

  // queue
  logic [32:0] queue_q [DEPTH];
  logic [1:0]  write_q;
  logic [1:0]  read_q;
  logic [2:0]  count_q;

  // output register
  logic        valid_q;
  logic        last_q;
  logic [31:0] data_q;

  // rsp_ready reaches nothing but this load enable
  logic load;
  assign load = !valid_q || rsp_ready;

  logic pop;
  assign pop = load && count_q != 3'd0;

  always_ff @(posedge clk) begin
    if (push) begin
      queue_q[write_q] <= {push_last, push_word};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= 2'd0;
      read_q  <= 2'd0;
      count_q <= 3'd0;
    end else begin
      if (push) begin
        write_q <= write_q + 2'd1;
      end
      if (pop) begin
        read_q <= read_q + 2'd1;
      end
      count_q <= count_q + {2'd0, push} - {2'd0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      last_q  <= 1'b0;
    end else if (load) begin
      valid_q <= count_q != 3'd0;
      last_q  <= count_q != 3'd0 && queue_q[read_q][32];
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      data_q <= queue_q[read_q][31:0];
    end
  end

  assign free      = 3'(DEPTH) - count_q;
  assign rsp_valid = valid_q;
  assign rsp_last  = last_q;
  assign rsp_data  = data_q;

endmodule
