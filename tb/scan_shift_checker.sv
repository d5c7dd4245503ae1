`timescale 1ns / 1ps

module scan_shift_checker #(
  parameter int CHAINS = 4
) (
  input  logic              clk,
  input  logic              start,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out,
  output logic              done,
  output logic              passed
);

  localparam int MAX_CYCLES = 16384;

  int unsigned lengths [CHAINS];
  bit          pattern [CHAINS][MAX_CYCLES];
  logic        seen    [CHAINS][MAX_CYCLES];
  int unsigned longest;
  int unsigned pattern_cycles;
  int unsigned total_cycles;
  int unsigned random_state;

  function automatic bit next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state[16];
  endfunction

  // the shift count after which chain c gives back its pattern, or -1
  function automatic int found_delay(int c);
    for (int delay = 1; delay < int'(total_cycles); delay++) begin
      bit matched = 1'b1;
      for (int t = delay; t < int'(total_cycles) && matched; t++) begin
        if (seen[c][t] !== pattern[c][t - delay]) begin
          matched = 1'b0;
        end
      end
      if (matched) begin
        return delay;
      end
    end
    return -1;
  endfunction

  // pattern: a one walking across the chains, then a zero, then random bits longer than the longest chain, then zeros
  initial begin
    string lengths_file;
    scan_in = '0;
    done = 1'b0;
    passed = 1'b0;
    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $fatal(1, "scan shift: no +lengths=FILE");
    end
    for (int c = 0; c < CHAINS; c++) begin
      lengths[c] = 0;
    end
    $readmemh(lengths_file, lengths);
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (lengths[c] > longest) begin
        longest = lengths[c];
      end
    end
    if (longest == 0) begin
      $fatal(1, "scan shift: no chain length in %s", lengths_file);
    end
    pattern_cycles = 2 * CHAINS + longest + 1;
    total_cycles = pattern_cycles + longest + 1;
    if (total_cycles > MAX_CYCLES) begin
      $fatal(1, "scan shift: %0d cycles do not fit", total_cycles);
    end

    random_state = 32'h2545_f491;
    for (int t = 0; t < int'(total_cycles); t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (t < CHAINS) begin
          pattern[c][t] = (t == c);
        end else if (t < 2 * CHAINS) begin
          pattern[c][t] = (t - CHAINS != c);
        end else if (t < int'(pattern_cycles)) begin
          pattern[c][t] = next_random();
        end else begin
          pattern[c][t] = 1'b0;
        end
      end
    end
  end

  // drive at the falling edge, where the output shows the bit that went in lengths[c] rising edges before
  initial begin
    int unsigned wrong;
    int unsigned checked;
    wait (start === 1'b1);
    for (int t = 0; t < int'(total_cycles); t++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        seen[c][t] = scan_out[c];
        scan_in[c] = pattern[c][t];
      end
    end
    @(negedge clk);

    passed = 1'b1;
    for (int c = 0; c < CHAINS; c++) begin
      int unsigned inverted;
      int first_wrong;
      if (lengths[c] == 0) begin
        $display("scan shift: FAIL chain %0d has no traced length", c);
        passed = 1'b0;
        continue;
      end
      wrong = 0;
      inverted = 0;
      checked = 0;
      first_wrong = -1;
      for (int t = lengths[c]; t < int'(total_cycles); t++) begin
        checked++;
        if (seen[c][t] !== pattern[c][t - lengths[c]]) begin
          wrong++;
          if (first_wrong < 0) begin
            first_wrong = t;
          end
        end
        if (seen[c][t] === !pattern[c][t - lengths[c]]) begin
          inverted++;
        end
      end
      if (wrong == 0) begin
        $display("scan shift: chain %0d gives back %0d bits exactly after %0d shifts", c, checked, lengths[c]);
      end else begin
        automatic int delay = found_delay(c);
        passed = 1'b0;
        $display("scan shift: FAIL chain %0d: %0d of %0d bits wrong after %0d shifts, first at shift %0d (%b for %b)",
                 c, wrong, checked, lengths[c], first_wrong, seen[c][first_wrong],
                 pattern[c][first_wrong - lengths[c]]);
        if (inverted == checked) begin
          $display("scan shift: FAIL chain %0d gives back its pattern inverted", c);
        end
        if (delay > 0) begin
          $display("scan shift: FAIL chain %0d gives back its pattern after %0d shifts", c, delay);
        end
      end
    end
    done = 1'b1;
  end

endmodule
