module top_result_logger (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             run_start,

  // words of one cycle, lower domain first
  input  logic [3:0]       push,
  input  logic [3:0][25:0] push_word,

  // result log
  output logic             write,
  output logic [7:0]       write_address,
  output logic [31:0]      write_data,

  output logic [8:0]       result_count,
  output logic             failed,
  output logic             idle
);

  // a domain gives at most one word a cycle and several cycles pass between its results,
  // so eight places hold the worst burst: a word from every domain in two cycles in a row
  localparam int DEPTH = 8;

  logic [25:0] queue_q [DEPTH];
  logic [2:0]  head_q;
  logic [2:0]  tail_q;
  logic [3:0]  count_q;
  logic [8:0]  result_count_q;

  // place of each word in the queue
  logic [3:0][2:0] place;
  logic [2:0]      push_total;

  always_comb begin
    place[0] = tail_q;
    place[1] = tail_q + {2'd0, push[0]};
    place[2] = place[1] + {2'd0, push[1]};
    place[3] = place[2] + {2'd0, push[2]};
    push_total = {2'd0, push[0]} + {2'd0, push[1]} + {2'd0, push[2]} + {2'd0, push[3]};
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < 4; d++) begin
      if (push[d]) begin
        queue_q[place[d]] <= push_word[d];
      end
    end
  end

  // the logger writes whenever it holds a word, ahead of any packet read
  logic pop;
  assign pop = count_q != 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q         <= 3'd0;
      tail_q         <= 3'd0;
      count_q        <= 4'd0;
      result_count_q <= 9'd0;
    end else begin
      head_q  <= head_q + {2'd0, pop};
      tail_q  <= tail_q + push_total;
      count_q <= count_q + {1'b0, push_total} - {3'd0, pop};
      if (run_start) begin
        result_count_q <= 9'd0;
      end else if (pop) begin
        result_count_q <= result_count_q + 9'd1;
      end
    end
  end

  // a word with a fail field other than zero, since the run started
  logic failed_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      failed_q <= 1'b0;
    end else if (run_start) begin
      failed_q <= 1'b0;
    end else if (pop && queue_q[head_q][7:0] != 8'd0) begin
      failed_q <= 1'b1;
    end
  end

  assign write         = pop;
  assign write_address = result_count_q[7:0];
  assign write_data    = {6'd0, queue_q[head_q]};
  assign result_count  = result_count_q;
  assign failed        = failed_q;
  assign idle          = count_q == 4'd0;

endmodule
