`timescale 1ns / 1ps

module top_domain #(
  parameter int DOMAIN = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [511:0] chan_out,
  output logic [511:0] chan_in,
  input  logic         scan_en,
  input  logic         capture_req,
  output logic         capture_ack
);

  import top_bench_pkg::*;

  typedef enum int {
    IDLE,
    WAIT_RISE,
    ACKED,
    WAIT_FALL,
    WITHDRAWN
  } phase_t;

  logic [CHAINS-1:0] flops [MAX_LENGTH];
  logic [CHAINS-1:0] held [MAX_LENGTH];
  int head;
  int x_sources [$];

  // clock controller
  phase_t phase;
  int phase_count;
  longint request_edge;
  logic ack_target;
  logic request_seen;
  int ack_low_run;
  longint ack_high_edge;

  // test in progress
  bit active;
  bit stray;
  plan_t plan;
  int shifts;
  int captures;
  bit gap_pending;
  bit gap_is_switch;
  longint previous_shift;

  function automatic logic [CHAINS-1:0] rotate(logic [CHAINS-1:0] value, int places);
    return (value >> places) | (value << (CHAINS - places));
  endfunction

  function automatic int place(int flop);
    return (head + flop) % chain_length[DOMAIN];
  endfunction

  initial begin
    head = 0;
    for (int q = 0; q < MAX_LENGTH; q++) begin
      for (int w = 0; w < CHAINS / 32; w++) begin
        flops[q][w*32 +: 32] = $urandom;
      end
    end
    for (int c = 0; c < CHAINS; c++) begin
      if ((37 * c + DOMAIN) % 64 == 0) begin
        x_sources.push_back(c);
      end
    end
    chan_in = '0;
    phase = IDLE;
    phase_count = 0;
    request_edge = 0;
    ack_target = 1'b0;
    request_seen = 1'b0;
    ack_low_run = 0;
    ack_high_edge = 0;
    active = 1'b0;
    stray = 1'b0;
    shifts = 0;
    captures = 0;
    gap_pending = 1'b0;
    gap_is_switch = 1'b0;
    previous_shift = 0;
    pattern_shifts[DOMAIN] = 0;
    entry_captures[DOMAIN] = 0;
    shifting[DOMAIN] = 1'b0;
  end

  // acknowledge driven between edges, as an asynchronous input
  initial begin
    capture_ack = 1'b0;
    forever begin
      @(posedge clk);
      #(ack_offset[DOMAIN] * period_ns);
      capture_ack = ack_target || (ack_mode[DOMAIN] == ACK_STUCK_HIGH);
    end
  end

  task automatic shift_chains();
    int length;
    length = chain_length[DOMAIN];
    head = head % length;
    head = (head + length - 1) % length;
    flops[head] = chan_out;
  endtask

  task automatic capture_chains(bit counted);
    int length;
    logic [CHAINS-1:0] value;
    length = chain_length[DOMAIN];
    head = head % length;
    for (int q = 0; q < length; q++) begin
      held[q] = flops[place(q)];
    end
    for (int q = 0; q < length; q++) begin
      value = held[q] ^ rotate(held[q], 1) ^ (rotate(held[(q + 1) % length], 5) & rotate(held[q], 9));
      foreach (x_sources[i]) begin
        value[x_sources[i]] = 1'($urandom_range(0, 1));
      end
      flops[place(q)] = value;
    end
    if (counted) begin
      foreach (faults[i]) begin
        if (faults[i].domain == DOMAIN && faults[i].entry == plan.entry && faults[i].capture == captures) begin
          flops[place(faults[i].flop)][faults[i].chain] = ~flops[place(faults[i].flop)][faults[i].chain];
        end
      end
    end
  endtask

  // shift bookkeeping against the expected tests
  task automatic note_shift();
    int gap;
    if (!active) begin
      if (plans[DOMAIN].size() == 0) begin
        if (!stray) begin
          bench_error($sformatf("domain %0d shifts with no test expected", DOMAIN));
        end
        stray = 1'b1;
        return;
      end
      stray = 1'b0;
      plan = plans[DOMAIN].pop_front();
      active = 1'b1;
      shifts = 0;
      captures = 0;
      gap_pending = 1'b0;
      first_shift[plan.entry] = edge_count;
      if (plan.intervals == 1) last_interval_shift[plan.entry] = edge_count;
      if (verbose) $display("edge %0d: domain %0d starts entry %0d", edge_count, DOMAIN, plan.entry);
    end

    if (gap_pending) begin
      gap = int'(edge_count - previous_shift) - 1;
      if (captures == 1) first_window_shift[plan.entry] = edge_count;
      if (gap_is_switch) begin
        if (captures == plan.patterns * plan.intervals) begin
          final_shift[plan.entry] = edge_count;
        end else if (captures == plan.patterns * (plan.intervals - 1)) begin
          last_interval_shift[plan.entry] = edge_count;
          last_switch_gap[plan.entry] = gap;
        end
        if (captures > plan.patterns && captures < plan.patterns * plan.intervals) begin
          steady_total[DOMAIN]++;
          steady_gap_sum[DOMAIN] += gap;
        end
        switch_total[DOMAIN]++;
        if (gap > switch_gap_max[DOMAIN]) switch_gap_max[DOMAIN] = gap;
        if (gap < switch_gap_min[DOMAIN]) switch_gap_min[DOMAIN] = gap;
      end else begin
        ordinary_total[DOMAIN]++;
        if (gap > ordinary_gap_max[DOMAIN]) ordinary_gap_max[DOMAIN] = gap;
        if (gap < ordinary_gap_min[DOMAIN]) ordinary_gap_min[DOMAIN] = gap;
      end
      gap_pending = 1'b0;
    end

    shifts++;
    previous_shift = edge_count;
    last_shift[plan.entry] = edge_count;
    if (shifts > chain_length[DOMAIN]) begin
      bench_error($sformatf("domain %0d entry %0d: %0d shifts without a capture", DOMAIN, plan.entry, shifts));
    end
    if (shifts == chain_length[DOMAIN]) begin
      if (captures == plan.patterns * plan.intervals) begin
        close_edge[plan.entry][plan.intervals - 1] = edge_count;
        closed_windows[plan.entry]++;
        entry_finished[plan.entry] = 1'b1;
        active = 1'b0;
        if (verbose) $display("edge %0d: domain %0d finishes entry %0d", edge_count, DOMAIN, plan.entry);
      end else if (captures > 0 && captures % plan.patterns == 0) begin
        close_edge[plan.entry][captures / plan.patterns - 1] = edge_count;
        closed_windows[plan.entry]++;
      end
    end
    pattern_shifts[DOMAIN] = shifts;
  endtask

  task automatic note_capture();
    if (!active) begin
      if (!stray) begin
        bench_error($sformatf("domain %0d captures with no test running", DOMAIN));
      end
      stray = 1'b1;
      return;
    end
    if (shifts != chain_length[DOMAIN]) begin
      bench_error($sformatf("domain %0d entry %0d: capture after %0d shifts", DOMAIN, plan.entry, shifts));
    end
    if (captures >= plan.patterns * plan.intervals) begin
      bench_error($sformatf("domain %0d entry %0d: more than %0d captures", DOMAIN, plan.entry, captures));
    end
    captures++;
    captures_seen[plan.entry] = captures;
    shifts = 0;
    pattern_shifts[DOMAIN] = 0;
    entry_captures[DOMAIN] = captures;
    gap_pending = 1'b1;
    gap_is_switch = (captures % plan.patterns == 0);
  endtask

  task automatic capture_now();
    bit counted;
    counted = armed && rst_n && active;
    capture_chains(counted);
    capture_total[DOMAIN]++;
    if (armed && rst_n) begin
      note_capture();
    end
  endtask

  always @(posedge clk) begin
    logic shift_now;
    logic request_now;
    logic ack_now;
    bit checking;
    longint elapsed;

    shift_now = scan_en;
    request_now = capture_req;
    ack_now = capture_ack;
    checking = armed && rst_n;

    // a reset ends the test and starts the acknowledge wait
    if (abandon[DOMAIN] || (armed && !rst_n)) begin
      active = 1'b0;
      gap_pending = 1'b0;
      abandon[DOMAIN] = 1'b0;
    end
    if (armed && !rst_n) begin
      quiet_required[DOMAIN] = 1'b1;
    end

    // port rules
    if (checking && port_checks[DOMAIN]) begin
      if (shift_now && request_now) begin
        bench_error($sformatf("domain %0d: scan enable and capture request high together", DOMAIN));
      end
      if (shift_now && ack_low_run < 3) begin
        bench_error($sformatf("domain %0d: shift before the acknowledge was seen low", DOMAIN));
      end
      if (request_now && !request_seen && ack_low_run < 3) begin
        bench_error($sformatf("domain %0d: request raised before the acknowledge was seen low", DOMAIN));
      end
      if ((shift_now || request_now) && quiet_required[DOMAIN]) begin
        if (ack_low_run < 256) begin
          bench_error($sformatf("domain %0d: active after %0d cycles of acknowledge low, 256 needed (reset ended at edge %0d, acknowledge last high at %0d)",
                                DOMAIN, ack_low_run, reset_end_edge, ack_high_edge));
        end
        quiet_required[DOMAIN] = 1'b0;
      end
    end

    if (shift_now) begin
      shift_chains();
      last_shift_edge[DOMAIN] = edge_count;
      shift_total[DOMAIN]++;
      if (checking) begin
        note_shift();
      end
    end
    shifting[DOMAIN] = shift_now;

    // clock controller: a and b count the edges at which the request is seen
    if (armed) begin
      if (phase == IDLE && request_now && !ack_now) begin
        request_edge = edge_count;
        request_rise_edge[DOMAIN] = edge_count;
        phase_count = 0;
        phase = WAIT_RISE;
      end
      if (phase == ACKED && !request_now) begin
        phase_count = 0;
        phase = WAIT_FALL;
      end
      case (phase)
        WAIT_RISE: begin
          phase_count++;
          if (!request_now) begin
            withdrawn_total[DOMAIN]++;
            if (!withdraw_allowed[DOMAIN]) begin
              bench_error($sformatf("domain %0d: request withdrawn before its acknowledge", DOMAIN));
            end
            phase = WITHDRAWN;
          end else if (ack_mode[DOMAIN] != ACK_NEVER && phase_count >= rise_delay[DOMAIN]) begin
            capture_now();
            ack_target = 1'b1;
            if (ack_mode[DOMAIN] == ACK_STUCK_AFTER) begin
              stuck_after[DOMAIN]--;
              if (stuck_after[DOMAIN] <= 0) begin
                ack_mode[DOMAIN] = ACK_STUCK_HIGH;
              end
            end
            phase = ACKED;
          end
        end
        WAIT_FALL: begin
          phase_count++;
          if (phase_count >= fall_delay[DOMAIN]) begin
            ack_target = 1'b0;
            phase = IDLE;
          end
        end
        WITHDRAWN: begin
          elapsed = edge_count - request_edge;
          if (late_fall[DOMAIN] < 0 || elapsed >= late_fall[DOMAIN]) begin
            ack_target = 1'b0;
            phase = IDLE;
          end else if (late_rise[DOMAIN] >= 0 && elapsed >= late_rise[DOMAIN]) begin
            ack_target = 1'b1;
          end
        end
        default: begin
        end
      endcase
    end

    if (ack_now) begin
      ack_high_edge = edge_count;
    end
    if (rst_n && !ack_now) begin
      ack_low_run++;
    end else begin
      ack_low_run = 0;
    end
    request_seen = request_now;
    chan_in <= flops[place(chain_length[DOMAIN] - 1)];
  end

endmodule
