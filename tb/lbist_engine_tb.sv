`timescale 1ns / 1ps

module lbist_engine_tb;

  localparam int RECORD_WORDS = 20;
  localparam int MAX_INTERVALS = 48;
  localparam int MAX_FAULTS = 8;
  localparam int MAX_LENGTH = 4096;
  localparam int SETTINGS_WORDS = 5 + 3 * MAX_FAULTS + MAX_INTERVALS;
  localparam int FAIL_WORDS = 5 + 3 * MAX_FAULTS;
  localparam int MEMORY_WORDS = MAX_INTERVALS * RECORD_WORDS;
  localparam longint NEVER = -1;
  localparam int RESET_CYCLES = 8;
  localparam int ACK_WAIT = 256;
  localparam int ERROR_LIMIT = 20;
  localparam int SWITCH_IDLE_LIMIT = 4;
  localparam int HALT_SHIFT_LIMIT = 3;
  localparam int LOAD_LATENCY = 4;
  localparam int HANDSHAKE_IDLE = 11;
  localparam int SHORTEST_INTERVAL = RECORD_WORDS - SWITCH_IDLE_LIMIT;
  localparam int START_TO_SHIFT = 14;
  localparam int WORD_TO_SHIFT = 4;
  localparam int RECORD_SLOTS = 2;
  localparam string VECTORS = "tb/vectors/engine/";

  real   period_ns = 8.695;
  string test = "workload";
  int    watchdog_cycles = 400000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  // engine ports
  logic [511:0] chan_out;
  logic [511:0] chan_in;
  logic         dom_scan_en;
  logic         dom_capture_req;
  logic         dom_capture_ack;
  logic         load_request;
  logic         load_valid;
  logic [4:0]   load_index;
  logic [63:0]  load_data;
  logic         ctl_start = 1'b0;
  logic         ctl_halt = 1'b0;
  logic         ctl_abort = 1'b0;
  logic [11:0]  ctl_chain_length = '0;
  logic [15:0]  ctl_patterns = '0;
  logic [5:0]   ctl_intervals = '0;
  logic         ctl_busy;
  logic         res_valid;
  logic [5:0]   res_interval;
  logic [7:0]   res_fail;
  logic         res_done;
  logic         dft_scan_en = 1'b0;
  logic [3:0]   dft_scan_in = '0;
  logic [3:0]   dft_scan_out;

  // domain side of the retiming station
  logic [511:0] domain_chan_out;
  logic [511:0] domain_chan_in;
  logic         domain_scan_en;
  logic         domain_capture_req;
  logic         domain_capture_ack;
  logic         domain_capture;
  logic         domain_counting;
  logic         capture_counts;
  logic         engine_counting;
  logic         judging;

  // entry under test
  logic [63:0] records [MEMORY_WORDS];
  logic [31:0] settings [SETTINGS_WORDS];
  string       scenario = "";
  int          domain_number = 0;
  int          chain_length = 1;
  int          patterns = 1;
  int          intervals = 1;
  int          scenario_intervals = 1;
  int          first_word = 0;
  int          word_limit = 0;
  int          fault_count = 0;
  int          fault_capture [MAX_FAULTS];
  int          fault_chain [MAX_FAULTS];
  int          fault_flop [MAX_FAULTS];
  logic [7:0]  expected_fail [MAX_INTERVALS];
  bit          test_active = 1'b0;
  int          test_number = 0;
  longint      start_edge = NEVER;

  // stand-in settings
  int  high_delay_min = 1;
  int  high_delay_max = 1;
  int  low_delay_min = 1;
  int  low_delay_max = 1;
  bit  random_phase = 1'b0;
  logic ack_hold = 1'b0;
  logic withdraw_allowed = 1'b0;
  int  latency_min = LOAD_LATENCY;
  int  latency_max = LOAD_LATENCY;
  bit  stray_words = 1'b0;

  // helper results
  int          controller_accepted;
  int          controller_capture;
  int          entry_first_request = 0;
  int          controller_handshakes;
  int          controller_errors;
  int          domain_captures;
  int          domain_errors;
  int          loader_requests;
  logic        loader_answered;
  int          loader_answered_word;
  int          loader_errors;
  int          reference_shifts;
  int          reference_windows;
  logic [7:0]  reference_fail [MAX_INTERVALS];
  int          reference_errors;

  // checker state
  int     errors = 0;
  longint cycle = 0;
  logic   request_seen = 1'b0;
  logic   domain_request_seen = 1'b0;
  int     ack_low_run = 0;
  int     results_seen = 0;
  int     done_number = 0;
  longint done_edge = NEVER;
  longint reset_from = NEVER;
  longint reset_until = NEVER;
  longint halt_from = NEVER;
  longint halt_until = NEVER;
  longint abort_from = NEVER;
  longint abort_until = NEVER;
  int     wait_number = 0;
  int     wait_checked = 0;
  longint wait_check_from = NEVER;
  longint wait_zero_edge = NEVER;
  int     wait_run = 0;
  longint halt_last_shift = NEVER;
  int     load_requests_total = 0;
  int     engine_requests = 0;
  int     domain_requests = 0;
  int     engine_shifts = 0;
  longint first_shift_edge = NEVER;
  longint last_shift_edge = NEVER;
  longint first_request_edge = NEVER;
  longint first_resume_edge = NEVER;
  int     pattern_gap_min = 0;
  int     pattern_gap_max = 0;
  int     interval_gap_min = 0;
  int     interval_gap_max = 0;
  int     final_gap = 0;
  int     inner_gaps = 0;
  int     inner_gap_max = 0;
  logic [5:0]   held_interval = '0;
  logic [7:0]   held_fail = '0;
  logic         held_done = 1'b0;
  logic [511:0] chan_out_seen = '0;
  logic         scan_en_seen = 1'b0;
  logic         busy_seen = 1'b0;
  logic         seed_change_seen = 1'b0;
  longint       record_end_edge [MAX_INTERVALS] = '{default: NEVER};
  int           word_shift_margin = 1 << 30;
  int           seeded_intervals = 0;

  // figures
  int halt_shift_max = 0;

  lbist_engine dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .chan_out         (chan_out),
    .chan_in          (chan_in),
    .dom_scan_en      (dom_scan_en),
    .dom_capture_req  (dom_capture_req),
    .dom_capture_ack  (dom_capture_ack),
    .load_request     (load_request),
    .load_valid       (load_valid),
    .load_index       (load_index),
    .load_data        (load_data),
    .ctl_start        (ctl_start),
    .ctl_halt         (ctl_halt),
    .ctl_abort        (ctl_abort),
    .ctl_chain_length (ctl_chain_length),
    .ctl_patterns     (ctl_patterns),
    .ctl_intervals    (ctl_intervals),
    .ctl_busy         (ctl_busy),
    .res_valid        (res_valid),
    .res_interval     (res_interval),
    .res_fail         (res_fail),
    .res_done         (res_done),
    .dft_scan_en      (dft_scan_en),
    .dft_scan_in      (dft_scan_in),
    .dft_scan_out     (dft_scan_out)
  );

  engine_tb_station u_station (
    .clk                (clk),
    .rst_n              (rst_n),
    .engine_chan_out    (chan_out),
    .engine_scan_en     (dom_scan_en),
    .engine_capture_req (dom_capture_req),
    .engine_chan_in     (chan_in),
    .engine_capture_ack (dom_capture_ack),
    .domain_chan_out    (domain_chan_out),
    .domain_scan_en     (domain_scan_en),
    .domain_capture_req (domain_capture_req),
    .domain_chan_in     (domain_chan_in),
    .domain_capture_ack (domain_capture_ack)
  );

  engine_tb_clock_controller u_controller (
    .clk              (clk),
    .request          (domain_capture_req),
    .hold             (ack_hold),
    .withdraw_allowed (withdraw_allowed),
    .judging          (judging),
    .high_delay_min   (high_delay_min),
    .high_delay_max   (high_delay_max),
    .low_delay_min    (low_delay_min),
    .low_delay_max    (low_delay_max),
    .random_phase     (random_phase),
    .period_ns        (period_ns),
    .capture          (domain_capture),
    .ack              (domain_capture_ack),
    .accepted         (controller_accepted),
    .capture_number   (controller_capture),
    .handshakes       (controller_handshakes),
    .errors           (controller_errors)
  );

  engine_tb_domain #(
    .MAX_LENGTH (MAX_LENGTH),
    .MAX_FAULTS (MAX_FAULTS)
  ) u_domain (
    .clk           (clk),
    .scan_en       (domain_scan_en),
    .chan_out      (domain_chan_out),
    .chan_in       (domain_chan_in),
    .capture       (domain_capture),
    .capture_counts(capture_counts),
    .capture_req   (domain_capture_req),
    .capture_ack   (domain_capture_ack),
    .judging       (judging),
    .chain_length  (chain_length),
    .domain_number (domain_number),
    .test_start    (ctl_start),
    .fault_count   (fault_count),
    .fault_capture (fault_capture),
    .fault_chain   (fault_chain),
    .fault_flop    (fault_flop),
    .captures      (domain_captures),
    .errors        (domain_errors)
  );

  engine_tb_loader #(
    .MEMORY_WORDS (MEMORY_WORDS)
  ) u_loader (
    .clk          (clk),
    .rst_n        (rst_n),
    .load_request (load_request),
    .load_valid   (load_valid),
    .load_index   (load_index),
    .load_data    (load_data),
    .records      (records),
    .test_start   (ctl_start),
    .first_word   (first_word),
    .word_limit   (word_limit),
    .latency_min  (latency_min),
    .latency_max  (latency_max),
    .stray_words  (stray_words),
    .engine_idle  (!test_active && !ctl_busy),
    .requests     (loader_requests),
    .answered     (loader_answered),
    .answered_word(loader_answered_word),
    .errors       (loader_errors)
  );

  engine_tb_reference #(
    .MEMORY_WORDS  (MEMORY_WORDS),
    .MAX_INTERVALS (MAX_INTERVALS)
  ) u_reference (
    .clk            (clk),
    .active         (domain_counting),
    .test_start     (ctl_start),
    .scan_en        (domain_scan_en),
    .chan_out       (domain_chan_out),
    .chan_in        (domain_chan_in),
    .capture        (capture_counts),
    .records        (records),
    .first_word     (first_word),
    .chain_length   (chain_length),
    .patterns       (patterns),
    .intervals      (intervals),
    .shifts         (reference_shifts),
    .windows_closed (reference_windows),
    .window_fail    (reference_fail),
    .errors         (reference_errors)
  );

  // nothing is judged before the power-up reset has acted
  assign judging = cycle >= 2;

  // Shifts and captures still in flight from an entry that was aborted or
  // reset belong to no entry: the domain sees the new entry's first shift no
  // earlier than three edges after its start is sampled.
  assign domain_counting = test_active && start_edge != NEVER && cycle >= start_edge + 3;
  assign engine_counting = test_active && start_edge != NEVER && cycle >= start_edge + 2;
  assign capture_counts = domain_capture && domain_counting && controller_capture > entry_first_request;

  // clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  function automatic int total_errors();
    return errors + controller_errors + domain_errors + loader_errors + reference_errors;
  endfunction

  function automatic void fail(string message);
    $display("ERROR %0t, cycle %0d: %s", $realtime, cycle, message);
    errors = errors + 1;
  endfunction

  task automatic finish_bench();
    int count = total_errors();
    $display("cycles %0d, tests %0d, errors %0d", cycle, test_number, count);
    if (word_shift_margin < 1 << 30) begin
      $display("fewest edges from a record's last word to a shift that unloads into its window: %0d", word_shift_margin);
    end
    if (count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s", count, test);
    end
    $finish;
  endtask

  // edges opened + open_delay to closed + close_delay, still open while closed is NEVER
  function automatic bit in_window(longint opened, int open_delay, longint closed, int close_delay);
    return opened != NEVER && cycle >= opened + longint'(open_delay)
           && (closed == NEVER || cycle <= closed + longint'(close_delay));
  endfunction

  // Edge numbers: an input driven at the falling edge while cycle reads n is
  // sampled by the engine's input register at edge n.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    request_seen <= dom_capture_req;
    domain_request_seen <= domain_capture_req;
    load_requests_total <= load_requests_total + int'(load_request);

    if (cycle == wait_zero_edge) begin
      ack_low_run <= 0;
    end else begin
      ack_low_run <= dom_capture_ack ? 0 : ack_low_run + 1;
    end

    if (judging && dom_scan_en && dom_capture_req) begin
      fail("scan enable and capture request are high together");
    end

    // reset: outputs low from the second edge after the port falls
    if (in_window(reset_from, 2, reset_until, 1)) begin
      if (dom_scan_en || dom_capture_req || ctl_busy || res_valid || load_request) begin
        fail($sformatf("output active in reset: scan_en %b request %b busy %b result %b load %b",
                       dom_scan_en, dom_capture_req, ctl_busy, res_valid, load_request));
      end
    end

    // abort: everything low from the second edge after the pulse is sampled
    if (in_window(abort_from, 2, abort_until, 1)) begin
      if (ctl_busy || res_valid) begin
        fail($sformatf("after an abort: busy %b result %b", ctl_busy, res_valid));
      end
    end

    // halt: no new shift or request from the second edge after the halt is sampled
    if (in_window(halt_from, 2, halt_until, 1)) begin
      if (dom_scan_en) begin
        fail("shift while halted");
      end
      if (dom_capture_req && !request_seen) begin
        fail("capture request raised while halted");
      end
    end
    if (domain_scan_en && in_window(halt_from, 0, halt_until, 2)) begin
      halt_last_shift <= cycle;
    end

    // acknowledge wait after a reset or an abort
    if (wait_checked != wait_number && wait_check_from != NEVER && cycle >= wait_check_from
        && (dom_scan_en || dom_capture_req)) begin
      if (ack_low_run < ACK_WAIT) begin
        fail($sformatf("scan enable or request after only %0d cycles of acknowledge low", ack_low_run));
      end
      // a start held by the wait shifts at most START_TO_SHIFT cycles after it ends
      if (start_edge != NEVER && start_edge >= wait_zero_edge && start_edge <= wait_zero_edge + 2
          && !in_window(halt_from, 0, halt_until, 0) && halt_until < wait_zero_edge
          && latency_max == LOAD_LATENCY && ack_low_run > ACK_WAIT + START_TO_SHIFT + 2) begin
        fail($sformatf("the first shift after the acknowledge wait came after %0d cycles of acknowledge low",
                       ack_low_run));
      end
      wait_run <= ack_low_run;
      wait_checked <= wait_number;
    end

    if (domain_capture_req && !domain_request_seen) begin
      domain_requests <= domain_requests + 1;
    end
    if (start_edge != NEVER && cycle == start_edge + 3) begin
      entry_first_request <= controller_accepted;
    end

    // shift and gap bookkeeping at the engine's port
    if (ctl_start) begin
      engine_shifts <= 0;
      engine_requests <= 0;
      first_shift_edge <= NEVER;
      last_shift_edge <= NEVER;
      first_request_edge <= NEVER;
      first_resume_edge <= NEVER;
      pattern_gap_min <= 1 << 30;
      pattern_gap_max <= 0;
      interval_gap_min <= 1 << 30;
      interval_gap_max <= 0;
      final_gap <= 0;
      inner_gaps <= 0;
      inner_gap_max <= 0;
    end else if (engine_counting) begin
      if (dom_capture_req && !request_seen) begin
        engine_requests <= engine_requests + 1;
        if (engine_requests == 0) begin
          first_request_edge <= cycle;
        end
      end
      if (dom_scan_en) begin
        engine_shifts <= engine_shifts + 1;
        last_shift_edge <= cycle;
        if (engine_shifts == 0) begin
          first_shift_edge <= cycle;
        end
        if (engine_shifts == chain_length) begin
          first_resume_edge <= cycle;
        end
        if (engine_shifts > 0 && engine_shifts % chain_length == 0) begin
          int gap;
          int boundary;
          gap = int'(cycle - last_shift_edge) - 1;
          boundary = engine_shifts / chain_length;
          if (boundary == intervals * patterns) begin
            final_gap <= gap;
          end else if (boundary % patterns == 0) begin
            if (gap > interval_gap_max) begin
              interval_gap_max <= gap;
            end
            if (gap < interval_gap_min) begin
              interval_gap_min <= gap;
            end
          end else begin
            if (gap > pattern_gap_max) begin
              pattern_gap_max <= gap;
            end
            if (gap < pattern_gap_min) begin
              pattern_gap_min <= gap;
            end
          end
        end else if (engine_shifts > 0 && cycle - last_shift_edge > 1) begin
          inner_gaps <= inner_gaps + 1;
          if (int'(cycle - last_shift_edge) - 1 > inner_gap_max) begin
            inner_gap_max <= int'(cycle - last_shift_edge) - 1;
          end
        end
      end
    end

    // results; one already on its way when an abort or reset is sampled is not judged
    if (ctl_start) begin
      results_seen <= 0;
    end else if (res_valid && judging && !in_window(abort_from, 0, abort_from, 1)
                 && !in_window(reset_from, 0, reset_from, 1)) begin
      if (!test_active || done_number == test_number || results_seen >= intervals) begin
        fail($sformatf("result for interval %0d with no result due", res_interval));
      end else begin
        int i;
        i = results_seen;
        if (int'(res_interval) != i) begin
          fail($sformatf("result for interval %0d where interval %0d is due", res_interval, i));
        end
        if (res_fail !== expected_fail[i]) begin
          fail($sformatf("interval %0d: fail bits %b, the model expects %b", i, res_fail, expected_fail[i]));
        end
        if (reference_windows <= i) begin
          fail($sformatf("interval %0d reported before its window closed at the domain", i));
        end else if (reference_fail[i] !== expected_fail[i]) begin
          fail($sformatf("interval %0d: the bench's own signatures give %b, the model expects %b",
                         i, reference_fail[i], expected_fail[i]));
        end
        if (res_done !== (i == intervals - 1)) begin
          fail($sformatf("interval %0d of %0d: done flag %b", i, intervals, res_done));
        end
        results_seen <= results_seen + 1;
        if (i == intervals - 1) begin
          done_number <= test_number;
          done_edge <= cycle;
        end
      end
    end

    // Between results the result outputs hold the last result's values, and
    // they are zero from the reset's effect on.
    if (in_window(reset_from, 2, reset_until, 1)) begin
      held_interval <= '0;
      held_fail <= '0;
      held_done <= 1'b0;
      if (res_interval !== '0 || res_fail !== '0 || res_done !== 1'b0) begin
        fail($sformatf("result outputs in reset: interval %0d fail %b done %b", res_interval, res_fail, res_done));
      end
    end else if (res_valid) begin
      held_interval <= res_interval;
      held_fail <= res_fail;
      held_done <= res_done;
    end else if (judging && (res_interval !== held_interval || res_fail !== held_fail || res_done !== held_done)) begin
      fail($sformatf("result outputs changed between results: interval %0d fail %b done %b, the last result gave %0d %b %b",
                     res_interval, res_fail, res_done, held_interval, held_fail, held_done));
    end

    // chan_out holds while dom_scan_en is low. The engine drives the generator
    // state, so it also changes in the first cycle after a shift and once at
    // each interval start of a running entry, when the seeds are loaded. What a
    // shift or load decided before a reset reached the engine's logic still
    // shows up to three edges after the port falls.
    if (judging && !dom_scan_en && chan_out !== chan_out_seen && !scan_en_seen
        && !in_window(reset_from, 0, reset_from, 3)) begin
      if (busy_seen && !seed_change_seen && at_interval_start()) begin
        seed_change_seen <= 1'b1;
        seeded_intervals <= engine_shifts / (patterns * chain_length) + 1;
      end else begin
        fail($sformatf("chan_out changed while dom_scan_en was low (busy %b, %0d shifts of the entry)",
                       busy_seen, engine_shifts));
      end
    end
    if (dom_scan_en || ctl_start) begin
      seed_change_seen <= 1'b0;
    end
    if (ctl_start) begin
      seeded_intervals <= 0;
    end
    chan_out_seen <= chan_out;
    scan_en_seen <= dom_scan_en;
    busy_seen <= ctl_busy;

    // edge at which the engine samples each record's last word
    if (ctl_start) begin
      for (int r = 0; r < MAX_INTERVALS; r++) begin
        record_end_edge[r] <= NEVER;
      end
    end else if (loader_answered && loader_answered_word % RECORD_WORDS == RECORD_WORDS - 1
                 && loader_answered_word / RECORD_WORDS < MAX_INTERVALS) begin
      record_end_edge[loader_answered_word / RECORD_WORDS] <= cycle;
    end

    // A shift whose unload belongs to a window waits for the window's last mask
    // and signature word. Sampled at edge n, the word is in its field at n+1,
    // the ready flag at n+2 and the scan enable register at n+3, which the
    // bench sees at n+4.
    if (engine_counting && dom_scan_en && engine_shifts >= chain_length) begin
      int window;
      window = (engine_shifts / chain_length - 1) / patterns;
      if (window < intervals) begin
        if (record_end_edge[window] == NEVER) begin
          fail($sformatf("shift %0d unloads into window %0d before its record's last word came", engine_shifts, window));
        end else begin
          if (cycle - record_end_edge[window] < longint'(WORD_TO_SHIFT)) begin
            fail($sformatf("shift %0d unloads into window %0d %0d edges after its record's last word, the engine needs %0d",
                           engine_shifts, window, cycle - record_end_edge[window], WORD_TO_SHIFT));
          end
          if (cycle - record_end_edge[window] < longint'(word_shift_margin)) begin
            word_shift_margin <= int'(cycle - record_end_edge[window]);
          end
        end
      end
    end

    // Record k's seed fields hold interval k - 2's seeds until the PRPGs take
    // them, which chan_out shows at once, or at the latest the interval's first
    // shift. The engine asks for the word only after record k - 1's mask
    // words, so its seed fields are never found occupied.
    if (engine_counting && load_request && loader_requests % RECORD_WORDS == 0
        && loader_requests >= RECORD_SLOTS * RECORD_WORDS) begin
      int held;
      held = loader_requests / RECORD_WORDS - RECORD_SLOTS;
      if (seeded_intervals <= held && engine_shifts <= held * patterns * chain_length) begin
        fail($sformatf("the engine asked for record %0d's seeds before interval %0d, whose seeds fill their fields, took them",
                       loader_requests / RECORD_WORDS, held));
      end
    end

    // busy
    if (test_active && start_edge != NEVER && done_number != test_number && cycle >= start_edge + 3
        && !ctl_busy && !(res_valid && res_done)) begin
      fail("busy low before the entry's last result");
    end
    if (done_number == test_number && done_edge != NEVER && cycle >= done_edge + 2 && ctl_busy) begin
      fail("busy high after the last result");
    end

    if (total_errors() >= ERROR_LIMIT) begin
      $display("stopped after %0d errors", total_errors());
      finish_bench();
    end
  end

  // Settings carry meaning only with ctl_start, so they change at random
  // meanwhile. The main sequence drives them at the same falling edge and
  // wins in either order, because this block leaves them alone while
  // ctl_start is high.
  always @(negedge clk) begin
    if (!ctl_start) begin
      ctl_chain_length = 12'($urandom);
      ctl_patterns = 16'($urandom);
      ctl_intervals = 6'($urandom);
    end
  end

  // the entry's shifts so far end an interval that a later one follows, or none has started
  function automatic bit at_interval_start();
    int interval_shifts = patterns * chain_length;
    return engine_shifts % interval_shifts == 0 && engine_shifts < intervals * interval_shifts;
  endfunction

  task automatic tick(int count = 1);
    repeat (count) @(negedge clk);
  endtask

  task automatic load_scenario(string name);
    for (int i = 0; i < MEMORY_WORDS; i++) begin
      records[i] = '0;
    end
    $readmemh({VECTORS, name, "_records.hex"}, records);
    $readmemh({VECTORS, name, "_settings.hex"}, settings);
    scenario = name;
    domain_number = int'(settings[0]);
    chain_length = int'(settings[1]);
    patterns = int'(settings[2]);
    scenario_intervals = int'(settings[3]);
    if (chain_length < 1 || chain_length > MAX_LENGTH || patterns < 1 || scenario_intervals < 1
        || scenario_intervals > MAX_INTERVALS) begin
      fail($sformatf("scenario %s has no usable settings", name));
      finish_bench();
    end
  endtask

  function automatic int entry_cycles(int count);
    int handshake = high_delay_max + low_delay_max + 24;
    return 1500 + 8 * latency_max * RECORD_WORDS + count * patterns * (chain_length + handshake)
           + chain_length + count * 40;
  endfunction

  // Starts an entry of the loaded scenario; faults and their fail bits apply
  // to the scenario's whole entry only.
  task automatic start_entry(int first_record, int count, bit with_faults);
    first_word = first_record * RECORD_WORDS;
    intervals = count;
    word_limit = count * RECORD_WORDS;
    fault_count = with_faults ? int'(settings[4]) : 0;
    for (int k = 0; k < MAX_FAULTS; k++) begin
      fault_capture[k] = int'(settings[5 + 3 * k]);
      fault_chain[k] = int'(settings[6 + 3 * k]);
      fault_flop[k] = int'(settings[7 + 3 * k]);
    end
    for (int i = 0; i < MAX_INTERVALS; i++) begin
      expected_fail[i] = with_faults ? settings[FAIL_WORDS + i][7:0] : 8'h00;
    end
    if (first_record + count > scenario_intervals) begin
      fail($sformatf("scenario %s has %0d records", scenario, scenario_intervals));
    end

    ctl_start = 1'b1;
    ctl_chain_length = 12'(chain_length);
    ctl_patterns = 16'(patterns);
    ctl_intervals = 6'(count);
    test_number = test_number + 1;
    test_active = 1'b1;
    start_edge = cycle;
    if (abort_from != NEVER && abort_until == NEVER) begin
      abort_until = cycle;
    end
    tick();
    ctl_start = 1'b0;
  endtask

  task automatic wait_done(int limit);
    int waited = 0;
    while (done_number != test_number) begin
      tick();
      waited++;
      if (waited > limit) begin
        fail($sformatf("entry %0d of scenario %s did not finish in %0d cycles: %0d results, %0d shifts, %0d captures, %0d words",
                       test_number, scenario, limit, results_seen, reference_shifts, domain_captures, loader_requests));
        finish_bench();
      end
    end
    tick(2);
    if (reference_shifts != intervals * patterns * chain_length + chain_length) begin
      fail($sformatf("the domain shifted %0d times, the entry needs %0d", reference_shifts,
                     intervals * patterns * chain_length + chain_length));
    end
    if (domain_captures != intervals * patterns) begin
      fail($sformatf("the domain captured %0d times, the entry needs %0d", domain_captures, intervals * patterns));
    end
    if (loader_requests != intervals * RECORD_WORDS) begin
      fail($sformatf("the engine asked for %0d record words, the entry has %0d", loader_requests,
                     intervals * RECORD_WORDS));
    end
  endtask

  task automatic run_entry(string name, int first_record, int count, bit with_faults = 1'b0);
    bit waiting = wait_checked != wait_number;
    if (scenario != name) begin
      load_scenario(name);
    end
    start_entry(first_record, count, with_faults);
    wait_done(entry_cycles(count));
    if (!waiting && latency_max == LOAD_LATENCY
        && first_shift_edge - start_edge - 1 > longint'(START_TO_SHIFT)) begin
      fail($sformatf("the first shift came %0d cycles after the start", first_shift_edge - start_edge - 1));
    end
    $display("entry %0d: %s, records %0d to %0d, L %0d, P %0d: first shift after %0d cycles, %0d cycles in all",
             test_number, name, first_record, first_record + count - 1, chain_length, patterns,
             first_shift_edge - start_edge, done_edge - start_edge);
  endtask

  task automatic set_delays(int high_min, int high_max, int low_min, int low_max, bit random);
    high_delay_min = high_min;
    high_delay_max = high_max;
    low_delay_min = low_min;
    low_delay_max = low_max;
    random_phase = random;
  endtask

  // The engine registers rst_n, so its logic leaves reset one edge after the
  // port is sampled high. Callers start an entry one cycle after this returns,
  // which is the first cycle after the reset ends.
  task automatic reset_engine(int cycles, int hold_after = 0);
    rst_n = 1'b0;
    reset_from = cycle;
    reset_until = NEVER;
    test_active = 1'b0;
    wait_number = wait_number + 1;
    wait_check_from = cycle + 2;
    if (hold_after > 0) begin
      ack_hold = 1'b1;
    end
    tick(cycles);
    rst_n = 1'b1;
    reset_until = cycle;
    wait_zero_edge = cycle;
    if (hold_after > 0) begin
      fork
        begin
          tick(hold_after);
          ack_hold = 1'b0;
        end
      join_none
    end
  endtask

  task automatic abort_engine();
    ctl_abort = 1'b1;
    abort_from = cycle;
    abort_until = NEVER;
    test_active = 1'b0;
    wait_number = wait_number + 1;
    wait_check_from = cycle + 2;
    wait_zero_edge = cycle;
    tick();
    ctl_abort = 1'b0;
  endtask

  task automatic halt_engine(int cycles);
    ctl_halt = 1'b1;
    halt_from = cycle;
    halt_until = NEVER;
    tick(cycles);
    ctl_halt = 1'b0;
    halt_until = cycle;
  endtask

  task automatic wait_for(string what, int limit, ref int value, input int target);
    int waited = 0;
    while (value < target) begin
      tick();
      waited++;
      if (waited > limit) begin
        fail($sformatf("waited %0d cycles for %s", limit, what));
        finish_bench();
      end
    end
  endtask

  // Extra idle cycles of the record loads over a pattern boundary with the
  // same acknowledge delay. A late mask stalls the first pattern boundary or
  // a shift after an interval's start rather than the start itself, so every
  // boundary and every stall inside a pattern counts.
  function automatic int switch_idle(int base_gap);
    int idle = inner_gap_max;
    if (interval_gap_max - base_gap > idle) begin
      idle = interval_gap_max - base_gap;
    end
    if (pattern_gap_max - base_gap > idle) begin
      idle = pattern_gap_max - base_gap;
    end
    return idle;
  endfunction

  task automatic test_workload();
    set_delays(2, 2, 2, 2, 1'b0);
    run_entry("workload", 0, 8);
    $display("idle cycles: interval boundaries %0d to %0d, pattern boundaries %0d to %0d, before the final unload %0d, %0d stalls inside patterns of up to %0d",
             interval_gap_min, interval_gap_max, pattern_gap_min, pattern_gap_max, final_gap, inner_gaps, inner_gap_max);
    $display("FIGURE switch_idle_cycles %0d", switch_idle(pattern_gap_min));
    $display("FIGURE cycles %0d", done_edge - start_edge);
    if (pattern_gap_min != handshake_idle() || pattern_gap_max != handshake_idle()) begin
      fail($sformatf("pattern boundaries take %0d to %0d idle cycles, the handshake gives %0d",
                     pattern_gap_min, pattern_gap_max, handshake_idle()));
    end
    if (switch_idle(pattern_gap_min) > SWITCH_IDLE_LIMIT) begin
      fail($sformatf("an interval switch took %0d idle cycles more than a pattern boundary",
                     switch_idle(pattern_gap_min)));
    end

    set_delays(0, 12, 0, 12, 1'b1);
    run_entry("workload", 0, 8);
  endtask

  task automatic test_windows();
    set_delays(1, 3, 1, 3, 1'b1);
    run_entry("p1_l8", 0, 1);
    run_entry("p3_l8", 0, 1);
    run_entry("p1_l8", 0, 12);
    run_entry("p3_l8", 5, 3);
    run_entry("p1_l8", 9, 3);
    run_entry("many_patterns", 0, 1);
    run_entry("long_chain", 0, 1);
  endtask

  task automatic test_faults();
    set_delays(1, 3, 1, 3, 1'b1);
    load_scenario("faults");
    run_entry("faults", 0, scenario_intervals, 1'b1);
    set_delays(0, 0, 0, 0, 1'b0);
    run_entry("faults", 0, scenario_intervals, 1'b1);

    // the last result failed, and a reset clears the result outputs
    reset_engine(RESET_CYCLES);
    tick(20);
  endtask

  task automatic check_halt_latency();
    int latency = 0;
    if (halt_last_shift != NEVER && halt_last_shift >= halt_from) begin
      latency = int'(halt_last_shift - (halt_from - 1));
    end
    if (latency > HALT_SHIFT_LIMIT) begin
      fail($sformatf("the domain shifted %0d edges after the halt port was set", latency));
    end
    if (latency > halt_shift_max) begin
      halt_shift_max = latency;
    end
  endtask

  task automatic test_halt();
    int words_before;
    set_delays(1, 4, 1, 4, 1'b1);
    load_scenario("p3_l8");

    // during shifting
    start_entry(0, 4, 1'b0);
    wait_for("shifts", 2000, engine_shifts, patterns * chain_length + 3);
    halt_engine(30);
    check_halt_latency();
    wait_done(entry_cycles(4));

    // in the final unload
    start_entry(0, 2, 1'b0);
    wait_for("shifts", 2000, engine_shifts, 2 * patterns * chain_length + 2);
    halt_engine(20);
    check_halt_latency();
    wait_done(entry_cycles(2));

    // during a capture handshake, acknowledge high
    start_entry(0, 4, 1'b0);
    begin
      int target = controller_handshakes + 2;
      wait_for("acknowledge", 2000, controller_handshakes, target);
    end
    halt_engine(60);
    if (dom_capture_req || domain_capture_ack) begin
      fail("a capture handshake did not complete while halted");
    end
    wait_done(entry_cycles(4));

    // at an interval switch
    start_entry(0, 4, 1'b0);
    wait_for("request", 2000, engine_requests, patterns);
    halt_engine(60);
    if (dom_capture_req || domain_capture_ack) begin
      fail("the last capture of an interval did not complete while halted");
    end
    wait_done(entry_cycles(4));

    // during the record loads of a start
    words_before = load_requests_total;
    ctl_halt = 1'b1;
    halt_from = cycle;
    halt_until = NEVER;
    start_entry(0, 4, 1'b0);
    tick(150);
    ctl_halt = 1'b0;
    halt_until = cycle;
    if (load_requests_total - words_before < RECORD_WORDS) begin
      fail($sformatf("only %0d record words loaded while halted", load_requests_total - words_before));
    end
    wait_done(entry_cycles(4));

    // across a whole entry with short pulses
    start_entry(3, 5, 1'b0);
    for (int pulse = 0; pulse < 12; pulse++) begin
      tick(7 + pulse * 5);
      halt_engine(1 + pulse % 4);
      check_halt_latency();
    end
    wait_done(entry_cycles(5));

    $display("FIGURE halt_last_shift_cycles %0d", halt_shift_max);
  endtask

  task automatic test_abort();
    set_delays(1, 3, 1, 3, 1'b1);
    withdraw_allowed = 1'b1;
    load_scenario("p3_l8");

    // mid-shift, restarted at once
    start_entry(0, 3, 1'b0);
    wait_for("shifts", 2000, engine_shifts, patterns * chain_length + 4);
    abort_engine();
    start_entry(2, 3, 1'b0);
    wait_done(entry_cycles(3) + 600);

    // mid-handshake with an acknowledge that comes late
    start_entry(0, 3, 1'b0);
    wait_for("shifts", 2000, engine_shifts, chain_length - 1);
    set_delays(190, 190, 40, 40, 1'b1);
    begin
      int target = domain_requests + 1;
      wait_for("request", 2000, domain_requests, target);
    end
    set_delays(1, 3, 1, 3, 1'b1);
    tick(20);
    abort_engine();
    tick();
    start_entry(0, 3, 1'b0);
    wait_done(entry_cycles(3) + 800);
    $display("after an abort and a late acknowledge the engine resumed with %0d cycles of acknowledge low", wait_run);

    // acknowledge high, restarted later
    start_entry(1, 3, 1'b0);
    begin
      int target = controller_handshakes + 2;
      wait_for("acknowledge", 2000, controller_handshakes, target);
    end
    abort_engine();
    tick(10);
    start_entry(1, 3, 1'b0);
    wait_done(entry_cycles(3) + 600);

    // while the first record loads
    start_entry(4, 2, 1'b0);
    tick(2);
    abort_engine();
    start_entry(4, 2, 1'b0);
    wait_done(entry_cycles(2) + 600);

    // in the final unload, before the last result
    start_entry(0, 1, 1'b0);
    wait_for("shifts", 2000, engine_shifts, patterns * chain_length + chain_length - 2);
    abort_engine();
    tick(300);
    start_entry(0, 1, 1'b0);
    wait_done(entry_cycles(1) + 600);

    // in each cycle around the first seed load and around the switch to interval 1
    for (int offset = 0; offset < 18; offset++) begin
      tick(ACK_WAIT + 40);
      start_entry(0, 3, 1'b0);
      tick(offset);
      abort_engine();
    end
    for (int offset = 0; offset < 24; offset++) begin
      tick(ACK_WAIT + 40);
      start_entry(0, 3, 1'b0);
      wait_for("shifts", 2000, engine_shifts, patterns * chain_length);
      tick(offset);
      abort_engine();
    end
    tick(ACK_WAIT + 40);

    // while halted, with the halt held past the acknowledge wait
    start_entry(2, 2, 1'b0);
    wait_for("shifts", 2000, engine_shifts, 5);
    ctl_halt = 1'b1;
    halt_from = cycle;
    halt_until = NEVER;
    tick(6);
    abort_engine();
    start_entry(2, 2, 1'b0);
    tick(400);
    ctl_halt = 1'b0;
    halt_until = cycle;
    wait_done(entry_cycles(2) + 600);
    withdraw_allowed = 1'b0;
  endtask

  // reset in the given cycle after the engine raises its first capture request
  task automatic reset_in_handshake(int offset);
    start_entry(0, 2, 1'b0);
    wait_for("request", 2000, engine_requests, 1);
    tick(offset);
    reset_engine(RESET_CYCLES, 16);
    tick();
    start_entry(0, 2, 1'b0);
    wait_done(entry_cycles(2) + 600);
  endtask

  task automatic test_resets();
    int span;
    set_delays(2, 2, 4, 4, 1'b1);
    withdraw_allowed = 1'b1;
    load_scenario("p2_l4");

    // alone, after an entry, then a start in the first cycle after it
    run_entry("p2_l4", 0, 2);
    span = int'(first_resume_edge - first_request_edge);
    reset_engine(RESET_CYCLES);
    tick();
    start_entry(0, 2, 1'b0);
    wait_done(entry_cycles(2) + 600);
    $display("after a reset the engine resumed with %0d cycles of acknowledge low", wait_run);

    // mid-shift
    start_entry(0, 2, 1'b0);
    wait_for("shifts", 2000, engine_shifts, patterns * chain_length + 2);
    reset_engine(RESET_CYCLES);
    tick();
    start_entry(0, 2, 1'b0);
    wait_done(entry_cycles(2) + 600);

    // while the first record loads
    start_entry(0, 2, 1'b0);
    tick(3);
    reset_engine(RESET_CYCLES);
    tick();
    start_entry(0, 2, 1'b0);
    wait_done(entry_cycles(2) + 600);

    // while halted
    start_entry(0, 2, 1'b0);
    wait_for("shifts", 2000, engine_shifts, 3);
    ctl_halt = 1'b1;
    halt_from = cycle;
    halt_until = NEVER;
    tick(4);
    reset_engine(RESET_CYCLES);
    tick();
    start_entry(0, 2, 1'b0);
    tick(300);
    ctl_halt = 1'b0;
    halt_until = cycle;
    wait_done(entry_cycles(2) + 600);

    // twice, the second during the acknowledge wait of the first
    reset_engine(RESET_CYCLES);
    tick(100);
    reset_engine(RESET_CYCLES);
    tick();
    start_entry(0, 2, 1'b0);
    wait_done(entry_cycles(2) + 600);

    // in each cycle of a capture handshake, acknowledge held high across the reset's end
    $display("capture handshake spans %0d cycles from request to the next shift", span);
    for (int offset = 0; offset <= span + 1; offset++) begin
      reset_in_handshake(offset);
    end

    // in each cycle around the first seed load and the first pattern's shifts
    for (int offset = 0; offset < 20; offset++) begin
      tick(ACK_WAIT + 40);
      start_entry(0, 2, 1'b0);
      tick(offset);
      reset_engine(RESET_CYCLES);
    end
    tick(ACK_WAIT + 40);
    withdraw_allowed = 1'b0;
  endtask

  // idle cycles at an ordinary pattern boundary for acknowledge delays a and b
  function automatic int handshake_idle();
    return HANDSHAKE_IDLE + (1 + high_delay_max) + (1 + low_delay_max);
  endfunction

  // pattern boundaries with fixed acknowledge delays against the handshake's timing
  task automatic calibrate(output int base_gap);
    run_entry("p3_l8", 0, 6);
    base_gap = pattern_gap_min;
    if (pattern_gap_min != handshake_idle() || pattern_gap_max != handshake_idle()) begin
      fail($sformatf("pattern boundaries take %0d to %0d idle cycles, the handshake gives %0d",
                     pattern_gap_min, pattern_gap_max, handshake_idle()));
    end
  endtask

  // An interval of T = P(L + h) cycles switches with max(0, 20 - T) extra idle
  // cycles, so T = 16 is the shortest within the limit.
  task automatic test_short();
    int fast_gap;
    int idle;
    int length;

    set_delays(0, 0, 0, 0, 1'b0);
    calibrate(fast_gap);

    // shortest interval within the limit, one pattern at the fastest acknowledge
    load_scenario("p1_l3");
    length = chain_length + fast_gap;
    run_entry("p1_l3", 0, scenario_intervals);
    idle = switch_idle(fast_gap);
    $display("FIGURE shortest_interval_cycles %0d", length);
    $display("FIGURE shortest_interval_idle_cycles %0d", idle);
    if (length < SHORTEST_INTERVAL) begin
      fail($sformatf("the shortest interval takes %0d cycles", length));
    end else if (idle > SWITCH_IDLE_LIMIT) begin
      fail($sformatf("intervals of %0d cycles switch with %0d idle cycles", length, idle));
    end

    // shorter: limited by the load bus, still correct
    load_scenario("p1_l1");
    length = chain_length + fast_gap;
    run_entry("p1_l1", 0, 48);
    idle = switch_idle(fast_gap);
    $display("FIGURE short_interval_cycles %0d", length);
    $display("FIGURE short_interval_idle_cycles %0d", idle);
    if (idle > RECORD_WORDS - length) begin
      fail($sformatf("intervals of %0d cycles switch with %0d idle cycles, the load bus allows %0d",
                     length, idle, RECORD_WORDS - length));
    end

    // a slow acknowledge hides the load bus
    set_delays(6, 6, 6, 6, 1'b0);
    calibrate(fast_gap);
    run_entry("p1_l1", 0, 48);
    if (switch_idle(fast_gap) != 0) begin
      fail($sformatf("intervals of %0d cycles switch with %0d idle cycles", 1 + fast_gap, switch_idle(fast_gap)));
    end
  endtask

  // Golden signatures that differ from the right ones in single bits, each
  // bit of each bank in some interval; exactly those banks and intervals fail.
  task automatic test_golden();
    set_delays(0, 2, 0, 2, 1'b1);
    load_scenario("golden_a");
    run_entry("golden_a", 0, scenario_intervals, 1'b1);
    load_scenario("golden_b");
    run_entry("golden_b", 0, scenario_intervals, 1'b1);
  endtask

  // more than 16,384 patterns in an interval, for the upper bits of the pattern count
  task automatic test_patterns();
    set_delays(0, 0, 0, 0, 1'b0);
    run_entry("long_interval", 0, 1);
  endtask

  task automatic test_latency();
    set_delays(1, 3, 1, 3, 1'b1);
    latency_min = LOAD_LATENCY;
    latency_max = 3 * LOAD_LATENCY;
    void'($value$plusargs("load_latency=%d", latency_max));
    stray_words = 1'b1;
    run_entry("p3_l8", 0, 8);
    tick(40);
    run_entry("p1_l8", 0, 12);
    tick(40);
    run_entry("p1_l1", 0, 20);
    tick(40);
    run_entry("workload", 2, 4);
    latency_max = LOAD_LATENCY;
    stray_words = 1'b0;
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    for (int i = 0; i < MAX_INTERVALS; i++) begin
      expected_fail[i] = '0;
    end
    for (int k = 0; k < MAX_FAULTS; k++) begin
      fault_capture[k] = 0;
      fault_chain[k] = 0;
      fault_flop[k] = 0;
    end
    for (int i = 0; i < MEMORY_WORDS; i++) begin
      records[i] = '0;
    end
    for (int i = 0; i < SETTINGS_WORDS; i++) begin
      settings[i] = '0;
    end

    // power-up reset
    reset_from = 0;
    wait_number = 1;
    wait_check_from = 2;
    tick(RESET_CYCLES + 2);
    rst_n = 1'b1;
    reset_until = cycle;
    wait_zero_edge = cycle;
    tick(2);

    fork
      begin
        #(period_ns * real'(watchdog_cycles));
        fail($sformatf("watchdog expired after %0d cycles", watchdog_cycles));
        finish_bench();
      end
    join_none

    case (test)
      "workload": test_workload();
      "windows":  test_windows();
      "faults":   test_faults();
      "halt":     test_halt();
      "abort":    test_abort();
      "resets":   test_resets();
      "short":    test_short();
      "latency":  test_latency();
      "golden":   test_golden();
      "patterns": test_patterns();
      default: begin
        fail($sformatf("unknown test %s", test));
      end
    endcase

    tick(20);
    finish_bench();
  end

endmodule
