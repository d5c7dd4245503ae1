module decoder_properties (
  input logic        clk,
  input logic        reset_port,
  input logic        rst_n,

  // packet port
  input logic        cfg_valid,
  input logic        cfg_ready,
  input logic        cfg_last,
  input logic [31:0] cfg_data,

  // head word
  input logic        taken,
  input logic        head_valid,
  input logic        pop
);

  logic checking;

  properties_armed u_armed (
    .clk       (clk),
    .reset_port(reset_port),
    .rst_n     (1'b1),
    .checking  (checking)
  );

  // framing of the words taken at the port, from their cfg_last
  logic       header_next = 1'b0;
  logic       word_taken;
  logic       word_is_header;
  logic       header_waits;
  logic [2:1] taken_before;
  logic [2:1] behind_wait;
  logic [2:0] reset_before;
  logic       previous_waits;

  assign word_taken     = cfg_valid === 1'b1 && cfg_ready === 1'b1;
  assign word_is_header = word_taken && header_next;
  assign header_waits   = word_is_header
                       && (cfg_data[31:28] == 4'h2 || cfg_data[31:28] == 4'h4 || cfg_data[31:28] == 4'h5);

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      header_next <= 1'b0;
    end else if (word_taken) begin
      header_next <= cfg_last;
    end
    previous_waits <= header_waits;
    taken_before   <= {taken_before[1], word_taken};
    behind_wait    <= {behind_wait[1], word_taken && previous_waits};
    reset_before   <= {reset_before[1:0], rst_n !== 1'b1};
  end

  // A word taken at edge e is decoded in the cycle that ends at edge e + 2, unless it came at the edge after a
  // header whose packet waits for its answer.
  word_decoded_at_once: assert property (@(posedge clk)
    checking && taken_before[2] && !behind_wait[2] && reset_before == 3'd0 && rst_n === 1'b1 |-> pop === 1'b1)
  else $error("property word_decoded_at_once failed in %m: a word taken two edges before waits in the decoder");

  head_holds_one_word: assert property (@(posedge clk)
    checking && rst_n === 1'b1 |-> !(taken && head_valid && !pop))
  else $error("property head_holds_one_word failed in %m: a word arrives while the head word waits");

  // figures
  int unsigned words        = 0;
  int unsigned behind       = 0;
  int unsigned held_cycles  = 0;

  always @(posedge clk) begin
    if (checking) begin
      words       <= words + (word_taken ? 1 : 0);
      behind      <= behind + (word_taken && previous_waits ? 1 : 0);
      held_cycles <= held_cycles + (head_valid === 1'b1 && pop !== 1'b1 ? 1 : 0);
    end
  end

  final begin
    $display("properties: %m: %0d words taken, %0d of them behind a waiting header, %0d cycles with a word held",
             words, behind, held_cycles);
  end

endmodule

// packet decoder
bind top_packet_decoder decoder_properties u_decoder_properties (
  .clk       (clk),
  .reset_port(lbist_top.rst_n),
  .rst_n     (rst_n),
  .cfg_valid (cfg_valid),
  .cfg_ready (cfg_ready),
  .cfg_last  (cfg_last),
  .cfg_data  (cfg_data),
  .taken     (taken),
  .head_valid(head_valid),
  .pop       (pop)
);
