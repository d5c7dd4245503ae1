`timescale 1ns / 1ps

module domain_clock_tb;

  import top_bench_pkg::*;

  localparam int VECTOR_WORDS = 8192;
  localparam logic [63:0] VECTOR_MAGIC = 64'h4C42_5645_0000_0001;
  localparam int MAX_RECORDS = 192;
  localparam int HOLD_EDGES = 264;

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
  logic [3:0][511:0] chan_out;
  logic [3:0][511:0] chan_in;
  logic [3:0] scan_en;
  logic [3:0] capture_req;
  logic [3:0] capture_ack;
  logic dft_scan_en;
  logic [15:0] dft_scan_in;
  logic [15:0] dft_scan_out;

  lbist_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .cfg_valid       (cfg_valid),
    .cfg_ready       (cfg_ready),
    .cfg_last        (cfg_last),
    .cfg_data        (cfg_data),
    .rsp_valid       (rsp_valid),
    .rsp_ready       (rsp_ready),
    .rsp_last        (rsp_last),
    .rsp_data        (rsp_data),
    .dom0_chan_out   (chan_out[0]),
    .dom0_chan_in    (chan_in[0]),
    .dom0_scan_en    (scan_en[0]),
    .dom0_capture_req(capture_req[0]),
    .dom0_capture_ack(capture_ack[0]),
    .dom1_chan_out   (chan_out[1]),
    .dom1_chan_in    (chan_in[1]),
    .dom1_scan_en    (scan_en[1]),
    .dom1_capture_req(capture_req[1]),
    .dom1_capture_ack(capture_ack[1]),
    .dom2_chan_out   (chan_out[2]),
    .dom2_chan_in    (chan_in[2]),
    .dom2_scan_en    (scan_en[2]),
    .dom2_capture_req(capture_req[2]),
    .dom2_capture_ack(capture_ack[2]),
    .dom3_chan_out   (chan_out[3]),
    .dom3_chan_in    (chan_in[3]),
    .dom3_scan_en    (scan_en[3]),
    .dom3_capture_req(capture_req[3]),
    .dom3_capture_ack(capture_ack[3]),
    .dft_scan_en     (dft_scan_en),
    .dft_scan_in     (dft_scan_in),
    .dft_scan_out    (dft_scan_out)
  );

  for (genvar d = 0; d < DOMAINS; d++) begin : g_domain
    top_domain #(.DOMAIN(d)) u_domain (
      .clk        (clk),
      .rst_n      (rst_n),
      .chan_out   (chan_out[d]),
      .chan_in    (chan_in[d]),
      .scan_en    (scan_en[d]),
      .capture_req(capture_req[d]),
      .capture_ack(capture_ack[d])
    );
  end

  // the same inputs into the block with free domain clocks
  logic [3:0] gate_enable;

  for (genvar d = 0; d < DOMAINS; d++) begin : g_gate
    assign gate_enable[d] = dut.g_domain_clock[d].u_domain_clock.u_gate.enable;
  end

  free_clock_compare u_compare (
    .clk             (clk),
    .rst_n           (rst_n),
    .cfg_valid       (cfg_valid),
    .cfg_last        (cfg_last),
    .cfg_data        (cfg_data),
    .rsp_ready       (rsp_ready),
    .dom0_chan_in    (chan_in[0]),
    .dom0_capture_ack(capture_ack[0]),
    .dom1_chan_in    (chan_in[1]),
    .dom1_capture_ack(capture_ack[1]),
    .dom2_chan_in    (chan_in[2]),
    .dom2_capture_ack(capture_ack[2]),
    .dom3_chan_in    (chan_in[3]),
    .dom3_capture_ack(capture_ack[3]),
    .dft_scan_en     (dft_scan_en),
    .dft_scan_in     (dft_scan_in),
    .cfg_ready       (cfg_ready),
    .rsp_valid       (rsp_valid),
    .rsp_last        (rsp_last),
    .rsp_data        (rsp_data),
    .dom0_chan_out   (chan_out[0]),
    .dom0_scan_en    (scan_en[0]),
    .dom0_capture_req(capture_req[0]),
    .dom1_chan_out   (chan_out[1]),
    .dom1_scan_en    (scan_en[1]),
    .dom1_capture_req(capture_req[1]),
    .dom2_chan_out   (chan_out[2]),
    .dom2_scan_en    (scan_en[2]),
    .dom2_capture_req(capture_req[2]),
    .dom3_chan_out   (chan_out[3]),
    .dom3_scan_en    (scan_en[3]),
    .dom3_capture_req(capture_req[3]),
    .dft_scan_out    (dft_scan_out),
    .gate_enable     (gate_enable),
    .watchdog        (dut.u_scheduler.watchdog_q)
  );

  // clock
  initial begin
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      edge_count++;
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  initial begin
    rst_n = 1'b1;
    cfg_valid = 1'b0;
    cfg_last = 1'b0;
    cfg_data = 32'd0;
    rsp_ready = 1'b0;
    dft_scan_en = 1'b0;
    dft_scan_in = 16'd0;
  end

  // watchdog
  initial begin
    forever begin
      @(posedge clk);
      if (edge_count > 120000) begin
        $display("BENCH FAIL watchdog: still running at edge %0d", edge_count);
        $finish;
      end
    end
  end

  // gates and launches as the bench sees them, for timing the cases
  longint launch_edge [DOMAINS];
  longint launches [DOMAINS][$];
  longint close_edge_of [DOMAINS];
  longint open_edge_of [DOMAINS];
  logic [3:0] enable_before;

  initial begin
    enable_before = 4'd0;
    for (int d = 0; d < DOMAINS; d++) begin
      launch_edge[d] = -1;
      close_edge_of[d] = -1;
      open_edge_of[d] = -1;
    end
  end

  always @(posedge clk) begin
    for (int d = 0; d < DOMAINS; d++) begin
      if (dut.loader_start[d] === 1'b1) begin
        launch_edge[d] = edge_count;
        launches[d].push_back(edge_count);
      end
      if (enable_before[d] === 1'b1 && gate_enable[d] === 1'b0) close_edge_of[d] = edge_count;
      if (enable_before[d] === 1'b0 && gate_enable[d] === 1'b1) open_edge_of[d] = edge_count;
    end
    enable_before = gate_enable;
  end

  // ports in reset, from the fourth edge with rst_n low
  int reset_low_edges;
  initial reset_low_edges = 0;

  always @(posedge clk) begin
    reset_low_edges = rst_n ? 0 : reset_low_edges + 1;
    if (reset_low_edges >= 4) begin
      if (cfg_ready !== 1'b0) bench_error("cfg_ready high in reset");
      if (rsp_valid !== 1'b0) bench_error("rsp_valid high in reset");
      if (scan_en !== 4'd0) bench_error($sformatf("scan enable %b in reset", scan_en));
      if (capture_req !== 4'd0) bench_error($sformatf("capture request %b in reset", capture_req));
    end
  end

  // response stream
  logic [31:0] rsp_words [$];
  bit rsp_ends [$];
  int rsp_ready_percent;
  initial rsp_ready_percent = 70;

  always @(posedge clk) begin
    if (rst_n && rsp_valid && rsp_ready) begin
      rsp_words.push_back(rsp_data);
      rsp_ends.push_back(rsp_last);
    end
    rsp_ready <= ($urandom_range(0, 99) < rsp_ready_percent);
  end

  // scenario from the reference model's vectors
  logic [63:0] vector_words [VECTOR_WORDS];
  string scenario_name;
  int scenario_entries;
  int scenario_count;
  int scenario_budget;
  int scenario_ack_timeout;
  int scenario_lengths [DOMAINS];
  logic [31:0] scenario_start_response;
  int scenario_results;
  int scenario_records;
  logic [31:0] schedule_words [256];
  int record_domain [MAX_RECORDS];
  int record_index [MAX_RECORDS];
  logic [63:0] record_data [MAX_RECORDS][20];
  logic [31:0] expected_words [256];
  int entry_domain [MAX_ENTRIES];
  int entry_intervals [MAX_ENTRIES];
  int entry_patterns [MAX_ENTRIES];
  int entry_expected [MAX_ENTRIES];
  logic [31:0] log_words [$];

  class bench;

    static task automatic idle_stream();
      cfg_valid <= 1'b0;
      cfg_last <= 1'b0;
      cfg_data <= $urandom;
    endtask

    static task automatic send(logic [31:0] words [$], bit at_once);
      for (int i = 0; i < words.size(); i++) begin
        if (!(at_once && i == 0)) begin
          while ($urandom_range(0, 99) < 20) begin
            idle_stream();
            @(posedge clk);
          end
        end
        cfg_valid <= 1'b1;
        cfg_data <= words[i];
        cfg_last <= (i == words.size() - 1);
        do begin
          @(posedge clk);
        end while (!cfg_ready);
        idle_stream();
      end
    endtask

    static task automatic receive(output logic [31:0] words [$]);
      int waited;
      words = {};
      waited = 0;
      forever begin
        while (rsp_words.size() == 0) begin
          @(posedge clk);
          waited++;
          if (waited > 2000) begin
            bench_error("no response word for 2000 cycles");
            return;
          end
        end
        words.push_back(rsp_words.pop_front());
        waited = 0;
        if (rsp_ends.pop_front()) return;
      end
    endtask

    static task automatic expect_words(string what, logic [31:0] got [$], logic [31:0] expected [$]);
      bit same;
      same = got.size() == expected.size();
      foreach (got[i]) begin
        if (same && got[i] !== expected[i]) same = 1'b0;
      end
      if (!same) begin
        bench_error($sformatf("%s: %0d words, first %h, expected %0d, first %h", what, got.size(),
                              (got.size() > 0) ? got[0] : 32'hx, expected.size(),
                              (expected.size() > 0) ? expected[0] : 32'hx));
      end
    endtask

    static task automatic packet(string what, logic [31:0] words [$], logic [31:0] expected [$]);
      logic [31:0] response [$];
      send(words, 1'b0);
      receive(response);
      expect_words(what, response, expected);
    endtask

    static task automatic nop();
      packet("NOP", '{header(OP_NOP, 0, 0, 0)}, '{status_word(OP_NOP, ST_OK, 0)});
    endtask

    static task automatic write_reg(logic [7:0] address, logic [31:0] value);
      packet($sformatf("WRITE_REG %h", address), '{header(OP_WRITE_REG, 0, 0, {1'b0, address}), value},
             '{status_word(OP_WRITE_REG, ST_OK, 0)});
    endtask

    static task automatic read_reg(logic [7:0] address, output logic [31:0] value);
      logic [31:0] response [$];
      send('{header(OP_READ_REG, 0, 0, {1'b0, address})}, 1'b0);
      receive(response);
      value = 32'hxxxxxxxx;
      if (response.size() == 2 && response[0] == status_word(OP_READ_REG, ST_OK, 1)) begin
        value = response[1];
      end else begin
        bench_error($sformatf("READ_REG %h: %0d words", address, response.size()));
      end
    endtask

    static task automatic write_mem(logic [3:0] target, int address, logic [31:0] data [$], int entries);
      logic [31:0] words [$];
      words = {header(OP_WRITE_MEM, target, 8'(entries - 1), 9'(address))};
      foreach (data[i]) words.push_back(data[i]);
      packet($sformatf("WRITE_MEM %0d at %0d", target, address), words,
             '{status_word(OP_WRITE_MEM, ST_OK, 16'(entries))});
    endtask

    static task automatic read_log(int count);
      logic [31:0] response [$];
      log_words = {};
      if (count == 0) return;
      send('{header(OP_READ_MEM, TARGET_LOG, 8'(count - 1), 9'd0)}, 1'b0);
      receive(response);
      if (response.size() != count + 1 || response[0] != status_word(OP_READ_MEM, ST_OK, 16'(count))) begin
        bench_error($sformatf("READ_MEM of the log: %0d words", response.size()));
        return;
      end
      for (int i = 1; i <= count; i++) log_words.push_back(response[i]);
    endtask

    static task automatic wait_cycles(int cycles);
      repeat (cycles) @(posedge clk);
    endtask

    // a reset of exactly cycles edges; the first packet after it is offered in the first cycle after it
    static task automatic reset_and_access(int cycles);
      logic [31:0] response [$];
      idle_stream();
      rst_n <= 1'b0;
      for (int i = 0; i < cycles; i++) begin
        @(posedge clk);
        if (i == 3) armed = 1'b1;
      end
      rst_n <= 1'b1;
      reset_end_edge = edge_count;
      for (int d = 0; d < DOMAINS; d++) plans[d].delete();
      rsp_words.delete();
      rsp_ends.delete();
      send('{header(OP_NOP, 0, 0, 0)}, 1'b1);
      receive(response);
      expect_words("first packet after reset", response, '{status_word(OP_NOP, ST_DROPPED, 0)});
      nop();
    endtask

    static task automatic load_scenario(string name);
      int at;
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
      at += int'(vector_words[10]);
      if (vector_words[at] !== 64'h454E44) begin
        $display("BENCH FAIL vector file tb/vectors/%s.hex has no end mark at word %0d", name, at);
        $finish;
      end
      for (int e = 0; e < scenario_entries; e++) begin
        entry_domain[e] = int'(schedule_words[2 * e][1:0]);
        entry_intervals[e] = int'(schedule_words[2 * e][13:8]);
        entry_patterns[e] = int'(schedule_words[2 * e + 1][15:0]);
        entry_expected[e] = -1;
      end
      for (int r = scenario_results - 1; r >= 0; r--) begin
        entry_expected[expected_words[r][22:16]] = r - int'(expected_words[r][13:8]);
      end
      $display("scenario %s: %0d entries, %0d records, %0d results", name, scenario_entries, scenario_records,
               scenario_results);
    endtask

    static task automatic write_records();
      logic [31:0] data [$];
      for (int k = 0; k < scenario_records; k++) begin
        data = {};
        for (int w = 0; w < 20; w++) begin
          data.push_back(record_data[k][w][31:0]);
          data.push_back(record_data[k][w][63:32]);
        end
        write_mem(4'(2 * record_domain[k] + record_index[k] / 24), 20 * (record_index[k] % 24), data, 20);
      end
    endtask

    static task automatic write_settings();
      write_reg(REG_BUDGET, 32'(scenario_budget));
      write_reg(REG_SCHEDULE_COUNT, 32'(scenario_count));
      write_reg(REG_ACK_TIMEOUT, 32'(scenario_ack_timeout));
      for (int d = 0; d < DOMAINS; d++) write_reg(REG_CHAIN_LENGTH + 8'(d), 32'(scenario_lengths[d]));
    endtask

    static task automatic configure();
      logic [31:0] data [$];
      write_records();
      data = {};
      for (int i = 0; i < 2 * scenario_entries; i++) data.push_back(schedule_words[i]);
      write_mem(TARGET_SCHEDULE, 0, data, data.size());
      write_settings();
    endtask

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
    endtask

    // START taken at edge target, or as soon as the decoder takes it when target is 0
    static task automatic start_run(longint target);
      logic [31:0] response [$];
      plan_run();
      if (target > 0) begin
        if (edge_count >= target - 1) begin
          bench_error($sformatf("START due at edge %0d, already at %0d", target, edge_count));
        end
        while (edge_count < target - 1) @(posedge clk);
      end
      send('{header(OP_START, 0, 0, 0)}, target > 0);
      if (target > 0 && edge_count != target) begin
        bench_error($sformatf("START due at edge %0d taken at %0d", target, edge_count));
      end
      receive(response);
      expect_words("START", response, '{scenario_start_response});
    endtask

    static task automatic wait_run_end(int limit, output logic [31:0] status);
      longint deadline;
      deadline = edge_count + limit;
      forever begin
        wait_cycles(20);
        read_reg(REG_STATUS, status);
        if (!status[0]) break;
        if (edge_count > deadline) begin
          bench_error($sformatf("run of %s still active after %0d cycles", scenario_name, limit));
          return;
        end
      end
    endtask

    // every logged word is the next result of its entry, or its early end when allowed
    static task automatic check_log(bit early_allowed, output int count);
      logic [31:0] value;
      int logged [MAX_ENTRIES];
      bit ended [MAX_ENTRIES];
      int e;
      read_reg(REG_RESULT_COUNT, value);
      count = int'(value[8:0]);
      read_log(count);
      for (int k = 0; k < scenario_entries; k++) begin
        logged[k] = 0;
        ended[k] = 1'b0;
      end
      foreach (log_words[k]) begin
        e = int'(log_words[k][22:16]);
        if (e >= scenario_entries || ended[e]) begin
          bench_error($sformatf("log word %0d %h names no running entry", k, log_words[k]));
        end else if (log_words[k][25:24] != 2'b00) begin
          if (!early_allowed || log_words[k][7:0] != 8'hFF || !log_words[k][23]
              || int'(log_words[k][13:8]) != logged[e]) begin
            bench_error($sformatf("log word %0d %h: early end of entry %0d", k, log_words[k], e));
          end
          ended[e] = 1'b1;
        end else if (log_words[k] !== expected_words[entry_expected[e] + logged[e]]) begin
          bench_error($sformatf("log word %0d %h, expected %h", k, log_words[k],
                                expected_words[entry_expected[e] + logged[e]]));
          logged[e]++;
        end else begin
          logged[e]++;
          if (log_words[k][23]) ended[e] = 1'b1;
        end
      end
      if (!early_allowed) begin
        for (int k = 0; k < scenario_entries; k++) begin
          if (logged[k] != entry_intervals[k]) begin
            bench_error($sformatf("entry %0d: %0d of %0d results logged", k, logged[k], entry_intervals[k]));
          end
        end
      end
    endtask

    // a whole run that must pass, with START at edge target (0: at once)
    static task automatic whole_run(longint target, int limit);
      logic [31:0] status;
      int count;
      start_run(target);
      wait_run_end(limit, status);
      if (status[2] || status[11:4] != 8'd0 || status[23:16] != 8'(scenario_entries)) begin
        bench_error($sformatf("STATUS %h after a run of %s", status, scenario_name));
      end
      check_log(1'b0, count);
      if (count != scenario_results) bench_error($sformatf("RESULT_COUNT %0d, expected %0d", count, scenario_results));
      for (int d = 0; d < DOMAINS; d++) begin
        if (plans[d].size() != 0) bench_error($sformatf("domain %0d: %0d entries never shifted", d, plans[d].size()));
      end
    endtask

    // the edge after, so that the gate monitor has noted the closing
    static task automatic wait_gates_closed(int limit);
      int waited;
      waited = 0;
      while (gate_enable !== 4'd0) begin
        @(posedge clk);
        waited++;
        if (waited > limit) begin
          bench_error($sformatf("gates %b still open after %0d cycles", gate_enable, limit));
          return;
        end
      end
      @(posedge clk);
    endtask

    static task automatic wait_entries_finished();
      for (int e = 0; e < scenario_entries; e++) begin
        while (!entry_finished[e]) @(posedge clk);
      end
    endtask

    static task automatic default_acknowledge();
      for (int d = 0; d < DOMAINS; d++) begin
        rise_delay[d] = 2 + d;
        fall_delay[d] = 3 + (d % 2);
        ack_offset[d] = 0.25 + 0.15 * d;
        ack_mode[d] = ACK_NORMAL;
        late_rise[d] = -1;
        late_fall[d] = -1;
        withdraw_allowed[d] = 1'b0;
      end
    endtask

    // the first reset, then a run that leaves every gate closed
    static task automatic first_run(string name);
      default_acknowledge();
      reset_and_access(8);
      load_scenario(name);
      configure();
      whole_run(0, 20000);
      wait_gates_closed(HOLD_EDGES + 40);
    endtask

    // reset with every gate closed, an access in the first cycle after it, and a START in the acknowledge wait
    static task automatic case_reset_closed();
      longint taken;
      longint delay;
      first_run("reset_all");
      taken = edge_count + 3;
      whole_run(taken, 20000);
      delay = launch_edge[entry_domain[0]] - taken;
      wait_gates_closed(HOLD_EDGES + 40);
      for (int length = 8; length <= 10; length++) begin
        if (gate_enable !== 4'd0) bench_error($sformatf("gates %b open before the reset", gate_enable));
        reset_and_access(length);
        if (open_edge_of[0] != reset_end_edge - length + 3) begin
          bench_error($sformatf("gate 0 first open at edge %0d, the port reset register low from edge %0d",
                                open_edge_of[0], reset_end_edge - length + 1));
        end
        write_settings();
        if (edge_count > reset_end_edge + 200) bench_error("settings written too late for a START in the acknowledge wait");
        whole_run(0, 20000);
        wait_gates_closed(HOLD_EDGES + 40);
      end

      // The acknowledge wait ends about 258 edges after the port reset register's last low edge, close to the
      // end of the hold count. These launches come late in the wait, after the count has run down that far.
      for (int lead = 22; lead >= 2; lead -= 10) begin
        reset_and_access(8);
        write_settings();
        whole_run(reset_end_edge + 1 + 258 - lead - delay, 20000);
        $display("launch %0d edges after the port reset register's last low edge", launch_edge[entry_domain[0]]
                 - reset_end_edge - 1);
        wait_gates_closed(HOLD_EDGES + 40);
      end

      // again with every gate in its hold count
      whole_run(0, 20000);
      wait_cycles(100);
      reset_and_access(8);
      write_settings();
      whole_run(0, 20000);
    endtask

    // START whose launch meets the edge at which the gate of domain 0 closes, from two edges ahead to two after
    static task automatic case_start_at_closing();
      longint delay;
      longint close_after;
      longint taken;
      longint target;
      first_run("reset_short");

      // edges from START to the launch, and from the entry's last shift to the gate's closing
      taken = edge_count + 3;
      whole_run(taken, 20000);
      delay = launch_edge[0] - taken;
      wait_gates_closed(HOLD_EDGES + 40);
      close_after = close_edge_of[0] - last_shift_edge[0];
      $display("launch %0d edges after START, gate closed %0d edges after the last shift", delay, close_after);

      for (int offset = -2; offset <= 2; offset++) begin
        logic [31:0] status;
        int count;
        start_run(0);
        wait_entries_finished();
        wait_run_end(2000, status);
        check_log(1'b0, count);
        target = last_shift_edge[0] + close_after + offset - delay;
        whole_run(target, 20000);
        $display("offset %0d: launch at edge %0d, the gate due to close at %0d", offset, launch_edge[0],
                 target + delay - offset);
        if (launch_edge[0] != target + delay) bench_error($sformatf("launch at edge %0d, due at %0d", launch_edge[0],
                                                                    target + delay));
        wait_gates_closed(HOLD_EDGES + 40);
      end
    endtask

    // monitor alarm and STOP in the middle of intervals, then a START in the acknowledge wait after the aborts
    static task automatic case_stop_alarm();
      logic [31:0] status;
      int count;
      longint alarm_at;
      longint stopped;
      longint shifts [DOMAINS];
      first_run("reset_all");
      load_scenario("stop");
      configure();
      for (int d = 0; d < DOMAINS; d++) begin
        rise_delay[d] = 6;
        fall_delay[d] = 6;
        withdraw_allowed[d] = 1'b1;
      end
      start_run(0);
      while (captures_seen[0] < 3 || shifting[0] == 1'b0) @(posedge clk);

      // the alarm halts every domain within six edges, with every gate open
      vt_monitor_stimulus_pkg::alarm_request = 1'b1;
      begin
        realtime rise_before;
        rise_before = vt_monitor_stimulus_pkg::alarm_rise_ns;
        while (vt_monitor_stimulus_pkg::alarm_rise_ns == rise_before) @(posedge clk);
      end
      alarm_at = edge_count;
      wait_cycles(7);
      for (int d = 0; d < DOMAINS; d++) shifts[d] = shift_total[d];
      wait_cycles(60);
      for (int d = 0; d < DOMAINS; d++) begin
        if (shift_total[d] != shifts[d]) bench_error($sformatf("domain %0d shifts under the alarm", d));
        if (last_shift_edge[d] > alarm_at + 6) begin
          bench_error($sformatf("domain %0d shifted %0d edges after the alarm", d, last_shift_edge[d] - alarm_at));
        end
      end
      if (gate_enable !== 4'b1111) bench_error($sformatf("gates %b under the alarm with every entry running", gate_enable));
      vt_monitor_stimulus_pkg::alarm_request = 1'b0;
      wait_cycles(60);
      for (int d = 0; d < DOMAINS; d++) begin
        if (shift_total[d] == shifts[d]) bench_error($sformatf("domain %0d did not resume after the alarm", d));
      end

      // STOP in mid-interval
      while (!shifting[1]) @(posedge clk);
      packet("STOP", '{header(OP_STOP, 0, 0, 0)}, '{status_word(OP_STOP, ST_OK, 0)});
      stopped = edge_count;
      wait_cycles(8);
      for (int d = 0; d < DOMAINS; d++) begin
        drop_plans(d);
        quiet_required[d] = 1'b1;
      end
      wait_run_end(2000, status);
      if (!status[2] || !status[1]) bench_error($sformatf("STATUS %h: expected a run ended by STOP", status));
      check_log(1'b1, count);
      if (first_shift[scenario_entries - 1] >= 0) bench_error("the waiting entry started");

      // the aborted engines hold a START until their acknowledge wait ends, 256 edges after the abort at least
      default_acknowledge();
      launches[entry_domain[0]].delete();
      whole_run(0, 20000);
      if (launches[entry_domain[0]].size() == 0 || launches[entry_domain[0]][0] > stopped + 230) begin
        bench_error($sformatf("STOP answered at edge %0d, next launch at %0d: the START missed the acknowledge wait",
                              stopped, (launches[entry_domain[0]].size() > 0) ? launches[entry_domain[0]][0] : -1));
      end
      wait_gates_closed(HOLD_EDGES + 40);
    endtask

    // a pulse of domain 1's acknowledge from edge due for six cycles, outside any handshake
    static task automatic acknowledge_pulse(longint due);
      port_checks[1] = 1'b0;
      while (edge_count < due - 1) @(posedge clk);
      ack_mode[1] = ACK_STUCK_HIGH;
      wait_cycles(6);
      ack_mode[1] = ACK_NORMAL;
      wait_cycles(10);
      port_checks[1] = 1'b1;
    endtask

    // an acknowledge that rises with the gate closed, and one stuck high, each before an entry of its domain
    static task automatic case_late_acknowledge();
      logic [31:0] status;
      int count;
      first_run("timeout_stuck");
      acknowledge_pulse(edge_count + 20);
      whole_run(0, 20000);
      wait_gates_closed(HOLD_EDGES + 40);

      // acknowledge stuck high, so that the next entry times out in its first capture and the gate stays open
      ack_mode[1] = ACK_STUCK_HIGH;
      port_checks[1] = 1'b0;
      withdraw_allowed[1] = 1'b1;
      wait_cycles(20);
      start_run(0);
      wait_run_end(20000, status);
      if (status[11:8] != 4'b0010) bench_error($sformatf("STATUS %h: expected the timeout of domain 1", status));
      drop_plans(1);
      check_log(1'b1, count);
      for (int k = 0; k < count; k++) begin
        if (log_words[k][15:14] == 2'd1 && !(log_words[k][25] && log_words[k][13:8] == 6'd0)) begin
          bench_error($sformatf("log word %0d %h: domain 1 should time out in its first capture", k, log_words[k]));
        end
      end
      wait_cycles(HOLD_EDGES + 40);
      if (gate_enable[1] !== 1'b1) bench_error("gate 1 closed with its acknowledge high");

      // acknowledge released, after which the gate closes and the next entry completes its captures
      ack_mode[1] = ACK_NORMAL;
      wait_cycles(10);
      port_checks[1] = 1'b1;
      withdraw_allowed[1] = 1'b0;
      wait_gates_closed(HOLD_EDGES + 40);
      whole_run(0, 20000);
      for (int e = 0; e < scenario_entries; e++) begin
        if (captures_seen[e] == 0) bench_error($sformatf("entry %0d: no capture", e));
      end
    endtask

    // acknowledge pulses that rise from three edges before the gate of domain 1 closes to three after
    static task automatic case_acknowledge_at_closing();
      logic [31:0] status;
      int count;
      longint close_after;
      longint due;
      first_run("timeout_stuck");
      close_after = close_edge_of[1] - last_shift_edge[1];
      for (int offset = -3; offset <= 3; offset++) begin
        start_run(0);
        wait_entries_finished();
        due = last_shift_edge[1] + close_after + offset;
        wait_run_end(2000, status);
        check_log(1'b0, count);
        acknowledge_pulse(due);
        wait_gates_closed(HOLD_EDGES + 40);
        $display("offset %0d: acknowledge pulse from edge %0d, gate 1 closed at %0d", offset, due, close_edge_of[1]);
      end
      whole_run(0, 20000);
    endtask

    // domain 1 waits on the budget for domain 0's entry and starts as it ends
    static task automatic case_budget_handover();
      logic [31:0] status;
      first_run("packets");
      whole_run(0, 20000);
      $display("entry 0 shifted from %0d to %0d, entry 1 from %0d", first_shift[0], last_shift[0], first_shift[1]);
      if (first_shift[1] <= last_shift[0]) bench_error("entry 1 shifted before entry 0 had ended");
      if (first_shift[1] > last_shift[0] + 300) bench_error("entry 1 started long after entry 0 had ended");
      if (launch_edge[1] < last_shift[0]) bench_error("entry 1 launched before entry 0's last shift");
      wait_gates_closed(HOLD_EDGES + 40);
    endtask

    // scan shift entered and left with the gates closed, and with one gate in its hold count
    static task automatic case_scan_shift();
      first_run("reset_all");
      for (int pass = 0; pass < 2; pass++) begin
        if (pass == 1) begin
          whole_run(0, 20000);
          wait_cycles(30);
        end
        dft_scan_en <= 1'b1;
        for (int i = 0; i < 40; i++) begin
          dft_scan_in <= 16'($urandom);
          @(posedge clk);
        end
        dft_scan_en <= 1'b0;
        dft_scan_in <= 16'd0;
        @(posedge clk);
        wait_gates_closed(HOLD_EDGES + 40);
      end

      // a run after leaving shift, without and with a reset between
      whole_run(0, 20000);
      wait_gates_closed(HOLD_EDGES + 40);
      dft_scan_en <= 1'b1;
      wait_cycles(20);
      dft_scan_en <= 1'b0;
      reset_and_access(8);
      write_settings();
      whole_run(0, 20000);
    endtask

  endclass

  string case_name;

  initial begin
    if (!$value$plusargs("case=%s", case_name)) case_name = "";
    clear_observations();
    case (case_name)
      "reset_closed": bench::case_reset_closed();
      "start_at_closing": bench::case_start_at_closing();
      "stop_alarm": bench::case_stop_alarm();
      "late_acknowledge": bench::case_late_acknowledge();
      "acknowledge_at_closing": bench::case_acknowledge_at_closing();
      "budget_handover": bench::case_budget_handover();
      "scan_shift": bench::case_scan_shift();
      default: begin
        $display("BENCH FAIL no case %s", case_name);
        $finish;
      end
    endcase
    bench::wait_cycles(10);
    $display("case %s ended at edge %0d", case_name, edge_count);
    if (error_total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_total);
    end
    $finish;
  end

endmodule
