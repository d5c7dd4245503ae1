`timescale 1ns / 1ps

module record_write_tb;

  import top_bench_pkg::*;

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

  // words taken by the last call of send
  int taken_words;

  class bench;

    static task automatic idle_stream();
      cfg_valid <= 1'b0;
      cfg_last <= 1'b0;
      cfg_data <= $urandom;
    endtask

    // with stop_at_reset, no word is offered once rst_n has fallen
    static task automatic send(logic [31:0] words [$], int gap_percent, bit stop_at_reset);
      taken_words = 0;
      for (int i = 0; i < words.size(); i++) begin
        while ($urandom_range(0, 99) < gap_percent) begin
          idle_stream();
          @(posedge clk);
        end
        cfg_valid <= 1'b1;
        cfg_data <= words[i];
        cfg_last <= (i == words.size() - 1);
        do begin
          @(posedge clk);
          if (stop_at_reset && !rst_n) begin
            idle_stream();
            return;
          end
        end while (!cfg_ready);
        taken_words++;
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

    static task automatic packet(string what, logic [31:0] words [$], int gap_percent, logic [31:0] expected [$]);
      logic [31:0] response [$];
      send(words, gap_percent, 1'b0);
      receive(response);
      expect_words(what, response, expected);
    endtask

    static task automatic nop();
      packet("NOP", '{header(OP_NOP, 0, 0, 0)}, 20, '{status_word(OP_NOP, ST_OK, 0)});
    endtask

    static function automatic void words_of(logic [63:0] entries [$], ref logic [31:0] words [$]);
      foreach (entries[i]) begin
        words.push_back(entries[i][31:0]);
        words.push_back(entries[i][63:32]);
      end
    endfunction

    static task automatic write_mem(logic [3:0] target, int address, logic [63:0] entries [$], int gap_percent);
      logic [31:0] words [$];
      words = {header(OP_WRITE_MEM, target, 8'(entries.size() - 1), 9'(address))};
      words_of(entries, words);
      packet($sformatf("WRITE_MEM %0d at %0d", target, address), words, gap_percent,
             '{status_word(OP_WRITE_MEM, ST_OK, 16'(entries.size()))});
    endtask

    static task automatic read_mem(logic [3:0] target, int address, int entries, int gap_percent,
                                   output logic [63:0] data [$]);
      logic [31:0] response [$];
      send('{header(OP_READ_MEM, target, 8'(entries - 1), 9'(address))}, gap_percent, 1'b0);
      receive(response);
      data = {};
      if (response.size() != 2 * entries + 1
          || response[0] !== status_word(OP_READ_MEM, ST_OK, 16'(2 * entries))) begin
        bench_error($sformatf("READ_MEM %0d at %0d: %0d words, first %h", target, address, response.size(),
                              (response.size() > 0) ? response[0] : 32'hx));
        return;
      end
      for (int i = 0; i < entries; i++) begin
        data.push_back({response[2 * i + 2], response[2 * i + 1]});
      end
    endtask

    static task automatic resync();
      logic [31:0] response [$];
      send('{header(OP_NOP, 0, 0, 0)}, 0, 1'b0);
      receive(response);
      expect_words("first packet after reset", response, '{status_word(OP_NOP, ST_DROPPED, 0)});
      nop();
    endtask

    static task automatic reset_and_resync(int cycles);
      idle_stream();
      rst_n <= 1'b0;
      repeat (cycles) @(posedge clk);
      rst_n <= 1'b1;
      rsp_words.delete();
      rsp_ends.delete();
      resync();
    endtask

    static task automatic wait_cycles(int cycles);
      repeat (cycles) @(posedge clk);
    endtask

    static function automatic logic [63:0] random_word();
      return {$urandom, $urandom};
    endfunction

    // Packets to every SRAM with no gap between words, each read back at once, then two packets to the
    // two SRAMs of a domain back to back, so that words for both follow each other on the bus data wires.
    static task automatic case_back_to_back();
      logic [63:0] entries [8][$];
      logic [63:0] data [$];
      logic [31:0] words [$];
      logic [31:0] response [$];

      rsp_ready_percent = 100;
      reset_and_resync(8);
      for (int target = 0; target < 8; target++) begin
        for (int i = 0; i < 8; i++) entries[target].push_back(random_word());
        write_mem(4'(target), 300 + 8 * target, entries[target], 0);
        read_mem(4'(target), 300 + 8 * target, 8, 0, data);
        for (int i = 0; i < 8; i++) begin
          if (data.size() == 8 && data[i] !== entries[target][i]) begin
            bench_error($sformatf("SRAM %0d entry %0d reads %h, written %h", target, 300 + 8 * target + i,
                                  data[i], entries[target][i]));
          end
        end
      end

      for (int domain = 0; domain < DOMAINS; domain++) begin
        for (int k = 0; k < 2; k++) begin
          entries[2 * domain + k] = {};
          for (int i = 0; i < 4; i++) entries[2 * domain + k].push_back(random_word());
        end
        words = {header(OP_WRITE_MEM, 4'(2 * domain), 8'd3, 9'd420)};
        words_of(entries[2 * domain], words);
        words.push_back(header(OP_WRITE_MEM, 4'(2 * domain + 1), 8'd3, 9'd420));
        words_of(entries[2 * domain + 1], words);
        send(words[0:8], 0, 1'b0);
        send(words[9:17], 0, 1'b0);
        receive(response);
        expect_words("first of two packets", response, '{status_word(OP_WRITE_MEM, ST_OK, 4)});
        receive(response);
        expect_words("second of two packets", response, '{status_word(OP_WRITE_MEM, ST_OK, 4)});
        for (int k = 0; k < 2; k++) begin
          read_mem(4'(2 * domain + k), 420, 4, 0, data);
          for (int i = 0; i < 4; i++) begin
            if (data.size() == 4 && data[i] !== entries[2 * domain + k][i]) begin
              bench_error($sformatf("SRAM %0d entry %0d reads %h, written %h", 2 * domain + k, 420 + i, data[i],
                                    entries[2 * domain + k][i]));
            end
          end
        end
      end
      rsp_ready_percent = 70;
    endtask

    // A reset that falls in each cycle around the writing of a record word. Every entry must read back whole,
    // either as it was or as the packet wrote it, and the written entries must be the packet's first ones.
    static task automatic case_reset_in_word();
      logic [63:0] kept [$];
      logic [63:0] fresh [$];
      logic [63:0] data [$];
      logic [31:0] words [$];
      int address;
      int written;

      reset_and_resync(8);
      for (int offset = 0; offset < 14; offset++) begin
        address = 440 + 4 * (offset % 2);
        kept = {};
        fresh = {};
        for (int i = 0; i < 4; i++) begin
          kept.push_back(random_word());
          fresh.push_back(random_word());
        end
        write_mem(4'(offset % 8), address, kept, 0);

        // the reset falls offset edges after the high half of the second entry was taken
        words = {header(OP_WRITE_MEM, 4'(offset % 8), 8'd3, 9'(address))};
        words_of(fresh, words);
        taken_words = 0;
        fork
          send(words, 0, 1'b1);
          begin
            wait (taken_words == 5);
            repeat (offset) @(posedge clk);
            rst_n <= 1'b0;
          end
        join
        repeat (8) @(posedge clk);
        rst_n <= 1'b1;
        rsp_words.delete();
        rsp_ends.delete();
        resync();

        read_mem(4'(offset % 8), address, 4, 20, data);
        written = 0;
        foreach (data[i]) begin
          if (data[i] === fresh[i] && written == i) begin
            written++;
          end else if (data[i] !== kept[i]) begin
            bench_error($sformatf("reset %0d edges after a word: SRAM %0d entry %0d reads %h, held %h, written %h",
                                  offset, offset % 8, address + i, data[i], kept[i], fresh[i]));
          end
        end
        $display("reset %0d edges after the second entry: %0d of 4 entries written", offset, written);
      end
    endtask

  endclass

  string case_name;

  initial begin
    if (!$value$plusargs("case=%s", case_name)) case_name = "";
    case (case_name)
      "back_to_back": bench::case_back_to_back();
      "reset_in_word": bench::case_reset_in_word();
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
