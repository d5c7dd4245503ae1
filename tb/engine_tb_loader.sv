`timescale 1ns / 1ps

module engine_tb_loader #(
  parameter int MEMORY_WORDS = 960
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load_request,
  output logic        load_valid,
  output logic [4:0]  load_index,
  output logic [63:0] load_data,

  input  logic [63:0] records [MEMORY_WORDS],
  input  logic        test_start,
  input  int          first_word,
  input  int          word_limit,
  input  int          latency_min,
  input  int          latency_max,
  input  bit          stray_words,
  input  logic        engine_idle,

  output int          requests,
  output logic        answered,
  output int          answered_word,
  output int          errors
);

  localparam int RECORD_WORDS = 20;

  longint      cycle;
  longint      due [$];
  int          word [$];
  int          entry [$];
  int          entry_number;
  longint      last_due;
  int          next_word;
  logic        answer_valid;
  logic [4:0]  answer_index;
  logic [63:0] answer_data;
  logic        stray_valid;
  logic [4:0]  stray_index;
  logic [63:0] stray_data;

  initial begin
    cycle = 0;
    last_due = 0;
    next_word = 0;
    entry_number = 0;
    requests = 0;
    errors = 0;
    answered = 1'b0;
    answered_word = 0;
    answer_valid = 1'b0;
    answer_index = '0;
    answer_data = '0;
    stray_valid = 1'b0;
    stray_index = '0;
    stray_data = '0;
  end

  assign load_valid = answer_valid | stray_valid;
  assign load_index = answer_valid ? answer_index : stray_index;
  assign load_data = answer_valid ? answer_data : stray_data;

  function automatic int pick(int low, int high);
    if (high <= low) begin
      return low;
    end
    return low + int'($urandom_range(high - low));
  endfunction

  // A request seen at edge x is answered on the port from edge x + latency - 1,
  // which is the given latency after the edge that raised it.
  always @(posedge clk) begin
    longint answer_due;
    cycle <= cycle + 1;
    answer_valid <= 1'b0;
    answered <= 1'b0;

    if (!rst_n) begin
      due.delete();
      word.delete();
      entry.delete();
      last_due <= 0;
      next_word <= 0;
      requests <= 0;
    end else begin
      if (load_request) begin
        answer_due = cycle + longint'(pick(latency_min, latency_max)) - 1;
        if (answer_due <= last_due) begin
          answer_due = last_due + 1;
        end
        due.push_back(answer_due);
        word.push_back(next_word);
        entry.push_back(entry_number);
        last_due <= answer_due;
        if (!test_start && next_word >= word_limit) begin
          $display("ERROR %0t: load request %0d is beyond the entry's %0d record words",
                   $realtime, next_word, word_limit);
          errors <= errors + 1;
        end
      end

      // the loader is pointed at the entry's first record when the entry starts
      if (test_start) begin
        next_word <= 0;
        requests <= 0;
        entry_number <= entry_number + 1;
      end else if (load_request) begin
        next_word <= next_word + 1;
        requests <= requests + 1;
      end

      if (due.size() != 0 && due[0] <= cycle) begin
        answer_valid <= 1'b1;
        answer_index <= 5'(word[0] % RECORD_WORDS);
        answer_data <= records[(first_word + word[0]) % MEMORY_WORDS];
        answered <= entry[0] == entry_number && !test_start;
        answered_word <= word[0];
        void'(due.pop_front());
        void'(word.pop_front());
        void'(entry.pop_front());
      end
    end
  end

  // Words that nobody asked for come only while nothing is outstanding and
  // the engine cannot ask in the same edge: it is idle or has had every word.
  always @(negedge clk) begin
    stray_valid <= 1'b0;
    if (stray_words && rst_n && due.size() == 0 && !answer_valid && !load_request
        && (engine_idle || next_word >= word_limit) && $urandom_range(3) == 0) begin
      stray_valid <= 1'b1;
      stray_index <= 5'($urandom_range(19));
      stray_data <= {$urandom, $urandom};
    end
  end

endmodule
