module top_scheduler (
  input  logic             clk,
  input  logic             rst_n,

  // run control
  input  logic             run_start,
  input  logic             stop,
  input  logic [7:0]       schedule_count,
  input  logic [5:0]       budget,
  input  logic [15:0]      ack_timeout,
  input  logic [3:0][11:0] chain_length,

  // schedule table
  output logic             schedule_read,
  output logic [7:0]       schedule_address,
  input  logic             schedule_read_valid,
  input  logic [31:0]      schedule_read_data,

  // monitor alarm from its capture register
  input  logic             alarm,

  // engines
  input  logic [3:0]       engine_busy,
  input  logic [3:0]       engine_result_valid,
  input  logic [3:0][5:0]  engine_result_interval,
  input  logic [3:0][7:0]  engine_result_fail,
  input  logic [3:0]       engine_result_done,
  output logic [3:0]       ctl_start,
  output logic [3:0][11:0] ctl_chain_length,
  output logic [3:0][15:0] ctl_patterns,
  output logic [3:0][5:0]  ctl_intervals,
  output logic [3:0]       ctl_abort,
  output logic             ctl_halt,

  // capture handshake as the domain ports see it
  input  logic [3:0]       port_capture_req,
  input  logic [3:0]       port_capture_ack,

  // record loaders
  output logic [3:0]       loader_start,
  output logic [3:0][5:0]  loader_first_record,

  // result logger, lower domain first
  output logic [3:0]       log_valid,
  output logic [3:0][25:0] log_word,
  input  logic             logger_idle,

  // STATUS
  output logic             run_active,
  output logic             run_ended,
  output logic             run_stopped,
  output logic [3:0]       busy_status,
  output logic [3:0]       timeout_aborted,
  output logic [7:0]       entries_finished
);

  // halt register, fed by the alarm capture register alone and driving every engine
  logic halt_q;

  always_ff @(posedge clk) begin
    halt_q <= alarm;
  end

  assign ctl_halt = halt_q;

  // engine and station outputs, registered in the central channel
  logic [3:0]      busy_q;
  logic [3:0]      result_valid_q;
  logic [3:0][5:0] result_interval_q;
  logic [3:0][7:0] result_fail_q;
  logic [3:0]      result_done_q;
  logic [3:0]      capture_req_q;
  logic [3:0]      capture_ack_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q         <= 4'd0;
      result_valid_q <= 4'd0;
    end else begin
      busy_q         <= engine_busy;
      result_valid_q <= engine_result_valid;
    end
  end

  always_ff @(posedge clk) begin
    result_interval_q <= engine_result_interval;
    result_fail_q     <= engine_result_fail;
    result_done_q     <= engine_result_done;
    capture_req_q     <= port_capture_req;
    capture_ack_q     <= port_capture_ack;
  end

  // run state
  logic       run_active_q;
  logic       stopping_q;
  logic       run_ended_q;
  logic       run_stopped_q;
  logic [3:0] timeout_aborted_q;
  logic [7:0] entries_finished_q;
  logic [7:0] next_entry_q;

  // entry fetch, two words for each entry
  typedef enum logic [1:0] {
    FETCH_IDLE,
    FETCH_FIRST,
    FETCH_SECOND,
    FETCH_WAIT
  } fetch_t;

  fetch_t      fetch_q;
  logic        fetch_half_q;
  logic [17:0] entry_first_word_q;
  logic [15:0] entry_second_word_q;
  logic        entry_ready_q;

  logic launch;
  logic fetch_begin;
  assign fetch_begin = run_active_q && !stopping_q && !entry_ready_q && next_entry_q != schedule_count;

  assign schedule_read    = fetch_q == FETCH_FIRST || fetch_q == FETCH_SECOND;
  assign schedule_address = {next_entry_q[6:0], fetch_q == FETCH_SECOND};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_q       <= FETCH_IDLE;
      fetch_half_q  <= 1'b0;
      entry_ready_q <= 1'b0;
    end else begin
      case (fetch_q)
        FETCH_IDLE: begin
          if (fetch_begin) begin
            fetch_q <= FETCH_FIRST;
          end
        end
        FETCH_FIRST: begin
          fetch_q <= FETCH_SECOND;
        end
        FETCH_SECOND: begin
          fetch_q <= FETCH_WAIT;
        end
        default: begin
          if (schedule_read_valid) begin
            fetch_half_q <= !fetch_half_q;
            if (fetch_half_q) begin
              fetch_q       <= FETCH_IDLE;
              entry_ready_q <= 1'b1;
            end
          end
        end
      endcase
      if (run_start || launch || !run_active_q) begin
        entry_ready_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_q == FETCH_WAIT && schedule_read_valid) begin
      if (fetch_half_q) begin
        entry_second_word_q <= schedule_read_data[15:0];
      end else begin
        entry_first_word_q <= schedule_read_data[17:0];
      end
    end
  end

  // fetched entry
  logic [1:0]  candidate_domain;
  logic [5:0]  candidate_first;
  logic [5:0]  candidate_intervals;
  logic [3:0]  candidate_weight;
  logic [15:0] candidate_patterns;

  assign candidate_domain    = entry_first_word_q[1:0];
  assign candidate_first     = entry_first_word_q[7:2];
  assign candidate_intervals = entry_first_word_q[13:8];
  assign candidate_weight    = entry_first_word_q[17:14];
  assign candidate_patterns  = entry_second_word_q[15:0];

  // per domain
  logic [3:0]      running_q;
  logic [3:0]      start_delay_q;
  logic [3:0]      ctl_start_q;
  logic [3:0]      ctl_abort_q;
  logic [3:0][6:0] entry_q;
  logic [3:0][3:0] weight_q;
  logic [3:0][5:0] logged_q;
  logic [3:0][15:0] watchdog_q;

  logic [3:0][11:0] ctl_chain_length_q;
  logic [3:0][15:0] ctl_patterns_q;
  logic [3:0][5:0]  ctl_intervals_q;
  logic [3:0]       loader_start_q;
  logic [3:0][5:0]  loader_first_q;

  // power: sum of the running entries' weights, one cycle behind the running flags
  logic [5:0] power_q;
  logic [6:0] power_with_candidate;
  logic       fits;

  assign power_with_candidate = {1'b0, power_q} + {3'd0, candidate_weight};
  assign fits                 = power_with_candidate <= {1'b0, budget};

  // the slow checks are registered; a launch clears the fetched entry, and the next fetch outlasts their lag
  logic launch_ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch_ready_q <= 1'b0;
    end else begin
      launch_ready_q <= run_active_q
                     && entry_ready_q
                     && !running_q[candidate_domain]
                     && !busy_q[candidate_domain]
                     && fits
                     && !launch;
    end
  end

  assign launch = launch_ready_q && run_active_q && !stopping_q && !halt_q;

  logic [3:0] launch_domain;
  assign launch_domain = launch ? 4'd1 << candidate_domain : 4'd0;

  // results and early ends; an early end waits while a result of its domain is due
  logic [3:0] result_here;
  logic [3:0] early_allowed;
  logic [3:0] expired_q;
  logic [3:0] timeout_here;
  logic [3:0] early_end;
  logic [3:0] ended;
  logic [3:0] log_next;
  logic [3:0] log_valid_q;
  logic [3:0][25:0] log_word_q;

  for (genvar d = 0; d < 4; d++) begin : g_end
    assign result_here[d]   = result_valid_q[d] && running_q[d];
    assign early_allowed[d] = running_q[d] && !result_valid_q[d] && !start_delay_q[d];
    assign timeout_here[d]  = early_allowed[d] && expired_q[d];
    assign early_end[d]     = early_allowed[d] && (expired_q[d] || stopping_q);
    assign ended[d]         = (result_here[d] && result_done_q[d]) || early_end[d];
    assign log_next[d]      = result_here[d] || early_end[d];

    always_ff @(posedge clk) begin
      if (result_here[d]) begin
        log_word_q[d] <= {1'b0, 1'b0, result_done_q[d], entry_q[d], 2'(d), result_interval_q[d], result_fail_q[d]};
      end else begin
        log_word_q[d] <= {timeout_here[d], !timeout_here[d], 1'b1, entry_q[d], 2'(d), logged_q[d], 8'hFF};
      end
    end
  end

  // log words leave from registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_valid_q <= 4'd0;
    end else begin
      log_valid_q <= log_next;
    end
  end

  logic [2:0] ended_total;
  assign ended_total = {2'd0, ended[0]} + {2'd0, ended[1]} + {2'd0, ended[2]} + {2'd0, ended[3]};

  // per domain state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running_q      <= 4'd0;
      start_delay_q  <= 4'd0;
      ctl_start_q    <= 4'd0;
      ctl_abort_q    <= 4'd0;
      loader_start_q <= 4'd0;
      power_q        <= 6'd0;
    end else begin
      running_q      <= (running_q & ~ended) | launch_domain;
      start_delay_q  <= launch_domain;
      ctl_start_q    <= start_delay_q;
      ctl_abort_q    <= early_end;
      loader_start_q <= launch_domain;
      power_q        <= (running_q[0] ? {2'd0, weight_q[0]} : 6'd0)
                      + (running_q[1] ? {2'd0, weight_q[1]} : 6'd0)
                      + (running_q[2] ? {2'd0, weight_q[2]} : 6'd0)
                      + (running_q[3] ? {2'd0, weight_q[3]} : 6'd0);
    end
  end

  for (genvar d = 0; d < 4; d++) begin : g_domain
    always_ff @(posedge clk) begin
      if (launch_domain[d]) begin
        entry_q[d]            <= next_entry_q[6:0];
        weight_q[d]           <= candidate_weight;
        logged_q[d]           <= 6'd0;
        ctl_chain_length_q[d] <= chain_length[d];
        ctl_patterns_q[d]     <= candidate_patterns;
        ctl_intervals_q[d]    <= candidate_intervals;
        loader_first_q[d]     <= candidate_first;
      end else if (result_here[d]) begin
        logged_q[d] <= logged_q[d] + 6'd1;
      end
    end

    // acknowledge watchdog: cycles in a row with the engine busy and the handshake open
    logic handshake_open;
    assign handshake_open = running_q[d] && busy_q[d] && capture_req_q[d] != capture_ack_q[d];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        watchdog_q[d] <= 16'd0;
        expired_q[d]  <= 1'b0;
      end else if (!handshake_open) begin
        watchdog_q[d] <= 16'd0;
        expired_q[d]  <= 1'b0;
      end else begin
        if (watchdog_q[d] != 16'hFFFF) begin
          watchdog_q[d] <= watchdog_q[d] + 16'd1;
        end
        expired_q[d] <= watchdog_q[d] >= ack_timeout;
      end
    end
  end

  // run
  logic all_started;
  logic quiet;

  assign all_started = next_entry_q == schedule_count;
  assign quiet       = running_q == 4'd0
                    && start_delay_q == 4'd0
                    && ctl_start_q == 4'd0
                    && fetch_q == FETCH_IDLE
                    && log_valid_q == 4'd0
                    && logger_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_active_q       <= 1'b0;
      stopping_q         <= 1'b0;
      run_ended_q        <= 1'b0;
      run_stopped_q      <= 1'b0;
      timeout_aborted_q  <= 4'd0;
      entries_finished_q <= 8'd0;
      next_entry_q       <= 8'd0;
    end else if (run_start) begin
      run_active_q       <= 1'b1;
      stopping_q         <= 1'b0;
      run_ended_q        <= 1'b0;
      run_stopped_q      <= 1'b0;
      timeout_aborted_q  <= 4'd0;
      entries_finished_q <= 8'd0;
      next_entry_q       <= 8'd0;
    end else begin
      if (stop && run_active_q) begin
        stopping_q <= 1'b1;
      end
      if (launch) begin
        next_entry_q <= next_entry_q + 8'd1;
      end
      timeout_aborted_q  <= timeout_aborted_q | timeout_here;
      entries_finished_q <= entries_finished_q + {5'd0, ended_total};
      if (run_active_q && (all_started || stopping_q) && quiet) begin
        run_active_q  <= 1'b0;
        stopping_q    <= 1'b0;
        run_ended_q   <= 1'b1;
        run_stopped_q <= stopping_q;
      end
    end
  end

  assign ctl_start           = ctl_start_q;
  assign ctl_chain_length    = ctl_chain_length_q;
  assign ctl_patterns        = ctl_patterns_q;
  assign ctl_intervals       = ctl_intervals_q;
  assign ctl_abort           = ctl_abort_q;
  assign loader_start        = loader_start_q;
  assign log_valid           = log_valid_q;
  assign log_word            = log_word_q;
  assign loader_first_record = loader_first_q;

  assign run_active       = run_active_q;
  assign run_ended        = run_ended_q;
  assign run_stopped      = run_stopped_q;
  assign busy_status      = busy_q;
  assign timeout_aborted  = timeout_aborted_q;
  assign entries_finished = entries_finished_q;

endmodule
