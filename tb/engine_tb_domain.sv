`timescale 1ns / 1ps

module engine_tb_domain #(
  parameter int MAX_LENGTH = 4096,
  parameter int MAX_FAULTS = 8
) (
  input  logic         clk,
  input  logic         scan_en,
  input  logic [511:0] chan_out,
  output logic [511:0] chan_in,
  input  logic         capture,
  input  logic         capture_counts,
  input  logic         capture_req,
  input  logic         capture_ack,
  input  logic         judging,

  input  int           chain_length,
  input  int           domain_number,
  input  logic         test_start,
  input  int           fault_count,
  input  int           fault_capture [MAX_FAULTS],
  input  int           fault_chain [MAX_FAULTS],
  input  int           fault_flop [MAX_FAULTS],

  output int           captures,
  output int           errors
);

  localparam int CHANNELS = 512;

  // Chains are kept as a ring of 512-bit slices, one slice for each flop
  // position, so that a shift writes one slice whatever the chain length.
  logic [CHANNELS-1:0] slice [MAX_LENGTH];
  logic [CHANNELS-1:0] response [MAX_LENGTH];
  int                  first;
  int                  last;
  int                  length;

  initial begin
    first = 0;
    captures = 0;
    errors = 0;
  end

  assign length = (chain_length < 1) ? 1 : (chain_length > MAX_LENGTH) ? MAX_LENGTH : chain_length;
  assign last = (first == 0) ? length - 1 : first - 1;
  assign chan_in = slice[last];

  function automatic logic [CHANNELS-1:0] rotate(logic [CHANNELS-1:0] value, int places);
    return (value >> places) | (value << (CHANNELS - places));
  endfunction

  function automatic logic [CHANNELS-1:0] x_sources();
    logic [CHANNELS-1:0] sources = '0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      sources[channel] = ((37 * channel + domain_number) % 64) == 0;
    end
    return sources;
  endfunction

  function automatic logic [CHANNELS-1:0] random_bits();
    logic [CHANNELS-1:0] bits;
    for (int word = 0; word < CHANNELS / 32; word++) begin
      bits[32 * word +: 32] = $urandom;
    end
    return bits;
  endfunction

  // capture function on the flops in chain order
  task automatic apply_capture();
    logic [CHANNELS-1:0] flop_value;
    logic [CHANNELS-1:0] next_value;
    logic [CHANNELS-1:0] sources = x_sources();
    for (int q = 0; q < length; q++) begin
      response[q] = slice[(first + q) % length];
    end
    for (int q = 0; q < length; q++) begin
      flop_value = response[q];
      next_value = flop_value ^ rotate(flop_value, 1)
                 ^ (rotate(response[(q + 1) % length], 5) & rotate(flop_value, 9));
      next_value = (next_value & ~sources) | (random_bits() & sources);
      for (int k = 0; k < fault_count && k < MAX_FAULTS; k++) begin
        if (capture_counts && fault_capture[k] == captures && fault_flop[k] == q) begin
          next_value[fault_chain[k]] = ~next_value[fault_chain[k]];
        end
      end
      slice[(first + q) % length] <= next_value;
    end
  endtask

  always @(posedge clk) begin
    if (test_start) begin
      first <= 0;
      captures <= 0;
    end else begin
      if (scan_en) begin
        slice[last] <= chan_out;
        first <= last;
      end
      if (capture) begin
        apply_capture();
        captures <= captures + int'(capture_counts);
      end
    end

    if (judging && scan_en && (capture_req || capture_ack || capture)) begin
      $display("ERROR %0t: domain shifted during a capture handshake (request %b, acknowledge %b)",
               $realtime, capture_req, capture_ack);
      errors <= errors + 1;
    end
  end

endmodule
