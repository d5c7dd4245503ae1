module engine_control #(
  parameter  int BUFFER_DEPTH = 2,
  localparam int SLOT_BITS    = (BUFFER_DEPTH > 1) ? $clog2(BUFFER_DEPTH) : 1
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // registered control ports
  input  logic                    start,
  input  logic                    halt,
  input  logic                    abort,
  input  logic [11:0]             chain_length,
  input  logic [15:0]             patterns,
  input  logic [5:0]              intervals,
  output logic                    busy,

  // domain
  output logic                    scan_en,
  output logic                    capture_req,
  input  logic                    capture_ack,

  // record buffer
  output logic                    buffer_clear,
  output logic                    buffer_run,
  output logic [5:0]              buffer_intervals,
  input  logic [BUFFER_DEPTH-1:0] seed_ready,
  input  logic [BUFFER_DEPTH-1:0] mask_ready,
  output logic [BUFFER_DEPTH-1:0] release_seed,
  output logic [BUFFER_DEPTH-1:0] release_mask,

  // banks
  output logic                    shift_next,
  output logic                    load_next,
  output logic [SLOT_BITS-1:0]    seed_slot,
  output logic                    window_compact,
  output logic                    window_first,
  output logic                    window_last,
  output logic [SLOT_BITS-1:0]    window_slot,
  input  logic [7:0]              bank_fail,

  // results
  output logic                    res_valid,
  output logic [5:0]              res_interval,
  output logic [7:0]              res_fail,
  output logic                    res_done
);

  localparam logic [SLOT_BITS-1:0] LAST_SLOT = SLOT_BITS'(BUFFER_DEPTH - 1);

  typedef enum logic [2:0] {
    IDLE,
    READY,
    SHIFT,
    GAP,
    CAPTURE,
    RELEASE,
    DRAIN
  } state_t;

  state_t state;

  logic idle;
  logic start_accept;
  logic pattern_end;
  logic result_next;

  assign idle         = state == IDLE;
  assign start_accept = start && !abort && idle;

  // acknowledge wait after reset and abort
  logic [7:0] quiet_count;
  logic       quiet;

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      quiet_count <= '0;
      quiet       <= 1'b0;
    end else if (!quiet) begin
      if (capture_ack) begin
        quiet_count <= '0;
      end else begin
        quiet_count <= quiet_count + 1'b1;
        if (quiet_count == 8'd255) begin
          quiet <= 1'b1;
        end
      end
    end
  end

  // settings
  logic [11:0] length_last;
  logic        length_one;
  logic [15:0] patterns_last;
  logic        patterns_one;
  logic [5:0]  intervals_q;
  logic [5:0]  intervals_last;

  // settings and position follow the ports while idle, so the start pulse only moves the state
  always_ff @(posedge clk) begin
    if (idle) begin
      length_last    <= chain_length - 1'b1;
      length_one     <= chain_length == 12'd1;
      patterns_last  <= patterns - 1'b1;
      patterns_one   <= patterns == 16'd1;
      intervals_q    <= intervals;
      intervals_last <= intervals - 1'b1;
    end
  end

  // position in the entry
  logic [11:0]          shift_left;
  logic                 shift_first;
  logic                 shift_last;
  logic [15:0]          pattern_count;
  logic                 pattern_zero;
  logic                 pattern_one;
  logic [5:0]           interval_count;
  logic                 interval_zero;
  logic                 final_unload;
  logic [SLOT_BITS-1:0] interval_slot;
  logic [SLOT_BITS-1:0] previous_slot;
  logic                 seeds_loaded;

  // flags derived from the position lag it by one cycle. A capture handshake
  // follows every pattern end, so none of them is read before it has settled.
  logic                 pattern_last;
  logic                 interval_next_final;
  logic                 compact_pattern;
  logic                 first_pattern;
  logic                 last_pattern;
  logic [SLOT_BITS-1:0] window_slot_pattern;
  logic                 ready;

  assign pattern_end = shift_next && shift_last;

  always_ff @(posedge clk) begin
    if (idle) begin
      shift_left     <= chain_length - 1'b1;
      shift_first    <= 1'b1;
      shift_last     <= chain_length == 12'd1;
      pattern_count  <= '0;
      pattern_zero   <= 1'b1;
      pattern_one    <= 1'b0;
      interval_count <= '0;
      interval_zero  <= 1'b1;
      final_unload   <= 1'b0;
      interval_slot  <= '0;
      previous_slot  <= '0;
      seeds_loaded   <= 1'b0;
    end else begin
      if (load_next) begin
        seeds_loaded <= 1'b1;
      end
      if (shift_next) begin
        if (shift_last) begin
          shift_left  <= length_last;
          shift_first <= 1'b1;
          shift_last  <= length_one;
        end else begin
          shift_left  <= shift_left - 1'b1;
          shift_first <= 1'b0;
          shift_last  <= shift_left == 12'd1;
        end
      end
      if (pattern_end && !final_unload) begin
        if (pattern_last) begin
          pattern_count  <= '0;
          pattern_zero   <= 1'b1;
          pattern_one    <= 1'b0;
          interval_count <= interval_count + 1'b1;
          interval_zero  <= 1'b0;
          final_unload   <= interval_next_final;
          previous_slot  <= interval_slot;
          seeds_loaded   <= 1'b0;
          if (interval_slot == LAST_SLOT) begin
            interval_slot <= '0;
          end else begin
            interval_slot <= interval_slot + 1'b1;
          end
        end else begin
          pattern_count <= pattern_count + 1'b1;
          pattern_zero  <= 1'b0;
          pattern_one   <= pattern_zero;
        end
      end
    end
  end

  // the first pattern's unload is discarded, and the pattern 0 unload of a later
  // interval or the final unload closes the previous interval's window
  always_ff @(posedge clk) begin
    pattern_last        <= pattern_count == patterns_last;
    interval_next_final <= {1'b0, interval_count} + 1'b1 == {1'b0, intervals_q};
    compact_pattern     <= !(interval_zero && pattern_zero);
    first_pattern       <= patterns_one ? pattern_zero : pattern_one;
    last_pattern        <= pattern_zero;
    window_slot_pattern <= pattern_zero ? previous_slot : interval_slot;
  end

  // next pattern ready, with its seeds loaded and its window's record words in
  logic seeds_ok;
  logic masks_ok;
  logic window_mask_ready;
  logic interval_seed_ready;

  always_comb begin
    window_mask_ready   = mask_ready[0];
    interval_seed_ready = seed_ready[0];
    for (int slot = 1; slot < BUFFER_DEPTH; slot++) begin
      if (window_slot_pattern == SLOT_BITS'(slot)) begin
        window_mask_ready = mask_ready[slot];
      end
      if (interval_slot == SLOT_BITS'(slot)) begin
        interval_seed_ready = seed_ready[slot];
      end
    end
  end

  assign seeds_ok = !pattern_zero || final_unload || seeds_loaded;
  assign masks_ok = (interval_zero && pattern_zero) || window_mask_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      ready <= 1'b0;
    end else begin
      ready <= busy && quiet && seeds_ok && masks_ok;
    end
  end

  // halt and abort act on the shift decision directly to keep the alarm latency
  assign shift_next = !halt && !abort && (state == SHIFT || (ready && (state == READY || (state == RELEASE && !capture_ack))));

  // generator seed load, also while a capture handshake is in progress
  logic seed_state;

  assign seed_state = state == READY || state == GAP || state == CAPTURE || state == RELEASE;
  assign load_next  = busy && quiet && !abort && seed_state && pattern_zero && !final_unload && !seeds_loaded && interval_seed_ready;
  assign seed_slot  = interval_slot;

  // sequence
  logic [5:0] result_count;
  logic       result_last;

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start_accept) begin
            state <= READY;
          end
        end
        READY, SHIFT: begin
          if (pattern_end) begin
            state <= final_unload ? DRAIN : GAP;
          end else if (shift_next) begin
            state <= SHIFT;
          end
        end
        GAP: begin
          state <= CAPTURE;
        end
        CAPTURE: begin
          if (capture_req && capture_ack) begin
            state <= RELEASE;
          end
        end
        RELEASE: begin
          if (pattern_end) begin
            state <= final_unload ? DRAIN : GAP;
          end else if (shift_next) begin
            state <= SHIFT;
          end else if (!capture_ack) begin
            state <= READY;
          end
        end
        DRAIN: begin
          if (result_next && result_last) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      busy <= 1'b0;
    end else if (start_accept) begin
      busy <= 1'b1;
    end else if (result_next && result_last) begin
      busy <= 1'b0;
    end
  end

  // domain control
  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      scan_en     <= 1'b0;
      capture_req <= 1'b0;
    end else begin
      scan_en <= shift_next;
      if (state == CAPTURE) begin
        if (!capture_req) begin
          capture_req <= !halt;
        end else if (capture_ack) begin
          capture_req <= 1'b0;
        end
      end
    end
  end

  // window tags, delayed to meet the unloaded bits in the banks' input registers
  logic                 tag_compact;
  logic                 tag_first;
  logic                 tag_last;
  logic [SLOT_BITS-1:0] tag_slot;
  logic                 tag_delay_compact;
  logic                 tag_delay_first;
  logic                 tag_delay_last;
  logic [SLOT_BITS-1:0] tag_delay_slot;
  logic                 close_3;
  logic                 close_4;
  logic                 close_5;

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      tag_compact       <= 1'b0;
      tag_delay_compact <= 1'b0;
      window_compact    <= 1'b0;
      close_3           <= 1'b0;
      close_4           <= 1'b0;
      close_5           <= 1'b0;
    end else begin
      tag_compact       <= shift_next && compact_pattern;
      tag_delay_compact <= tag_compact;
      window_compact    <= tag_delay_compact;
      close_3           <= window_compact && window_last;
      close_4           <= close_3;
      close_5           <= close_4;
    end
  end

  always_ff @(posedge clk) begin
    tag_first       <= shift_first && first_pattern;
    tag_last        <= shift_last && last_pattern;
    tag_slot        <= window_slot_pattern;
    tag_delay_first <= tag_first;
    tag_delay_last  <= tag_last;
    tag_delay_slot  <= tag_slot;
    window_first    <= tag_delay_first;
    window_last     <= tag_delay_last;
    window_slot     <= tag_delay_slot;
  end

  // field release
  logic [SLOT_BITS-1:0] close_slot;

  always_ff @(posedge clk) begin
    if (idle) begin
      close_slot <= '0;
    end else if (close_4) begin
      if (close_slot == LAST_SLOT) begin
        close_slot <= '0;
      end else begin
        close_slot <= close_slot + 1'b1;
      end
    end
  end

  for (genvar slot = 0; slot < BUFFER_DEPTH; slot++) begin : g_release
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        release_seed[slot] <= 1'b0;
        release_mask[slot] <= 1'b0;
      end else begin
        release_seed[slot] <= load_next && interval_slot == SLOT_BITS'(slot);
        release_mask[slot] <= close_4 && close_slot == SLOT_BITS'(slot);
      end
    end
  end

  assign buffer_clear     = start_accept || abort;
  assign buffer_run       = busy && quiet;
  assign buffer_intervals = intervals_q;

  // results
  assign result_next = close_5 && !abort;

  always_ff @(posedge clk) begin
    if (idle) begin
      result_count <= '0;
    end else if (result_next) begin
      result_count <= result_count + 1'b1;
    end
    result_last <= result_count == intervals_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid    <= 1'b0;
      res_interval <= '0;
      res_fail     <= '0;
      res_done     <= 1'b0;
    end else begin
      res_valid <= result_next;
      if (result_next) begin
        res_interval <= result_count;
        res_fail     <= bank_fail;
        res_done     <= result_last;
      end
    end
  end

endmodule
