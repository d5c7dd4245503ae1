`timescale 1ns / 1ps

module decoder_reset_tb;

  import top_bench_pkg::*;

  localparam int TRIALS = 6;
  localparam int QUIET_CYCLES = 20;
  localparam int STALL_CYCLES = 400;
  localparam int MONITOR_HOLDOFF = 320;
  localparam int START_ENTRIES = 120;
  localparam int HEADER_TRIALS = 32;
  localparam logic [7:0] ST_LOG_OVERFLOW = 8'h13;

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

  // no test runs here, so the domains stay quiet
  assign chan_in     = '0;
  assign capture_ack = 4'd0;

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
    dft_scan_en = 1'b0;
    dft_scan_in = 16'd0;
  end

  // watchdog
  initial begin
    forever begin
      @(posedge clk);
      if (edge_count > 60000) begin
        $display("BENCH FAIL watchdog: still running at edge %0d", edge_count);
        $finish;
      end
    end
  end

  // response stream, held low from the first answer word for stall_cycles while a stall is armed
  logic [31:0] rsp_words [$];
  bit rsp_ends [$];
  int rsp_ready_percent;
  int stall_cycles;
  int after_stall_percent;
  bit stall_armed;
  longint stall_start;

  initial begin
    rsp_ready_percent = 70;
    stall_cycles = STALL_CYCLES;
    after_stall_percent = 70;
    stall_armed = 1'b0;
    stall_start = -1;
  end

  always @(posedge clk) begin
    bit stalled;
    if (rst_n && rsp_valid && rsp_ready) begin
      rsp_words.push_back(rsp_data);
      rsp_ends.push_back(rsp_last);
    end
    if (stall_armed && stall_start < 0 && rsp_valid === 1'b1) begin
      stall_start = edge_count;
    end
    stalled = stall_armed && (stall_start < 0 || edge_count < stall_start + stall_cycles);
    rsp_ready <= !stalled && ($urandom_range(0, 99) < (stall_armed ? after_stall_percent : rsp_ready_percent));
  end

  // A MONITOR_CONTROL write that enables conversions is seen only at the monitor's start pin, because the
  // reset that ends each trial clears the register before it can be read back.
  longint monitor_starts [$];

  always @(posedge clk) begin
    if (dut.u_monitor.start === 1'b1) monitor_starts.push_back(edge_count);
  end

  // words of a trial, offered in order; the take edge is -1 for a word that was not taken
  logic [31:0] stream_words [$];
  bit stream_ends [$];
  longint offer_edge [$];
  longint take_edge [$];
  bit sender_running;
  int gap_percent = 25;
  int quiet_cycles = QUIET_CYCLES;

  // Cycles in which a WRITE_MEM header waits in the head word after the last answer word of the read ahead of it
  // has been pushed, with a data word offered behind it.
  bit read_answered;
  int header_wait_cycles;

  always @(posedge clk) begin
    if (!sender_running || !rst_n) begin
      read_answered = 1'b0;
    end else begin
      if (dut.u_packet_decoder.response_push === 1'b1 && dut.u_packet_decoder.response_last === 1'b1) begin
        read_answered = 1'b1;
      end
      if (read_answered && cfg_valid === 1'b1 && dut.u_packet_decoder.head_valid === 1'b1
          && dut.u_packet_decoder.pop === 1'b0 && dut.u_packet_decoder.head_opcode === OP_WRITE_MEM) begin
        header_wait_cycles++;
      end
    end
  end

  // entries that the trial's packets write, and the index of the word that completes each
  typedef struct {
    logic [3:0] target;
    int address;
    logic [63:0] old_value;
    logic [63:0] new_value;
    int last_word;
  } entry_t;

  entry_t entries [$];
  int monitor_words [$];
  longint reset_edge;
  longint reset_end_edge;
  int answers_at_reset;

  class bench;

    static task automatic idle_stream();
      cfg_valid <= 1'b0;
      cfg_last <= 1'b0;
      cfg_data <= $urandom;
    endtask

    static task automatic send(logic [31:0] words [$]);
      for (int i = 0; i < words.size(); i++) begin
        while ($urandom_range(0, 99) < 20) begin
          idle_stream();
          @(posedge clk);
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
      send(words);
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

    static function automatic bit record_target(logic [3:0] target);
      return target < 4'd8;
    endfunction

    static function automatic void words_of(logic [3:0] target, logic [63:0] values [$], ref logic [31:0] words [$]);
      foreach (values[i]) begin
        words.push_back(values[i][31:0]);
        if (record_target(target)) words.push_back(values[i][63:32]);
      end
    endfunction

    static task automatic write_entries(logic [3:0] target, int address, logic [63:0] values [$]);
      logic [31:0] words [$];
      words = {header(OP_WRITE_MEM, target, 8'(values.size() - 1), 9'(address))};
      words_of(target, values, words);
      packet($sformatf("WRITE_MEM %0d at %h", target, address), words,
             '{status_word(OP_WRITE_MEM, ST_OK, 16'(values.size()))});
    endtask

    static task automatic read_entries(logic [3:0] target, int address, int count, output logic [63:0] values [$]);
      logic [31:0] response [$];
      int width;
      width = record_target(target) ? 2 : 1;
      send('{header(OP_READ_MEM, target, 8'(count - 1), 9'(address))});
      receive(response);
      values = {};
      if (response.size() != width * count + 1
          || response[0] !== status_word(OP_READ_MEM, ST_OK, 16'(width * count))) begin
        bench_error($sformatf("READ_MEM %0d at %h: %0d words, first %h", target, address, response.size(),
                              (response.size() > 0) ? response[0] : 32'hx));
        return;
      end
      for (int i = 0; i < count; i++) begin
        if (width == 2) begin
          values.push_back({response[2 * i + 2], response[2 * i + 1]});
        end else begin
          values.push_back({32'd0, response[i + 1]});
        end
      end
    endtask

    static task automatic resync();
      logic [31:0] response [$];
      send('{header(OP_NOP, 0, 0, 0)});
      receive(response);
      expect_words("first packet after reset", response, '{status_word(OP_NOP, ST_DROPPED, 0)});
      nop();
    endtask

    static task automatic reset_and_resync(int cycles);
      idle_stream();
      rst_n <= 1'b0;
      repeat (cycles) @(posedge clk);
      rst_n <= 1'b1;
      reset_end_edge = edge_count;
      rsp_words.delete();
      rsp_ends.delete();
      resync();
    endtask

    static task automatic wait_cycles(int cycles);
      repeat (cycles) @(posedge clk);
    endtask

    static function automatic logic [63:0] random_value(logic [3:0] target);
      return record_target(target) ? {$urandom, $urandom} : {32'd0, $urandom};
    endfunction

    // trial contents
    static function automatic void clear_trial();
      stream_words.delete();
      stream_ends.delete();
      entries.delete();
      monitor_words.delete();
    endfunction

    static function automatic void add_words(logic [31:0] words [$]);
      foreach (words[i]) begin
        stream_words.push_back(words[i]);
        stream_ends.push_back(i == words.size() - 1);
      end
    endfunction

    static function automatic void add_write_mem(logic [3:0] target, int address, int count);
      logic [31:0] words [$];
      entry_t entry;
      int width;
      width = record_target(target) ? 2 : 1;
      words = {header(OP_WRITE_MEM, target, 8'(count - 1), 9'(address))};
      for (int i = 0; i < count; i++) begin
        entry.target = target;
        entry.address = address + i;
        entry.old_value = random_value(target);
        entry.new_value = random_value(target);
        entry.last_word = stream_words.size() + width * (i + 1);
        entries.push_back(entry);
        words.push_back(entry.new_value[31:0]);
        if (width == 2) words.push_back(entry.new_value[63:32]);
      end
      add_words(words);
    endfunction

    static function automatic void add_monitor_enable();
      monitor_words.push_back(stream_words.size() + 1);
      add_words('{header(OP_WRITE_REG, 0, 0, {1'b0, REG_MONITOR_CONTROL}), 32'd1});
    endfunction

    // a legal sender: valid may drop between words, never while a word waits; no word is offered after rst_n falls
    static task automatic offer(int count);
      sender_running = 1'b1;
      offer_edge.delete();
      take_edge.delete();
      foreach (stream_words[i]) begin
        offer_edge.push_back(-1);
        take_edge.push_back(-1);
      end
      for (int i = 0; i < count; i++) begin
        while ($urandom_range(0, 99) < gap_percent) begin
          idle_stream();
          @(posedge clk);
          if (!rst_n) begin
            sender_running = 1'b0;
            return;
          end
        end
        cfg_valid <= 1'b1;
        cfg_data <= stream_words[i];
        cfg_last <= stream_ends[i];
        offer_edge[i] = edge_count;
        forever begin
          @(posedge clk);
          if (cfg_ready) begin
            take_edge[i] = edge_count;
            break;
          end
          if (!rst_n) begin
            idle_stream();
            sender_running = 1'b0;
            return;
          end
        end
        idle_stream();
      end
      sender_running = 1'b0;
    endtask

    // the last take, or the offer of a word that has waited quiet_cycles
    static task automatic wait_quiet(output longint reference);
      forever begin
        @(posedge clk);
        if (!sender_running) begin
          reference = -1;
          foreach (take_edge[i]) begin
            if (take_edge[i] > reference) reference = take_edge[i];
          end
          return;
        end
        foreach (offer_edge[i]) begin
          if (offer_edge[i] >= 0 && take_edge[i] < 0 && edge_count - offer_edge[i] >= quiet_cycles) begin
            reference = offer_edge[i];
            return;
          end
        end
      end
    endtask

    // Words offered behind a waiting answer, then a reset delay edges after the last of them. A word taken at
    // edge reset_edge - 2 or earlier must be acted on, a word not taken must change nothing, and a word taken
    // in the window from reset_edge - 1 belongs to the stretch dropped after the reset, whose entry may read
    // either value.
    static task automatic trial(string name, int number, int count, bit stall, int delay, bit start_check);
      logic [63:0] values [$];
      longint reference;
      longint taken;
      longint starts;
      int taken_total;
      int due;
      int written;
      int kept;
      int window;
      string edges;

      // old values, and the monitor's hold-off after the last reset
      foreach (entries[i]) write_entries(entries[i].target, entries[i].address, '{entries[i].old_value});
      if (start_check) start_settings();
      nop();
      if (monitor_words.size() > 0) begin
        while (edge_count < reset_end_edge + MONITOR_HOLDOFF) @(posedge clk);
      end
      monitor_starts.delete();

      stall_start = -1;
      stall_armed = stall;
      fork
        offer(count);
      join_none
      wait_quiet(reference);

      reset_edge = reference + delay;
      while (edge_count < reset_edge) @(posedge clk);
      answers_at_reset = rsp_words.size();
      rst_n <= 1'b0;
      repeat (8) @(posedge clk);
      rst_n <= 1'b1;
      reset_end_edge = edge_count;
      while (sender_running) @(posedge clk);
      stall_armed = 1'b0;
      rsp_words.delete();
      rsp_ends.delete();
      if (start_check && answers_at_reset != 0) begin
        bench_error($sformatf("%s trial %0d: START answered before the reset, so its check was not running",
                              name, number));
      end
      resync();

      // words taken
      taken_total = 0;
      edges = "";
      foreach (take_edge[i]) begin
        if (take_edge[i] >= 0) begin
          taken_total++;
          edges = {edges, $sformatf(" %0d", take_edge[i])};
        end
      end

      // entries read back
      due = 0;
      written = 0;
      kept = 0;
      window = 0;
      foreach (entries[i]) begin
        read_entries(entries[i].target, entries[i].address, 1, values);
        if (values.size() != 1) continue;
        taken = take_edge[entries[i].last_word];
        if (taken >= 0 && taken <= reset_edge - 2) begin
          due++;
          if (values[0] === entries[i].new_value) begin
            written++;
          end else begin
            bench_error($sformatf("%s trial %0d: memory %0d entry %0d reads %h, old %h, new %h; its last word was taken at edge %0d, %0d edges before rst_n fell",
                                  name, number, entries[i].target, entries[i].address, values[0], entries[i].old_value,
                                  entries[i].new_value, taken, reset_edge - taken));
          end
        end else if (taken < 0) begin
          if (values[0] === entries[i].old_value) begin
            kept++;
          end else begin
            bench_error($sformatf("%s trial %0d: memory %0d entry %0d reads %h, old %h; its last word was not taken",
                                  name, number, entries[i].target, entries[i].address, values[0],
                                  entries[i].old_value));
          end
        end else begin
          window++;
          if (values[0] !== entries[i].old_value && values[0] !== entries[i].new_value) begin
            bench_error($sformatf("%s trial %0d: memory %0d entry %0d reads %h, neither old %h nor new %h",
                                  name, number, entries[i].target, entries[i].address, values[0],
                                  entries[i].old_value, entries[i].new_value));
          end
        end
      end

      // MONITOR_CONTROL writes, seen at the monitor's start pin before reset reaches the monitor interface
      foreach (monitor_words[k]) begin
        taken = take_edge[monitor_words[k]];
        starts = 0;
        foreach (monitor_starts[j]) begin
          if (monitor_starts[j] > taken && monitor_starts[j] <= reset_edge + 3) starts++;
        end
        if (taken >= 0 && taken <= reset_edge - 2) begin
          due++;
          if (starts > 0) begin
            written++;
          end else begin
            bench_error($sformatf("%s trial %0d: MONITOR_CONTROL data word taken at edge %0d, %0d edges before rst_n fell, and no monitor start followed",
                                  name, number, taken, reset_edge - taken));
          end
        end else if (taken < 0) begin
          if (monitor_starts.size() == 0) begin
            kept++;
          end else begin
            bench_error($sformatf("%s trial %0d: monitor start at edge %0d with the MONITOR_CONTROL write not taken",
                                  name, number, monitor_starts[0]));
          end
        end else begin
          window++;
        end
      end

      $display("trial %0d: %0d of %0d words taken (edges%s), rst_n low after edge %0d (%0d after the last word taken or offered), entries written %0d of %0d, %0d not taken and unchanged, %0d in the reset window",
               number, taken_total, count, edges, reset_edge, delay, written, due, kept, window);
    endtask

    static function automatic int trial_delay(int number);
      return 50 + (80 * number) / (TRIALS - 1);
    endfunction

    static function automatic void add_stalled_read();
      logic [31:0] word;
      word = header(OP_READ_MEM, TARGET_LOG, 8'd63, 9'd0);
      if (word !== 32'h493F0000) bench_error($sformatf("READ_MEM header %h, expected 493f0000", word));
      add_words('{word});
    endfunction

    // four schedule entries behind a READ_MEM of 64 result log words whose answer waits
    static task automatic case_schedule_behind_read();
      int offered [TRIALS] = '{4, 4, 3, 4, 2, 1};
      reset_and_resync(8);
      for (int number = 0; number < TRIALS; number++) begin
        clear_trial();
        add_stalled_read();
        add_write_mem(TARGET_SCHEDULE, 'h40, 4);
        if (stream_words[1] !== 32'h38030040) bench_error($sformatf("WRITE_MEM header %h, expected 38030040",
                                                                   stream_words[1]));
        trial("schedule_behind_read", number, 2 + offered[number], 1'b1, trial_delay(number), 1'b0);
      end
    endtask

    // the same with record SRAM targets, two words an entry
    static task automatic case_record_behind_read();
      int targets [TRIALS] = '{0, 3, 5, 6, 2, 7};
      int offered [TRIALS] = '{8, 8, 5, 3, 7, 2};
      reset_and_resync(8);
      for (int number = 0; number < TRIALS; number++) begin
        clear_trial();
        add_stalled_read();
        add_write_mem(4'(targets[number]), 'h40, 4);
        trial("record_behind_read", number, 2 + offered[number], 1'b1, trial_delay(number), 1'b0);
      end
    endtask

    // whole short packets behind the waiting answer
    static task automatic case_short_behind_read();
      reset_and_resync(8);
      for (int number = 0; number < TRIALS; number++) begin
        clear_trial();
        add_stalled_read();
        case (number)
          0: add_write_mem(TARGET_SCHEDULE, 'h48, 1);
          1: add_write_mem(4'd1, 100, 1);
          2: add_monitor_enable();
          3: add_write_mem(TARGET_SCHEDULE, 'h49, 1);
          4: add_write_mem(4'd6, 101, 1);
          default: begin
            add_monitor_enable();
            add_write_mem(TARGET_SCHEDULE, 'h4A, 1);
          end
        endcase
        trial("short_behind_read", number, stream_words.size(), 1'b1, trial_delay(number), 1'b0);
      end
    endtask

    // A schedule of 120 valid entries whose intervals pass 256 only at the last, so that the START check must read
    // all 240 words (one a cycle) before it can answer LOG_OVERFLOW. The writes behind it stay off those words.
    static task automatic start_settings();
      for (int d = 0; d < DOMAINS; d++) write_reg(REG_CHAIN_LENGTH + 8'(d), 32'd8);
      write_reg(REG_SCHEDULE_COUNT, 32'(START_ENTRIES));
    endtask

    static task automatic case_behind_start();
      logic [63:0] table_words [$];
      logic [31:0] response [$];
      longint sent;
      reset_and_resync(8);
      for (int e = 0; e < START_ENTRIES; e++) begin
        table_words.push_back({32'd0, 14'd0, 4'd1, 6'((e == START_ENTRIES - 1) ? 19 : 2), 6'd0, 2'(e % DOMAINS)});
        table_words.push_back({32'd0, 32'd1});
      end
      write_entries(TARGET_SCHEDULE, 0, table_words);

      // the check's length, with nothing behind it
      start_settings();
      send('{header(OP_START, 0, 0, 0)});
      sent = edge_count;
      receive(response);
      expect_words("START", response, '{status_word(OP_START, ST_LOG_OVERFLOW, 16'(START_ENTRIES - 1))});
      $display("START answered %0d cycles after it was taken", edge_count - sent);
      if (edge_count - sent < 200) bench_error("the START check is too short for a reset behind it");

      for (int number = 0; number < TRIALS; number++) begin
        clear_trial();
        add_words('{header(OP_START, 0, 0, 0)});
        case (number)
          0: add_write_mem(TARGET_SCHEDULE, 'hF0, 4);
          1: add_write_mem(4'd4, 200, 1);
          2: add_monitor_enable();
          3: add_write_mem(TARGET_SCHEDULE, 'hF8, 1);
          4: add_write_mem(4'd1, 210, 4);
          default: begin
            add_monitor_enable();
            add_write_mem(TARGET_SCHEDULE, 'hFA, 1);
          end
        endcase
        trial("behind_start", number, stream_words.size(), 1'b0, trial_delay(number), 1'b1);
      end
    endtask

    // NOPs and one-entry writes while rsp_ready is low, until the response queue and the output register are
    // full, then a one-entry write behind them
    static task automatic case_behind_full_queue();
      int fillers [TRIALS] = '{5, 6, 7, 5, 6, 8};
      reset_and_resync(8);
      for (int number = 0; number < TRIALS; number++) begin
        clear_trial();
        for (int k = 0; k < fillers[number]; k++) begin
          if (k % 2 == 0) begin
            add_write_mem(TARGET_SCHEDULE, 'h50 + 8 * number + k, 1);
          end else begin
            add_words('{header(OP_NOP, 0, 0, 0)});
          end
        end
        if (number % 2 == 0) begin
          add_write_mem(TARGET_SCHEDULE, 'h90 + number, 1);
        end else begin
          add_write_mem(4'(number), 300 + number, 1);
        end
        trial("behind_full_queue", number, stream_words.size(), 1'b1, trial_delay(number), 1'b0);
      end
    endtask

    // A WRITE_MEM taken at the edge after a READ_MEM header, its data words back to back behind it, and rsp_ready
    // low and then random, so that the response queue is nearly full when the read's last answer word is pushed.
    // The write header then waits for room after the read has ended, which it must do with cfg_ready low.
    // rsp_ready is high in fewer cycles than answer words arrive (one in about 9 cycles from the result log, two
    // from a record SRAM), because at a higher rate the queue drains long before the read ends.
    static task automatic case_header_behind_read();
      int reached;
      reached = 0;
      gap_percent = 0;
      quiet_cycles = 5000;
      reset_and_resync(8);
      for (int number = 0; number < HEADER_TRIALS; number++) begin
        int entry_count;
        int read_words;
        clear_trial();
        read_words = 16 + 16 * (number / 4 % 4);
        if (number % 4 < 2) begin
          add_words('{header(OP_READ_MEM, TARGET_LOG, 8'(read_words - 1), 9'd0)});
          after_stall_percent = $urandom_range(3, 7);
        end else begin
          add_words('{header(OP_READ_MEM, 4'(number % 8), 8'(read_words / 2 - 1), 9'd0)});
          after_stall_percent = $urandom_range(6, 14);
        end
        entry_count = 3 + number % 4;
        if (number % 2 == 0) begin
          add_write_mem(TARGET_SCHEDULE, 'h60 + 8 * (number % 16), entry_count);
        end else begin
          add_write_mem(4'((number + 3) % 8), 'h100 + 8 * number, entry_count);
        end
        stall_cycles = $urandom_range(100, 400);
        header_wait_cycles = 0;
        trial("header_behind_read", number, stream_words.size(), 1'b1, 50 + (80 * number) / (HEADER_TRIALS - 1),
              1'b0);
        if (take_edge[1] != take_edge[0] + 1) begin
          bench_error($sformatf("header_behind_read trial %0d: WRITE_MEM header taken at edge %0d, READ_MEM header at %0d",
                                number, take_edge[1], take_edge[0]));
        end
        if (header_wait_cycles >= 2) reached++;
        $display("trial %0d: %0d read words, stall %0d cycles, rsp_ready high in %0d%% of cycles after it, write header waited %0d cycles after the read's last answer word",
                 number, read_words, stall_cycles, after_stall_percent, header_wait_cycles);
      end
      stall_cycles = STALL_CYCLES;
      after_stall_percent = 70;
      quiet_cycles = QUIET_CYCLES;
      gap_percent = 25;

      // two cycles, so that a data word let in at the first would arrive while the header still waits
      $display("header_behind_read: the write header waited 2 cycles or more after the read ended in %0d of %0d trials",
               reached, HEADER_TRIALS);
      if (reached == 0) bench_error("header_behind_read: no trial left the write header waiting after the read");
    endtask

  endclass

  string case_name;

  initial begin
    if (!$value$plusargs("case=%s", case_name)) case_name = "";
    sender_running = 1'b0;
    case (case_name)
      "schedule_behind_read": bench::case_schedule_behind_read();
      "record_behind_read": bench::case_record_behind_read();
      "short_behind_read": bench::case_short_behind_read();
      "behind_start": bench::case_behind_start();
      "behind_full_queue": bench::case_behind_full_queue();
      "header_behind_read": bench::case_header_behind_read();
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
