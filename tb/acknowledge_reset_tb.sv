`timescale 1ns / 1ps

module acknowledge_reset_tb;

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

  // domain 2's acknowledge port and gate enable at each edge, both as the edge samples them
  localparam int ACK_DOMAIN = 2;
  localparam int CONTROLLER_LATENCY = 200;
  localparam int LATE_BOUND = 240;

  logic ack_port_at [longint];
  logic gate_at [longint];

  always @(posedge clk) begin
    ack_port_at[edge_count] = capture_ack[ACK_DOMAIN];
    gate_at[edge_count] = gate_enable[ACK_DOMAIN];
  end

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


    static function automatic string relative(longint e, longint last_low);
      if (e == last_low) return "R";
      return $sformatf("R%s%0d", (e > last_low) ? "+" : "-", (e > last_low) ? e - last_low : last_low - e);
    endfunction

    // The synchronizer runs on the gated clock, so its output before edge e is the port as sampled at edge e - 2
    // when the gate was open at edges e - 2 and e - 1, and unknown otherwise.
    static function automatic logic synchronized_at(longint e);
      if (gate_at.exists(e - 2) && gate_at.exists(e - 1) && gate_at[e - 2] === 1'b1 && gate_at[e - 1] === 1'b1) begin
        return ack_port_at[e - 2];
      end
      return 1'bx;
    endfunction

    // rst_n low after edge fall for 8 cycles, so the port reset register is low at edges fall + 2 to fall + 9;
    // the acknowledge that a controller holds from before the reset is released after edge release_edge
    static task automatic reset_from(longint fall, longint release_edge, output longint last_low);
      logic [31:0] response [$];
      while (edge_count < fall) @(posedge clk);
      idle_stream();
      rst_n <= 1'b0;
      for (int i = 0; i < 8; i++) begin
        @(posedge clk);
        if (i == 3) armed = 1'b1;
        if (edge_count == release_edge) ack_mode[ACK_DOMAIN] = ACK_NORMAL;
      end
      rst_n <= 1'b1;
      reset_end_edge = edge_count;
      last_low = fall + 9;
      for (int d = 0; d < DOMAINS; d++) plans[d].delete();
      rsp_words.delete();
      rsp_ends.delete();
      send('{header(OP_NOP, 0, 0, 0)}, 1'b1);
      receive(response);
      expect_words("first packet after reset", response, '{status_word(OP_NOP, ST_DROPPED, 0)});
      nop();
    endtask

    // the acknowledge around edge R, the last edge at which the port reset register is low, and the gate after it
    static task automatic report_acknowledge(string what, longint last_low, bit high_at_end);
      string port_high;
      string synced_high;
      logic at_end;
      logic after_end;
      while (edge_count < last_low + 3) @(posedge clk);
      port_high = "";
      synced_high = "";
      for (longint e = last_low - 8; e <= last_low + 2; e++) begin
        if (ack_port_at[e] === 1'b1) port_high = {port_high, " ", relative(e, last_low)};
        if (synchronized_at(e) === 1'b1) synced_high = {synced_high, " ", relative(e, last_low)};
      end
      at_end = synchronized_at(last_low);
      after_end = synchronized_at(last_low + 1);
      $display("%s: R = edge %0d; acknowledge port high at edges%s; synchronized acknowledge high at edges%s; %b at R, %b at R+1",
               what, last_low, port_high, synced_high, at_end, after_end);
      if (high_at_end && (at_end !== 1'b1 || after_end !== 1'b0)) begin
        bench_error($sformatf("%s: synchronized acknowledge %b at R and %b at R+1, expected 1 and 0", what, at_end,
                              after_end));
      end
      for (longint e = last_low - 6; e <= last_low + 2; e++) begin
        if (gate_at[e] !== 1'b1) bench_error($sformatf("%s: gate %0d closed at edge %s", what, ACK_DOMAIN, relative(e, last_low)));
      end
    endtask

    // the reset's own reload of the hold count at R is the last activity, so the gate is open to R + 265
    static task automatic check_closing(string what, longint last_low, bit exact);
      wait_gates_closed(HOLD_EDGES + 40);
      for (longint e = last_low + 1; e < close_edge_of[ACK_DOMAIN]; e++) begin
        if (gate_at[e] !== 1'b1) begin
          bench_error($sformatf("%s: gate %0d closed at edge R+%0d", what, ACK_DOMAIN, e - last_low));
          break;
        end
      end
      $display("%s: gate %0d open to edge R+%0d", what, ACK_DOMAIN, close_edge_of[ACK_DOMAIN] - 1 - last_low);
      if (exact && close_edge_of[ACK_DOMAIN] != last_low + HOLD_EDGES + 2) begin
        bench_error($sformatf("%s: gate %0d open to edge R+%0d, expected R+%0d", what, ACK_DOMAIN,
                              close_edge_of[ACK_DOMAIN] - 1 - last_low, HOLD_EDGES + 1));
      end
    endtask

    // A reset while domain 2's capture request waits for its acknowledge, which the controller then raises late
    // and lowers again, so that the synchronizer's output is high at R and low after it (offset 0). Offsets -1 and
    // 1 move the pulse one edge earlier and later. Each reset is followed by a whole run.
    static task automatic case_acknowledge_at_reset_end();
      int offsets [3] = '{0, -1, 1};
      longint previous_request;
      longint request;
      longint fall;
      longint last_low;
      string what;
      default_acknowledge();
      reset_and_access(8);
      load_scenario("reset_all");
      configure();
      whole_run(0, 20000);
      wait_gates_closed(HOLD_EDGES + 40);

      foreach (offsets[k]) begin
        what = $sformatf("offset %0d", offsets[k]);
        rise_delay[ACK_DOMAIN] = CONTROLLER_LATENCY;
        for (int d = 0; d < DOMAINS; d++) withdraw_allowed[d] = 1'b1;
        previous_request = request_rise_edge[ACK_DOMAIN];
        start_run(0);
        while (request_rise_edge[ACK_DOMAIN] == previous_request) begin
          @(posedge clk);
          if (edge_count > previous_request + 20000) begin
            bench_error($sformatf("%s: no capture request on domain %0d", what, ACK_DOMAIN));
            return;
          end
        end
        request = request_rise_edge[ACK_DOMAIN];

        // the port is sampled high at the two edges up to R - 2 + offset, then low
        fall = request + 100;
        late_fall[ACK_DOMAIN] = int'(fall + 9 - 2 + offsets[k] - request);
        late_rise[ACK_DOMAIN] = late_fall[ACK_DOMAIN] - 3;
        reset_from(fall, -1, last_low);
        $display("%s: capture request at edge %0d, rst_n low after edge %0d, acknowledge low again %0d edges after the request (bound %0d)",
                 what, request, fall, late_fall[ACK_DOMAIN] + 1, LATE_BOUND);
        if (late_fall[ACK_DOMAIN] + 1 > LATE_BOUND) bench_error($sformatf("%s: acknowledge past the controller's bound", what));
        report_acknowledge(what, last_low, offsets[k] == 0);
        check_closing(what, last_low, offsets[k] == 0);

        default_acknowledge();
        write_settings();
        whole_run(0, 20000);
        wait_gates_closed(HOLD_EDGES + 40);
      end
    endtask

    // power-up with domain 2's acknowledge high, as a controller answering a request from before the first reset
    static task automatic case_acknowledge_at_power_up();
      longint last_low;
      default_acknowledge();
      ack_mode[ACK_DOMAIN] = ACK_STUCK_HIGH;
      reset_from(20, 20 + 9 - 2, last_low);
      report_acknowledge("power-up", last_low, 1'b1);
      check_closing("power-up", last_low, 1'b1);
      load_scenario("reset_all");
      configure();
      whole_run(0, 20000);
      wait_gates_closed(HOLD_EDGES + 40);
    endtask

  endclass

  string case_name;

  initial begin
    if (!$value$plusargs("case=%s", case_name)) case_name = "";
    clear_observations();
    case (case_name)
      "acknowledge_at_reset_end": bench::case_acknowledge_at_reset_end();
      "acknowledge_at_power_up": bench::case_acknowledge_at_power_up();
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
