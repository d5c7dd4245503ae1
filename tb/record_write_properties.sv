`timescale 1ns / 1ps

module record_write_properties (
  input logic                clk,
  input logic                decoder_rst_n,
  input logic [3:0]          loader_rst_n,

  // the decoder's record word in the cycle of its issue, and its issue as the write data registers see it
  input logic                word_issue,
  input logic [63:0]         word,
  input logic                record_issue,

  // host bus
  input logic                bus_valid,
  input logic [3:0]          bus_command,
  input logic [3:0]          bus_target,
  input logic [8:0]          bus_address,
  input logic [31:0]         bus_data,

  // strobes of each write data register
  input logic [7:0]          even_strobe,
  input logic [7:0]          odd_strobe,

  // record SRAM pins
  input logic [7:0]          ram_enable,
  input logic [3:0]          ram_write,
  input logic [3:0][8:0]     ram_address,
  input logic [7:0][63:0]    ram_write_data,

  // loaders
  input logic [3:0]          loader_start,
  input logic [3:0][5:0]     first_record,
  input logic [3:0]          load_request,
  input logic [3:0]          load_valid,
  input logic [3:0][4:0]     load_index,
  input logic [3:0][63:0]    load_data,
  input logic [3:0]          return_valid,
  input logic [3:0][31:0]    return_data
);

  localparam logic [3:0] OP_WRITE_MEM     = 4'h3;
  localparam logic [3:0] OP_READ_MEM      = 4'h4;
  localparam int         RECORD_WORDS     = 20;
  localparam int         RECORDS_PER_SRAM = 24;
  localparam int         LOAD_LATENCY     = 4;
  localparam int         REPORTS          = 5;

  // failures by property, the first few of each reported
  string       where;
  longint      edge_index = 0;
  int unsigned failures [string];

  initial where = $sformatf("%m");

  function automatic void fail(string name, string message);
    if (!failures.exists(name)) begin
      failures[name] = 0;
    end
    failures[name]++;
    if (failures[name] <= REPORTS) begin
      $error("property %s failed in %s at edge %0d: %s", name, where, edge_index, message);
    end
  endfunction

  function automatic logic [31:0] even_bits(logic [63:0] value);
    for (int j = 0; j < 32; j++) begin
      even_bits[j] = value[2 * j];
    end
  endfunction

  function automatic logic [31:0] odd_bits(logic [63:0] value);
    for (int j = 0; j < 32; j++) begin
      odd_bits[j] = value[2 * j + 1];
    end
  endfunction

  // model of the record SRAMs, from the words that the host wrote
  logic [63:0] model [8][int];

  function automatic bit model_knows(int sram, int address);
    return model[sram].exists(address);
  endfunction

  // a record word from its issue to its write
  typedef struct {
    logic [63:0] word;
    int          target;
    int          address;
  } record_word_t;

  bit           issued      = 1'b0;
  logic         issue_last;
  logic         issue_before_last;
  bit           even_seen   = 1'b0;
  bit           even_loader = 1'b0;
  bit           due         = 1'b0;
  logic [63:0]  issued_word;
  record_word_t even_word;
  record_word_t due_word;

  // loads and host reads of each loader
  typedef struct {
    longint due;
    bit     located;
    int     sram;
    int     address;
    int     index;
  } load_t;

  typedef struct {
    int sram;
    int address;
  } host_read_t;

  load_t      loads [4][$];
  host_read_t host_reads [4][$];
  bit         high_half [4];
  bit         sequence_known [4];
  int         next_record [4];
  int         next_word [4];
  bit   [2:0] read_history [4];
  int         sram_history [4][3];
  int         address_history [4][3];

  // checked from the first reset of the units on
  bit armed = 1'b0;

  // figures
  longint words_issued   = 0;
  longint words_written  = 0;
  longint cut_at_issue   = 0;
  longint cut_at_even    = 0;
  longint cut_at_odd     = 0;
  longint load_words     = 0;
  longint load_known     = 0;
  longint host_halves    = 0;
  longint host_known     = 0;

  function automatic bit host_record_write();
    return bus_valid === 1'b1 && bus_command === OP_WRITE_MEM && bus_target < 4'd8;
  endfunction

  // the strobes of every write data register, one and two edges after each issue, and the parts on the bus
  function automatic void check_parts(output bit even_next, output bit loader_next);
    even_next   = 1'b0;
    loader_next = 1'b0;

    if (record_issue !== word_issue) begin
      fail("record_parts_paired", $sformatf("record_issue %b where the decoder's record word issue is %b",
                                            record_issue, word_issue));
    end
    for (int k = 0; k < 8; k++) begin
      if (!$isunknown(issue_last) && even_strobe[k] !== issue_last) begin
        fail("record_parts_paired", $sformatf("even strobe %b of write data register %0d where a record word %s",
                                              even_strobe[k], k, issue_last ? "issued before the last edge"
                                              : "was not issued before the last edge"));
      end
      if (!$isunknown(issue_before_last) && odd_strobe[k] !== issue_before_last) begin
        fail("record_parts_paired", $sformatf("odd strobe %b of write data register %0d where a record word %s",
                                              odd_strobe[k], k, issue_before_last ? "issued two edges before"
                                              : "was not issued two edges before"));
      end
    end
    if (host_record_write() !== issued) begin
      fail("record_parts_paired", $sformatf("record write on the host bus %b (target %0d) where a record word %s",
                                            host_record_write(), bus_target, issued ? "issued before the last edge"
                                            : "was not issued before the last edge"));
    end

    if (issued && bus_data !== even_bits(issued_word)) begin
      fail("record_parts_of_word", $sformatf("even part %h of word %h on the bus, expected %h", bus_data,
                                             issued_word, even_bits(issued_word)));
    end
    if (even_seen && bus_data !== odd_bits(even_word.word)) begin
      fail("record_parts_of_word", $sformatf("odd part %h of word %h on the bus, expected %h", bus_data,
                                             even_word.word, odd_bits(even_word.word)));
    end

    if (issued && decoder_rst_n !== 1'b1) begin
      cut_at_even++;
    end
    if (issued && decoder_rst_n === 1'b1) begin
      even_next         = 1'b1;
      even_word.word    = issued_word;
      even_word.target  = int'(bus_target);
      even_word.address = int'(bus_address);
      loader_next       = loader_rst_n[bus_target[2:1]] === 1'b1;
    end
  endfunction

  // SRAM writes: one for each word, at the edge after its odd part lands
  function automatic void check_writes();
    int written [$];
    for (int k = 0; k < 8; k++) begin
      if (ram_enable[k] !== 1'b0 && ram_write[k / 2] !== 1'b0) begin
        written.push_back(k);
      end
    end

    // A word is due at the edge after its odd part lands, when every write data register holds it.
    if (due) begin
      for (int k = 0; k < 8; k++) begin
        if (ram_write_data[k] !== due_word.word) begin
          fail("record_registers_hold_word", $sformatf("write data register %0d holds %h, the word for SRAM %0d is %h",
                                                       k, ram_write_data[k], due_word.target, due_word.word));
        end
      end
      foreach (written[i]) begin
        if (ram_write_data[written[i]] !== due_word.word) begin
          fail("record_write_data_whole", $sformatf("SRAM %0d written with %h, the word is %h", written[i],
                                                    ram_write_data[written[i]], due_word.word));
        end
      end
      if (written.size() != 1 || written[0] != due_word.target) begin
        fail("record_written_once", $sformatf("word %h for SRAM %0d entry %0d written into %0d SRAMs%s",
                                              due_word.word, due_word.target, due_word.address,
                                              written.size(), written.size() > 0 ?
                                              $sformatf(", the first %0d", written[0]) : ""));
      end else if (ram_address[due_word.target / 2] !== 9'(due_word.address)) begin
        fail("record_written_once", $sformatf("word %h for SRAM %0d entry %0d written at entry %0d",
                                              due_word.word, due_word.target, due_word.address,
                                              ram_address[due_word.target / 2]));
      end
      words_written++;
    end else if (written.size() != 0) begin
      fail("record_written_once", $sformatf("SRAM %0d written at entry %0d with %h and no record word due",
                                            written[0], ram_address[written[0] / 2], ram_write_data[written[0]]));
    end

    // The model takes the word where the host put it, and forgets every other entry that was written.
    foreach (written[i]) begin
      if (!$isunknown(ram_address[written[i] / 2])) begin
        model[written[i]].delete(int'(ram_address[written[i] / 2]));
      end
    end
    if (due) begin
      model[due_word.target][due_word.address] = due_word.word;
    end
  endfunction

  // the load bus of loader d, four edges after each request
  function automatic void check_loads(int d);
    load_t load;
    bit    due_now;

    due_now = loads[d].size() > 0 && loads[d][0].due == edge_index;
    if (load_valid[d] === 1'b1 && !due_now) begin
      fail("load_word_from_model", $sformatf("loader %0d gives a word with no request %0d edges before", d,
                                             LOAD_LATENCY));
    end
    if (due_now) begin
      load = loads[d].pop_front();
      if (load_valid[d] !== 1'b1) begin
        fail("load_word_from_model", $sformatf("loader %0d gives no word %0d edges after a request", d,
                                               LOAD_LATENCY));
      end else begin
        load_words++;
        if (load.located) begin
          if (!read_history[d][2] || sram_history[d][2] != load.sram
              || address_history[d][2] != load.address) begin
            fail("load_word_from_model", $sformatf("loader %0d read %s for word %0d of SRAM %0d entry %0d", d,
                                                   read_history[d][2] ? $sformatf("SRAM %0d entry %0d",
                                                   sram_history[d][2], address_history[d][2]) : "no SRAM",
                                                   load.index, load.sram, load.address));
          end
          if (load_index[d] !== 5'(load.index)) begin
            fail("load_word_from_model", $sformatf("loader %0d gives index %0d for word %0d", d, load_index[d],
                                                   load.index));
          end
          if (model_knows(load.sram, load.address)) begin
            load_known++;
            if (load_data[d] !== model[load.sram][load.address]) begin
              fail("load_word_from_model", $sformatf("loader %0d gives %h from SRAM %0d entry %0d, written %h", d,
                                                     load_data[d], load.sram, load.address,
                                                     model[load.sram][load.address]));
            end
          end
        end
      end
    end
  endfunction

  // host read data of loader d, low half then high half
  function automatic void check_returns(int d);
    host_read_t read;
    logic [31:0] expected;

    if (return_valid[d] !== 1'b1) begin
      return;
    end
    host_halves++;
    if (host_reads[d].size() == 0) begin
      fail("host_word_from_model", $sformatf("loader %0d returns %h with no host read", d, return_data[d]));
      return;
    end
    read = host_reads[d][0];
    if (model_knows(read.sram, read.address)) begin
      host_known++;
      expected = high_half[d] ? model[read.sram][read.address][63:32] : model[read.sram][read.address][31:0];
      if (return_data[d] !== expected) begin
        fail("host_word_from_model", $sformatf("loader %0d returns %h as the %s half of SRAM %0d entry %0d, %s %h",
                                               d, return_data[d], high_half[d] ? "high" : "low", read.sram,
                                               read.address, "written", expected));
      end
    end
    if (high_half[d]) begin
      void'(host_reads[d].pop_front());
    end
    high_half[d] = !high_half[d];
  endfunction

  // what the loader takes at this edge
  function automatic void follow_loader(int d);
    load_t load;

    if (loader_rst_n[d] !== 1'b1) begin
      loads[d].delete();
      host_reads[d].delete();
      high_half[d]      = 1'b0;
      sequence_known[d] = 1'b0;
    end else begin
      if (load_request[d] === 1'b1) begin
        load.due     = edge_index + LOAD_LATENCY;
        load.located = sequence_known[d];
        load.index   = next_word[d];
        load.sram    = 2 * d + (next_record[d] >= RECORDS_PER_SRAM ? 1 : 0);
        load.address = RECORD_WORDS * (next_record[d] % RECORDS_PER_SRAM) + next_word[d];
        loads[d].push_back(load);
        next_word[d]++;
        if (next_word[d] == RECORD_WORDS) begin
          next_word[d] = 0;
          next_record[d]++;
        end
      end
      if (loader_start[d] === 1'b1) begin
        sequence_known[d] = 1'b1;
        next_record[d]    = int'(first_record[d]);
        next_word[d]      = 0;
      end
      if (bus_valid === 1'b1 && bus_command === OP_READ_MEM && bus_target < 4'd8 && bus_target[2:1] == 2'(d)) begin
        host_reads[d].push_back('{sram: int'(bus_target), address: int'(bus_address)});
      end
    end

    // the loader's own read at the SRAM pins, for the load word three edges later
    read_history[d]       = {read_history[d][1:0], 1'b0};
    sram_history[d][2]    = sram_history[d][1];
    sram_history[d][1]    = sram_history[d][0];
    address_history[d][2] = address_history[d][1];
    address_history[d][1] = address_history[d][0];
    for (int k = 2 * d; k < 2 * d + 2; k++) begin
      if (ram_enable[k] === 1'b1 && ram_write[d] === 1'b0) begin
        read_history[d][0]    = 1'b1;
        sram_history[d][0]    = k;
        address_history[d][0] = int'(ram_address[d]);
      end
    end
  endfunction

  // Every value is read before the edge takes it, and each part is judged at the edge after its cause.
  always @(posedge clk) begin
    bit even_next;
    bit loader_next;
    edge_index++;

    if (armed) begin
      check_parts(even_next, loader_next);
      check_writes();
      for (int d = 0; d < 4; d++) begin
        check_loads(d);
        check_returns(d);
      end

      // words cut by a reset before their write
      if (word_issue === 1'b1 && decoder_rst_n !== 1'b1) begin
        cut_at_issue++;
      end
      if (even_seen && !(even_loader && loader_rst_n[even_word.target / 2] === 1'b1)) begin
        cut_at_odd++;
      end
      if (issued) begin
        words_issued++;
      end

      // each word one step on
      due         = even_seen && even_loader && loader_rst_n[even_word.target / 2] === 1'b1;
      due_word    = even_word;
      even_seen   = even_next;
      even_loader = loader_next;

      for (int d = 0; d < 4; d++) begin
        follow_loader(d);
      end
    end

    issued            = word_issue === 1'b1 && decoder_rst_n === 1'b1;
    issued_word       = word;
    issue_before_last = issue_last;
    issue_last        = word_issue;
    if (decoder_rst_n === 1'b0 && !armed) begin
      armed = 1'b1;
      for (int d = 0; d < 4; d++) begin
        follow_loader(d);
      end
    end
  end

  final begin
    int unsigned total;
    total = 0;
    foreach (failures[name]) begin
      total += failures[name];
      if (failures[name] > REPORTS) begin
        $display("property %s failed in %s at %0d edges in all", name, where, failures[name]);
      end
    end
    $display("properties: %m: %0d record words issued, %0d written, %0d, %0d and %0d cut by a reset at their ",
             words_issued, words_written, cut_at_issue, cut_at_even, cut_at_odd,
             "issue, even part and odd part, %0d load words (%0d known to the model), ", load_words, load_known,
             "%0d host half words (%0d known), %0d failures", host_halves, host_known, total);
  end

endmodule

// A name that the top lacks must stop the compile, not become an undriven net of the top.
`default_nettype none

