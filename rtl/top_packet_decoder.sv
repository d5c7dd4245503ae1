module top_packet_decoder
  import top_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // configuration packets
  input  logic             cfg_valid,
  input  logic             cfg_last,
  input  logic [31:0]      cfg_data,
  output logic             cfg_ready,

  // response words
  output logic             response_push,
  output logic             response_last,
  output logic [31:0]      response_word,
  input  logic [2:0]       response_free,

  // host bus to the central units and the record loaders
  output logic             bus_valid,
  output logic [3:0]       bus_command,
  output logic [3:0]       bus_target,
  output logic [8:0]       bus_address,
  output logic [31:0]      bus_data,
  output logic             record_issue,

  // read data and START verdicts
  input  logic             central_return_valid,
  input  logic [31:0]      central_return_data,
  input  logic [3:0]       loader_return_valid,
  input  logic [3:0][31:0] loader_return_data,

  input  logic             run_active
);

  // port registers, loaded at every edge
  logic        port_valid_q;
  logic        port_last_q;
  logic [31:0] port_data_q;

  always_ff @(posedge clk) begin
    port_valid_q <= cfg_valid;
    port_last_q  <= cfg_last;
    port_data_q  <= cfg_data;
  end

  // cfg_ready as the sender saw it during the cycle before
  logic cfg_ready_q;
  logic ready_seen_q;

  logic taken;
  assign taken = port_valid_q && ready_seen_q;

  // head word, which holds one word while the decoder waits
  logic [32:0] head_q;
  logic        head_valid_q;

  logic        head_valid;
  logic        head_last;
  logic [31:0] head_data;
  logic        pop;

  assign head_valid = head_valid_q;
  assign head_last  = head_q[32];
  assign head_data  = head_q[31:0];

  always_ff @(posedge clk) begin
    if (taken) begin
      head_q <= {port_last_q, port_data_q};
    end
  end

  // packet framing at the port, the word after a packet's last one being a header
  logic header_next_q;
  logic hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ready_q   <= 1'b0;
      ready_seen_q  <= 1'b0;
      head_valid_q  <= 1'b0;
      header_next_q <= 1'b0;
    end else begin
      cfg_ready_q  <= !hold;
      ready_seen_q <= cfg_ready_q;
      head_valid_q <= taken || (head_valid_q && !pop);
      if (taken) begin
        header_next_q <= port_last_q;
      end
    end
  end

  assign cfg_ready = cfg_ready_q;

  // returns from the central units and the loaders
  logic             central_valid_q;
  logic [31:0]      central_data_q;
  logic [3:0]       loader_valid_q;
  logic [3:0][31:0] loader_data_q;
  logic             run_active_q;

  always_ff @(posedge clk) begin
    central_data_q <= central_return_data;
    loader_data_q  <= loader_return_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      central_valid_q <= 1'b0;
      loader_valid_q  <= 4'd0;
      run_active_q    <= 1'b0;
    end else begin
      central_valid_q <= central_return_valid;
      loader_valid_q  <= loader_return_valid;
      run_active_q    <= run_active;
    end
  end

  // header fields
  logic [3:0] head_opcode;
  logic [3:0] head_target;
  logic [7:0] head_count;
  logic [8:0] head_address;
  logic [7:0] head_register;

  assign head_opcode   = head_data[31:28];
  assign head_target   = head_data[27:24];
  assign head_count    = head_data[23:16];
  assign head_address  = head_data[8:0];
  assign head_register = head_data[7:0];

  logic memory_op;
  logic register_op;
  logic record_target;
  logic [9:0] head_end;
  logic memory_beyond;

  assign memory_op     = head_opcode == OP_WRITE_MEM || head_opcode == OP_READ_MEM;
  assign register_op   = head_opcode == OP_WRITE_REG || head_opcode == OP_READ_REG;
  assign record_target = !head_target[3];
  assign head_end      = {1'b0, head_address} + {2'd0, head_count};
  assign memory_beyond = record_target ? head_end > 10'd511 : head_end > 10'd255;

  // register table
  logic register_known;
  logic register_read_only;
  logic register_setting;

  always_comb begin
    register_known     = 1'b1;
    register_read_only = 1'b0;
    register_setting   = 1'b0;
    case (head_register)
      REG_ID,
      REG_STATUS,
      REG_RESULT_COUNT,
      REG_MONITOR_STATUS: begin
        register_read_only = 1'b1;
      end
      REG_BUDGET,
      REG_SCHEDULE_COUNT,
      REG_ACK_TIMEOUT,
      REG_CHAIN_LENGTH0,
      REG_CHAIN_LENGTH1,
      REG_CHAIN_LENGTH2,
      REG_CHAIN_LENGTH3: begin
        register_setting = 1'b1;
      end
      REG_MONITOR_CONTROL: begin
      end
      default: begin
        register_known = 1'b0;
      end
    endcase
  end

  // a run is active from the START response on, before the scheduler's flag comes back
  logic start_pending_q;
  logic busy;
  assign busy = run_active_q || start_pending_q;

  // header faults in the order of the packet rules; the length is judged later
  logic [7:0] header_fault;

  always_comb begin
    if (head_opcode > OP_STOP) begin
      header_fault = STATUS_BAD_OPCODE;
    end else if (memory_op && head_target > TARGET_RESULT) begin
      header_fault = STATUS_BAD_TARGET;
    end else if (memory_op && memory_beyond) begin
      header_fault = STATUS_BAD_ADDRESS;
    end else if (register_op && !register_known) begin
      header_fault = STATUS_BAD_ADDRESS;
    end else if (head_opcode == OP_WRITE_REG && register_read_only) begin
      header_fault = STATUS_READ_ONLY;
    end else if (head_opcode == OP_WRITE_MEM && head_target == TARGET_RESULT) begin
      header_fault = STATUS_READ_ONLY;
    end else if (busy && head_opcode == OP_WRITE_REG && register_setting) begin
      header_fault = STATUS_BUSY;
    end else if (busy && memory_op && head_target != TARGET_RESULT) begin
      header_fault = STATUS_BUSY;
    end else if (busy && head_opcode == OP_START) begin
      header_fault = STATUS_BUSY;
    end else begin
      header_fault = STATUS_OK;
    end
  end

  // packet state
  typedef enum logic [2:0] {
    STATE_HEADER,
    STATE_SKIP,
    STATE_REG_DATA,
    STATE_MEM_DATA,
    STATE_REG_READ,
    STATE_MEM_ISSUE,
    STATE_MEM_WAIT,
    STATE_START_WAIT
  } state_t;

  state_t      state_q;
  logic [3:0]  opcode_q;
  logic [3:0]  target_q;
  logic [7:0]  count_q;
  logic [8:0]  address_q;
  logic [7:0]  status_q;
  logic [15:0] argument_q;
  logic [8:0]  index_q;
  logic        half_q;
  logic [31:0] low_q;
  logic [1:0]  words_left_q;
  logic        bus_valid_q;
  logic [8:0]  bus_address_q;
  logic [31:0] bus_data_q;

  state_t      state_next;
  logic [3:0]  opcode_next;
  logic [3:0]  target_next;
  logic [7:0]  count_next;
  logic [8:0]  address_next;
  logic [7:0]  status_next;
  logic [15:0] argument_next;
  logic [8:0]  index_next;
  logic        half_next;
  logic [31:0] low_next;
  logic [1:0]  words_left_next;
  logic        start_pending_next;
  logic        push;
  logic        push_last;
  logic [31:0] push_word;
  logic        issue;

  // response words leave from registers, and the queue's free count does not hold the one in flight yet
  logic        response_push_q;
  logic        response_last_q;
  logic [31:0] response_word_q;
  logic [2:0]  response_room;

  assign response_room = response_free - {2'd0, response_push_q};

  // current packet
  logic        record_access;
  logic        entry_complete;
  logic        entry_final;
  logic [8:0]  entries_written;
  logic        value_bad;
  logic [1:0]  entry_words;
  logic        read_arrived;
  logic [31:0] read_word;
  logic [15:0] read_total;

  assign record_access   = !target_q[3];
  assign entry_complete  = !record_access || half_q;
  assign entry_final     = entry_complete && index_q == {1'b0, count_q};
  assign entries_written = index_q + {8'd0, entry_complete};
  assign value_bad       = address_q[7:0] == REG_ACK_TIMEOUT && head_data[15:8] == 8'd0;
  assign entry_words     = record_access ? 2'd2 : 2'd1;
  assign read_arrived    = record_access ? loader_valid_q[target_q[2:1]] : central_valid_q;
  assign read_word       = record_access ? loader_data_q[target_q[2:1]] : central_data_q;
  assign read_total      = record_target ? {7'd0, head_count, 1'b0} + 16'd2 : {8'd0, head_count} + 16'd1;

  always_comb begin
    state_next         = state_q;
    opcode_next        = opcode_q;
    target_next        = target_q;
    count_next         = count_q;
    address_next       = address_q;
    status_next        = status_q;
    argument_next      = argument_q;
    index_next         = index_q;
    half_next          = half_q;
    low_next           = low_q;
    words_left_next    = words_left_q;
    start_pending_next = start_pending_q && !run_active_q;
    pop                = 1'b0;
    push               = 1'b0;
    push_last          = 1'b0;
    push_word          = {opcode_q, 4'd0, status_q, argument_q};
    issue              = 1'b0;

    case (state_q)
      // header, taken once the response queue has room for a status and a data word
      STATE_HEADER: begin
        if (head_valid && response_room >= 3'd2) begin
          pop           = 1'b1;
          opcode_next   = head_opcode;
          target_next   = head_target;
          count_next    = head_count;
          address_next  = head_address;
          index_next    = 9'd0;
          half_next     = 1'b0;
          argument_next = 16'd0;
          status_next   = header_fault;
          push_word     = {head_opcode, 4'd0, header_fault, 16'd0};

          if (header_fault != STATUS_OK) begin
            if (head_last) begin
              push      = 1'b1;
              push_last = 1'b1;
            end else begin
              state_next = STATE_SKIP;
            end
          end else begin
            case (head_opcode)
              OP_NOP: begin
                if (head_last) begin
                  push      = 1'b1;
                  push_last = 1'b1;
                end else begin
                  status_next = STATUS_BAD_LENGTH;
                  state_next  = STATE_SKIP;
                end
              end

              OP_WRITE_REG,
              OP_WRITE_MEM: begin
                if (head_last) begin
                  push      = 1'b1;
                  push_last = 1'b1;
                  push_word = {head_opcode, 4'd0, STATUS_BAD_LENGTH, 16'd0};
                end else if (head_opcode == OP_WRITE_REG) begin
                  state_next = STATE_REG_DATA;
                end else begin
                  state_next = STATE_MEM_DATA;
                end
              end

              OP_READ_REG: begin
                if (head_last) begin
                  push       = 1'b1;
                  push_word  = {head_opcode, 4'd0, STATUS_OK, 16'd1};
                  issue      = 1'b1;
                  state_next = STATE_REG_READ;
                end else begin
                  status_next = STATUS_BAD_LENGTH;
                  state_next  = STATE_SKIP;
                end
              end

              OP_READ_MEM: begin
                if (head_last) begin
                  push       = 1'b1;
                  push_word  = {head_opcode, 4'd0, STATUS_OK, read_total};
                  state_next = STATE_MEM_ISSUE;
                end else begin
                  status_next = STATUS_BAD_LENGTH;
                  state_next  = STATE_SKIP;
                end
              end

              OP_START: begin
                if (head_last) begin
                  issue      = 1'b1;
                  state_next = STATE_START_WAIT;
                end else begin
                  status_next = STATUS_BAD_LENGTH;
                  state_next  = STATE_SKIP;
                end
              end

              // STOP takes effect as its response is queued
              default: begin
                if (head_last) begin
                  push      = 1'b1;
                  push_last = 1'b1;
                  issue     = 1'b1;
                end else begin
                  status_next = STATUS_BAD_LENGTH;
                  state_next  = STATE_SKIP;
                end
              end
            endcase
          end
        end
      end

      // words up to the end of a faulty packet, or of the stretch after a reset
      STATE_SKIP: begin
        if (head_valid) begin
          pop = 1'b1;
          if (head_last) begin
            push       = 1'b1;
            push_last  = 1'b1;
            state_next = STATE_HEADER;
          end
        end
      end

      // a good value is written even when the packet turns out too long
      STATE_REG_DATA: begin
        if (head_valid) begin
          pop = 1'b1;
          if (value_bad) begin
            status_next = STATUS_BAD_VALUE;
          end else begin
            issue       = 1'b1;
            status_next = head_last ? STATUS_OK : STATUS_BAD_LENGTH;
          end
          push_word = {opcode_q, 4'd0, status_next, 16'd0};
          if (head_last) begin
            push       = 1'b1;
            push_last  = 1'b1;
            state_next = STATE_HEADER;
          end else begin
            state_next = STATE_SKIP;
          end
        end
      end

      // each entry is written once its last word is in
      STATE_MEM_DATA: begin
        if (head_valid) begin
          pop = 1'b1;
          if (entry_complete) begin
            issue      = 1'b1;
            index_next = index_q + 9'd1;
            half_next  = 1'b0;
          end else begin
            low_next  = head_data;
            half_next = 1'b1;
          end
          status_next   = (entry_final && head_last) ? STATUS_OK : STATUS_BAD_LENGTH;
          argument_next = {7'd0, entries_written};
          push_word     = {opcode_q, 4'd0, status_next, argument_next};
          if (head_last) begin
            push       = 1'b1;
            push_last  = 1'b1;
            state_next = STATE_HEADER;
          end else if (entry_final) begin
            state_next = STATE_SKIP;
          end
        end
      end

      STATE_REG_READ: begin
        if (central_valid_q) begin
          push       = 1'b1;
          push_last  = 1'b1;
          push_word  = central_data_q;
          state_next = STATE_HEADER;
        end
      end

      // one entry in flight, issued when the queue can take all of its words
      STATE_MEM_ISSUE: begin
        if (response_room >= {1'b0, entry_words}) begin
          issue           = 1'b1;
          words_left_next = entry_words;
          state_next      = STATE_MEM_WAIT;
        end
      end

      STATE_MEM_WAIT: begin
        if (read_arrived) begin
          push            = 1'b1;
          push_last       = words_left_q == 2'd1 && index_q == {1'b0, count_q};
          push_word       = read_word;
          words_left_next = words_left_q - 2'd1;
          if (words_left_q == 2'd1) begin
            index_next = index_q + 9'd1;
            state_next = index_q == {1'b0, count_q} ? STATE_HEADER : STATE_MEM_ISSUE;
          end
        end
      end

      STATE_START_WAIT: begin
        if (central_valid_q) begin
          push       = 1'b1;
          push_last  = 1'b1;
          push_word  = central_data_q;
          state_next = STATE_HEADER;
          if (central_data_q[23:16] == STATUS_OK) begin
            start_pending_next = 1'b1;
          end
        end
      end

      default: begin
        state_next = STATE_HEADER;
      end
    endcase
  end

  // A word is admitted only when the decoder will act on it at once, since a word left waiting would be lost at a
  // reset. The one exception is the word taken at the edge after a header that waits for its answer, which the
  // decoder sees only a cycle later. A header needs room for two answer words once the words ahead of it have
  // pushed theirs: the one decoded now, the one in the port register if it is a last word, and one unseen.
  logic       header_possible;
  logic       port_header_waits;
  logic       answer_waits;
  logic [1:0] answers_due;

  assign header_possible   = cfg_ready_q || (taken ? port_last_q : header_next_q);
  assign port_header_waits = taken && header_next_q
                          && (port_data_q[31:28] == OP_READ_REG
                           || port_data_q[31:28] == OP_READ_MEM
                           || port_data_q[31:28] == OP_START);
  assign answer_waits      = state_next == STATE_REG_READ
                          || state_next == STATE_MEM_ISSUE
                          || state_next == STATE_MEM_WAIT
                          || state_next == STATE_START_WAIT;
  assign answers_due       = {1'b0, push} + {1'b0, taken && port_last_q} + {1'b0, cfg_ready_q};
  assign hold              = port_header_waits
                          || answer_waits
                          || (head_valid && !pop)
                          || (header_possible && {1'b0, response_room} < 4'd2 + {2'd0, answers_due});

  // after a reset the first stretch up to cfg_last is dropped and answered with DROPPED
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q         <= STATE_SKIP;
      opcode_q        <= OP_NOP;
      status_q        <= STATUS_DROPPED;
      argument_q      <= 16'd0;
      start_pending_q <= 1'b0;
      bus_valid_q     <= 1'b0;
      response_push_q <= 1'b0;
    end else begin
      state_q         <= state_next;
      opcode_q        <= opcode_next;
      status_q        <= status_next;
      argument_q      <= argument_next;
      start_pending_q <= start_pending_next;
      bus_valid_q     <= issue;
      response_push_q <= push;
    end
  end

  // the bus fields count only with bus_valid, so they load at every edge
  always_ff @(posedge clk) begin
    target_q        <= target_next;
    count_q         <= count_next;
    address_q       <= address_next;
    index_q         <= index_next;
    half_q          <= half_next;
    low_q           <= low_next;
    words_left_q    <= words_left_next;
    bus_address_q   <= state_q == STATE_HEADER ? head_address : address_q + index_q;
    response_last_q <= push_last;
    response_word_q <= push_word;
  end

  // A record word leaves on the bus data wires in two parts, its even bits in the cycle after its issue and its odd
  // bits in the next, and the record SRAMs' write data registers take both. The wires are free for the odd part,
  // since the next issue that carries data needs a header and a data word first.
  logic [63:0] record_word;
  logic [31:0] record_even_bits;
  logic [31:0] record_odd_bits;

  assign record_issue = issue && state_q == STATE_MEM_DATA && record_access;
  assign record_word  = {head_data, low_q};

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      record_even_bits[j] = record_word[2 * j];
      record_odd_bits[j]  = record_word[2 * j + 1];
    end
  end

  logic        record_even_q;
  logic [31:0] record_odd_hold_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_even_q <= 1'b0;
    end else begin
      record_even_q <= record_issue;
    end
  end

  always_ff @(posedge clk) begin
    record_odd_hold_q <= record_odd_bits;
    if (record_even_q) begin
      bus_data_q <= record_odd_hold_q;
    end else if (record_issue) begin
      bus_data_q <= record_even_bits;
    end else begin
      bus_data_q <= head_data;
    end
  end

  // the opcode and target registers hold the packet's own while its bus transfer is under way
  assign bus_valid     = bus_valid_q;
  assign bus_command   = opcode_q;
  assign bus_target    = target_q;
  assign bus_address   = bus_address_q;
  assign bus_data      = bus_data_q;
  assign response_push = response_push_q;
  assign response_last = response_last_q;
  assign response_word = response_word_q;

endmodule
