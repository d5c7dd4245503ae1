`timescale 1ns / 1ps

package top_bench_pkg;

  localparam int DOMAINS = 4;
  localparam int CHAINS = 512;
  localparam int MAX_ENTRIES = 128;
  localparam int MAX_INTERVALS = 64;
  localparam int MAX_LENGTH = 256;

  // opcodes
  localparam logic [3:0] OP_NOP = 4'h0;
  localparam logic [3:0] OP_WRITE_REG = 4'h1;
  localparam logic [3:0] OP_READ_REG = 4'h2;
  localparam logic [3:0] OP_WRITE_MEM = 4'h3;
  localparam logic [3:0] OP_READ_MEM = 4'h4;
  localparam logic [3:0] OP_START = 4'h5;
  localparam logic [3:0] OP_STOP = 4'h6;

  // response status
  localparam logic [7:0] ST_OK = 8'h00;
  localparam logic [7:0] ST_BAD_OPCODE = 8'h01;
  localparam logic [7:0] ST_BAD_TARGET = 8'h02;
  localparam logic [7:0] ST_BAD_ADDRESS = 8'h03;
  localparam logic [7:0] ST_READ_ONLY = 8'h04;
  localparam logic [7:0] ST_BUSY = 8'h05;
  localparam logic [7:0] ST_BAD_VALUE = 8'h06;
  localparam logic [7:0] ST_BAD_LENGTH = 8'h07;
  localparam logic [7:0] ST_DROPPED = 8'h08;

  // registers
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h01;
  localparam logic [7:0] REG_BUDGET = 8'h02;
  localparam logic [7:0] REG_SCHEDULE_COUNT = 8'h03;
  localparam logic [7:0] REG_ACK_TIMEOUT = 8'h04;
  localparam logic [7:0] REG_RESULT_COUNT = 8'h05;
  localparam logic [7:0] REG_MONITOR_CONTROL = 8'h06;
  localparam logic [7:0] REG_MONITOR_STATUS = 8'h07;
  localparam logic [7:0] REG_CHAIN_LENGTH = 8'h10;

  localparam logic [31:0] ID_VALUE = 32'h4C42_0500;
  localparam logic [3:0] TARGET_SCHEDULE = 4'd8;
  localparam logic [3:0] TARGET_LOG = 4'd9;

  // acknowledge behaviour of a domain's clock controller
  localparam int ACK_NORMAL = 0;
  localparam int ACK_NEVER = 1;
  localparam int ACK_STUCK_HIGH = 2;
  localparam int ACK_STUCK_AFTER = 3;

  function automatic logic [31:0] header(logic [3:0] opcode, logic [3:0] target,
                                         logic [7:0] count, logic [8:0] address);
    return {opcode, target, count, 7'd0, address};
  endfunction

  function automatic logic [31:0] status_word(logic [3:0] opcode, logic [7:0] status,
                                              logic [15:0] argument);
    return {opcode, 4'd0, status, argument};
  endfunction

  function automatic logic [31:0] result_word(logic [7:0] fail, int interval, int domain,
                                              int entry, bit last, bit stopped, bit timeout);
    logic [31:0] word;
    word = 32'd0;
    word[7:0] = fail;
    word[13:8] = interval[5:0];
    word[15:14] = domain[1:0];
    word[22:16] = entry[6:0];
    word[23] = last;
    word[24] = stopped;
    word[25] = timeout;
    return word;
  endfunction

  // clock
  longint edge_count = 0;
  real period_ns = 8.695;

  // clock controller settings of each domain
  int chain_length [DOMAINS] = '{8, 8, 8, 8};
  int rise_delay [DOMAINS] = '{2, 2, 2, 2};
  int fall_delay [DOMAINS] = '{2, 2, 2, 2};
  real ack_offset [DOMAINS] = '{0.3, 0.4, 0.5, 0.6};
  int ack_mode [DOMAINS] = '{ACK_NORMAL, ACK_NORMAL, ACK_NORMAL, ACK_NORMAL};
  int stuck_after [DOMAINS] = '{0, 0, 0, 0};
  int late_rise [DOMAINS] = '{-1, -1, -1, -1};
  int late_fall [DOMAINS] = '{-1, -1, -1, -1};
  bit withdraw_allowed [DOMAINS] = '{0, 0, 0, 0};
  bit port_checks [DOMAINS] = '{1, 1, 1, 1};
  longint reset_end_edge = 0;
  bit armed = 1'b0;

  // expected tests of each domain, in start order
  typedef struct {
    int entry;
    int patterns;
    int intervals;
  } plan_t;

  plan_t plans [DOMAINS][$];
  bit abandon [DOMAINS] = '{0, 0, 0, 0};
  bit quiet_required [DOMAINS] = '{0, 0, 0, 0};

  typedef struct {
    int domain;
    int entry;
    int capture;
    int chain;
    int flop;
  } fault_t;

  fault_t faults [$];

  // what the domains saw of each entry
  longint first_shift [MAX_ENTRIES];
  longint last_shift [MAX_ENTRIES];
  longint close_edge [MAX_ENTRIES][MAX_INTERVALS];
  int closed_windows [MAX_ENTRIES];
  bit entry_finished [MAX_ENTRIES];
  int captures_seen [MAX_ENTRIES];
  longint first_window_shift [MAX_ENTRIES];
  longint last_interval_shift [MAX_ENTRIES];
  int last_switch_gap [MAX_ENTRIES];
  longint final_shift [MAX_ENTRIES];

  // what the domains saw at their ports
  longint last_shift_edge [DOMAINS] = '{0, 0, 0, 0};
  longint shift_total [DOMAINS] = '{0, 0, 0, 0};
  longint capture_total [DOMAINS] = '{0, 0, 0, 0};
  longint request_rise_edge [DOMAINS] = '{0, 0, 0, 0};
  int withdrawn_total [DOMAINS] = '{0, 0, 0, 0};
  int pattern_shifts [DOMAINS];
  int entry_captures [DOMAINS];
  bit shifting [DOMAINS];
  int ordinary_gap_min [DOMAINS];
  int ordinary_gap_max [DOMAINS];
  int switch_gap_max [DOMAINS];
  int switch_gap_min [DOMAINS];
  int switch_total [DOMAINS];
  int steady_total [DOMAINS];
  int steady_gap_sum [DOMAINS];
  int ordinary_total [DOMAINS];

  int error_total = 0;
  bit verbose = 1'b0;

  function automatic void bench_error(string message);
    error_total++;
    if (error_total <= 40) begin
      $display("BENCH FAIL at edge %0d: %s", edge_count, message);
    end
    if (error_total == 40) begin
      $display("BENCH FAIL: stopped after %0d errors", error_total);
      $finish;
    end
  endfunction

  function automatic void clear_gaps();
    for (int d = 0; d < DOMAINS; d++) begin
      ordinary_gap_min[d] = 1 << 30;
      ordinary_gap_max[d] = -1;
      switch_gap_max[d] = -1;
      switch_gap_min[d] = 1 << 30;
      switch_total[d] = 0;
      steady_total[d] = 0;
      steady_gap_sum[d] = 0;
      ordinary_total[d] = 0;
    end
  endfunction

  function automatic void clear_observations();
    for (int e = 0; e < MAX_ENTRIES; e++) begin
      first_shift[e] = -1;
      last_shift[e] = -1;
      closed_windows[e] = 0;
      entry_finished[e] = 1'b0;
      captures_seen[e] = 0;
      first_window_shift[e] = -1;
      last_interval_shift[e] = -1;
      last_switch_gap[e] = -1;
      final_shift[e] = -1;
      for (int i = 0; i < MAX_INTERVALS; i++) begin
        close_edge[e][i] = -1;
      end
    end
    faults.delete();
    clear_gaps();
  endfunction

  function automatic void drop_plans(int domain);
    plans[domain].delete();
    abandon[domain] = 1'b1;
  endfunction

endpackage