bind lbist_top record_write_properties u_record_write_properties (
  .clk           (clk),
  .decoder_rst_n (rst_n_decoder_q),
  .loader_rst_n  (rst_n_engine_q),
  .word_issue    (u_packet_decoder.issue && u_packet_decoder.state_q == u_packet_decoder.STATE_MEM_DATA
                  && !u_packet_decoder.target_q[3]),
  .word          ({u_packet_decoder.head_data, u_packet_decoder.low_q}),
  .record_issue  (record_issue),
  .bus_valid     (bus_valid),
  .bus_command   (bus_command),
  .bus_target    (bus_target),
  .bus_address   (bus_address),
  .bus_data      (bus_data),
  .even_strobe   ({u_record_write7.even_q, u_record_write6.even_q, u_record_write5.even_q, u_record_write4.even_q,
                   u_record_write3.even_q, u_record_write2.even_q, u_record_write1.even_q, u_record_write0.even_q}),
  .odd_strobe    ({u_record_write7.odd_q, u_record_write6.odd_q, u_record_write5.odd_q, u_record_write4.odd_q,
                   u_record_write3.odd_q, u_record_write2.odd_q, u_record_write1.odd_q, u_record_write0.odd_q}),
  .ram_enable    (record_enable),
  .ram_write     (record_write),
  .ram_address   (record_address),
  .ram_write_data(record_write_data),
  .loader_start  (loader_start),
  .first_record  (loader_first_record),
  .load_request  (load_request),
  .load_valid    (load_valid),
  .load_index    (load_index),
  .load_data     (load_data),
  .return_valid  (loader_return_valid),
  .return_data   (loader_return_data)
);

`default_nettype wire
