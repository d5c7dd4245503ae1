`timescale 1ns / 1ps

module lbist_top_tb;

  import top_bench_pkg::*;

  localparam int VECTOR_WORDS = 8192;
  localparam logic [63:0] VECTOR_MAGIC = 64'h4C42_5645_0000_0001;
  localparam int MAX_RECORDS = 192;

  // early ends an entry may take
  localparam int END_NORMAL = 0;
  localparam int END_TIMEOUT = 1;
  localparam int END_MAY_STOP = 2;

  // A one-word packet taken at edge t, with the decoder idle, acts in the cycle that ends at edge
  // t + PACKET_EDGES: a register read returns the registers as they stand before that edge, and STOP
  // takes effect at it. Its status word shows on rsp_valid from that edge.
  localparam int PACKET_EDGES = 4;

  // the acknowledge timeout is taken ACK_TIMEOUT + TIMEOUT_EDGES edges after the request is first seen
  // at the domain's port
  localparam int TIMEOUT_EDGES = 2;

  logic clk;
  logic rst_n;
  logic cfg_valid;
  logic cfg_ready;
  logic cfg_last;
  logic [31:0] cfg_data;
  logic rsp_valid;
  logic rsp_ready;
  logic rsp_last;
  logic [31:0] rsp_data;
  logic [511:0] dom0_chan_out;
  logic [511:0] dom0_chan_in;
  logic dom0_scan_en;
  logic dom0_capture_req;
  logic dom0_capture_ack;
  logic [511:0] dom1_chan_out;
  logic [511:0] dom1_chan_in;
  logic dom1_scan_en;
  logic dom1_capture_req;
  logic dom1_capture_ack;
  logic [511:0] dom2_chan_out;
  logic [511:0] dom2_chan_in;
  logic dom2_scan_en;
  logic dom2_capture_req;
  logic dom2_capture_ack;
  logic [511:0] dom3_chan_out;
  logic [511:0] dom3_chan_in;
  logic dom3_scan_en;
  logic dom3_capture_req;
  logic dom3_capture_ack;
  logic dft_scan_en;
  logic [15:0] dft_scan_in;
  logic [15:0] dft_scan_out;

  lbist_top dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .cfg_valid        (cfg_valid),
    .cfg_ready        (cfg_ready),
    .cfg_last         (cfg_last),
    .cfg_data         (cfg_data),
    .rsp_valid        (rsp_valid),
    .rsp_ready        (rsp_ready),
    .rsp_last         (rsp_last),
    .rsp_data         (rsp_data),
    .dom0_chan_out    (dom0_chan_out),
    .dom0_chan_in     (dom0_chan_in),
    .dom0_scan_en     (dom0_scan_en),
    .dom0_capture_req (dom0_capture_req),
    .dom0_capture_ack (dom0_capture_ack),
    .dom1_chan_out    (dom1_chan_out),
    .dom1_chan_in     (dom1_chan_in),
    .dom1_scan_en     (dom1_scan_en),
    .dom1_capture_req (dom1_capture_req),
    .dom1_capture_ack (dom1_capture_ack),
    .dom2_chan_out    (dom2_chan_out),
    .dom2_chan_in     (dom2_chan_in),
    .dom2_scan_en     (dom2_scan_en),
    .dom2_capture_req (dom2_capture_req),
    .dom2_capture_ack (dom2_capture_ack),
    .dom3_chan_out    (dom3_chan_out),
    .dom3_chan_in     (dom3_chan_in),
    .dom3_scan_en     (dom3_scan_en),
    .dom3_capture_req (dom3_capture_req),
    .dom3_capture_ack (dom3_capture_ack),
    .dft_scan_en      (dft_scan_en),
    .dft_scan_in      (dft_scan_in),
    .dft_scan_out     (dft_scan_out)
  );

  top_domain #(.DOMAIN(0)) u_domain0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .chan_out    (dom0_chan_out),
    .chan_in     (dom0_chan_in),
    .scan_en     (dom0_scan_en),
    .capture_req (dom0_capture_req),
    .capture_ack (dom0_capture_ack)
  );

  top_domain #(.DOMAIN(1)) u_domain1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .chan_out    (dom1_chan_out),
    .chan_in     (dom1_chan_in),
    .scan_en     (dom1_scan_en),
    .capture_req (dom1_capture_req),
    .capture_ack (dom1_capture_ack)
  );

  top_domain #(.DOMAIN(2)) u_domain2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .chan_out    (dom2_chan_out),
    .chan_in     (dom2_chan_in),
    .scan_en     (dom2_scan_en),
    .capture_req (dom2_capture_req),
    .capture_ack (dom2_capture_ack)
  );

  top_domain #(.DOMAIN(3)) u_domain3 (
    .clk         (clk),
    .rst_n       (rst_n),
    .chan_out    (dom3_chan_out),
    .chan_in     (dom3_chan_in),
    .scan_en     (dom3_scan_en),
    .capture_req (dom3_capture_req),
    .capture_ack (dom3_capture_ack)
  );

  logic [3:0] scan_en_port;
  logic [3:0] request_port;

  assign scan_en_port = {dom3_scan_en, dom2_scan_en, dom1_scan_en, dom0_scan_en};
  assign request_port = {dom3_capture_req, dom2_capture_req, dom1_capture_req, dom0_capture_req};

  // edge at which each domain last saw its capture request low again
  longint request_fall_edge [DOMAINS];
  logic [3:0] request_before;

  initial begin
    request_before = 4'd0;
    for (int d = 0; d < DOMAINS; d++) request_fall_edge[d] = -1;
  end

  always @(posedge clk) begin
    for (int d = 0; d < DOMAINS; d++) begin
      if (request_before[d] && !request_port[d]) request_fall_edge[d] = edge_count;
    end
    request_before = request_port;
  end

  // clock
  initial begin
    real high;
    real low;
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 8.695;
    end
    high = period_ns / 2.0;
    low = period_ns - high;
    forever begin
      #(low);
      edge_count++;
      clk = 1'b1;
      #(high);
      clk = 1'b0;
    end
  end

  // bench state
  string test_name;
  int seed;
  int cfg_gap_percent;
  int rsp_ready_percent;
  int reset_total;
  longint watchdog_edges;

  initial begin
    rst_n = 1'b1;
    cfg_valid = 1'b0;
    cfg_last = 1'b0;
    cfg_data = 32'd0;
    rsp_ready = 1'b0;
    dft_scan_en = 1'b0;
    dft_scan_in = 16'd0;
    cfg_gap_percent = 20;
    rsp_ready_percent = 70;
    reset_total = 0;
    watchdog_edges = 200000;
  end

  // watchdog
  initial begin
    longint limit;
    if (!$value$plusargs("watchdog=%d", limit)) begin
      limit = 0;
    end
    forever begin
      @(posedge clk);
      if (edge_count > ((limit > 0) ? limit : watchdog_edges)) begin
        $display("BENCH FAIL watchdog: test %s still running at edge %0d", test_name, edge_count);
        $finish;
      end
    end
  end

  // outputs held low in reset
  int reset_low_edges;
  initial reset_low_edges = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_low_edges++;
    end else begin
      reset_low_edges = 0;
    end
    if (armed && reset_low_edges >= 5) begin
      if (cfg_ready) bench_error("cfg_ready high in reset");
      if (rsp_valid) bench_error("rsp_valid high in reset");
      if (scan_en_port != 4'd0) bench_error($sformatf("scan enable %b in reset", scan_en_port));
      if (request_port != 4'd0) bench_error($sformatf("capture request %b in reset", request_port));
    end
  end

  // response stream
  logic [31:0] rsp_words [$];
  bit rsp_ends [$];
  longint rsp_edges [$];
  longint rsp_shown [$];
  longint response_edge;
  longint response_shown;
  longint shown_edge;
  bit rsp_pending;
  logic [31:0] rsp_held_data;
  logic rsp_held_last;
  initial rsp_pending = 1'b0;

  always @(posedge clk) begin
    if (armed && rst_n) begin
      if (rsp_pending && !(rsp_valid && rsp_data == rsp_held_data && rsp_last == rsp_held_last)) begin
        bench_error("response word changed or withdrawn before it was taken");
      end
      if (rsp_valid && !rsp_pending) shown_edge = edge_count - 1;
      if (rsp_valid && rsp_ready) begin
        rsp_words.push_back(rsp_data);
        rsp_ends.push_back(rsp_last);
        rsp_edges.push_back(edge_count);
        rsp_shown.push_back(shown_edge);
      end
      rsp_pending = rsp_valid && !rsp_ready;
      rsp_held_data = rsp_data;
      rsp_held_last = rsp_last;
    end else begin
      rsp_pending = 1'b0;
    end
    rsp_ready <= ($urandom_range(0, 99) < rsp_ready_percent);
  end

  // scenario from the reference model
  logic [63:0] vector_words [VECTOR_WORDS];
  string scenario_name;
  int scenario_entries;
  int scenario_count;
  int scenario_budget;
  int scenario_ack_timeout;
  int scenario_lengths [DOMAINS];
  logic [31:0] scenario_start_response;
  int scenario_results;
  int scenario_fault_total;
  int scenario_records;
  int scenario_results_before;
  logic [31:0] schedule_words [256];
  int record_domain [MAX_RECORDS];
  int record_index [MAX_RECORDS];
  logic [63:0] record_data [MAX_RECORDS][20];
  logic [31:0] expected_words [256];
  fault_t scenario_faults [$];
  int entry_domain [MAX_ENTRIES];
  int entry_first [MAX_ENTRIES];
  int entry_intervals [MAX_ENTRIES];
  int entry_weight [MAX_ENTRIES];
  int entry_patterns [MAX_ENTRIES];
  int entry_expected [MAX_ENTRIES];
  int entry_end [MAX_ENTRIES];

  // results of the checks
  logic [31:0] log_words [$];
  int logged [MAX_ENTRIES];
  bit ended [MAX_ENTRIES];
  int held_by_budget;
  int switch_figure;
  int run_cycles;
  int alarm_figure;
  longint alarm_edge;

  // edge at which cfg_ready was first seen low in the last reset
  longint ready_low_edge;

  // STATUS bit 12 as last read, and whether the run under way may set it
  bit failing_read;
  bit failing_allowed;
  longint close_lead;
  int write_lead;
  initial begin
    failing_read = 1'b0;
    failing_allowed = 1'b1;
  end

  // STATUS bit 13: whether every later read must show it, and whether an alarm may have met a run
  bit seen_due;
  bit seen_allowed;
  bit run_possible;
  int alarm_hold;
  int alarm_phase;
  int flag_lag;
  longint alarm_rise_due;
  longint alarm_fall_due;
  realtime rise_before;
  initial begin
    seen_due = 1'b0;
    seen_allowed = 1'b0;
    run_possible = 1'b0;
    alarm_hold = 0;
    alarm_phase = -1;
    flag_lag = 0;
    alarm_rise_due = -1;
    alarm_fall_due = -1;
  end

  // The monitor samples its alarm request at each rising edge of mon_clk, which comes every fourth
  // edge, so a request changed three edges ahead of edge e - 1 shows in the capture register at e.
  always @(posedge clk) begin
    if (edge_count == alarm_rise_due - 3) vt_monitor_stimulus_pkg::alarm_request = 1'b1;
    if (edge_count == alarm_fall_due - 3) vt_monitor_stimulus_pkg::alarm_request = 1'b0;
    if (edge_count == alarm_rise_due - 1) rise_before = vt_monitor_stimulus_pkg::alarm_rise_ns;
    if (edge_count == alarm_rise_due) begin
      if (vt_monitor_stimulus_pkg::alarm_rise_ns == rise_before) begin
        bench_error($sformatf("the alarm due for capture at edge %0d did not rise one edge before", alarm_rise_due));
      end
      alarm_edge = edge_count;
    end

    // the captured alarm may be high up to a monitor cycle and a capture after the request falls,
    // and the monitor stands still in reset
    if (vt_monitor_stimulus_pkg::alarm_request || !rst_n) begin
      alarm_hold = 12;
    end else if (alarm_hold > 0) begin
      alarm_hold--;
    end
    if (alarm_hold > 0 && run_possible) seen_allowed = 1'b1;
  end

  // The tasks are static methods of a class so that Verilator keeps them out of
  // line. Inlined into every caller they made the bench take minutes to compile.
  class bench;

    // idle data is random, so that a word taken without valid shows
    static task automatic idle_stream();
      cfg_valid <= 1'b0;
      cfg_last <= 1'b0;
      cfg_data <= $urandom;
    endtask

    static task automatic send(input logic [31:0] words [$], input int last_index, input int stop_after,
                        input bit at_once);
      for (int i = 0; i < words.size(); i++) begin
        if (stop_after >= 0 && i >= stop_after) begin
          break;
        end
        if (!(at_once && i == 0)) begin
          while ($urandom_range(0, 99) < cfg_gap_percent) begin
            idle_stream();
            @(posedge clk);
          end
        end
        if (i == 0 && words[i][31:28] == OP_START) run_possible = 1'b1;
        cfg_valid <= 1'b1;
        cfg_data <= words[i];
        cfg_last <= (i == last_index);
        do begin
          @(posedge clk);
        end while (!cfg_ready);
        idle_stream();
      end
    endtask

    static task automatic receive(output logic [31:0] words [$], input int limit);
      int waited;
      words = {};
      waited = 0;
      forever begin
        while (rsp_words.size() == 0) begin
          @(posedge clk);
          waited++;
          if (waited > limit) begin
            bench_error($sformatf("no response word for %0d cycles", limit));
            return;
          end
        end
        if (words.size() == 0) begin
          response_edge = rsp_edges[0];
          response_shown = rsp_shown[0];
        end
        words.push_back(rsp_words.pop_front());
        void'(rsp_edges.pop_front());
        void'(rsp_shown.pop_front());
        waited = 0;
        if (rsp_ends.pop_front()) begin
          return;
        end
      end
    endtask

    static task automatic exchange(input logic [31:0] words [$], input int last_index,
                            output logic [31:0] response [$]);
      send(words, last_index, -1, 1'b0);
      receive(response, 2000);
    endtask

    static task automatic same_words(string what, logic [31:0] got [$], logic [31:0] expected [$]);
      bit same;
      same = (got.size() == expected.size());
      for (int i = 0; same && i < got.size(); i++) begin
        if (got[i] !== expected[i]) same = 1'b0;
      end
      if (!same) begin
        bench_error($sformatf("%s: %0d words, expected %0d", what, got.size(), expected.size()));
        for (int i = 0; i < got.size() || i < expected.size(); i++) begin
          if (i < 8 || (i < got.size() && i < expected.size() && got[i] !== expected[i])) begin
            $display("  word %0d: %h, expected %h", i,
                     (i < got.size()) ? got[i] : 32'hxxxxxxxx,
                     (i < expected.size()) ? expected[i] : 32'hxxxxxxxx);
          end
        end
      end
    endtask

    // a packet whose response is fully known
    static task automatic packet(string what, logic [31:0] words [$], int last_index, logic [31:0] expected [$]);
      logic [31:0] response [$];
      exchange(words, last_index, response);
      same_words(what, response, expected);
    endtask

    static task automatic simple(string what, logic [31:0] words [$], logic [3:0] opcode, logic [7:0] status,
                          logic [15:0] argument);
      packet(what, words, words.size() - 1, '{status_word(opcode, status, argument)});
    endtask

    static task automatic nop();
      simple("NOP", '{header(OP_NOP, 0, 0, 0)}, OP_NOP, ST_OK, 0);
    endtask

    static task automatic write_reg(logic [7:0] address, logic [31:0] value, logic [7:0] status);
      simple($sformatf("WRITE_REG %h", address), '{header(OP_WRITE_REG, 0, 0, {1'b0, address}), value},
             OP_WRITE_REG, status, 0);
    endtask

    static task automatic read_reg(logic [7:0] address, output logic [31:0] value);
      logic [31:0] response [$];
      exchange('{header(OP_READ_REG, 0, 0, {1'b0, address})}, 0, response);
      value = 32'hxxxxxxxx;
      if (response.size() == 2 && response[0] == status_word(OP_READ_REG, ST_OK, 1)) begin
        value = response[1];
      end else begin
        same_words($sformatf("READ_REG %h", address), response,
                         '{status_word(OP_READ_REG, ST_OK, 1), 32'd0});
      end
      if (address == REG_STATUS) note_status(value);
    endtask

    // bit 12 falls only at START and reset, and stays 0 through a run that logs no failing word
    static function automatic void note_status(logic [31:0] value);
      if (failing_read && value[12] !== 1'b1) begin
        bench_error($sformatf("STATUS %h: bit 12 fell with no START or reset", value));
      end
      if (!failing_allowed && value[12] !== 1'b0) begin
        bench_error($sformatf("STATUS %h: bit 12 set in a run that logs no failing word", value));
      end
      failing_read = (value[12] === 1'b1);

      // bit 13 is set at the edge that ends the cycle of a read showing the alarm in a run
      if (seen_due && value[13] !== 1'b1) begin
        bench_error($sformatf("STATUS %h: bit 13 clear after an alarm in this run", value));
      end
      if (!seen_allowed && value[13] !== 1'b0) begin
        bench_error($sformatf("STATUS %h: bit 13 set with no alarm during a run", value));
      end
      if (value[13] === 1'b1 || (value[3] === 1'b1 && value[0] === 1'b1)) seen_due = 1'b1;
      if (value[0] === 1'b0) run_possible = 1'b0;
    endfunction

    // an accepted START clears bits 12 and 13; an alarm already high may set bit 13 again at once
    static function automatic void run_started();
      failing_read = 1'b0;
      seen_due = 1'b0;
      seen_allowed = (alarm_hold > 0);
      run_possible = 1'b1;
    endfunction

    static task automatic check_reg(logic [7:0] address, logic [31:0] expected);
      logic [31:0] value;
      read_reg(address, value);
      if (value !== expected) begin
        bench_error($sformatf("register %h reads %h, expected %h", address, value, expected));
      end
    endtask

    // words of entries from address on, e words an entry
    static task automatic write_mem(logic [3:0] target, int address, logic [31:0] data [$], int entries,
                             logic [7:0] status, int argument);
      logic [31:0] words [$];
      words = {header(OP_WRITE_MEM, target, 8'(entries - 1), 9'(address))};
      foreach (data[i]) words.push_back(data[i]);
      simple($sformatf("WRITE_MEM %0d at %0d", target, address), words, OP_WRITE_MEM, status, 16'(argument));
    endtask

    static task automatic read_mem(logic [3:0] target, int address, int entries, output logic [31:0] data [$]);
      logic [31:0] response [$];
      int words;
      words = entries * ((target < 8) ? 2 : 1);
      exchange('{header(OP_READ_MEM, target, 8'(entries - 1), 9'(address))}, 0, response);
      data = {};
      if (response.size() == words + 1 && response[0] == status_word(OP_READ_MEM, ST_OK, 16'(words))) begin
        for (int i = 1; i <= words; i++) data.push_back(response[i]);
      end else begin
        bench_error($sformatf("READ_MEM %0d at %0d: %0d words, first %h", target, address,
                              response.size(), (response.size() > 0) ? response[0] : 32'hx));
        for (int i = 0; i < words; i++) data.push_back(32'hxxxxxxxx);
      end
    endtask

    static task automatic refused_mem(logic [3:0] opcode, logic [3:0] target, int address, int entries,
                               logic [7:0] status);
      logic [31:0] words [$];
      words = {header(opcode, target, 8'(entries - 1), 9'(address))};
      if (opcode == OP_WRITE_MEM) begin
        for (int i = 0; i < entries * ((target < 8) ? 2 : 1); i++) words.push_back($urandom);
      end
      simple($sformatf("refused %0d on memory %0d at %0d", opcode, target, address), words, opcode, status, 0);
    endtask

    // reset of exactly cycles edges; the first word after it is offered at once
    static task automatic apply_reset(int cycles);
      idle_stream();
      rst_n <= 1'b0;
      ready_low_edge = -1;
      for (int i = 0; i < cycles; i++) begin
        @(posedge clk);
        if (i == 3) armed = 1'b1;
        if (!cfg_ready && ready_low_edge < 0) ready_low_edge = edge_count;
      end
      rst_n <= 1'b1;
      reset_end_edge = edge_count;
      for (int d = 0; d < DOMAINS; d++) begin
        plans[d].delete();
      end
      if (verbose) $display("edge %0d: reset of %0d cycles ends", edge_count, cycles);
      rsp_words.delete();
      rsp_ends.delete();
      rsp_edges.delete();
      rsp_shown.delete();
      failing_read = 1'b0;
      seen_due = 1'b0;
      seen_allowed = 1'b0;
      run_possible = 1'b0;
      alarm_phase = -1;
      reset_total++;
    endtask

    static task automatic resync();
      logic [31:0] response [$];
      send('{header(OP_NOP, 0, 0, 0)}, 0, -1, 1'b1);
      receive(response, 2000);
      same_words("first packet after reset", response, '{status_word(OP_NOP, ST_DROPPED, 0)});
      nop();
    endtask

    static task automatic reset_and_resync(int cycles);
      apply_reset(cycles);
      resync();
    endtask

    static task automatic check_reset_values();
      check_reg(REG_ID, ID_VALUE);
      check_reg(REG_STATUS, 32'd0);
      check_reg(REG_BUDGET, 32'd60);
      check_reg(REG_SCHEDULE_COUNT, 32'd0);
      check_reg(REG_ACK_TIMEOUT, 32'd1024);
      check_reg(REG_RESULT_COUNT, 32'd0);
      check_reg(REG_MONITOR_CONTROL, 32'd0);
      for (int d = 0; d < DOMAINS; d++) begin
        check_reg(REG_CHAIN_LENGTH + 8'(d), 32'd0);
      end
    endtask

    static task automatic load_scenario(string name);
      int at;
      fault_t fault;
      for (int i = 0; i < VECTOR_WORDS; i++) vector_words[i] = '1;
      $readmemh({"tb/vectors/", name, ".hex"}, vector_words);
      if (vector_words[0] !== VECTOR_MAGIC) begin
        $display("BENCH FAIL vector file tb/vectors/%s.hex missing or not in this format", name);
        $finish;
      end
      scenario_name = name;
      scenario_entries = int'(vector_words[1]);
      scenario_budget = int'(vector_words[2]);
      scenario_ack_timeout = int'(vector_words[3]);
      for (int d = 0; d < DOMAINS; d++) scenario_lengths[d] = int'(vector_words[4 + d]);
      scenario_start_response = vector_words[8][31:0];
      scenario_results = int'(vector_words[9]);
      scenario_fault_total = int'(vector_words[10]);
      scenario_records = int'(vector_words[11]);
      scenario_count = int'(vector_words[12]);
      at = 13;
      for (int i = 0; i < 2 * scenario_entries; i++) begin
        schedule_words[i] = vector_words[at][31:0];
        at++;
      end
      for (int k = 0; k < scenario_records; k++) begin
        record_domain[k] = int'(vector_words[at][15:8]);
        record_index[k] = int'(vector_words[at][7:0]);
        at++;
        for (int w = 0; w < 20; w++) begin
          record_data[k][w] = vector_words[at];
          at++;
        end
      end
      for (int r = 0; r < scenario_results; r++) begin
        expected_words[r] = vector_words[at][31:0];
        at++;
      end
      scenario_faults.delete();
      for (int f = 0; f < scenario_fault_total; f++) begin
        fault.domain = int'(vector_words[at][63:56]);
        fault.entry = int'(vector_words[at][55:48]);
        fault.capture = int'(vector_words[at][47:32]);
        fault.chain = int'(vector_words[at][31:16]);
        fault.flop = int'(vector_words[at][15:0]);
        scenario_faults.push_back(fault);
        at++;
      end
      if (vector_words[at] !== 64'h454E44) begin
        $display("BENCH FAIL vector file tb/vectors/%s.hex has no end mark at word %0d", name, at);
        $finish;
      end

      for (int e = 0; e < scenario_entries; e++) begin
        entry_domain[e] = int'(schedule_words[2 * e][1:0]);
        entry_first[e] = int'(schedule_words[2 * e][7:2]);
        entry_intervals[e] = int'(schedule_words[2 * e][13:8]);
        entry_weight[e] = int'(schedule_words[2 * e][17:14]);
        entry_patterns[e] = int'(schedule_words[2 * e + 1][15:0]);
        entry_expected[e] = -1;
        entry_end[e] = END_NORMAL;
      end
      for (int r = scenario_results - 1; r >= 0; r--) begin
        entry_expected[expected_words[r][22:16]] = r - int'(expected_words[r][13:8]);
      end
      $display("scenario %s: %0d entries, %0d records, %0d results, %0d faults", name, scenario_entries,
               scenario_records, scenario_results, scenario_fault_total);
    endtask

    static task automatic write_records();
      int k;
      int count;
      int sram;
      int base;
      logic [31:0] data [$];
      k = 0;
      while (k < scenario_records) begin
        sram = 2 * record_domain[k] + record_index[k] / 24;
        base = 20 * (record_index[k] % 24);
        count = 1;
        while (k + count < scenario_records && count < 12
               && record_domain[k + count] == record_domain[k]
               && record_index[k + count] == record_index[k] + count
               && record_index[k + count] / 24 == record_index[k] / 24) begin
          count++;
        end
        data = {};
        for (int n = 0; n < count; n++) begin
          for (int w = 0; w < 20; w++) begin
            data.push_back(record_data[k + n][w][31:0]);
            data.push_back(record_data[k + n][w][63:32]);
          end
        end
        write_mem(4'(sram), base, data, 20 * count, ST_OK, 20 * count);
        k += count;
      end
    endtask

    static task automatic write_schedule();
      logic [31:0] data [$];
      data = {};
      for (int i = 0; i < 2 * scenario_entries; i++) data.push_back(schedule_words[i]);
      if (data.size() > 0) begin
        write_mem(TARGET_SCHEDULE, 0, data, data.size(), ST_OK, data.size());
      end
    endtask

    static task automatic write_settings();
      write_reg(REG_BUDGET, 32'(scenario_budget), ST_OK);
      write_reg(REG_SCHEDULE_COUNT, 32'(scenario_count), ST_OK);
      write_reg(REG_ACK_TIMEOUT, 32'(scenario_ack_timeout), ST_OK);
      for (int d = 0; d < DOMAINS; d++) begin
        write_reg(REG_CHAIN_LENGTH + 8'(d), 32'(scenario_lengths[d]), ST_OK);
      end
    endtask

    static task automatic configure();
      write_records();
      write_schedule();
      write_settings();
    endtask

    // expectations of the domains for the scenario's entries
    static task automatic plan_run();
      plan_t plan;
      clear_observations();
      for (int d = 0; d < DOMAINS; d++) begin
        plans[d].delete();
        if (scenario_lengths[d] > 0) chain_length[d] = scenario_lengths[d];
      end
      for (int e = 0; e < scenario_entries; e++) begin
        plan.entry = e;
        plan.patterns = entry_patterns[e];
        plan.intervals = entry_intervals[e];
        plans[entry_domain[e]].push_back(plan);
      end
      foreach (scenario_faults[i]) faults.push_back(scenario_faults[i]);
    endtask

    static task automatic start_run(logic [31:0] expected);
      simple("START", '{header(OP_START, 0, 0, 0)}, OP_START, expected[23:16], expected[15:0]);
      if (expected[23:16] == ST_OK) run_started();
    endtask

    static task automatic stop_run();
      $display("edge %0d: STOP", edge_count);
      simple("STOP", '{header(OP_STOP, 0, 0, 0)}, OP_STOP, ST_OK, 0);
    endtask

    static task automatic wait_cycles(int cycles);
      repeat (cycles) @(posedge clk);
    endtask

    // poll STATUS until the run has ended
    static task automatic wait_run_end(int limit, output logic [31:0] status);
      longint deadline;
      deadline = edge_count + limit;
      forever begin
        wait_cycles(40);
        read_reg(REG_STATUS, status);
        if (!status[0]) break;
        if (edge_count > deadline) begin
          bench_error($sformatf("run of %s still active after %0d cycles", scenario_name, limit));
          return;
        end
      end
      if (!status[1]) bench_error($sformatf("STATUS %h: run ended without its ended flag", status));
    endtask

    static task automatic read_log(int count);
      log_words = {};
      if (count > 0) begin
        read_mem(TARGET_LOG, 0, count, log_words);
      end
    endtask

    // the log, word by word, against the model and the order the domains closed their windows in
    static task automatic check_log(int count, bit check_order);
      read_log(count);
      analyze_log(count, check_order);
    endtask

    static task automatic analyze_log(int count, bit check_order);
      logic [31:0] word;
      int e;
      int i;
      int d;
      longint previous_close;
      int previous_domain;
      longint close;

      for (e = 0; e < scenario_entries; e++) begin
        logged[e] = 0;
        ended[e] = 1'b0;
      end
      previous_close = -1;
      previous_domain = -1;
      for (int k = 0; k < count; k++) begin
        word = log_words[k];
        e = int'(word[22:16]);
        i = int'(word[13:8]);
        d = int'(word[15:14]);
        if (e >= scenario_entries || word[31:26] != 6'd0) begin
          bench_error($sformatf("log word %0d %h names no entry of the schedule", k, word));
          continue;
        end
        if (d != entry_domain[e]) begin
          bench_error($sformatf("log word %0d %h: domain %0d, entry %0d is on domain %0d", k, word, d, e, entry_domain[e]));
        end
        if (ended[e]) begin
          bench_error($sformatf("log word %0d %h after the last word of entry %0d", k, word, e));
        end
        if (word[24] || word[25]) begin
          if (entry_end[e] == END_NORMAL) begin
            bench_error($sformatf("log word %0d %h: entry %0d ended early", k, word, e));
          end else if (entry_end[e] == END_TIMEOUT && !(word[25] && !word[24])) begin
            bench_error($sformatf("log word %0d %h: entry %0d should end by timeout", k, word, e));
          end else if (entry_end[e] == END_MAY_STOP && !(word[24] && !word[25])) begin
            bench_error($sformatf("log word %0d %h: entry %0d should end by STOP", k, word, e));
          end
          if (word[7:0] != 8'hFF || !word[23] || i != logged[e]) begin
            bench_error($sformatf("log word %0d %h: early end needs fail FF, last and interval %0d", k, word, logged[e]));
          end
          if (i > closed_windows[e] || i + 1 < closed_windows[e]) begin
            bench_error($sformatf("log word %0d %h: entry %0d closed %0d windows at its ports", k, word, e, closed_windows[e]));
          end
          ended[e] = 1'b1;
          continue;
        end
        if (i != logged[e]) begin
          bench_error($sformatf("log word %0d %h: interval %0d of entry %0d, expected %0d", k, word, i, e, logged[e]));
        end else if (entry_expected[e] < 0 || word !== expected_words[entry_expected[e] + i]) begin
          bench_error($sformatf("log word %0d %h, expected %h", k, word,
                                (entry_expected[e] < 0) ? 32'hx : expected_words[entry_expected[e] + i]));
        end
        close = close_edge[e][i];
        if (close < 0) begin
          bench_error($sformatf("log word %0d %h: domain %0d never closed that window", k, word, d));
        end else if (check_order) begin
          if (close < previous_close || (close == previous_close && d <= previous_domain)) begin
            bench_error($sformatf("log word %0d %h out of order: window closed at edge %0d, the word before at %0d",
                                  k, word, close, previous_close));
          end
          previous_close = close;
          previous_domain = d;
        end
        logged[e]++;
        if (word[23]) ended[e] = 1'b1;
      end

      for (e = 0; e < scenario_entries; e++) begin
        if (entry_end[e] == END_NORMAL && (logged[e] != entry_intervals[e] || !ended[e])) begin
          bench_error($sformatf("entry %0d: %0d of %0d results logged", e, logged[e], entry_intervals[e]));
        end
        if (entry_end[e] == END_TIMEOUT && !ended[e]) begin
          bench_error($sformatf("entry %0d has no timeout word", e));
        end
        if (entry_end[e] == END_MAY_STOP && !ended[e] && (logged[e] != 0 || first_shift[e] >= 0)) begin
          bench_error($sformatf("entry %0d started but has no last word", e));
        end
      end
    endtask

    // whether the model's words or an early end of the loaded scenario fail
    static function automatic bit scenario_fails();
      for (int r = 0; r < scenario_results; r++) begin
        if (expected_words[r][7:0] != 8'd0) return 1'b1;
      end
      for (int e = 0; e < scenario_entries; e++) begin
        if (entry_end[e] != END_NORMAL) return 1'b1;
      end
      return 1'b0;
    endfunction

    // bit 12 against the fail fields of the words the ended run logged
    static task automatic check_failing_flag(int count);
      logic [31:0] status;
      bit failing;
      failing = 1'b0;
      for (int k = 0; k < count && k < log_words.size(); k++) begin
        if (log_words[k][7:0] != 8'd0) failing = 1'b1;
      end
      read_reg(REG_STATUS, status);
      if (status[12] !== failing) begin
        bench_error($sformatf("STATUS %h after a run whose %0d log words %s", status, count,
                              failing ? "include a failing one" : "all pass"));
      end
    endtask

    static task automatic read_log_count(output int count);
      logic [31:0] value;
      read_reg(REG_RESULT_COUNT, value);
      count = int'(value[8:0]);
    endtask

    // the part of the log written so far, read during a run
    static task automatic check_log_so_far();
      int count;
      read_log_count(count);
      read_log(count);
      analyze_partial_log();
    endtask

    static task automatic analyze_partial_log();
      int e;
      logic [31:0] words [$];
      int count;
      words = log_words;
      count = words.size();
      foreach (words[k]) begin
        e = int'(words[k][22:16]);
        if (e >= scenario_entries || entry_expected[e] < 0
            || words[k] !== expected_words[entry_expected[e] + int'(words[k][13:8])]) begin
          bench_error($sformatf("log word %0d %h read during the run is no expected result", k, words[k]));
        end
      end
      $display("edge %0d: %0d log words read during the run", edge_count, count);
    endtask

    // starts in table order, within the budget, and none held back without a cause
    static task automatic check_schedule(int slack);
      longint t;
      longint base;
      longint predicted;
      longint candidates [$];
      int sum;
      bit domain_busy;
      held_by_budget = 0;
      for (int e = 0; e < scenario_entries; e++) begin
        if (first_shift[e] < 0) begin
          bench_error($sformatf("entry %0d never shifted", e));
          return;
        end
      end
      for (int e = 0; e < scenario_entries; e++) begin
        t = first_shift[e];
        if (e > 0 && t < first_shift[e - 1]) begin
          bench_error($sformatf("entry %0d shifted at %0d, before entry %0d at %0d", e, t, e - 1, first_shift[e - 1]));
        end
        sum = entry_weight[e];
        for (int f = 0; f < scenario_entries; f++) begin
          if (f != e && first_shift[f] <= t && t <= last_shift[f]) sum += entry_weight[f];
        end
        if (sum > scenario_budget) begin
          bench_error($sformatf("entry %0d shifts at %0d with weight %0d running, budget %0d", e, t, sum, scenario_budget));
        end

        base = (e > 0) ? first_shift[e - 1] : first_shift[0];
        candidates = {base};
        for (int f = 0; f < e; f++) begin
          if (last_shift[f] > base) candidates.push_back(last_shift[f]);
        end
        candidates.sort();
        predicted = -1;
        foreach (candidates[c]) begin
          sum = entry_weight[e];
          domain_busy = 1'b0;
          for (int f = 0; f < e; f++) begin
            if (first_shift[f] <= candidates[c] && candidates[c] < last_shift[f]) begin
              sum += entry_weight[f];
              if (entry_domain[f] == entry_domain[e]) domain_busy = 1'b1;
            end
          end
          if (!domain_busy && sum <= scenario_budget) begin
            predicted = candidates[c];
            break;
          end
        end
        if (predicted > base) begin
          sum = 0;
          for (int f = 0; f < e; f++) begin
            if (first_shift[f] <= base && base < last_shift[f]) begin
              if (entry_domain[f] == entry_domain[e]) sum = -100;
              sum += entry_weight[f];
            end
          end
          if (sum + entry_weight[e] > scenario_budget) held_by_budget++;
        end
        if (predicted >= 0 && t > predicted + slack) begin
          bench_error($sformatf("entry %0d first shifted at %0d, it could start from %0d", e, t, predicted));
        end
      end
    endtask

    static task automatic measure_switches(bit required, bit constant);
      int extra;
      switch_figure = -1;
      for (int d = 0; d < DOMAINS; d++) begin
        if (switch_total[d] == 0) continue;
        if (ordinary_total[d] == 0) begin
          if (required) bench_error($sformatf("domain %0d had interval switches but no pattern boundary", d));
          continue;
        end
        extra = switch_gap_max[d] - ordinary_gap_min[d];
        $display("domain %0d: %0d pattern boundaries of %0d to %0d idle cycles, %0d interval switches of %0d to %0d",
                 d, ordinary_total[d], ordinary_gap_min[d], ordinary_gap_max[d], switch_total[d],
                 switch_gap_min[d], switch_gap_max[d]);
        if (constant && ordinary_gap_max[d] != ordinary_gap_min[d]) begin
          bench_error($sformatf("domain %0d: pattern boundaries of %0d and %0d idle cycles with one acknowledge delay",
                                d, ordinary_gap_min[d], ordinary_gap_max[d]));
        end
        if (ordinary_gap_min[d] != 11 + rise_delay[d] + fall_delay[d]) begin
          bench_error($sformatf("domain %0d: pattern boundary of %0d idle cycles, 11 + a + b = %0d", d,
                                ordinary_gap_min[d], 11 + rise_delay[d] + fall_delay[d]));
        end
        if (extra > switch_figure) switch_figure = extra;
      end
    endtask

    // a whole run of a loaded scenario
    static task automatic run_scenario(int limit, bit order, int during);
      logic [31:0] status;
      int count;
      longint started;
      plan_run();
      start_run(scenario_start_response);
      started = edge_count;
      failing_allowed = scenario_fails();
      if (during > 0) begin
        wait_cycles(during);
        check_log_so_far();
      end
      wait_run_end(limit, status);
      run_cycles = int'(edge_count - started);
      $display("scenario %s ran %0d cycles", scenario_name, run_cycles);
      if (status[23:16] != 8'(scenario_entries)) begin
        bench_error($sformatf("STATUS %h: %0d entries finished, expected %0d", status, status[23:16], scenario_entries));
      end
      if (status[2] || status[11:8] != 4'd0 || status[7:4] != 4'd0) begin
        bench_error($sformatf("STATUS %h after a normal run", status));
      end
      read_log_count(count);
      if (count != scenario_results) begin
        bench_error($sformatf("RESULT_COUNT %0d, expected %0d", count, scenario_results));
      end
      check_log(count, order);
      check_failing_flag(count);
      failing_allowed = 1'b1;
      for (int d = 0; d < DOMAINS; d++) begin
        if (plans[d].size() != 0) bench_error($sformatf("domain %0d: %0d entries never shifted", d, plans[d].size()));
      end
      for (int e = 0; e < scenario_entries; e++) begin
        if (!entry_finished[e]) bench_error($sformatf("entry %0d did not finish its final unload", e));
      end
    endtask

    static task automatic set_acknowledge(int domain, int rise, int fall, real offset);
      rise_delay[domain] = rise;
      fall_delay[domain] = fall;
      ack_offset[domain] = offset;
      ack_mode[domain] = ACK_NORMAL;
      late_rise[domain] = -1;
      late_fall[domain] = -1;
    endtask

    static task automatic default_acknowledge();
      for (int d = 0; d < DOMAINS; d++) begin
        set_acknowledge(d, 2 + d, 3 + (d % 2), 0.25 + 0.15 * d);
        withdraw_allowed[d] = 1'b0;
      end
    endtask

    static task automatic raise_alarm();
      realtime previous;
      previous = vt_monitor_stimulus_pkg::alarm_rise_ns;
      vt_monitor_stimulus_pkg::alarm_request = 1'b1;
      for (int i = 0; i < 40; i++) begin
        @(posedge clk);
        if (vt_monitor_stimulus_pkg::alarm_rise_ns != previous) begin
          alarm_edge = edge_count;
          return;
        end
      end
      bench_error("the monitor alarm did not rise");
    endtask

    static task automatic clear_alarm();
      vt_monitor_stimulus_pkg::alarm_request = 1'b0;
    endtask

    // last shift of each domain after edge k, and no shift or new request after k + 6 while the alarm holds
    static task automatic hold_alarm(int cycles, output int halt);
      longint requests [DOMAINS];
      halt = -1;
      for (int d = 0; d < DOMAINS; d++) begin
        requests[d] = request_rise_edge[d];
      end
      for (int i = 0; i < cycles; i++) begin
        @(posedge clk);
        for (int d = 0; d < DOMAINS; d++) begin
          if (edge_count > alarm_edge + 6 && scan_en_port[d]) begin
            bench_error($sformatf("domain %0d shifts %0d edges after the alarm", d, edge_count - alarm_edge));
          end
          if (request_rise_edge[d] != requests[d] && request_rise_edge[d] > alarm_edge + 6) begin
            bench_error($sformatf("domain %0d raises a capture request %0d edges after the alarm", d,
                                  request_rise_edge[d] - alarm_edge));
            requests[d] = request_rise_edge[d];
          end
        end
      end
      for (int d = 0; d < DOMAINS; d++) begin
        if (last_shift_edge[d] >= alarm_edge && int'(last_shift_edge[d] - alarm_edge) > halt) begin
          halt = int'(last_shift_edge[d] - alarm_edge);
        end
      end
    endtask

    static task automatic test_workload();
      int count;
      default_acknowledge();
      reset_and_resync(16);
      check_reset_values();
      load_scenario("workload");
      configure();
      run_scenario(40000, 1'b1, 1500);
      $display("FIGURE cycles %0d", run_cycles);
      check_schedule(64);
      $display("%0d entries held back by the budget", held_by_budget);
      if (held_by_budget == 0) bench_error("the workload never held an entry back on the budget");
      measure_switches(1'b1, 1'b1);
      $display("FIGURE switch_idle_cycles %0d", switch_figure);
      if (switch_figure > 4 || switch_figure < 0) begin
        bench_error($sformatf("interval switch costs %0d idle cycles, at most 4", switch_figure));
      end
      read_log_count(count);
      if (count != scenario_results) bench_error("RESULT_COUNT changed after the run");
    endtask

    static task automatic wait_all_shifting(int low, int high);
      int found;
      for (int i = 0; i < 4000; i++) begin
        @(posedge clk);
        found = 0;
        if (shifting[0] && pattern_shifts[0] >= low && pattern_shifts[0] <= high) found++;
        if (shifting[1] && pattern_shifts[1] >= low && pattern_shifts[1] <= high) found++;
        if (shifting[2] && pattern_shifts[2] >= low && pattern_shifts[2] <= high) found++;
        if (shifting[3] && pattern_shifts[3] >= low && pattern_shifts[3] <= high) found++;
        if (found == 4) return;
      end
      bench_error($sformatf("the four domains never shifted together; entries first shifted at %0d %0d %0d %0d",
                            first_shift[0], first_shift[1], first_shift[2], first_shift[3]));
    endtask

    // record loading went on under the alarm, so every domain shifts again at once
    static task automatic resume_check(int limit);
      longint shifts [DOMAINS];
      bit resumed [DOMAINS];
      for (int d = 0; d < DOMAINS; d++) begin
        shifts[d] = shift_total[d];
        resumed[d] = 1'b0;
      end
      for (int i = 0; i < limit; i++) begin
        @(posedge clk);
        for (int d = 0; d < DOMAINS; d++) begin
          if (shift_total[d] != shifts[d]) resumed[d] = 1'b1;
        end
      end
      for (int d = 0; d < DOMAINS; d++) begin
        if (!resumed[d]) bench_error($sformatf("domain %0d did not shift within %0d edges of the alarm clearing", d, limit));
      end
    endtask

    static task automatic test_alarm();
      logic [31:0] status;
      logic [31:0] value;
      int halt;
      int count;
      longint captures;
      longint shifts;
      longint cleared;
      default_acknowledge();
      reset_and_resync(8);

      // conversions are held off for 64 monitor cycles after reset
      vt_monitor_stimulus_pkg::code_value[2] = 12'hA5C;
      vt_monitor_stimulus_pkg::code_value[1] = 12'h3C1;
      write_reg(REG_MONITOR_CONTROL, 32'h5, ST_OK);
      check_reg(REG_MONITOR_CONTROL, 32'h5);
      read_reg(REG_MONITOR_STATUS, value);
      if (value[14]) bench_error($sformatf("MONITOR_STATUS %h: a code within 64 monitor cycles of reset", value));

      load_scenario("alarm");
      configure();
      for (int d = 0; d < DOMAINS; d++) set_acknowledge(d, 10, 10, 0.3 + 0.1 * d);
      plan_run();
      start_run(scenario_start_response);

      // all four shifting, early in their first pattern while their records load
      wait_all_shifting(2, scenario_lengths[0] - 16);
      raise_alarm();
      hold_alarm(40, halt);
      alarm_figure = halt;
      for (int d = 0; d < DOMAINS; d++) begin
        if (last_shift_edge[d] < alarm_edge) bench_error($sformatf("domain %0d was not shifting at the alarm", d));
      end
      read_reg(REG_STATUS, status);
      if (!status[3]) bench_error($sformatf("STATUS %h: no alarm flag while the alarm is high", status));
      if (!status[13]) bench_error($sformatf("STATUS %h: no alarm seen while the alarm holds the run", status));
      read_reg(REG_MONITOR_STATUS, value);
      if (!value[15]) bench_error($sformatf("MONITOR_STATUS %h: no alarm while the alarm is high", value));
      clear_alarm();
      resume_check(20);

      // bit 13 outlasts the alarm and a refused START
      read_reg(REG_STATUS, status);
      if (status[3] || !status[13] || !status[0]) begin
        bench_error($sformatf("STATUS %h: expected the alarm seen and gone, the run on", status));
      end
      simple("START during a run", '{header(OP_START, 0, 0, 0)}, OP_START, ST_BUSY, 0);
      check_reg(REG_STATUS, status);
      $display("FIGURE alarm_halt_cycles %0d", alarm_figure);
      if (alarm_figure > 6 || alarm_figure < 0) bench_error($sformatf("alarm to halt %0d cycles, at most 6", alarm_figure));

      // during a capture handshake of domain 0
      captures = capture_total[0];
      begin
        longint seen;
        seen = request_rise_edge[0];
        while (request_rise_edge[0] == seen) @(posedge clk);
      end
      raise_alarm();
      hold_alarm(80, halt);
      if (capture_total[0] != captures + 1 || dom0_capture_req || dom0_capture_ack) begin
        bench_error("the capture handshake under the alarm did not complete");
      end
      clear_alarm();

      // at an interval switch of domain 1
      begin
        int target;
        target = (entry_captures[1] / entry_patterns[1] + 1) * entry_patterns[1];
        while (entry_captures[1] < target) @(posedge clk);
      end
      shifts = shift_total[1];
      raise_alarm();
      hold_alarm(60, halt);
      clear_alarm();
      cleared = edge_count;
      while (shift_total[1] == shifts) @(posedge clk);
      if (edge_count <= cleared) bench_error("domain 1 started its next interval under the alarm");
      if (edge_count > cleared + 20) begin
        bench_error($sformatf("domain 1 resumed %0d edges after the alarm cleared", edge_count - cleared));
      end

      wait_run_end(20000, status);
      if (!status[13]) bench_error($sformatf("STATUS %h: the run ended without its alarm seen", status));
      read_log_count(count);
      if (count != scenario_results) bench_error($sformatf("RESULT_COUNT %0d, expected %0d", count, scenario_results));
      check_log(count, 1'b0);
      check_failing_flag(count);

      // no entry starts while the alarm is high, though the run that START began sees it
      load_scenario("alarm_start");
      configure();
      plan_run();
      raise_alarm();
      wait_cycles(8);
      start_run(scenario_start_response);
      for (int i = 0; i < 6; i++) begin
        wait_cycles(20);
        read_reg(REG_STATUS, status);
        if (status[7:4] != 4'd0 || !status[0]) begin
          bench_error($sformatf("STATUS %h: an entry started under the alarm", status));
        end
        if (!status[13]) bench_error($sformatf("STATUS %h: no alarm seen in a run started under the alarm", status));
      end
      for (int e = 0; e < scenario_entries; e++) begin
        if (first_shift[e] >= 0) bench_error($sformatf("entry %0d shifted under the alarm", e));
      end
      clear_alarm();
      wait_run_end(20000, status);
      read_log_count(count);
      if (count != scenario_results) bench_error($sformatf("RESULT_COUNT %0d, expected %0d", count, scenario_results));
      check_log(count, 1'b1);
      check_failing_flag(count);
      read_reg(REG_STATUS, status);
      if (status[3]) bench_error($sformatf("STATUS %h: alarm flag after the alarm cleared", status));

      // the conversion on select 2 has finished by now
      read_reg(REG_MONITOR_STATUS, value);
      if (value[15:0] != {2'b01, 2'd2, 12'hA5C}) begin
        bench_error($sformatf("MONITOR_STATUS %h, expected code A5C of select 2", value));
      end
      write_reg(REG_MONITOR_CONTROL, 32'h3, ST_OK);
      wait_cycles(400);
      read_reg(REG_MONITOR_STATUS, value);
      if (value[15:0] != {2'b01, 2'd1, 12'h3C1}) begin
        bench_error($sformatf("MONITOR_STATUS %h, expected code 3C1 of select 1", value));
      end

      // conversions that never answer are given up, and the next answered one is stored
      vt_monitor_stimulus_pkg::conversion_cycles = 1000;
      wait_cycles(200);
      vt_monitor_stimulus_pkg::code_value[1] = 12'h6B2;
      wait_cycles(600);
      check_reg(REG_MONITOR_STATUS, {16'd0, 2'b01, 2'd1, 12'h3C1});
      vt_monitor_stimulus_pkg::conversion_cycles = 8;
      wait_cycles(400);
      check_reg(REG_MONITOR_STATUS, {16'd0, 2'b01, 2'd1, 12'h6B2});

      monitor_after_reset();
    endtask

    // poll MONITOR_STATUS for a code of one select, seen at edge seen or never (-1)
    static task automatic wait_code(logic [1:0] select, logic [11:0] code, int limit, output longint seen);
      logic [31:0] value;
      longint deadline;
      deadline = edge_count + limit;
      seen = -1;
      while (edge_count <= deadline) begin
        read_reg(REG_MONITOR_STATUS, value);
        if (value[14] && value[13:12] == select && value[11:0] == code) begin
          seen = edge_count;
          return;
        end
      end
    endtask

    // The model converts in 8 monitor cycles (32 clk). After reset no start may reach it for
    // 64 monitor cycles, so no code can be read before 256 + 32 clk cycles. After that a
    // changed input is read by the conversion in progress or the next one.
    static task automatic monitor_after_reset();
      longint seen;
      longint changed;
      int code;
      int slowest;

      // a long conversion of select 3 is cut by the reset and its answer is not stored
      vt_monitor_stimulus_pkg::conversion_cycles = 30;
      vt_monitor_stimulus_pkg::code_value[3] = 12'h111;
      write_reg(REG_MONITOR_CONTROL, 32'h7, ST_OK);
      wait_cycles(60);
      apply_reset(8);
      vt_monitor_stimulus_pkg::conversion_cycles = 8;
      vt_monitor_stimulus_pkg::code_value[3] = 12'h222;
      resync();
      write_reg(REG_MONITOR_CONTROL, 32'h7, ST_OK);
      wait_code(2'd3, 12'h222, 800, seen);
      $display("first code %0d cycles after the reset", seen - reset_end_edge);
      if (seen < 0) begin
        bench_error("no code read within 800 cycles of conversions enabled after reset");
      end else if (seen < reset_end_edge + 256 + 32) begin
        bench_error($sformatf("code read %0d cycles after reset, inside the hold-off of 64 monitor cycles",
                              seen - reset_end_edge));
      end else if (seen > reset_end_edge + 256 + 32 + 120) begin
        bench_error($sformatf("first code read %0d cycles after reset, long after the hold-off",
                              seen - reset_end_edge));
      end

      // every later change is reported within two conversions, for several hundred monitor cycles
      slowest = 0;
      code = 12'h300;
      while (edge_count < reset_end_edge + 1600) begin
        code++;
        vt_monitor_stimulus_pkg::code_value[3] = 12'(code);
        changed = edge_count;
        wait_code(2'd3, 12'(code), 400, seen);
        if (seen < 0) begin
          bench_error($sformatf("code %h not read within 400 cycles, %0d cycles after reset", code,
                                changed - reset_end_edge));
          break;
        end
        if (int'(seen - changed) > slowest) slowest = int'(seen - changed);
        if (seen - changed > 120) begin
          bench_error($sformatf("code %h read %0d cycles after it changed, %0d cycles after reset", code,
                                seen - changed, changed - reset_end_edge));
        end
        wait_cycles($urandom_range(0, 40));
      end
      $display("%0d codes followed, the slowest read %0d cycles after its change", code - 12'h300, slowest);
    endtask

    // reset in cycle k of the first capture handshake of domain 0
    static task automatic handshake_reset(int k);
      longint seen;
      seen = request_rise_edge[0];
      while (request_rise_edge[0] == seen) @(posedge clk);
      repeat (k) @(posedge clk);
      reset_and_resync(8);
      write_reg(REG_CHAIN_LENGTH, 32'(scenario_lengths[0]), ST_OK);
      write_reg(REG_SCHEDULE_COUNT, 32'(scenario_count), ST_OK);
      plan_run();
      start_run(scenario_start_response);
    endtask

    static task automatic test_resets();
      logic [31:0] response [$];
      logic [31:0] words [$];
      logic [31:0] status;
      logic [31:0] value;
      int count;
      default_acknowledge();

      // reset alone, long and at the minimum length; the first packet after it is dropped
      apply_reset(20);
      send('{header(OP_WRITE_REG, 0, 0, {1'b0, REG_BUDGET}), 32'd17}, 1, -1, 1'b1);
      receive(response, 2000);
      same_words("write in the first cycle after reset", response, '{status_word(OP_NOP, ST_DROPPED, 0)});
      check_reset_values();
      write_reg(REG_BUDGET, 32'd17, ST_OK);
      check_reg(REG_BUDGET, 32'd17);
      reset_and_resync(20);
      check_reset_values();
      reset_and_resync(8);
      check_reset_values();

      // in mid-packet: the rest of the packet is dropped after the reset
      load_scenario("reset_short");
      words = {header(OP_WRITE_MEM, TARGET_SCHEDULE, 8'd15, 9'd0)};
      for (int i = 0; i < 16; i++) words.push_back($urandom);
      send(words, 16, 7, 1'b0);
      apply_reset(8);
      words = words[7:16];
      send(words, words.size() - 1, -1, 1'b1);
      receive(response, 2000);
      same_words("rest of a packet cut by reset", response, '{status_word(OP_NOP, ST_DROPPED, 0)});
      nop();

      // while a response is sent, held back by rsp_ready
      rsp_ready_percent = 0;
      send('{header(OP_READ_MEM, TARGET_SCHEDULE, 8'd63, 9'd0)}, 0, -1, 1'b0);
      wait_cycles(12);
      if (!rsp_valid) bench_error("no response word offered");
      apply_reset(8);
      rsp_ready_percent = 70;
      resync();
      if (rsp_words.size() != 0) bench_error("words of a response lost in reset arrived");

      // in mid-run
      configure();
      run_scenario(5000, 1'b1, 0);
      plan_run();
      start_run(scenario_start_response);
      while (captures_seen[0] < 2) @(posedge clk);
      wait_cycles(5);
      reset_and_resync(8);
      check_reset_values();
      write_settings();
      run_scenario(5000, 1'b1, 0);

      // in each cycle of a capture handshake, with the acknowledge held high across the reset's end
      set_acknowledge(0, 8, 14, 0.45);
      late_rise[0] = 8;
      late_fall[0] = 60;
      withdraw_allowed[0] = 1'b1;
      plan_run();
      start_run(scenario_start_response);
      for (int k = 0; k < 11 + 8 + 14 + 2; k++) begin
        handshake_reset(k);
      end

      // a late acknowledge of the abandoned handshake, at the controller's bounds
      set_acknowledge(0, 150, 14, 0.45);
      late_rise[0] = 200;
      late_fall[0] = 240;
      handshake_reset(2);
      set_acknowledge(0, 4, 14, 0.45);
      late_rise[0] = 200;
      late_fall[0] = 240;
      withdraw_allowed[0] = 1'b0;
      wait_run_end(6000, status);
      if (withdrawn_total[0] < 2) bench_error("no request was withdrawn by a reset");
      read_log_count(count);
      check_log(count, 1'b1);
      if (count != scenario_results) bench_error($sformatf("RESULT_COUNT %0d, expected %0d", count, scenario_results));
      read_reg(REG_STATUS, value);
      if (value[11:8] != 4'd0) bench_error($sformatf("STATUS %h: a timeout after the resets", value));
    endtask

    static task automatic test_random_start();
      int ones;
      ones = 0;
      for (int c = 0; c < 512; c++) begin
        ones += int'(dom0_chan_out[c]) + int'(dom1_chan_out[c]) + int'(dom2_chan_out[c]) + int'(dom3_chan_out[c]);
      end
      $display("%0d of 2048 channel outputs start high", ones);
      if (ones == 0) bench_error("the design did not start from a random state");
      default_acknowledge();
      @(posedge clk);
      reset_and_resync(8);
      check_reset_values();
      load_scenario("reset_all");
      configure();
      run_scenario(8000, 1'b1, 0);
      check_schedule(64);
    endtask

    // Every data bit of every record SRAM and of the schedule table is written and read back as 0
    // and 1, in entries that no record uses. All are written before any is read, so that a memory
    // answering for another shows.
    static task automatic memory_patterns();
      logic [31:0] written [9][8];
      logic [31:0] words [$];
      logic [31:0] data [$];
      int width;
      for (int target = 0; target < 9; target++) begin
        width = (target < 8) ? 2 : 1;
        words = {};
        for (int entry = 0; entry < 4; entry += 2) begin
          for (int k = 0; k < width; k++) begin
            written[target][entry * width + k] = $urandom;
            written[target][(entry + 1) * width + k] = ~written[target][entry * width + k];
          end
        end
        for (int i = 0; i < 4 * width; i++) words.push_back(written[target][i]);
        write_mem(4'(target), pattern_address(target), words, 4, ST_OK, 4);
      end
      for (int target = 0; target < 9; target++) begin
        width = (target < 8) ? 2 : 1;
        words = {};
        for (int i = 0; i < 4 * width; i++) words.push_back(written[target][i]);
        read_mem(4'(target), pattern_address(target), 4, data);
        same_words($sformatf("memory %0d read back", target), data, words);
      end
    endtask

    static function automatic int pattern_address(int target);
      return (target < 8) ? 480 + 4 * target : 252;
    endfunction

    static task automatic test_packets();
      logic [31:0] words [$];
      logic [31:0] data [$];
      logic [31:0] record_start [$];
      logic [31:0] saved [8][$];
      logic [31:0] schedule_before [$];
      logic [31:0] status;
      int count;
      default_acknowledge();
      reset_and_resync(8);
      memory_patterns();

      // malformed, each followed by a good packet
      simple("bad opcode", '{header(4'h7, 0, 0, 0)}, 4'h7, ST_BAD_OPCODE, 0);
      nop();
      simple("bad opcode of three words", '{header(4'hF, 4'd3, 8'd1, 9'd5), 32'h1234, 32'h5678}, 4'hF, ST_BAD_OPCODE, 0);
      check_reg(REG_ID, ID_VALUE);
      simple("bad target", '{header(OP_WRITE_MEM, 4'd12, 8'd0, 9'd0), 32'h1}, OP_WRITE_MEM, ST_BAD_TARGET, 0);
      nop();
      simple("bad target read", '{header(OP_READ_MEM, 4'd10, 8'd0, 9'd0)}, OP_READ_MEM, ST_BAD_TARGET, 0);
      nop();

      write_mem(4'd0, 510, '{32'h0A0A_0001, 32'h0B0B_0001, 32'h0A0A_0002, 32'h0B0B_0002}, 2, ST_OK, 2);
      refused_mem(OP_WRITE_MEM, 4'd0, 510, 3, ST_BAD_ADDRESS);
      read_mem(4'd0, 510, 2, data);
      same_words("record SRAM 0 after a bad address", data,
                       '{32'h0A0A_0001, 32'h0B0B_0001, 32'h0A0A_0002, 32'h0B0B_0002});
      refused_mem(OP_READ_MEM, TARGET_SCHEDULE, 250, 10, ST_BAD_ADDRESS);
      read_mem(TARGET_LOG, 255, 1, data);
      simple("bad register read", '{header(OP_READ_REG, 0, 0, 9'h08)}, OP_READ_REG, ST_BAD_ADDRESS, 0);
      simple("bad register write", '{header(OP_WRITE_REG, 0, 0, 9'h20), 32'h1}, OP_WRITE_REG, ST_BAD_ADDRESS, 0);
      check_reg(REG_ID, ID_VALUE);
      write_reg(REG_ID, 32'h1, ST_READ_ONLY);
      write_reg(REG_STATUS, 32'hF, ST_READ_ONLY);
      write_reg(REG_RESULT_COUNT, 32'h5, ST_READ_ONLY);
      write_reg(REG_MONITOR_STATUS, 32'h5, ST_READ_ONLY);
      refused_mem(OP_WRITE_MEM, TARGET_LOG, 0, 2, ST_READ_ONLY);
      nop();
      write_reg(REG_ACK_TIMEOUT, 32'd255, ST_BAD_VALUE);
      check_reg(REG_ACK_TIMEOUT, 32'd1024);
      write_reg(REG_ACK_TIMEOUT, 32'd256, ST_OK);
      check_reg(REG_ACK_TIMEOUT, 32'd256);
      write_reg(REG_ACK_TIMEOUT, 32'd65535, ST_OK);
      check_reg(REG_ACK_TIMEOUT, 32'd65535);
      write_reg(REG_ACK_TIMEOUT, 32'd1024, ST_OK);

      // truncated: complete entries stay written
      write_mem(TARGET_SCHEDULE, 100, '{32'h11, 32'h22, 32'h33, 32'h44}, 4, ST_OK, 4);
      packet("truncated WRITE_REG", '{header(OP_WRITE_REG, 0, 0, {1'b0, REG_BUDGET})}, 0,
             '{status_word(OP_WRITE_REG, ST_BAD_LENGTH, 0)});
      check_reg(REG_BUDGET, 32'd60);
      packet("truncated WRITE_MEM", '{header(OP_WRITE_MEM, TARGET_SCHEDULE, 8'd3, 9'd100), 32'hA1, 32'hA2}, 2,
             '{status_word(OP_WRITE_MEM, ST_BAD_LENGTH, 2)});
      read_mem(TARGET_SCHEDULE, 100, 4, data);
      same_words("schedule after a truncated write", data, '{32'hA1, 32'hA2, 32'h33, 32'h44});
      packet("truncated record write",
             '{header(OP_WRITE_MEM, 4'd0, 8'd1, 9'd510), 32'hC0C0_0001, 32'hD0D0_0001, 32'hC0C0_0002}, 3,
             '{status_word(OP_WRITE_MEM, ST_BAD_LENGTH, 1)});
      read_mem(4'd0, 510, 2, data);
      same_words("record SRAM 0 after a truncated write", data,
                       '{32'hC0C0_0001, 32'hD0D0_0001, 32'h0A0A_0002, 32'h0B0B_0002});
      nop();

      // too long: dropped up to the next cfg_last
      packet("NOP too long", '{header(OP_NOP, 0, 0, 0), 32'h0}, 1, '{status_word(OP_NOP, ST_BAD_LENGTH, 0)});
      nop();
      packet("READ_REG too long", '{header(OP_READ_REG, 0, 0, 9'h0), 32'h0}, 1,
             '{status_word(OP_READ_REG, ST_BAD_LENGTH, 0)});
      check_reg(REG_ID, ID_VALUE);
      packet("WRITE_REG too long", '{header(OP_WRITE_REG, 0, 0, {1'b0, REG_BUDGET}), 32'd33, 32'd7, 32'd9}, 3,
             '{status_word(OP_WRITE_REG, ST_BAD_LENGTH, 0)});
      check_reg(REG_BUDGET, 32'd33);
      write_reg(REG_BUDGET, 32'd60, ST_OK);
      packet("WRITE_MEM too long",
             '{header(OP_WRITE_MEM, TARGET_SCHEDULE, 8'd1, 9'd102), 32'hB3, 32'hB4, 32'hB5, 32'hB6, 32'hB7}, 5,
             '{status_word(OP_WRITE_MEM, ST_BAD_LENGTH, 2)});
      read_mem(TARGET_SCHEDULE, 100, 4, data);
      same_words("schedule after a long write", data, '{32'hA1, 32'hA2, 32'hB3, 32'hB4});
      packet("START inside a long packet",
             '{header(OP_NOP, 0, 0, 0), header(OP_START, 0, 0, 0), header(OP_WRITE_REG, 0, 0, {1'b0, REG_BUDGET}), 32'd3}, 3,
             '{status_word(OP_NOP, ST_BAD_LENGTH, 0)});
      check_reg(REG_STATUS, 32'd0);
      check_reg(REG_BUDGET, 32'd60);
      packet("READ_MEM too long", '{header(OP_READ_MEM, TARGET_SCHEDULE, 8'd1, 9'd100), 32'h0}, 1,
             '{status_word(OP_READ_MEM, ST_BAD_LENGTH, 0)});
      nop();

      // with no schedule a START starts nothing, whichever way its length fault is taken
      packet("START too long", '{header(OP_START, 0, 0, 0), 32'h0, 32'h0}, 2,
             '{status_word(OP_START, ST_BAD_LENGTH, 0)});
      check_reg(REG_STATUS, 32'd0);
      packet("STOP too long", '{header(OP_STOP, 0, 0, 0), 32'h0}, 1, '{status_word(OP_STOP, ST_BAD_LENGTH, 0)});
      check_reg(REG_STATUS, 32'd0);
      simple("STOP with no run", '{header(OP_STOP, 0, 0, 0)}, OP_STOP, ST_OK, 0);
      check_reg(REG_STATUS, 32'd0);

      // refused during a run, for a running and a waiting domain
      load_scenario("packets");
      configure();
      read_mem(TARGET_SCHEDULE, 0, 2 * scenario_entries, schedule_before);
      read_mem(4'd0, 0, 2, record_start);
      for (int target = 0; target < 8; target++) read_mem(4'(target), 2, 2, saved[target]);
      plan_run();
      start_run(scenario_start_response);
      for (int target = 0; target < 9; target++) begin
        refused_mem(OP_WRITE_MEM, 4'(target), 2, 2, ST_BUSY);
        refused_mem(OP_READ_MEM, 4'(target), 0, 1, ST_BUSY);
      end
      refused_mem(OP_WRITE_MEM, 4'd3, 511, 2, ST_BAD_ADDRESS);
      packet("truncated write during a run", '{header(OP_WRITE_MEM, 4'd2, 8'd3, 9'd0), 32'h1, 32'h2}, 2,
             '{status_word(OP_WRITE_MEM, ST_BUSY, 0)});
      simple("START during a run", '{header(OP_START, 0, 0, 0)}, OP_START, ST_BUSY, 0);
      write_reg(REG_BUDGET, 32'd50, ST_BUSY);
      write_reg(REG_SCHEDULE_COUNT, 32'd1, ST_BUSY);
      write_reg(REG_ACK_TIMEOUT, 32'd100, ST_BUSY);
      write_reg(REG_ACK_TIMEOUT, 32'd2000, ST_BUSY);
      for (int d = 0; d < DOMAINS; d++) write_reg(REG_CHAIN_LENGTH + 8'(d), 32'd5, ST_BUSY);
      write_reg(REG_MONITOR_CONTROL, 32'd0, ST_OK);
      check_log_so_far();
      read_reg(REG_STATUS, status);
      if (!status[0]) bench_error("the run ended before every refusal was tried");
      if (first_shift[1] >= 0) bench_error("the second entry started before every refusal was tried");
      wait_run_end(20000, status);
      read_log_count(count);
      if (count != scenario_results) bench_error($sformatf("RESULT_COUNT %0d, expected %0d", count, scenario_results));
      check_log(count, 1'b1);
      check_schedule(64);

      // nothing changed
      read_mem(TARGET_SCHEDULE, 0, 2 * scenario_entries, data);
      same_words("schedule after refused writes", data, schedule_before);
      read_mem(4'd0, 0, 2, data);
      same_words("record SRAM 0 after refused writes", data, record_start);
      for (int target = 0; target < 8; target++) begin
        read_mem(4'(target), 2, 2, data);
        same_words($sformatf("record SRAM %0d after refused writes", target), data, saved[target]);
      end
      check_reg(REG_BUDGET, 32'(scenario_budget));
      check_reg(REG_SCHEDULE_COUNT, 32'(scenario_count));
      check_reg(REG_ACK_TIMEOUT, 32'(scenario_ack_timeout));
      for (int d = 0; d < DOMAINS; d++) check_reg(REG_CHAIN_LENGTH + 8'(d), 32'(scenario_lengths[d]));
      register_walk();
    endtask

    static task automatic test_faults();
      int interval;
      int bank;
      logic [7:0] fails [MAX_ENTRIES][MAX_INTERVALS];
      bit masked;
      default_acknowledge();
      reset_and_resync(8);
      load_scenario("faults");

      // the rule that a fault fails the bank and interval of its unload, against the model
      foreach (fails[e, i]) fails[e][i] = 8'd0;
      foreach (scenario_faults[f]) begin
        interval = scenario_faults[f].capture / entry_patterns[scenario_faults[f].entry];
        bank = scenario_faults[f].chain / 64;
        masked = ((37 * scenario_faults[f].chain + scenario_faults[f].domain) % 64 == 0);
        for (int k = 0; k < scenario_records; k++) begin
          if (record_domain[k] == scenario_faults[f].domain
              && record_index[k] == entry_first[scenario_faults[f].entry] + interval
              && record_data[k][4 + bank][scenario_faults[f].chain % 64]) begin
            masked = 1'b1;
          end
        end
        if (!masked) fails[scenario_faults[f].entry][interval][bank] = 1'b1;
      end
      for (int e = 0; e < scenario_entries; e++) begin
        for (int i = 0; i < entry_intervals[e]; i++) begin
          if (expected_words[entry_expected[e] + i][7:0] != fails[e][i]) begin
            bench_error($sformatf("model gives fail %h for entry %0d interval %0d, the fault rule %h", expected_words[entry_expected[e] + i][7:0], e, i, fails[e][i]));
          end
        end
      end

      configure();
      run_scenario(20000, 1'b1, 400);
      check_schedule(64);
    endtask

    static task automatic refusal(string name);
      logic [31:0] status;
      load_scenario(name);
      write_schedule();
      write_settings();
      read_reg(REG_STATUS, status);
      start_run(scenario_start_response);
      check_reg(REG_STATUS, status);
      check_reg(REG_RESULT_COUNT, 32'(scenario_results_before));
      load_scenario("refusal_good");
      write_schedule();
      write_settings();
      run_scenario(6000, 1'b1, 0);
      scenario_results_before = scenario_results;
    endtask

    static task automatic test_refusals();
      logic [31:0] status;
      int count;
      default_acknowledge();
      reset_and_resync(8);
      load_scenario("refusal_good");
      configure();
      run_scenario(6000, 1'b1, 0);
      scenario_results_before = scenario_results;
      refusal("refuse_count0");
      refusal("refuse_count129");
      refusal("refuse_intervals");
      refusal("refuse_records");
      refusal("refuse_patterns");
      refusal("refuse_length");
      refusal("refuse_budget");
      refusal("refuse_order");
      refusal("refuse_overflow");
      refusal("refuse_entry_middle");
      refusal("refuse_budget_middle");
      refusal("refuse_overflow_middle");

      // a log of exactly 256 words is accepted
      load_scenario("accept_full_log");
      write_schedule();
      write_settings();
      plan_run();
      for (int e = 0; e < scenario_entries; e++) entry_end[e] = END_MAY_STOP;
      for (int d = 0; d < DOMAINS; d++) withdraw_allowed[d] = 1'b1;
      start_run(scenario_start_response);
      wait_cycles(30);
      stop_run();
      wait_cycles(8);
      wait_run_end(2000, status);
      if (!status[2]) bench_error($sformatf("STATUS %h: no STOP flag", status));
      for (int d = 0; d < DOMAINS; d++) drop_plans(d);
      read_log_count(count);
      for (int e = 0; e < scenario_entries; e++) entry_expected[e] = -1;
      check_log_early(count);
      check_failing_flag(count);
      wait_cycles(300);

      // a refused START leaves bit 12 set
      if (!failing_read) bench_error("STATUS bit 12 not set by the stopped entries' words");
      scenario_results_before = count;
      refusal("refuse_budget");
      load_scenario("refusal_good");
      write_schedule();
      write_settings();
      run_scenario(6000, 1'b1, 0);
      fill_log();
      full_schedule();
    endtask

    // the first entry 128 times, the longest schedule, whose count alone sets the count's top bit
    static task automatic full_schedule();
      logic [31:0] words [$];
      int intervals;
      load_scenario("refusal_good");
      configure();
      intervals = entry_intervals[0];
      words = {};
      for (int i = 0; i < intervals; i++) words.push_back(expected_words[entry_expected[0] + i]);
      for (int e = 0; e < MAX_ENTRIES; e++) begin
        entry_domain[e] = entry_domain[0];
        entry_first[e] = entry_first[0];
        entry_intervals[e] = intervals;
        entry_weight[e] = entry_weight[0];
        entry_patterns[e] = entry_patterns[0];
        entry_end[e] = END_NORMAL;
        entry_expected[e] = e * intervals;
        schedule_words[2 * e] = schedule_words[0];
        schedule_words[2 * e + 1] = schedule_words[1];
        for (int i = 0; i < intervals; i++) begin
          expected_words[e * intervals + i] = words[i];
          expected_words[e * intervals + i][22:16] = 7'(e);
        end
      end
      scenario_entries = MAX_ENTRIES;
      scenario_count = MAX_ENTRIES;
      scenario_results = MAX_ENTRIES * intervals;
      write_schedule();
      write_reg(REG_SCHEDULE_COUNT, 32'(scenario_count), ST_OK);
      run_scenario(40000, 1'b1, 0);
    endtask

    // only early ends and results whose content is not judged
    static task automatic check_log_early(int count);
      read_log(count);
      analyze_early_log();
    endtask

    static task automatic analyze_early_log();
      logic [31:0] words [$];
      int e;
      int results [MAX_ENTRIES];
      words = log_words;
      for (e = 0; e < MAX_ENTRIES; e++) results[e] = 0;
      foreach (words[k]) begin
        e = int'(words[k][22:16]);
        if (e >= scenario_entries || int'(words[k][15:14]) != entry_domain[e]
            || int'(words[k][13:8]) != results[e]) begin
          bench_error($sformatf("log word %0d %h after STOP", k, words[k]));
        end else if (words[k][24]) begin
          if (words[k][7:0] != 8'hFF || !words[k][23]) bench_error($sformatf("stopped word %0d %h", k, words[k]));
          results[e] = 1000;
        end else begin
          results[e]++;
        end
      end
    endtask

    static task automatic test_timeout();
      logic [31:0] status;
      int count;
      longint request;
      default_acknowledge();
      reset_and_resync(8);

      // domain 1 never acknowledges
      load_scenario("timeout_never");
      configure();
      plan_run();
      ack_mode[1] = ACK_NEVER;
      withdraw_allowed[1] = 1'b1;
      entry_end[0] = END_TIMEOUT;
      request = request_rise_edge[1];
      start_run(scenario_start_response);
      while (request_rise_edge[1] == request) @(posedge clk);
      request = request_rise_edge[1];
      wait_run_end(20000, status);
      drop_plans(1);
      if (status[11:8] != 4'b0010) bench_error($sformatf("STATUS %h: expected the timeout of domain 1", status));
      if (first_shift[2] < request + scenario_ack_timeout - 10) begin
        bench_error($sformatf("entry 2 shifted at %0d, before the timeout of entry 0 freed its weight", first_shift[2]));
      end
      if (first_shift[2] > request + scenario_ack_timeout + 80) begin
        bench_error($sformatf("entry 2 shifted at %0d, long after the timeout at about %0d", first_shift[2],
                              request + scenario_ack_timeout));
      end
      if (last_shift[1] < first_shift[2]) bench_error("entry 1 ended before entry 2 started; no weight freed by the timeout");
      read_log_count(count);
      check_log(count, 1'b0);

      // every interval passes, so only the timeout's word sets bit 12
      check_failing_flag(count);
      if (!failing_read) bench_error("STATUS bit 12 not set by the timeout's word");

      // domain 0 acknowledge stuck high before its entry, domain 1 stuck high after three captures
      ack_mode[1] = ACK_NORMAL;
      load_scenario("timeout_stuck");
      configure();
      plan_run();
      ack_mode[0] = ACK_STUCK_HIGH;
      withdraw_allowed[0] = 1'b1;
      port_checks[0] = 1'b0;
      ack_mode[1] = ACK_STUCK_AFTER;
      stuck_after[1] = 3;
      withdraw_allowed[1] = 1'b1;
      for (int e = 0; e < scenario_entries; e++) begin
        if (entry_domain[e] < 2) entry_end[e] = END_TIMEOUT;
      end
      start_run(scenario_start_response);
      wait_run_end(20000, status);
      if (status[11:8] != 4'b0011) bench_error($sformatf("STATUS %h: expected the timeouts of domains 0 and 1", status));
      for (int d = 0; d < 2; d++) drop_plans(d);
      read_log_count(count);
      check_log(count, 1'b0);
      check_failing_flag(count);
      for (int e = 0; e < scenario_entries; e++) begin
        if (entry_domain[e] == 1 && logged[e] != 1) bench_error($sformatf("entry %0d: %0d results before its timeout, expected 1", e, logged[e]));
        if (entry_domain[e] == 0 && logged[e] != 0) bench_error($sformatf("entry %0d: results with the acknowledge stuck", e));
      end
      ack_mode[0] = ACK_NORMAL;
      ack_mode[1] = ACK_NORMAL;
      wait_cycles(300);
      port_checks[0] = 1'b1;

      // STOP during a run
      load_scenario("stop");
      configure();
      plan_run();
      for (int e = 0; e < scenario_entries; e++) entry_end[e] = END_MAY_STOP;
      for (int d = 0; d < DOMAINS; d++) withdraw_allowed[d] = 1'b1;
      start_run(scenario_start_response);
      wait_cycles(250);
      read_reg(REG_STATUS, status);
      if (status[12]) bench_error($sformatf("STATUS %h: bit 12 set before STOP, with every interval passing", status));
      stop_run();
      wait_cycles(8);
      for (int d = 0; d < DOMAINS; d++) begin
        drop_plans(d);
        quiet_required[d] = 1'b1;
      end
      wait_run_end(2000, status);
      if (!status[2] || !status[1]) bench_error($sformatf("STATUS %h: expected a run ended by STOP", status));
      read_log_count(count);
      check_log(count, 1'b0);
      check_failing_flag(count);
      if (!failing_read) bench_error("STATUS bit 12 not set by the stopped entries' words");
      if (first_shift[scenario_entries - 1] >= 0) bench_error("the waiting entry started");
      stop_run();
      check_reg(REG_STATUS, status);
      check_reg(REG_RESULT_COUNT, 32'(count));

      // the aborted domains test again
      default_acknowledge();
      load_scenario("reset_all");
      configure();
      run_scenario(8000, 1'b1, 0);
    endtask

    static task automatic test_shortest();
      int late;
      default_acknowledge();
      for (int d = 0; d < DOMAINS; d++) set_acknowledge(d, 1, 1, 0.2 + 0.2 * d);
      reset_and_resync(8);
      load_scenario("shortest");
      configure();
      run_scenario(20000, 1'b1, 0);
      measure_switches(1'b1, 1'b0);
      check_record_waits(late);
      $display("FIGURE shortest_switch_idle_cycles %0d", switch_figure);
      if (switch_figure > 4 || switch_figure < 0) begin
        bench_error($sformatf("switch at the shortest interval costs %0d idle cycles, at most 4", switch_figure));
      end
      check_steady_switches();
      load_scenario("near_shortest");
      configure();
      run_scenario(20000, 1'b1, 0);
      measure_switches(1'b1, 1'b0);
      check_record_waits(late);
      check_steady_switches();
      load_scenario("below_shortest");
      configure();
      run_scenario(20000, 1'b1, 0);
      measure_switches(1'b1, 1'b0);
      check_steady_switches();
      $display("FIGURE below_shortest_switch_idle_cycles %0d", switch_figure);
      if (switch_figure != 20 - (scenario_lengths[0] + 13)) begin
        bench_error($sformatf("switch below the shortest interval costs %0d idle cycles, 20 - T = %0d", switch_figure,
                              20 - (scenario_lengths[0] + 13)));
      end
      check_record_waits(late);
      if (late == 0) bench_error("no last interval below the shortest waited for its record");
    endtask

    // Extra idle cycles over the switches after each entry's first, against the two bounds at
    // D = 2: 20 - T from the load bus, and (L + 34 - 2T) / 2 where 2T falls short of L + 34.
    // Both are counted in half cycles.
    static task automatic check_steady_switches();
      int length;
      int period;
      int bound;
      int extra;
      int allowed;
      for (int d = 0; d < DOMAINS; d++) begin
        if (steady_total[d] == 0) begin
          bench_error($sformatf("domain %0d: no interval switch after an entry's first", d));
          continue;
        end
        length = scenario_lengths[d];
        period = length + ordinary_gap_min[d];
        bound = 0;
        if (2 * (20 - period) > bound) bound = 2 * (20 - period);
        if (length + 34 - 2 * period > bound) bound = length + 34 - 2 * period;
        extra = steady_gap_sum[d] - steady_total[d] * ordinary_gap_min[d];
        allowed = (steady_total[d] * bound + 1) / 2;
        $display("domain %0d: L = %0d, T = %0d, %0d extra idle cycles over %0d switches, at most %0d", d, length,
                 period, extra, steady_total[d], allowed);
        if (extra > allowed) begin
          bench_error($sformatf("domain %0d: %0d extra idle cycles over %0d switches at L = %0d, at most %0d", d,
                                extra, steady_total[d], length, allowed));
        end
      end
    endtask

    // A window needs all 20 words of its record. Where the shift before it waited for that record's
    // seeds (words 0 to 3), the other 16 words follow at one a cycle, and the window needs no PRPG
    // load, so its first shift comes at least 15 cycles after that shift. An entry's first shift
    // always waits for record 0's seeds; a last interval that started late waited for its own.
    static task automatic check_record_waits(output int checked);
      longint lead;
      checked = 0;
      for (int e = 0; e < scenario_entries; e++) begin
        lead = first_window_shift[e] - first_shift[e];
        if (first_window_shift[e] < 0 || first_shift[e] < 0 || lead < 15) begin
          bench_error($sformatf("entry %0d: first window shift %0d cycles after its first shift, before record 0 was in",
                                e, lead));
        end
        if (entry_patterns[e] != 1 || entry_intervals[e] < 2) continue;
        if (last_switch_gap[e] <= ordinary_gap_min[entry_domain[e]]) continue;
        lead = final_shift[e] - last_interval_shift[e];
        checked++;
        if (final_shift[e] < 0 || last_interval_shift[e] < 0 || lead < 15) begin
          bench_error($sformatf("entry %0d: final unload %0d cycles after its last interval started, before its record was in",
                                e, lead));
        end
      end
      $display("%0d entries, %0d final unloads after a late last interval, checked against their records' words",
               scenario_entries, checked);
    endtask

    // golden signatures of interval i of entry e, each bank in fails made to differ by one bit
    static task automatic set_golden(int e, int i, logic [7:0] fails);
      int k;
      int index;
      logic [63:0] word;
      logic [31:0] data [$];
      index = entry_first[e] + i;
      k = record_number(entry_domain[e], index);
      if (k < 0 || entry_expected[e] < 0) begin
        bench_error($sformatf("no record or result for interval %0d of entry %0d", i, e));
        return;
      end
      data = {};
      for (int b = 0; b < 8; b++) begin
        word = record_data[k][12 + b];
        if (fails[b]) word[8 * b + 5] = ~word[8 * b + 5];
        data.push_back(word[31:0]);
        data.push_back(word[63:32]);
      end
      write_mem(4'(2 * entry_domain[e] + index / 24), 20 * (index % 24) + 12, data, 8, ST_OK, 8);
      expected_words[entry_expected[e] + i][7:0] = fails;
    endtask

    // the loaded scenario cut down to its first entry
    static task automatic first_entry_only();
      scenario_entries = 1;
      scenario_count = 1;
      scenario_results = entry_intervals[0];
      write_reg(REG_SCHEDULE_COUNT, 32'd1, ST_OK);
    endtask

    // START of the planned entries, taken at the next edge
    static task automatic start_now(output longint started);
      logic [31:0] response [$];
      plan_run();
      send('{header(OP_START, 0, 0, 0)}, 0, -1, 1'b1);
      started = edge_count;
      receive(response, 2000);
      same_words("START", response, '{scenario_start_response});
      run_started();
    endtask

    // a packet of one word, taken at edge target
    static task automatic packet_at(logic [31:0] word, longint target, output longint taken,
                                    output logic [31:0] response [$]);
      if (edge_count >= target) bench_error($sformatf("packet due at edge %0d, already at %0d", target, edge_count));
      while (edge_count < target - 1) @(posedge clk);
      send('{word}, 0, -1, 1'b1);
      taken = edge_count;
      if (taken != target) bench_error($sformatf("packet due at edge %0d taken at %0d", target, taken));
      receive(response, 2000);
      if (response_edge != taken + PACKET_EDGES + 1) begin
        bench_error($sformatf("packet taken at edge %0d answered at %0d, expected %0d", taken, response_edge,
                              taken + PACKET_EDGES + 1));
      end
    endtask

    static task automatic finish_first(int limit);
      logic [31:0] status;
      int count;
      wait_run_end(limit, status);
      read_log_count(count);
      if (count != scenario_results) bench_error($sformatf("RESULT_COUNT %0d, expected %0d", count, scenario_results));
      check_log(count, 1'b1);
      check_failing_flag(count);
    endtask

    // a register read taken offset edges after the last windows' last shift at the domains' ports
    static task automatic read_near_close(logic [7:0] address, int offset, output logic [31:0] value);
      longint started;
      longint taken;
      logic [31:0] response [$];
      start_now(started);
      packet_at(header(OP_READ_REG, 0, 0, {1'b0, address}), started + close_lead + offset, taken, response);
      value = 32'hxxxxxxxx;
      if (response.size() == 2 && response[0] == status_word(OP_READ_REG, ST_OK, 1)) begin
        value = response[1];
      end else begin
        same_words($sformatf("READ_REG %h", address), response, '{status_word(OP_READ_REG, ST_OK, 1), 32'd0});
      end
      if (address == REG_STATUS) note_status(value);
      finish_first(3000);
      for (int e = 0; e < scenario_entries; e++) begin
        if (close_edge[e][entry_intervals[e] - 1] != started + close_lead) begin
          bench_error($sformatf("entry %0d: last window closed %0d edges after START, expected %0d", e,
                                close_edge[e][entry_intervals[e] - 1] - started, close_lead));
        end
      end
    endtask

    // STOP taken offset edges after the window's expected last shift, and whether the result was logged
    static task automatic stop_near_close(int offset, output bit logged);
      longint started;
      longint taken;
      logic [31:0] response [$];
      logic [31:0] status;
      logic [31:0] stopped;
      int count;
      withdraw_allowed[0] = 1'b1;
      start_now(started);
      packet_at(header(OP_STOP, 0, 0, 0), started + close_lead + offset, taken, response);
      same_words("STOP", response, '{status_word(OP_STOP, ST_OK, 0)});
      wait_cycles(8);
      drop_plans(0);
      quiet_required[0] = 1'b1;
      wait_run_end(2000, status);
      read_log_count(count);
      read_log(count);
      stopped = result_word(8'hFF, 0, entry_domain[0], 0, 1'b1, 1'b1, 1'b0);
      logged = 1'b0;
      if (count == 1 && log_words[0] === expected_words[entry_expected[0]]) begin
        logged = 1'b1;
        if (close_edge[0][0] != started + close_lead) begin
          bench_error($sformatf("window closed %0d edges after START, expected %0d", close_edge[0][0] - started, close_lead));
        end
      end else if (!(count == 1 && log_words[0] === stopped)) begin
        bench_error($sformatf("STOP at %0d from the window's end: %0d words, the first %h", offset, count,
                              (count > 0) ? log_words[0] : 32'hx));
      end
      check_failing_flag(count);

      // a stopped engine waits out the acknowledge bound before it starts again
      wait_cycles(300);
      withdraw_allowed[0] = 1'b0;
    endtask

    // The first word after a reset is dropped, so the read right behind it is the earliest
    // that the ports allow.
    static task automatic status_after_reset();
      logic [31:0] response [$];
      longint taken;
      send('{header(OP_READ_REG, 0, 0, {1'b0, REG_STATUS})}, 0, -1, 1'b1);
      send('{header(OP_READ_REG, 0, 0, {1'b0, REG_STATUS})}, 0, -1, 1'b1);
      taken = edge_count;
      receive(response, 2000);
      same_words("first packet after reset", response, '{status_word(OP_NOP, ST_DROPPED, 0)});
      receive(response, 2000);
      same_words("STATUS read right behind the dropped word", response, '{status_word(OP_READ_REG, ST_OK, 1), 32'd0});
      if (verbose) $display("edge %0d: STATUS read taken %0d edges after reset", edge_count, taken - reset_end_edge);
    endtask

    // STOP that takes effect offset edges after the write of entry 0's only word, with a STATUS read
    // taken at the next edge, which acts in the cycle after STOP's
    static task automatic stop_at_write(int offset, logic [7:0] fails, int entries);
      longint started;
      longint write_edge;
      longint target;
      longint taken;
      logic [31:0] response [$];
      logic [31:0] behind;
      logic [31:0] status;
      logic [31:0] stopped;
      int count;
      bit failing;
      set_golden(0, 0, fails);
      failing = (fails != 8'd0);
      for (int d = 1; d < DOMAINS; d++) withdraw_allowed[d] = 1'b1;
      start_now(started);
      write_edge = started + close_lead + write_lead;
      target = write_edge + offset - PACKET_EDGES;
      if (edge_count >= target) bench_error($sformatf("STOP due at edge %0d, already at %0d", target, edge_count));
      while (edge_count < target - 1) @(posedge clk);
      send('{header(OP_STOP, 0, 0, 0)}, 0, -1, 1'b1);
      taken = edge_count;
      send('{header(OP_READ_REG, 0, 0, {1'b0, REG_STATUS})}, 0, -1, 1'b1);
      if (taken != target || edge_count != target + 1) begin
        bench_error($sformatf("STOP and STATUS read taken at edges %0d and %0d, due at %0d and %0d", taken, edge_count,
                              target, target + 1));
      end

      // each status word shows on rsp_valid at the edge at which its packet acts
      receive(response, 2000);
      same_words("STOP", response, '{status_word(OP_STOP, ST_OK, 0)});
      if (response_edge != taken + PACKET_EDGES + 1) begin
        bench_error($sformatf("STOP taken at edge %0d answered at %0d, expected %0d", taken, response_edge,
                              taken + PACKET_EDGES + 1));
      end
      receive(response, 2000);
      behind = 32'hxxxxxxxx;
      if (response.size() == 2 && response[0] == status_word(OP_READ_REG, ST_OK, 1)) begin
        behind = response[1];
      end else begin
        same_words("STATUS read behind STOP", response, '{status_word(OP_READ_REG, ST_OK, 1), 32'd0});
      end
      if (response_edge != taken + PACKET_EDGES + 2) begin
        bench_error($sformatf("STATUS read behind STOP answered at %0d, expected %0d", response_edge,
                              taken + PACKET_EDGES + 2));
      end
      note_status(behind);

      // the read sees the run as it stands at STOP's edge: the word counted from the write's edge on
      if (behind[12] !== (failing && offset >= 0) || behind[0] !== 1'b1 || behind[2] !== 1'b0
          || behind[23:16] !== 8'd1) begin
        bench_error($sformatf("STATUS %h read behind a STOP %0d edges from the write of a word failing %h", behind,
                              offset, fails));
      end

      wait_cycles(8);
      for (int d = 1; d < DOMAINS; d++) begin
        drop_plans(d);
        quiet_required[d] = 1'b1;
      end
      wait_run_end(2000, status);
      if (!status[2] || status[12] !== (failing || entries > 1) || status[23:16] != 8'(entries)
          || status[11:8] != 4'd0) begin
        bench_error($sformatf("STATUS %h after a STOP %0d edges from the write of a word failing %h", status, offset,
                              fails));
      end

      // the word with last and no stopped word for its entry, then the stopped words of the others
      read_log_count(count);
      read_log(count);
      if (count != entries) bench_error($sformatf("RESULT_COUNT %0d after STOP, expected %0d", count, entries));
      if (count > 0 && log_words[0] !== expected_words[entry_expected[0]]) begin
        bench_error($sformatf("log word 0 %h, expected %h", log_words[0], expected_words[entry_expected[0]]));
      end
      for (int e = 1; e < entries && e < count; e++) begin
        stopped = result_word(8'hFF, 0, entry_domain[e], e, 1'b1, 1'b1, 1'b0);
        if (log_words[e] !== stopped) bench_error($sformatf("log word %0d %h, expected the stopped word %h", e,
                                                            log_words[e], stopped));
      end
      check_failing_flag(count);
      check_reg(REG_RESULT_COUNT, 32'(count));
      if (close_edge[0][0] != started + close_lead) begin
        bench_error($sformatf("window closed %0d edges after START, expected %0d", close_edge[0][0] - started, close_lead));
      end
      $display("STOP %0d edges from the write of a word failing %h: STATUS %h behind it, %h after the run", offset, fails,
               behind, status);

      // a stopped engine waits out the acknowledge bound before it starts again
      wait_cycles(300);
      for (int d = 1; d < DOMAINS; d++) withdraw_allowed[d] = 1'b0;
    endtask

    // reset whose third edge, at which the units take it, comes offset edges after the write of the
    // window's word, and whether that word reached the log
    static task automatic reset_at_write(int offset, logic [7:0] fails, output bit written);
      longint started;
      longint reset_edge;
      logic [31:0] data [$];
      logic [31:0] earlier;
      logic [31:0] expected;
      read_mem(TARGET_LOG, 0, 1, data);
      earlier = data[0];
      set_golden(0, 0, fails);
      expected = expected_words[entry_expected[0]];
      if (expected === earlier) bench_error($sformatf("log word 0 already holds %h", expected));
      start_now(started);
      reset_edge = started + close_lead + write_lead + offset;
      if (edge_count >= reset_edge - 3) bench_error("reset due before START was answered");
      while (edge_count < reset_edge - 3) @(posedge clk);
      apply_reset(8);

      // cfg_ready shows the units taking reset: high up to that edge, low from the next
      if (ready_low_edge != reset_edge + 1) begin
        bench_error($sformatf("cfg_ready seen low from edge %0d, the units take reset at %0d", ready_low_edge, reset_edge));
      end
      status_after_reset();
      check_reg(REG_RESULT_COUNT, 32'd0);
      read_mem(TARGET_LOG, 0, 1, data);
      written = (data[0] === expected);
      if (!written && data[0] !== earlier) begin
        bench_error($sformatf("log word 0 %h after the reset, either %h or %h expected", data[0], earlier, expected));
      end
      $display("reset %0d edges from the write of a word failing %h: log word 0 %h", offset, fails, data[0]);
      write_settings();
      wait_cycles(300);
    endtask

    // STATUS and RESULT_COUNT read in turn, against the first failing word at log index failing_index
    static task automatic follow_failing(int failing_index, bit until_set, int limit);
      logic [31:0] status;
      int count;
      int previous_count;
      longint deadline;
      deadline = edge_count + limit;
      previous_count = 0;
      forever begin
        read_reg(REG_STATUS, status);
        read_log_count(count);
        if (status[12] && count <= failing_index) begin
          bench_error($sformatf("STATUS %h read before RESULT_COUNT %0d: bit 12 set ahead of log word %0d", status, count,
                                failing_index));
        end
        if (!status[12] && previous_count > failing_index) begin
          bench_error($sformatf("STATUS %h read after RESULT_COUNT %0d: bit 12 clear behind log word %0d", status,
                                previous_count, failing_index));
        end
        previous_count = count;
        if ((until_set && status[12]) || !status[0]) return;
        if (edge_count > deadline) begin
          bench_error($sformatf("STATUS %h still %0d cycles on", status, limit));
          return;
        end
      end
    endtask

    static task automatic test_failing();
      logic [31:0] value;
      logic [31:0] status;
      longint started;
      int count_step;
      int stop_step;
      longint single_lead;
      bit logged;
      bit written;
      default_acknowledge();
      reset_and_resync(8);
      check_reset_values();
      cfg_gap_percent = 0;
      rsp_ready_percent = 100;

      // one entry of one interval on domain 0, passing
      load_scenario("refusal_good");
      configure();
      first_entry_only();
      run_scenario(3000, 1'b1, 0);

      // one failing bank a run, each START clearing the bit that the run before set
      for (int bank = 0; bank < 8; bank++) begin
        set_golden(0, 0, 8'(1 << bank));
        start_now(started);
        read_reg(REG_STATUS, status);
        if (status[12] || !status[0]) bench_error($sformatf("STATUS %h right after START", status));
        check_reg(REG_RESULT_COUNT, 32'd0);
        finish_first(3000);
        if (!failing_read) bench_error($sformatf("STATUS bit 12 not set by a word failing bank %0d", bank));
      end

      // the window's last shift, counted from the edge that took START
      set_golden(0, 0, 8'h24);
      start_now(started);
      finish_first(3000);
      close_lead = close_edge[0][0] - started;
      $display("the window closes %0d edges after START", close_lead);

      // bit 12 steps at the same read edge as RESULT_COUNT
      count_step = 1000;
      for (int offset = -4; offset <= 16; offset++) begin
        read_near_close(REG_RESULT_COUNT, offset, value);
        if (value[8:0] == 9'd1 && count_step == 1000) count_step = offset;
        if (value[8:0] !== ((offset >= count_step) ? 9'd1 : 9'd0)) begin
          bench_error($sformatf("RESULT_COUNT %0d read %0d edges after the window closed", value[8:0], offset));
        end
      end
      if (count_step == 1000 || count_step == -4) begin
        bench_error("RESULT_COUNT did not step inside the reads around the window's end");
        count_step = 4;
      end
      for (int offset = count_step - 3; offset <= count_step + 2; offset++) begin
        read_near_close(REG_STATUS, offset, value);
        if (value[12] !== (offset >= count_step)) begin
          bench_error($sformatf("STATUS %h read %0d edges after the window closed; RESULT_COUNT steps from %0d",
                                value, offset, count_step));
        end
      end
      $display("RESULT_COUNT and STATUS bit 12 both step for a read taken %0d edges after the window closed", count_step);

      // STOP around the last result, which is logged or replaced by the entry's stopped word
      stop_step = 1000;
      for (int offset = -4; offset <= 12; offset++) begin
        stop_near_close(offset, logged);
        if (logged && stop_step == 1000) stop_step = offset;
        if (logged !== (offset >= stop_step)) bench_error($sformatf("STOP %0d edges after the window closed", offset));
        if (!failing_read) bench_error($sformatf("STATUS bit 12 not set after STOP %0d edges from the window's end", offset));
      end
      if (stop_step == 1000 || stop_step == -4) begin
        bench_error("STOP did not meet the last result inside the sweep");
        stop_step = 4;
      end
      set_golden(0, 0, 8'h00);
      for (int offset = stop_step - 2; offset <= stop_step + 2; offset++) begin
        stop_near_close(offset, logged);
        if (logged !== (offset >= stop_step)) bench_error($sformatf("STOP %0d edges after a passing window closed", offset));
      end
      $display("STOP taken %0d edges after the window closed meets the last result", stop_step);

      // after the run, STOP and a refused START leave the bit set
      set_golden(0, 0, 8'h90);
      start_now(started);
      finish_first(3000);
      stop_run();
      write_reg(REG_SCHEDULE_COUNT, 32'd0, ST_OK);
      simple("START with no entries", '{header(OP_START, 0, 0, 0)}, OP_START, 8'h10, 0);
      read_reg(REG_STATUS, status);
      if (!status[12]) bench_error($sformatf("STATUS %h: bit 12 lost to STOP or a refused START", status));
      write_reg(REG_SCHEDULE_COUNT, 32'd1, ST_OK);

      // the read taken one edge ahead of the step acts in the cycle of the word's write
      write_lead = count_step - 1 + PACKET_EDGES;
      $display("the window's word is written %0d edges after the window closed", write_lead);

      // STOP at the edge of the write, and one edge before it
      single_lead = close_lead;
      stop_at_write(0, 8'h24, 1);
      stop_at_write(-1, 8'h24, 1);

      // the same with entry 1 held in its first handshake on domain 2, so that STOP also ends it
      set_acknowledge(2, 150, 3, 0.5);
      scenario_entries = 2;
      scenario_count = 2;
      scenario_results = entry_intervals[0] + entry_intervals[1];
      write_reg(REG_SCHEDULE_COUNT, 32'd2, ST_OK);

      // the START check reads both entries, so the window closes later after START
      set_golden(0, 0, 8'h00);
      start_now(started);
      finish_first(4000);
      close_lead = close_edge[0][0] - started;
      stop_at_write(0, 8'h81, 2);
      stop_at_write(0, 8'h00, 2);
      default_acknowledge();
      first_entry_only();
      close_lead = single_lead;

      // reset taken by the units at the edge of the write, one edge before and one after, with a
      // passing word in log word 0 before
      set_golden(0, 0, 8'h00);
      run_scenario(3000, 1'b1, 0);
      reset_at_write(-1, 8'h3C, written);
      if (written) bench_error("a word due after the units took reset reached the log");
      reset_at_write(0, 8'hA5, written);
      if (written) bench_error("a word due in the cycle of reset reached the log");
      reset_at_write(1, 8'h5A, written);
      if (!written) bench_error("a word written at the edge before the units took reset is missing from the log");

      // after the reset the bit stays 0 until a run logs a failing word
      for (int i = 0; i < 8; i++) begin
        wait_cycles(40);
        check_reg(REG_STATUS, 32'd0);
      end
      set_golden(0, 0, 8'h00);
      run_scenario(3000, 1'b1, 0);
      set_golden(0, 0, 8'h18);
      run_scenario(3000, 1'b1, 0);

      timeout_meeting();
      packets_failing();
      last_words_together();
    endtask

    static function automatic int record_number(int domain, int index);
      for (int k = 0; k < scenario_records; k++) begin
        if (record_domain[k] == domain && record_index[k] == index) return k;
      end
      return -1;
    endfunction

    // a run with domain 1's timeout setting, and a STATUS read taken read_at edges after START if that
    // is not negative
    static task automatic timeout_run(int timeout, longint read_at, output longint started, output bit timeout_first,
                                      output logic [31:0] value);
      logic [31:0] status;
      logic [31:0] response [$];
      longint taken;
      int count;
      write_reg(REG_ACK_TIMEOUT, 32'(timeout), ST_OK);
      start_now(started);
      value = 32'hxxxxxxxx;
      if (read_at >= 0) begin
        packet_at(header(OP_READ_REG, 0, 0, {1'b0, REG_STATUS}), started + read_at, taken, response);
        if (response.size() == 2 && response[0] == status_word(OP_READ_REG, ST_OK, 1)) begin
          value = response[1];
        end else begin
          same_words("STATUS read before the timeout", response, '{status_word(OP_READ_REG, ST_OK, 1), 32'd0});
        end
        note_status(value);
      end
      wait_run_end(4000, status);
      drop_plans(1);
      if (status[11:8] != 4'b0010) bench_error($sformatf("STATUS %h: expected the timeout of domain 1", status));
      read_log_count(count);
      if (count != 2) bench_error($sformatf("RESULT_COUNT %0d, expected a result and a timeout", count));
      check_log(count, 1'b0);
      check_failing_flag(count);
      timeout_first = (log_words.size() > 0 && log_words[0][25]);
      if (verbose) $display("timeout %0d: request %0d to %0d, window closed at %0d, log %h %h", timeout,
                            request_rise_edge[1] - started, request_fall_edge[1] - started, close_edge[1][0] - started,
                            log_words[0], log_words[1]);

      // the engine that withdrew its request waits out the controller's bound before it starts again
      wait_cycles(300);
    endtask

    // Domain 1 never acknowledges, and the timeout setting places its timeout against the write of
    // domain 0's failing word.
    static task automatic timeout_meeting();
      logic [31:0] data [$];
      logic [31:0] value;
      int k;
      int rise_lead;
      int write_at;
      int meeting;
      longint started;
      bit timeout_first;

      // domain 1 takes a copy of domain 0's record 0
      k = record_number(0, 0);
      data = {};
      for (int w = 0; w < 20; w++) begin
        data.push_back(record_data[k][w][31:0]);
        data.push_back(record_data[k][w][63:32]);
      end
      write_mem(4'd2, 0, data, 20, ST_OK, 20);

      // entry 0 on domain 1, entry 1 the former entry 0 on domain 0
      write_mem(TARGET_SCHEDULE, 0, '{32'(3 << 14 | 1 << 8 | 1), 32'd2, schedule_words[0], schedule_words[1]}, 4, ST_OK, 4);
      write_reg(REG_SCHEDULE_COUNT, 32'd2, ST_OK);
      expected_words[0] = expected_words[entry_expected[0]];
      expected_words[0][22:16] = 7'd1;
      entry_domain[1] = entry_domain[0];
      entry_first[1] = entry_first[0];
      entry_intervals[1] = entry_intervals[0];
      entry_weight[1] = entry_weight[0];
      entry_patterns[1] = entry_patterns[0];
      entry_expected[1] = 0;
      entry_end[1] = END_NORMAL;
      entry_domain[0] = 1;
      entry_first[0] = 0;
      entry_intervals[0] = 1;
      entry_weight[0] = 3;
      entry_patterns[0] = 2;
      entry_expected[0] = -1;
      entry_end[0] = END_TIMEOUT;
      scenario_entries = 2;
      scenario_count = 2;
      scenario_results = 1;
      set_golden(1, 0, 8'h42);
      ack_mode[1] = ACK_NEVER;
      withdraw_allowed[1] = 1'b1;
      set_acknowledge(0, 150, 3, 0.35);

      // request and window counted from START, with the timeout well after the window
      timeout_run(256, -1, started, timeout_first, value);
      rise_lead = int'(request_rise_edge[1] - started);
      write_at = int'(close_edge[1][0] - started) + write_lead;
      meeting = write_at - rise_lead - TIMEOUT_EDGES;
      $display("the timeout of 256 withdraws the request %0d edges after it rose; domain 0's word is written %0d edges after it rose",
               request_fall_edge[1] - request_rise_edge[1], write_at - rise_lead);
      if (request_fall_edge[1] <= request_rise_edge[1]) bench_error("domain 1's request did not fall at the timeout");
      if (meeting - 3 < 256) bench_error($sformatf("domain 0's word is written too early for a timeout of %0d", meeting - 3));

      // The timeout taken at the edge of the write: a STATUS read in the cycle of the write shows
      // neither the timeout bit nor bit 12, the read in the cycle after shows both.
      for (int behind = 0; behind <= 1; behind++) begin
        timeout_run(meeting, write_at - PACKET_EDGES + behind, started, timeout_first, value);
        if (value[9] !== 1'(behind) || value[12] !== 1'(behind) || value[23:16] !== 8'(1 + behind)) begin
          bench_error($sformatf("STATUS %h read %0d cycles after the cycle in which the timeout meets the write",
                                value, behind));
        end
        if (timeout_first) bench_error("the timeout's word logged ahead of the word written at its edge");
        if (log_words.size() == 2 && (log_words[0][7:0] != 8'h42 || log_words[1][7:0] != 8'hFF)) begin
          bench_error($sformatf("log %h %h: fail fields %h and FF expected", log_words[0], log_words[1], 8'h42));
        end
      end
      $display("a timeout of %0d is taken at the edge at which domain 0's failing word is written", meeting);

      // Taken two edges before the write, the timeout is logged in the cycle of the result, the lower
      // domain first; one edge earlier still, its word goes first.
      timeout_run(meeting - 2, -1, started, timeout_first, value);
      if (timeout_first) bench_error("a timeout logged with domain 0's result went ahead of it");
      timeout_run(meeting - 3, -1, started, timeout_first, value);
      if (!timeout_first) bench_error("a timeout logged a cycle before domain 0's result went behind it");

      ack_mode[1] = ACK_NORMAL;
      withdraw_allowed[1] = 1'b0;
      default_acknowledge();
      write_reg(REG_ACK_TIMEOUT, 32'd1024, ST_OK);
      wait_cycles(300);
    endtask

    // a failing interval in mid-run, a refused START, and a reset once the bit is set
    static task automatic packets_failing();
      logic [31:0] status;
      int count;
      load_scenario("packets");
      configure();
      set_golden(0, 2, 8'h40);
      plan_run();
      start_run(scenario_start_response);
      follow_failing(2, 1'b1, 20000);
      read_reg(REG_STATUS, status);
      if (!status[0] || !status[12]) bench_error($sformatf("STATUS %h: run over before START could be refused", status));
      simple("START during a run", '{header(OP_START, 0, 0, 0)}, OP_START, ST_BUSY, 0);
      read_reg(REG_STATUS, status);
      follow_failing(2, 1'b0, 20000);
      wait_run_end(20000, status);
      read_log_count(count);
      if (count != scenario_results) bench_error($sformatf("RESULT_COUNT %0d, expected %0d", count, scenario_results));
      check_log(count, 1'b1);
      check_failing_flag(count);

      plan_run();
      start_run(scenario_start_response);
      follow_failing(2, 1'b1, 20000);
      apply_reset(8);
      status_after_reset();
      for (int i = 0; i < 8; i++) begin
        wait_cycles(40);
        check_reg(REG_STATUS, 32'd0);
      end
      check_reset_values();
    endtask

    // Domain 0's only window and domain 2's last one close at one edge, so the logger holds two words
    // and writes domain 2's failing word one cycle behind domain 0's passing one. A STATUS read that
    // shows the run ended must already show bit 12.
    static task automatic last_words_together();
      logic [31:0] value;
      longint started;
      int final_step;
      default_acknowledge();
      load_scenario("refusal_good");
      configure();

      // both weights fill the budget exactly
      scenario_budget = 6;
      write_reg(REG_BUDGET, 32'(scenario_budget), ST_OK);

      // a cycle more per acknowledge on domain 0 moves its window two edges against domain 2's
      set_acknowledge(0, 5, 3, 0.3);
      set_acknowledge(2, 1, 3, 0.5);
      set_golden(1, 1, 8'h81);
      start_now(started);
      finish_first(3000);
      close_lead = close_edge[1][1] - started;
      if (close_edge[0][0] != close_edge[1][1]) begin
        bench_error($sformatf("domain 0's window closed %0d edges from domain 2's last, expected together",
                              close_edge[0][0] - close_edge[1][1]));
      end

      final_step = 1000;
      for (int offset = 0; offset <= 10; offset++) begin
        read_near_close(REG_RESULT_COUNT, offset, value);
        if (value[8:0] == 9'(scenario_results) && final_step == 1000) final_step = offset;
        if ((value[8:0] == 9'(scenario_results)) !== (offset >= final_step)) begin
          bench_error($sformatf("RESULT_COUNT %0d read %0d edges after the windows closed", value[8:0], offset));
        end
        if (offset == final_step - 1 && value[8:0] != 9'(scenario_results - 1)) begin
          bench_error($sformatf("RESULT_COUNT %0d one edge before the last word, expected %0d", value[8:0],
                                scenario_results - 1));
        end
      end
      if (final_step == 1000 || final_step < 2) begin
        bench_error("RESULT_COUNT did not reach the run's last word inside the reads");
        final_step = 6;
      end
      for (int offset = final_step - 2; offset <= final_step + 3; offset++) begin
        read_near_close(REG_STATUS, offset, value);
        if (value[12] !== (offset >= final_step)) begin
          bench_error($sformatf("STATUS %h read %0d edges after the windows closed; the failing word counts from %0d",
                                value, offset, final_step));
        end
        if (!value[0] && offset < final_step) begin
          bench_error($sformatf("STATUS %h read %0d edges after the windows closed: run ended ahead of its last word",
                                value, offset));
        end
      end
      $display("the last two words count at %0d and %0d edges after the windows closed", final_step - 1, final_step);
      default_acknowledge();
    endtask

    // The workload with its four short entries repeated and the first four intervals of entry 5 once
    // more fills the result log to its last word.
    static task automatic fill_log();
      int source [5];
      int e;
      int base;
      load_scenario("workload");
      configure();
      source = '{4, 5, 6, 7, 5};
      base = scenario_results;
      for (int k = 0; k < 5; k++) begin
        e = scenario_entries + k;
        entry_domain[e] = entry_domain[source[k]];
        entry_first[e] = entry_first[source[k]];
        entry_intervals[e] = (k == 4) ? 4 : entry_intervals[source[k]];
        entry_weight[e] = entry_weight[source[k]];
        entry_patterns[e] = entry_patterns[source[k]];
        entry_end[e] = END_NORMAL;
        entry_expected[e] = base;
        for (int i = 0; i < entry_intervals[e]; i++) begin
          expected_words[base + i] = expected_words[entry_expected[source[k]] + i];
          expected_words[base + i][22:16] = 7'(e);
          expected_words[base + i][23] = (i == entry_intervals[e] - 1);
        end
        schedule_words[2 * e] = {schedule_words[2 * source[k]][31:14], 6'(entry_intervals[e]),
                                 schedule_words[2 * source[k]][7:0]};
        schedule_words[2 * e + 1] = schedule_words[2 * source[k] + 1];
        base += entry_intervals[e];
      end
      scenario_entries += 5;
      scenario_count = scenario_entries;
      scenario_results = base;
      if (scenario_results != 256) bench_error($sformatf("the filled log holds %0d words, expected 256", scenario_results));
      write_schedule();
      write_reg(REG_SCHEDULE_COUNT, 32'(scenario_count), ST_OK);
      run_scenario(40000, 1'b1, 0);
    endtask

    // every setting written alone against the complement in the others, and all read back
    static task automatic register_walk();
      logic [7:0] address [8];
      logic [31:0] first [8];
      logic [31:0] second [8];
      logic [31:0] expected [8];
      address = '{REG_BUDGET, REG_SCHEDULE_COUNT, REG_ACK_TIMEOUT, REG_MONITOR_CONTROL, REG_CHAIN_LENGTH,
                  REG_CHAIN_LENGTH + 8'd1, REG_CHAIN_LENGTH + 8'd2, REG_CHAIN_LENGTH + 8'd3};
      first = '{32'h15, 32'h55, 32'h5555, 32'h5, 32'h555, 32'h555, 32'h555, 32'h555};
      second = '{32'h2A, 32'hAA, 32'hAAAA, 32'h2, 32'hAAA, 32'hAAA, 32'hAAA, 32'hAAA};
      for (int r = 0; r < 8; r++) begin
        write_reg(address[r], first[r], ST_OK);
        expected[r] = first[r];
      end
      for (int w = 0; w < 8; w++) begin
        write_reg(address[w], second[w], ST_OK);
        expected[w] = second[w];
        for (int r = 0; r < 8; r++) check_reg(address[r], expected[r]);
      end
      write_reg(REG_MONITOR_CONTROL, 32'd0, ST_OK);
    endtask

    // the mon_clk phase since the last reset, from an alarm raised and cleared with no run active
    static task automatic learn_alarm_phase();
      raise_alarm();
      alarm_phase = int'(alarm_edge % 4);
      clear_alarm();
      wait_cycles(12);
    endtask

    // first edge from edge from on at which the capture register can take a new alarm level
    static function automatic longint capture_edge(longint from);
      longint e;
      e = from;
      while (int'(e % 4) != alarm_phase) e++;
      return e;
    endfunction

    // first edge from edge from on at which the register behind bit 3 can take a new alarm level
    static function automatic longint flag_edge(longint from);
      return capture_edge(from - flag_lag) + flag_lag;
    endfunction

    // alarm captured high from edge rise (none if negative) and low again from edge fall
    static task automatic schedule_alarm(longint rise, longint fall);
      if ((rise >= 0 && (capture_edge(rise) != rise || rise - 3 <= edge_count)) || capture_edge(fall) != fall
          || fall - 3 <= edge_count || fall <= rise) begin
        bench_error($sformatf("alarm from edge %0d to %0d cannot be placed at edge %0d, phase %0d", rise, fall,
                              edge_count, alarm_phase));
      end
      alarm_rise_due = rise;
      alarm_fall_due = fall;
    endtask

    static task automatic check_seen(bit expected, string what);
      logic [31:0] value;
      read_reg(REG_STATUS, value);
      if (value[13] !== expected) bench_error($sformatf("STATUS %h %s: bit 13 should be %0d", value, what, expected));
    endtask

    // bits of a STATUS value where mask is 1
    static function automatic void expect_status(string what, logic [31:0] value, logic [31:0] mask,
                                                 logic [31:0] expected);
      if ((value & mask) !== (expected & mask)) begin
        bench_error($sformatf("STATUS %h %s: bits %h should read %h", value, what, mask, expected & mask));
      end
    endfunction

    static task automatic read_value(logic [31:0] response [$], output logic [31:0] value);
      value = 32'hxxxxxxxx;
      if (response.size() == 2 && response[0] == status_word(OP_READ_REG, ST_OK, 1)) begin
        value = response[1];
      end else begin
        same_words("STATUS read", response, '{status_word(OP_READ_REG, ST_OK, 1), 32'd0});
      end
    endtask

    // STATUS read that acts in the cycle ending at edge act
    static task automatic status_at(longint act, output logic [31:0] value);
      longint taken;
      logic [31:0] response [$];
      packet_at(header(OP_READ_REG, 0, 0, {1'b0, REG_STATUS}), act - PACKET_EDGES, taken, response);
      read_value(response, value);
      note_status(value);
    endtask

    // START taken at edge target
    static task automatic start_at(longint target, output longint started);
      logic [31:0] response [$];
      plan_run();
      if (edge_count >= target) bench_error($sformatf("START due at edge %0d, already at %0d", target, edge_count));
      while (edge_count < target - 1) @(posedge clk);
      send('{header(OP_START, 0, 0, 0)}, 0, -1, 1'b1);
      started = edge_count;
      if (started != target) bench_error($sformatf("START due at edge %0d taken at %0d", target, started));
      receive(response, 2000);
      same_words("START", response, '{scenario_start_response});
      run_started();
    endtask

    // STOP taken at edge stop and a STATUS read that acts in the cycle ending at edge act
    static task automatic stop_and_status(longint stop, longint act, output logic [31:0] value);
      logic [31:0] response [$];
      if (edge_count >= stop || act - PACKET_EDGES <= stop) bench_error($sformatf("STOP at %0d and read at %0d", stop, act));
      while (edge_count < stop - 1) @(posedge clk);
      send('{header(OP_STOP, 0, 0, 0)}, 0, -1, 1'b1);
      if (edge_count != stop) bench_error($sformatf("STOP due at edge %0d taken at %0d", stop, edge_count));
      while (edge_count < act - PACKET_EDGES - 1) @(posedge clk);
      send('{header(OP_READ_REG, 0, 0, {1'b0, REG_STATUS})}, 0, -1, 1'b1);
      if (edge_count != act - PACKET_EDGES) begin
        bench_error($sformatf("STATUS read due at edge %0d taken at %0d", act - PACKET_EDGES, edge_count));
      end
      receive(response, 2000);
      same_words("STOP", response, '{status_word(OP_STOP, ST_OK, 0)});
      if (response_edge != stop + PACKET_EDGES + 1) begin
        bench_error($sformatf("STOP taken at edge %0d answered at %0d", stop, response_edge));
      end
      receive(response, 2000);
      if (response_edge != act + 1) bench_error($sformatf("STATUS read due to act at edge %0d answered at %0d", act, response_edge));
      read_value(response, value);
      note_status(value);
    endtask

    static function automatic string end_name(int how);
      return (how == END_NORMAL) ? "ended normally" : (how == END_TIMEOUT) ? "ended by the timeout" : "ended by STOP";
    endfunction

    // the end of the first entry's run, normal, by STOP or by the acknowledge timeout
    static task automatic close_run(int how);
      logic [31:0] status;
      int count;
      if (how == END_NORMAL) begin
        finish_first(3000);
        return;
      end
      if (how == END_MAY_STOP) begin
        wait_cycles(8);
        drop_plans(0);
        quiet_required[0] = 1'b1;
      end
      wait_run_end(3000, status);
      drop_plans(0);
      read_log_count(count);
      if (count != 1) bench_error($sformatf("RESULT_COUNT %0d after an early end, expected 1", count));
      check_log(count, 1'b0);
      check_failing_flag(count);
      if (how == END_MAY_STOP && (!status[2] || status[11:8] != 4'd0)) bench_error($sformatf("STATUS %h: expected a stopped run", status));
      if (how == END_TIMEOUT && (status[2] || status[11:8] != 4'b0001)) bench_error($sformatf("STATUS %h: expected the timeout of domain 0", status));

      // the aborted engine waits out the acknowledge bound before it starts again
      wait_cycles(300);
    endtask

    // the edge at which bit 0 falls, counted from START, found by reads from edge from on; STOP is taken
    // stop_lead edges after START
    static task automatic end_edge(int how, int from, int stop_lead, output int lead);
      longint started;
      logic [31:0] value;
      int offset;
      int found;
      found = -1;
      offset = 0;
      while (found < 0 && offset < 40) begin
        start_now(started);
        if (how == END_MAY_STOP) begin
          stop_and_status(started + stop_lead, started + from + offset, value);
        end else begin
          status_at(started + from + offset, value);
        end
        close_run(how);
        if (value[0] === 1'b0) begin
          if (offset == 0) bench_error($sformatf("STATUS %h: run over before the first read, %0d edges after START", value, from));
          found = from + offset - 1;
        end
        offset++;
      end
      if (found < 0) bench_error($sformatf("no read showed the end of a run %s", end_name(how)));
      lead = found;
    endtask

    // An alarm taken by the register behind bit 3 at edge f + alarm_at against the last edge f of a
    // run, with a STATUS read that acts in the cycle ending at f + read_at. Bit 13 is set at the edge
    // after that if bit 0 is still 1 before it.
    static task automatic meet_end(int how, int lead, int stop_lead, int alarm_at, int read_at);
      longint started;
      longint last;
      logic [31:0] value;
      logic [31:0] expected;
      bit sets;
      string what;
      start_at(flag_edge(edge_count + 8 + lead + alarm_at) - lead - alarm_at, started);
      last = started + lead;
      schedule_alarm(last + alarm_at - flag_lag, last + alarm_at - flag_lag + 8);
      if (how == END_MAY_STOP) begin
        stop_and_status(started + stop_lead, last + read_at, value);
      end else begin
        status_at(last + read_at, value);
      end
      sets = (alarm_at + 1 <= 0);
      expected = 32'd0;
      expected[0] = (read_at <= 0);
      expected[1] = (read_at > 0);
      expected[2] = (read_at > 0 && how == END_MAY_STOP);
      expected[3] = (read_at - 1 >= alarm_at);
      expected[13] = sets && (alarm_at + 1 <= read_at - 1);
      what = $sformatf("read %0d edges after the last edge of a run %s, alarm flag raised %0d edges after it", read_at,
                       end_name(how), alarm_at);
      expect_status(what, value, 32'h200F, expected);
      close_run(how);
      check_seen(sets, $sformatf("after a run %s with the alarm flag raised %0d edges after its last edge", end_name(how),
                                 alarm_at));
      if (verbose) $display("%s: STATUS %h", what, value);
    endtask

    static task automatic test_alarm_seen();
      logic [31:0] value;
      logic [31:0] response [$];
      longint started;
      longint rise;
      longint target;
      longint reach;
      longint seen;
      int step;
      longint fall;
      int clear_lead;
      logic [31:0] expected;
      int start_lead;
      int normal_lead;
      int stop_lead;
      int stopped_lead;
      int timeout_lead;
      default_acknowledge();
      reset_and_resync(8);
      check_reset_values();
      cfg_gap_percent = 0;
      rsp_ready_percent = 100;

      // with no run active bit 3 follows the alarm and bit 13 stays 0
      learn_alarm_phase();
      schedule_alarm(capture_edge(edge_count + 8), capture_edge(edge_count + 8) + 24);
      wait_cycles(14);
      read_reg(REG_STATUS, value);
      expect_status("under an alarm with no run", value, 32'hFFFF_FFFF, 32'h8);
      wait_cycles(30);
      check_reg(REG_STATUS, 32'd0);

      // one entry of one interval on domain 0, passing; with no alarm the bit stays 0
      load_scenario("refusal_good");
      configure();
      first_entry_only();
      start_now(started);
      start_lead = int'(response_shown - started);
      finish_first(3000);
      close_lead = close_edge[0][0] - started;
      check_seen(1'b0, "after a run with no alarm");

      // The alarm's setting edge against a read: bit 13 steps one read after bit 3. The register behind
      // bit 3 takes the alarm flag_lag edges after the capture edge.
      step = -1;
      for (int offset = -1; offset <= 4; offset++) begin
        start_now(started);
        rise = capture_edge(started + close_lead / 2);
        schedule_alarm(rise, rise + 8);
        status_at(rise + offset, value);
        if (value[3] === 1'b1 && step < 0) step = offset;
        if (value[0] !== 1'b1 || value[13] !== (step >= 0 && offset > step)) begin
          bench_error($sformatf("STATUS %h read in the cycle ending %0d edges after the alarm's capture, bit 3 seen from %0d",
                                value, offset, step));
        end
        finish_first(3000);
        check_seen(1'b1, "after the alarm fell in a run");
      end
      if (step != 2) bench_error($sformatf("bit 3 shows the alarm %0d edges after its capture, expected 2", step));
      flag_lag = step - 1;
      $display("STATUS bit 3 shows an alarm in the read ending %0d edges after its capture, bit 13 one read later", step);

      // a refused START leaves the bit set, an accepted one clears it; the entry is refused on each
      // domain in turn for a chain length of 0
      write_reg(REG_SCHEDULE_COUNT, 32'd0, ST_OK);
      simple("START with no entries", '{header(OP_START, 0, 0, 0)}, OP_START, 8'h10, 0);
      check_seen(1'b1, "after a refused START");
      write_reg(REG_SCHEDULE_COUNT, 32'd1, ST_OK);
      for (int d = 0; d < DOMAINS; d++) begin
        write_mem(TARGET_SCHEDULE, 0, '{{schedule_words[0][31:2], 2'(d)}, schedule_words[1]}, 2, ST_OK, 2);
        write_reg(REG_CHAIN_LENGTH + 8'(d), 32'd0, ST_OK);
        simple($sformatf("START with domain %0d's chain length 0", d), '{header(OP_START, 0, 0, 0)}, OP_START, 8'h11, 0);
      end
      write_mem(TARGET_SCHEDULE, 0, '{schedule_words[0], schedule_words[1]}, 2, ST_OK, 2);
      write_settings();
      check_seen(1'b1, "after STARTs refused for a chain length of 0");
      start_now(started);
      check_seen(1'b0, "right after START");
      finish_first(3000);
      check_seen(1'b0, "after a run with no alarm");

      // START after a run that set the bit, with the alarm flag last high before the edge ahead of the
      // clear, before the clear and before the edge after it. The clear comes with bit 0's rise, four edges
      // before START's status word is on the port, so only the last of the three sets the bit again.
      clear_lead = start_lead - 4;
      if (clear_lead <= 0) bench_error($sformatf("START's status word on the port %0d edges after START", start_lead));
      for (int late = -1; late <= 1; late++) begin
        start_now(started);
        schedule_alarm(capture_edge(started + close_lead / 2), capture_edge(started + close_lead / 2) + 8);
        finish_first(3000);
        fall = flag_edge(edge_count + 40 + clear_lead + late);
        target = fall - late - clear_lead;
        schedule_alarm(capture_edge(edge_count + 8), fall - flag_lag);
        wait_cycles(12);
        check_seen(1'b1, "under an alarm after a run that saw one");
        start_at(target, started);
        if (response_shown != started + start_lead) begin
          bench_error($sformatf("START's status word on the port from edge %0d, expected %0d", response_shown,
                                started + start_lead));
        end
        read_reg(REG_STATUS, value);
        expected = 32'h1;
        expected[13] = (late > 0);
        expect_status($sformatf("after START, alarm flag last high before the edge %0d from the clear", late), value,
                      32'h200F, expected);
        finish_first(3000);
        check_seen(expected[13], "at the end of a run started under the alarm");
      end
      $display("bit 0 rises and bit 13 clears %0d edges after START is taken, %0d before its status word is on the port",
               clear_lead, start_lead - clear_lead);

      // a read right behind START under an alarm that holds across it
      start_now(started);
      schedule_alarm(capture_edge(started + close_lead / 2), capture_edge(started + close_lead / 2) + 8);
      finish_first(3000);
      schedule_alarm(capture_edge(edge_count + 8), capture_edge(edge_count + 400));
      wait_cycles(12);
      plan_run();
      send('{header(OP_START, 0, 0, 0)}, 0, -1, 1'b1);
      started = edge_count;
      send('{header(OP_READ_REG, 0, 0, {1'b0, REG_STATUS})}, 0, -1, 1'b1);
      receive(response, 2000);
      same_words("START", response, '{scenario_start_response});
      run_started();
      receive(response, 2000);
      read_value(response, value);
      note_status(value);
      expected = 32'h9;
      expected[13] = (response_shown - 1 >= started + clear_lead + 1);
      expect_status($sformatf("read acting %0d edges after bit 0 rose under the alarm", response_shown - started - clear_lead),
                    value, 32'h200F, expected);
      check_seen(1'b1, "under the alarm in a run");
      wait_cycles(400);
      finish_first(3000);

      // the last edge of a run ended normally, by STOP and by the acknowledge timeout
      end_edge(END_NORMAL, int'(close_lead), 0, normal_lead);
      stop_lead = int'(close_lead / 2);
      withdraw_allowed[0] = 1'b1;
      entry_end[0] = END_MAY_STOP;
      end_edge(END_MAY_STOP, stop_lead + PACKET_EDGES + 1, stop_lead, stopped_lead);
      ack_mode[0] = ACK_NEVER;
      entry_end[0] = END_TIMEOUT;
      write_reg(REG_ACK_TIMEOUT, 32'd256, ST_OK);
      start_now(started);
      close_run(END_TIMEOUT);
      timeout_lead = int'(request_fall_edge[0] - started);
      end_edge(END_TIMEOUT, timeout_lead - 2, 0, timeout_lead);
      $display("runs end %0d edges after START, %0d after STOP, %0d after START with the timeout", normal_lead,
               stopped_lead - stop_lead, timeout_lead);
      for (int how = 0; how < 3; how++) begin
        int lead;
        ack_mode[0] = (how == END_TIMEOUT) ? ACK_NEVER : ACK_NORMAL;
        entry_end[0] = how;
        lead = (how == END_NORMAL) ? normal_lead : (how == END_MAY_STOP) ? stopped_lead : timeout_lead;
        meet_end(how, lead, stop_lead, -1, 0);
        meet_end(how, lead, stop_lead, -1, 1);
        meet_end(how, lead, stop_lead, 0, 1);
        meet_end(how, lead, stop_lead, -2, 1);
      end
      ack_mode[0] = ACK_NORMAL;
      entry_end[0] = END_NORMAL;
      withdraw_allowed[0] = 1'b0;
      write_reg(REG_ACK_TIMEOUT, 32'(scenario_ack_timeout), ST_OK);

      // reset reaching the units at the setting edge, and one edge after it, with the bit 0 before
      for (int lead = 1; lead <= 2; lead++) begin
        start_now(started);
        rise = capture_edge(started + close_lead / 2);
        reach = rise + flag_lag + lead;
        schedule_alarm(rise, rise + 8);
        while (edge_count < reach - 3) @(posedge clk);
        apply_reset(8);
        send('{header(OP_READ_REG, 0, 0, {1'b0, REG_STATUS})}, 0, -1, 1'b1);
        send('{header(OP_READ_REG, 0, 0, {1'b0, REG_STATUS})}, 0, -1, 1'b1);
        receive(response, 2000);
        same_words("first packet after reset", response, '{status_word(OP_NOP, ST_DROPPED, 0)});
        receive(response, 2000);
        read_value(response, value);
        note_status(value);
        expect_status($sformatf("right after a reset that reached the units %0d edges after the alarm flag rose", lead),
                      value, 32'hFFFF_FFF7, 32'd0);
        wait_cycles(300);
        check_reset_values();
        write_settings();
        learn_alarm_phase();
        check_seen(1'b0, "after an alarm with no run, following a reset");
        start_now(started);
        finish_first(3000);
        check_seen(1'b0, "after a run with no alarm, following a reset");
      end

      // every code and select bit of MONITOR_STATUS at 0 and at 1
      vt_monitor_stimulus_pkg::code_value[0] = 12'h5A5;
      vt_monitor_stimulus_pkg::code_value[3] = 12'hA5A;
      write_reg(REG_MONITOR_CONTROL, 32'h1, ST_OK);
      wait_code(2'd0, 12'h5A5, 600, seen);
      if (seen < 0) bench_error("code 5A5 of select 0 not read within 600 cycles");
      write_reg(REG_MONITOR_CONTROL, 32'h7, ST_OK);
      wait_code(2'd3, 12'hA5A, 600, seen);
      if (seen < 0) bench_error("code A5A of select 3 not read within 600 cycles");
      write_reg(REG_MONITOR_CONTROL, 32'h0, ST_OK);

      // the bit set and read, then reset
      start_now(started);
      schedule_alarm(capture_edge(started + close_lead / 2), capture_edge(started + close_lead / 2) + 8);
      finish_first(3000);
      check_seen(1'b1, "after a run that saw the alarm");
      reset_and_resync(8);
      check_reset_values();
    endtask

  endclass

  // main
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    clear_observations();
    bench::default_acknowledge();
    $display("test %s, seed %0d, clock period %0.3f ns", test_name, seed, period_ns);

    // the first edges judge nothing: the state is not yet reset
    bench::wait_cycles(3);
    case (test_name)
      "workload": begin
        watchdog_edges = 60000;
        bench::test_workload();
      end
      "alarm": begin
        watchdog_edges = 40000;
        bench::test_alarm();
      end
      "resets": begin
        watchdog_edges = 60000;
        bench::test_resets();
      end
      "random_start": begin
        watchdog_edges = 20000;
        bench::test_random_start();
      end
      "packets": begin
        watchdog_edges = 40000;
        bench::test_packets();
      end
      "faults": begin
        watchdog_edges = 40000;
        bench::test_faults();
      end
      "refusals": begin
        watchdog_edges = 60000;
        bench::test_refusals();
      end
      "timeout": begin
        watchdog_edges = 60000;
        bench::test_timeout();
      end
      "shortest": begin
        watchdog_edges = 40000;
        bench::test_shortest();
      end
      "failing": begin
        watchdog_edges = 90000;
        bench::test_failing();
      end
      "alarm_seen": begin
        watchdog_edges = 90000;
        bench::test_alarm_seen();
      end
      default: begin
        bench_error($sformatf("no test %s", test_name));
      end
    endcase

    bench::wait_cycles(20);
    if (rsp_words.size() != 0) bench_error($sformatf("%0d response words nobody asked for", rsp_words.size()));
    $display("test %s ended at edge %0d after %0d resets", test_name, edge_count, reset_total);
    if (error_total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_total);
    end
    $finish;
  end

endmodule
