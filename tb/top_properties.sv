module engine_properties (
  input logic        clk,
  input logic        reset_port,
  input logic        rst_n,

  // record buffer
  input logic        clear,
  input logic        run,
  input logic        request_done,
  input logic [4:0]  request_word,
  input logic        request_seed_free,
  input logic        load_request,
  input logic [5:0]  intervals,

  // control ports
  input logic        ctl_start,
  input logic        start_pending,
  input logic        ctl_busy,
  input logic [11:0] ctl_chain_length,
  input logic [15:0] ctl_patterns,
  input logic [5:0]  ctl_intervals
);

  logic checking;

  properties_armed u_armed (
    .clk       (clk),
    .reset_port(reset_port),
    .rst_n     (rst_n),
    .checking  (checking)
  );

  // seed field gate
  logic seed_request;

  assign seed_request = run && !clear && !request_done && request_word == 5'd0;

  seed_field_free: assert property (@(posedge clk)
    checking && seed_request |-> request_seed_free)
  else $error("property seed_field_free failed in %m: seed words asked for while their fields are taken");

  // words of the entry
  logic [10:0] words_requested;

  always @(posedge clk) begin
    if (!rst_n || clear) begin
      words_requested <= '0;
    end else if (load_request) begin
      words_requested <= words_requested + 11'd1;
    end
  end

  load_within_entry: assert property (@(posedge clk)
    checking && load_request |-> words_requested < 11'd20 * {5'd0, intervals})
  else $error("property load_within_entry failed in %m: word request %0d of an entry of %0d records", words_requested,
              intervals);

  // settings ports
  logic        engaged;
  logic [33:0] settings;

  assign engaged  = ctl_start || start_pending || ctl_busy;
  assign settings = {ctl_chain_length, ctl_patterns, ctl_intervals};

  settings_held: assert property (@(posedge clk)
    checking && $past(checking) && (engaged || $past(engaged)) |-> settings === $past(settings))
  else $error("property settings_held failed in %m: settings from %h to %h while the engine starts or runs",
              $past(settings), settings);

  // figures
  int unsigned seed_requests = 0;
  int unsigned words_total   = 0;
  int unsigned starts        = 0;

  always @(posedge clk) begin
    if (checking) begin
      seed_requests <= seed_requests + (seed_request ? 1 : 0);
      words_total   <= words_total + (load_request ? 1 : 0);
      starts        <= starts + (ctl_start ? 1 : 0);
    end
  end

  final begin
    $display("properties: %m: %0d seed requests, %0d word requests, %0d starts", seed_requests, words_total, starts);
  end

endmodule

