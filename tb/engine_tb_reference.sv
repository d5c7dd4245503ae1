`timescale 1ns / 1ps

module engine_tb_reference #(
  parameter int MEMORY_WORDS = 960,
  parameter int MAX_INTERVALS = 48
) (
  input  logic         clk,
  input  logic         active,
  input  logic         test_start,
  input  logic         scan_en,
  input  logic [511:0] chan_out,
  input  logic [511:0] chan_in,
  input  logic         capture,

  input  logic [63:0]  records [MEMORY_WORDS],
  input  int           first_word,
  input  int           chain_length,
  input  int           patterns,
  input  int           intervals,

  output int           shifts,
  output int           windows_closed,
  output logic [7:0]   window_fail [MAX_INTERVALS],
  output int           errors
);

  localparam int BANKS = 8;
  localparam int RECORD_WORDS = 20;
  localparam int SEED_WORDS = 0;
  localparam int MASK_WORDS = 4;
  localparam int GOLDEN_WORDS = 12;
  localparam int PRINTED_MISMATCHES = 8;

  logic [31:0] prpg [BANKS];
  logic [63:0] misr [BANKS];
  int          pattern_shifts;
  int          captures;
  int          reported;

  initial begin
    shifts = 0;
    windows_closed = 0;
    errors = 0;
    pattern_shifts = 0;
    captures = 0;
    reported = 0;
    for (int i = 0; i < MAX_INTERVALS; i++) begin
      window_fail[i] = '0;
    end
  end

  function automatic logic [63:0] record_word(int interval, int index);
    return records[(first_word + interval * RECORD_WORDS + index) % MEMORY_WORDS];
  endfunction

  function automatic logic [31:0] seed(int interval, int bank);
    logic [63:0] pair = record_word(interval, SEED_WORDS + bank / 2);
    return (bank % 2 == 0) ? pair[31:0] : pair[63:32];
  endfunction

  function automatic logic [31:0] prpg_step(logic [31:0] state);
    logic [31:0] next = {state[0], state[31:1]};
    next[0] = next[0] ^ state[0];
    next[1] = next[1] ^ state[0];
    next[21] = next[21] ^ state[0];
    return next;
  endfunction

  function automatic logic [63:0] phase_shift(logic [31:0] state);
    logic [63:0] bits;
    for (int j = 0; j < 64; j++) begin
      int t0 = j % 32;
      int h = j / 32;
      bits[j] = state[t0] ^ state[(t0 + 9 + 2 * h) % 32] ^ state[(t0 + 20 + 5 * h) % 32];
    end
    return bits;
  endfunction

  function automatic logic [63:0] misr_step(logic [63:0] state, logic [63:0] value);
    logic [63:0] next = {state[62:0], state[63]};
    next[1] = next[1] ^ state[63];
    next[3] = next[3] ^ state[63];
    next[4] = next[4] ^ state[63];
    return next ^ value;
  endfunction

  // window of the current pattern's unloads, -1 for the entry's first pattern
  function automatic int window_now();
    int interval = captures / patterns;
    int pattern = captures % patterns;
    if (captures >= intervals * patterns) begin
      return intervals - 1;
    end
    if (pattern > 0) begin
      return interval;
    end
    return interval - 1;
  endfunction

  function automatic bit closes_window();
    return captures >= patterns && (captures % patterns == 0);
  endfunction

  always @(posedge clk) begin
    if (test_start) begin
      shifts <= 0;
      windows_closed <= 0;
      pattern_shifts <= 0;
      captures <= 0;
      reported <= 0;
      for (int bank = 0; bank < BANKS; bank++) begin
        prpg[bank] <= seed(0, bank);
        misr[bank] <= '0;
      end
      for (int i = 0; i < MAX_INTERVALS; i++) begin
        window_fail[i] <= '0;
      end
    end else if (active) begin
      if (scan_en) begin
        int          window;
        logic [63:0] expected;
        logic [63:0] unload;
        logic [63:0] golden;
        logic [7:0]  fail_bits;
        window = window_now();
        fail_bits = '0;

        if (pattern_shifts >= chain_length) begin
          $display("ERROR %0t: shift %0d of a pattern of %0d without a capture", $realtime,
                   pattern_shifts + 1, chain_length);
          errors <= errors + 1;
        end

        for (int bank = 0; bank < BANKS; bank++) begin
          expected = phase_shift(prpg[bank]);
          if (chan_out[64 * bank +: 64] !== expected && reported < PRINTED_MISMATCHES) begin
            $display("ERROR %0t: shift %0d of the entry drives bank %0d with %h, the PRPG gives %h",
                     $realtime, shifts, bank, chan_out[64 * bank +: 64], expected);
            reported <= reported + 1;
            errors <= errors + 1;
          end
          prpg[bank] <= prpg_step(prpg[bank]);

          if (window >= 0) begin
            unload = chan_in[64 * bank +: 64] & ~record_word(window, MASK_WORDS + bank);
            misr[bank] <= misr_step(misr[bank], unload);
            golden = record_word(window, GOLDEN_WORDS + bank);
            fail_bits[bank] = misr_step(misr[bank], unload) != golden;
          end
        end

        shifts <= shifts + 1;
        pattern_shifts <= pattern_shifts + 1;

        // the window closes with the last unload of the pattern that follows its interval
        if (pattern_shifts + 1 == chain_length && window >= 0 && closes_window()) begin
          window_fail[window] <= fail_bits;
          windows_closed <= windows_closed + 1;
          for (int bank = 0; bank < BANKS; bank++) begin
            misr[bank] <= '0;
          end
        end
      end

      if (capture) begin
        if (pattern_shifts != chain_length) begin
          $display("ERROR %0t: capture after %0d shifts, the chain length is %0d", $realtime,
                   pattern_shifts, chain_length);
          errors <= errors + 1;
        end
        if (captures >= intervals * patterns) begin
          $display("ERROR %0t: capture %0d after the entry's last pattern", $realtime, captures);
          errors <= errors + 1;
        end
        pattern_shifts <= 0;
        captures <= captures + 1;
        if ((captures + 1) % patterns == 0 && captures + 1 < intervals * patterns) begin
          for (int bank = 0; bank < BANKS; bank++) begin
            prpg[bank] <= seed((captures + 1) / patterns, bank);
          end
        end
      end
    end
  end

endmodule
