module top_start_check
  import top_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             start,
  input  logic [7:0]       schedule_count,
  input  logic [5:0]       budget,
  input  logic [3:0][11:0] chain_length,

  // schedule table
  output logic             read,
  output logic [7:0]       read_address,
  input  logic             read_valid,
  input  logic [31:0]      read_data,

  // verdict as the START response word, and the start of the run when it is OK
  output logic             done,
  output logic [31:0]      verdict,
  output logic             run_start
);

  logic        active_q;
  logic [7:0]  count_q;
  logic [8:0]  issue_q;
  logic [8:0]  receive_q;
  logic [17:0] first_word_q;
  logic [13:0] interval_sum_q;

  logic        bad_entry_found_q;
  logic        over_budget_found_q;
  logic        overflow_found_q;
  logic [6:0]  bad_entry_q;
  logic [6:0]  over_budget_q;
  logic [6:0]  overflow_q;

  logic        done_q;
  logic [31:0] verdict_q;
  logic        run_start_q;

  // every entry's two words are read in order, one a cycle
  logic [8:0] word_total;
  assign word_total   = {count_q, 1'b0};
  assign read         = active_q && issue_q != word_total;
  assign read_address = issue_q[7:0];

  // the entry whose second word arrives
  logic [6:0]  entry;
  logic [1:0]  entry_domain;
  logic [5:0]  entry_first;
  logic [5:0]  entry_intervals;
  logic [3:0]  entry_weight;
  logic [15:0] entry_patterns;
  logic        entry_bad;
  logic        entry_over_budget;
  logic [13:0] interval_sum_next;
  logic        entry_overflow;
  logic        second_word;
  logic        last_word;

  assign entry           = receive_q[7:1];
  assign entry_domain    = first_word_q[1:0];
  assign entry_first     = first_word_q[7:2];
  assign entry_intervals = first_word_q[13:8];
  assign entry_weight    = first_word_q[17:14];
  assign entry_patterns  = read_data[15:0];

  assign entry_bad = entry_intervals == 6'd0
                  || entry_intervals > 6'(MAX_RECORDS)
                  || {1'b0, entry_first} + {1'b0, entry_intervals} > 7'(MAX_RECORDS)
                  || entry_patterns == 16'd0
                  || chain_length[entry_domain] == 12'd0;

  assign entry_over_budget = {2'd0, entry_weight} > budget;
  assign interval_sum_next = interval_sum_q + {8'd0, entry_intervals};
  assign entry_overflow    = interval_sum_next > 14'(LOG_WORDS);

  assign second_word = active_q && read_valid && receive_q[0];
  assign last_word   = second_word && receive_q == word_total - 9'd1;

  // faults by kind in the order of the checks, the first entry of each kind
  logic [7:0] status;
  logic [6:0] failing_entry;

  always_comb begin
    if (bad_entry_found_q || (last_word && entry_bad)) begin
      status        = STATUS_BAD_ENTRY;
      failing_entry = bad_entry_found_q ? bad_entry_q : entry;
    end else if (over_budget_found_q || (last_word && entry_over_budget)) begin
      status        = STATUS_OVER_BUDGET;
      failing_entry = over_budget_found_q ? over_budget_q : entry;
    end else if (overflow_found_q || (last_word && entry_overflow)) begin
      status        = STATUS_LOG_OVERFLOW;
      failing_entry = overflow_found_q ? overflow_q : entry;
    end else begin
      status        = STATUS_OK;
      failing_entry = 7'd0;
    end
  end

  logic count_bad;
  assign count_bad = schedule_count == 8'd0 || schedule_count > 8'(MAX_ENTRIES);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q    <= 1'b0;
      done_q      <= 1'b0;
      run_start_q <= 1'b0;
    end else begin
      done_q      <= 1'b0;
      run_start_q <= 1'b0;
      if (start) begin
        if (count_bad) begin
          done_q    <= 1'b1;
          verdict_q <= {OP_START, 4'd0, STATUS_BAD_COUNT, 16'd0};
        end else begin
          active_q <= 1'b1;
        end
      end else if (last_word) begin
        active_q    <= 1'b0;
        done_q      <= 1'b1;
        run_start_q <= status == STATUS_OK;
        verdict_q   <= {OP_START, 4'd0, status, 9'd0, failing_entry};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      count_q             <= schedule_count;
      issue_q             <= 9'd0;
      receive_q           <= 9'd0;
      interval_sum_q      <= 14'd0;
      bad_entry_found_q   <= 1'b0;
      over_budget_found_q <= 1'b0;
      overflow_found_q    <= 1'b0;
    end else begin
      if (read) begin
        issue_q <= issue_q + 9'd1;
      end
      if (active_q && read_valid) begin
        receive_q <= receive_q + 9'd1;
        if (!receive_q[0]) begin
          first_word_q <= read_data[17:0];
        end
      end
      if (second_word) begin
        interval_sum_q <= interval_sum_next;
        if (entry_bad && !bad_entry_found_q) begin
          bad_entry_found_q <= 1'b1;
          bad_entry_q       <= entry;
        end
        if (entry_over_budget && !over_budget_found_q) begin
          over_budget_found_q <= 1'b1;
          over_budget_q       <= entry;
        end
        if (entry_overflow && !overflow_found_q) begin
          overflow_found_q <= 1'b1;
          overflow_q       <= entry;
        end
      end
    end
  end

  assign done      = done_q;
  assign verdict   = verdict_q;
  assign run_start = run_start_q;

endmodule