module loader_properties (
  input logic       clk,
  input logic       reset_port,
  input logic       rst_n,

  // SRAM input registers
  input logic [1:0] ram_enable,
  input logic       ram_write,

  // delivered words and their SRAM
  input logic       load_valid,
  input logic       load_second,
  input logic       return_valid,
  input logic       high_pending,
  input logic       low_second,
  input logic       high_second
);

  logic checking;

  properties_armed u_armed (
    .clk       (clk),
    .reset_port(reset_port),
    .rst_n     (rst_n),
    .checking  (checking)
  );

  // access history by cycle
  logic [4:1][1:0] accessed;
  logic [4:1]      wrote;

  always @(posedge clk) begin
    accessed <= {accessed[3:1], rst_n ? ram_enable : 2'b00};
    wrote    <= {wrote[3:1], ram_write};
  end

  // state of each delivered word's take
  logic taken_load_second;
  logic taken_high;
  logic taken_low_second;
  logic taken_high_second;

  always @(posedge clk) begin
    taken_load_second <= load_second;
    taken_high        <= high_pending;
    taken_low_second  <= low_second;
    taken_high_second <= high_second;
  end

  // own read of each delivered word
  logic load_read;
  logic low_read;
  logic high_read;

  assign load_read = accessed[3][taken_load_second] && !wrote[3];
  assign low_read  = accessed[3][taken_low_second] && !wrote[3];
  assign high_read = accessed[4][taken_high_second] && !wrote[4] && !accessed[3][taken_high_second];

  word_from_own_read: assert property (@(posedge clk)
    checking && (load_valid || return_valid)
    |-> (!load_valid || load_read) && (!return_valid || (taken_high ? high_read : low_read)))
  else $error("property word_from_own_read failed in %m: load word %b, low half %b, high half %b without its own read",
              load_valid, return_valid && !taken_high, return_valid && taken_high);

  // figures
  int unsigned load_words = 0;
  int unsigned host_words = 0;

  always @(posedge clk) begin
    if (checking) begin
      load_words <= load_words + (load_valid ? 1 : 0);
      host_words <= host_words + (return_valid ? 1 : 0);
    end
  end

  final begin
    $display("properties: %m: %0d load words, %0d host half words", load_words, host_words);
  end

endmodule

module launch_properties (
  input logic clk,
  input logic reset_port,
  input logic rst_n,
  input logic launch,
  input logic entry_write,
  input logic loader_start
);

  logic checking;

  properties_armed u_armed (
    .clk       (clk),
    .reset_port(reset_port),
    .rst_n     (rst_n),
    .checking  (checking)
  );

  // loader start two cycles after launch
  loader_start_two_cycles: assert property (@(posedge clk)
    checking && $past(checking, 2) |-> loader_start === $past(launch, 2))
  else $error("property loader_start_two_cycles failed in %m: loader start %b, launch two cycles before %b",
              loader_start, $past(launch, 2));

  // next entry four cycles after launch
  entry_held_after_launch: assert property (@(posedge clk)
    checking && launch |-> !entry_write [*4])
  else $error("property entry_held_after_launch failed in %m: an entry word taken within three cycles of a launch");

  // figures
  int unsigned launches     = 0;
  int unsigned since        = 0;
  int unsigned fewest       = 0;
  logic        after_launch = 1'b0;

  always @(posedge clk) begin
    if (checking) begin
      if (launch) begin
        launches     <= launches + 1;
        since        <= 0;
        after_launch <= 1'b1;
      end else begin
        since <= since + 1;
        if (entry_write && after_launch) begin
          after_launch <= 1'b0;
          if (fewest == 0 || since + 1 < fewest) begin
            fewest <= since + 1;
          end
        end
      end
    end
  end

  final begin
    if (fewest == 0) begin
      $display("properties: %m: %0d launches, no entry word taken after the last", launches);
    end else begin
      $display("properties: %m: %0d launches, entry word taken %0d cycles after a launch at the soonest", launches,
               fewest);
    end
  end

endmodule

module alarm_seen_properties (
  input logic        clk,
  input logic        reset_port,
  input logic [31:0] status
);

  logic checking;

  properties_armed u_armed (
    .clk       (clk),
    .reset_port(reset_port),
    .rst_n     (1'b1),
    .checking  (checking)
  );

  // STATUS bits before the edge
  logic [2:0] port_before;
  logic       active_before;
  logic       alarm_before;
  logic       seen_before;

  always @(posedge clk) begin
    port_before   <= {port_before[1:0], reset_port};
    active_before <= status[0];
    alarm_before  <= status[3];
    seen_before   <= status[13];
  end

  // what the edge did, with reset reaching the units at the third edge after rst_n falls
  logic reset_edge;
  logic start_edge;
  logic alarm_edge;

  assign reset_edge = port_before[2] === 1'b0;
  assign start_edge = active_before === 1'b0 && status[0] === 1'b1;
  assign alarm_edge = alarm_before === 1'b1 && active_before === 1'b1;

  alarm_seen_reset: assert property (@(posedge clk)
    checking && reset_edge |-> status[13] === 1'b0)
  else $error("property alarm_seen_reset failed in %m: bit 13 %b after an edge that reset the units",
              $sampled(status[13]));

  alarm_seen_start: assert property (@(posedge clk)
    checking && !reset_edge && start_edge |-> status[13] === 1'b0)
  else $error("property alarm_seen_start failed in %m: bit 13 %b after the edge at which bit 0 rose, %b before",
              $sampled(status[13]), $sampled(seen_before));

  alarm_seen_set: assert property (@(posedge clk)
    checking && !reset_edge && !start_edge && alarm_edge |-> status[13] === 1'b1)
  else $error("property alarm_seen_set failed in %m: bit 13 %b after an edge with bits 3 and 0 set before it",
              $sampled(status[13]));

  alarm_seen_hold: assert property (@(posedge clk)
    checking && !reset_edge && !start_edge && !alarm_edge |-> status[13] === seen_before)
  else $error("property alarm_seen_hold failed in %m: bit 13 from %b to %b with bits 3 and 0 at %b and %b before",
              $sampled(seen_before), $sampled(status[13]), $sampled(alarm_before), $sampled(active_before));

  // figures
  int unsigned sets         = 0;
  int unsigned start_clears = 0;
  int unsigned reset_clears = 0;
  int unsigned reset_alarms = 0;
  int unsigned idle_alarms  = 0;

  always @(posedge clk) begin
    if (checking) begin
      sets         <= sets + (!reset_edge && alarm_edge && seen_before !== 1'b1 ? 1 : 0);
      start_clears <= start_clears + (!reset_edge && start_edge && seen_before === 1'b1 ? 1 : 0);
      reset_clears <= reset_clears + (reset_edge && seen_before === 1'b1 ? 1 : 0);
      reset_alarms <= reset_alarms + (reset_edge && alarm_edge ? 1 : 0);
      idle_alarms  <= idle_alarms + (alarm_before === 1'b1 && active_before === 1'b0 ? 1 : 0);
    end
  end

  final begin
    $display("properties: %m: %0d sets, %0d start and %0d reset clears from 1, ", sets, start_clears, reset_clears,
             "%0d resets at a setting edge, %0d alarm edges with no run", reset_alarms, idle_alarms);
  end

endmodule

// armed four edges after a port reset
module properties_armed (
  input  logic clk,
  input  logic reset_port,
  input  logic rst_n,
  output logic checking
);

  logic [3:0] port_reset_seen = 4'd0;
  logic       armed           = 1'b0;

  always @(posedge clk) begin
    port_reset_seen <= {port_reset_seen[2:0], reset_port === 1'b0};
    if (port_reset_seen[3]) begin
      armed <= 1'b1;
    end
  end

  assign checking = armed && rst_n === 1'b1;

endmodule

// engines
bind lbist_engine engine_properties u_properties (
  .clk              (clk),
  .reset_port       (lbist_top.rst_n),
  .rst_n            (rst_n_q),
  .clear            (u_buffer.clear),
  .run              (u_buffer.run),
  .request_done     (u_buffer.request_done),
  .request_word     (u_buffer.request_word),
  .request_seed_free(u_buffer.request_seed_free),
  .load_request     (u_buffer.load_request),
  .intervals        (u_buffer.intervals),
  .ctl_start        (ctl_start),
  .start_pending    (start_q),
  .ctl_busy         (ctl_busy),
  .ctl_chain_length (ctl_chain_length),
  .ctl_patterns     (ctl_patterns),
  .ctl_intervals    (ctl_intervals)
);

// loaders
bind top_record_loader loader_properties u_properties (
  .clk         (clk),
  .reset_port  (lbist_top.rst_n),
  .rst_n       (rst_n),
  .ram_enable  (ram_enable_q),
  .ram_write   (ram_write_q),
  .load_valid  (load_valid_q),
  .load_second (load_second_q[2]),
  .return_valid(return_valid_q),
  .high_pending(high_pending_q),
  .low_second  (host_second_q[2]),
  .high_second (high_second_q)
);

// launches by domain
bind lbist_top launch_properties u_launch_properties0 (
  .clk         (clk),
  .reset_port  (rst_n),
  .rst_n       (rst_n_central_q),
  .launch      (u_scheduler.launch_domain[0]),
  .entry_write (u_scheduler.fetch_q == u_scheduler.FETCH_WAIT && u_scheduler.schedule_read_valid),
  .loader_start(u_loader0.start_q)
);

bind lbist_top launch_properties u_launch_properties1 (
  .clk         (clk),
  .reset_port  (rst_n),
  .rst_n       (rst_n_central_q),
  .launch      (u_scheduler.launch_domain[1]),
  .entry_write (u_scheduler.fetch_q == u_scheduler.FETCH_WAIT && u_scheduler.schedule_read_valid),
  .loader_start(u_loader1.start_q)
);

bind lbist_top launch_properties u_launch_properties2 (
  .clk         (clk),
  .reset_port  (rst_n),
  .rst_n       (rst_n_central_q),
  .launch      (u_scheduler.launch_domain[2]),
  .entry_write (u_scheduler.fetch_q == u_scheduler.FETCH_WAIT && u_scheduler.schedule_read_valid),
  .loader_start(u_loader2.start_q)
);

bind lbist_top launch_properties u_launch_properties3 (
  .clk         (clk),
  .reset_port  (rst_n),
  .rst_n       (rst_n_central_q),
  .launch      (u_scheduler.launch_domain[3]),
  .entry_write (u_scheduler.fetch_q == u_scheduler.FETCH_WAIT && u_scheduler.schedule_read_valid),
  .loader_start(u_loader3.start_q)
);

// STATUS bit 13
bind lbist_top alarm_seen_properties u_alarm_seen_properties (
  .clk       (clk),
  .reset_port(rst_n),
  .status    (u_registers.status_word)
);
