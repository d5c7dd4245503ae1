`timescale 1ns / 1ps

module domain_clock_properties (
  input logic          clk,
  input logic          domain_clk,
  input logic          reset_port,
  input logic          scan_enable,
  input logic          gate_enable,

  // activity of the domain
  input logic          loader_start,
  input logic          ctl_start,
  input logic          ctl_abort,
  input logic          engine_busy,
  input logic          result_valid,
  input logic          capture_ack,

  // channel shift and handshake
  input logic          engine_scan_en,
  input logic          engine_capture_req,
  input logic          dom_scan_en,
  input logic          dom_capture_req,
  input logic          dom_capture_ack,

  // every output of the engine and of the station
  input logic [535:0]  engine_outputs,
  input logic [1026:0] station_outputs
);

  // the enable stays set for 264 edges after the last edge at which the domain was active
  localparam longint HOLD_EDGES = 264;
  localparam longint NEVER      = -1000000;
  localparam int     REPORTS    = 5;

  // values before each clk edge, and the time of the edge
  longint           edge_index   = 0;
  realtime          edge_time    = -1.0;
  realtime          gated_last   = -2.0;
  realtime          gated_before = -2.0;
  logic             before_reset;
  logic             before_scan;
  logic             before_enable;
  logic             before_loader_start;
  logic             before_start;
  logic             before_abort;
  logic             before_busy;
  logic             before_result;
  logic             before_ack;
  logic             before_engine_scan;
  logic             before_engine_request;
  logic             before_scan_port;
  logic             before_request_port;
  logic             before_ack_port;
  logic             previous_busy;
  logic             previous_ack;
  logic             previous_ack_port;
  logic             previous_reset;
  logic [535:0]     before_engine;
  logic [1026:0]    before_station;

  always @(posedge domain_clk) begin
    gated_before = gated_last;
    gated_last   = $realtime;
  end

  // Each edge is judged at the next, from the values that it left. The domain clock's edge at the same time
  // may come before this block or after it, so the last two gated edges are kept.
  always @(posedge clk) begin
    if (edge_index > 0) begin
      judge(((gated_last == $realtime) ? gated_before : gated_last) == edge_time);
    end
    edge_index++;
    edge_time             = $realtime;
    previous_busy         = before_busy;
    previous_ack          = before_ack;
    previous_ack_port     = before_ack_port;
    previous_reset        = before_reset;
    before_reset          = reset_port;
    before_scan           = scan_enable;
    before_enable         = gate_enable;
    before_loader_start   = loader_start;
    before_start          = ctl_start;
    before_abort          = ctl_abort;
    before_busy           = engine_busy;
    before_result         = result_valid;
    before_ack            = capture_ack;
    before_engine_scan    = engine_scan_en;
    before_engine_request = engine_capture_req;
    before_scan_port      = dom_scan_en;
    before_request_port   = dom_capture_req;
    before_ack_port       = dom_capture_ack;
    before_engine         = engine_outputs;
    before_station        = station_outputs;
  end

  // last edges of each kind of activity, busy and the acknowledge as registered beside the gate
  bit     armed           = 1'b0;
  longint last_reset      = NEVER;
  longint last_start      = NEVER;
  longint last_abort      = NEVER;
  longint last_busy       = NEVER;
  longint last_ack        = NEVER;
  longint handshake_until = NEVER;
  bit     outstanding     = 1'b0;

  function automatic bit between(longint since, longint low, longint high);
    return since >= low && since <= high;
  endfunction

  // failures by property, the first few of each reported
  string       where;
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

  // figures
  longint edges_checked  = 0;
  longint edges_open     = 0;
  longint closings       = 0;
  longint openings       = 0;
  longint shift_edges    = 0;
  longint closed_run     = 0;
  longint longest_closed = 0;
  longint late_acks      = 0;
  longint closed_with_ack = 0;
  bit     was_open       = 1'b1;

  function automatic void judge(bit open);
    longint e;
    bit     spec_open;
    bit     ack_change;

    e = edge_index;

    // checked from the edge after the port reset register is first seen low
    if (e > 0 && armed) begin
      ack_change = before_ack_port !== previous_ack_port;

      // handshake outstanding from a request until the acknowledge is low again with the request low
      if (before_request_port === 1'b1 || before_engine_request === 1'b1) begin
        outstanding = 1'b1;
      end
      if (ack_change && outstanding) begin
        handshake_until = e + 2;
      end

      // the gate's enable as the specification defines it
      spec_open = before_scan === 1'b1
               || before_loader_start === 1'b1
               || between(e - last_reset, 1, HOLD_EDGES + 1)
               || between(e - last_start, 1, HOLD_EDGES + 1)
               || between(e - last_abort, 1, HOLD_EDGES + 1)
               || between(e - last_busy, 1, HOLD_EDGES + 1)
               || between(e - last_ack, 1, HOLD_EDGES + 1);

      // open in reset and for the hold count after each activity
      if (e - last_reset == 1 && !open) begin
        fail("gate_open_in_reset", "closed with the port reset register low before the edge before");
      end
      if (between(e - last_reset, 2, HOLD_EDGES + 1) && !open) begin
        fail("gate_hold_after_reset", $sformatf("closed %0d edges after the port reset register was low", e - last_reset));
      end
      if (between(e - last_start, 1, HOLD_EDGES + 1) && !open) begin
        fail("gate_hold_after_start", $sformatf("closed %0d edges after loader_start", e - last_start));
      end
      if (between(e - last_abort, 1, HOLD_EDGES + 1) && !open) begin
        fail("gate_hold_after_abort", $sformatf("closed %0d edges after ctl_abort", e - last_abort));
      end
      if (between(e - last_busy, 1, HOLD_EDGES + 1) && !open) begin
        fail("gate_hold_after_busy", $sformatf("closed %0d edges after the edge that registered ctl_busy high",
                                               e - last_busy));
      end
      if (between(e - last_ack, 1, HOLD_EDGES + 1) && !open) begin
        fail("gate_hold_after_acknowledge",
             $sformatf("closed %0d edges after the edge that registered the synchronized acknowledge high", e - last_ack));
      end

      // open at each edge that the engine or station must take, from the edge before the start
      if (before_loader_start === 1'b1 && !open) begin
        fail("gate_open_at_start", "closed at the edge before the engine's start register takes ctl_start");
      end
      if (before_start === 1'b1 && !open) begin
        fail("gate_open_at_start", "closed at the edge at which the engine's start register takes ctl_start");
      end
      if (before_abort === 1'b1 && !open) begin
        fail("gate_hold_after_abort", "closed at the edge at which the engine's abort register takes ctl_abort");
      end
      if ((before_busy === 1'b1 || before_result === 1'b1) && !open) begin
        fail("gate_open_while_busy", $sformatf("closed with ctl_busy %b and res_valid %b", before_busy, before_result));
      end
      if (before_scan === 1'b1 && !open) begin
        fail("gate_open_in_shift", "closed with dft_scan_en high");
      end
      if ((before_engine_scan === 1'b1 || before_scan_port === 1'b1) && !open) begin
        fail("gate_open_at_channel_shift", $sformatf("closed with the engine's scan enable %b and the station's %b",
                                                     before_engine_scan, before_scan_port));
      end
      if ((before_engine_request === 1'b1 || before_request_port === 1'b1) && !open) begin
        fail("gate_open_for_handshake", $sformatf("closed with the engine's capture request %b and the station's %b",
                                                  before_engine_request, before_request_port));
      end
      if (e <= handshake_until && !open) begin
        fail("gate_open_for_handshake", "closed within two edges of an acknowledge change in a handshake");
      end

      // closed when the domain has nothing to do
      if (!spec_open && open) begin
        fail("gate_closed_when_idle", $sformatf("open with dft_scan_en low, %0d edges after a reset, %0d after %s%0d after %s%0d after %s%0d after %s",
                                                e - last_reset, e - last_start, "a start, ", e - last_abort, "an abort, ",
                                                e - last_busy, "busy, ", e - last_ack, "an acknowledge"));
      end

      // hold while closed
      if (before_enable === 1'b0 && before_scan === 1'b0) begin
        if (engine_outputs !== before_engine) begin
          fail("registers_hold_while_closed", "an engine output changed at an edge with the enable low");
        end
        if (station_outputs !== before_station) begin
          fail("registers_hold_while_closed", "a station output changed at an edge with the enable low");
        end
      end
      if (!open && (dom_scan_en !== 1'b0 || dom_capture_req !== 1'b0)) begin
        fail("ports_low_while_closed", $sformatf("scan enable %b, capture request %b", dom_scan_en, dom_capture_req));
      end

      // A stray acknowledge in the synchronizer's second stage at the close reopens the gate through the register
      // beside it, so it stands at a closed gate for two edges at most.
      if (!open && capture_ack !== 1'b0) begin
        closed_with_ack++;
        if (closed_with_ack > 2) begin
          fail("ports_low_while_closed", $sformatf("synchronized acknowledge high at a closed gate for %0d edges",
                                                   closed_with_ack));
        end
      end else begin
        closed_with_ack = 0;
      end

      if (!open && ack_change) begin
        late_acks++;
      end
      if (before_request_port !== 1'b1 && before_engine_request !== 1'b1 && before_ack_port === 1'b0) begin
        outstanding = 1'b0;
      end

      // figures
      edges_checked++;
      if (open) begin
        edges_open++;
        closed_run = 0;
        if (!was_open) openings++;
      end else begin
        closed_run++;
        if (closed_run > longest_closed) longest_closed = closed_run;
        if (was_open) closings++;
      end
      if (before_scan === 1'b1) begin
        shift_edges++;
      end
      was_open = open;
    end

    // activity at this edge, for the edges after it
    if (e > 0) begin
      if (before_reset === 1'b0) armed = 1'b1;
      if (before_reset === 1'b0) last_reset = e;
      if (before_loader_start === 1'b1) last_start = e;
      if (before_abort === 1'b1) last_abort = e;
      if (previous_busy === 1'b1) last_busy = e;
      // the register beside the gate takes no acknowledge at a reset edge, whose reload covers it
      if (previous_ack === 1'b1 && previous_reset === 1'b1) last_ack = e;
    end
  endfunction

  final begin
    int unsigned total;
    total = 0;
    foreach (failures[name]) begin
      total += failures[name];
      if (failures[name] > REPORTS) begin
        $display("property %s failed in %s at %0d edges in all", name, where, failures[name]);
      end
    end
    $display("properties: %m: %0d edges, %0d with the gate open, %0d closings, %0d openings, %0d in shift, ",
             edges_checked, edges_open, closings, openings, shift_edges,
             "longest closed %0d edges, %0d acknowledge changes at a closed gate, %0d failures",
             longest_closed, late_acks, total);
  end

endmodule

// one checker for each domain
bind lbist_top domain_clock_properties u_domain_clock_properties0 (
  .clk               (clk),
  .domain_clk        (domain_clk[0]),
  .reset_port        (rst_n_port_q),
  .scan_enable       (dft_scan_en),
  .gate_enable       (g_domain_clock[0].u_domain_clock.u_gate.enable),
  .loader_start      (loader_start[0]),
  .ctl_start         (ctl_start[0]),
  .ctl_abort         (ctl_abort[0]),
  .engine_busy       (engine_busy[0]),
  .result_valid      (result_valid[0]),
  .capture_ack       (engine_capture_ack[0]),
  .engine_scan_en    (engine_scan_en[0]),
  .engine_capture_req(engine_capture_req[0]),
  .dom_scan_en       (dom0_scan_en),
  .dom_capture_req   (dom0_capture_req),
  .dom_capture_ack   (dom0_capture_ack),
  .engine_outputs    ({engine_chan_out[0], engine_scan_en[0], engine_capture_req[0], load_request[0], engine_busy[0],
                       result_valid[0], result_interval[0], result_fail[0], result_done[0], dft_scan_out[3:0]}),
  .station_outputs   ({dom0_chan_out, engine_chan_in[0], dom0_scan_en, dom0_capture_req, engine_capture_ack[0]})
);

bind lbist_top domain_clock_properties u_domain_clock_properties1 (
  .clk               (clk),
  .domain_clk        (domain_clk[1]),
  .reset_port        (rst_n_port_q),
  .scan_enable       (dft_scan_en),
  .gate_enable       (g_domain_clock[1].u_domain_clock.u_gate.enable),
  .loader_start      (loader_start[1]),
  .ctl_start         (ctl_start[1]),
  .ctl_abort         (ctl_abort[1]),
  .engine_busy       (engine_busy[1]),
  .result_valid      (result_valid[1]),
  .capture_ack       (engine_capture_ack[1]),
  .engine_scan_en    (engine_scan_en[1]),
  .engine_capture_req(engine_capture_req[1]),
  .dom_scan_en       (dom1_scan_en),
  .dom_capture_req   (dom1_capture_req),
  .dom_capture_ack   (dom1_capture_ack),
  .engine_outputs    ({engine_chan_out[1], engine_scan_en[1], engine_capture_req[1], load_request[1], engine_busy[1],
                       result_valid[1], result_interval[1], result_fail[1], result_done[1], dft_scan_out[7:4]}),
  .station_outputs   ({dom1_chan_out, engine_chan_in[1], dom1_scan_en, dom1_capture_req, engine_capture_ack[1]})
);

bind lbist_top domain_clock_properties u_domain_clock_properties2 (
  .clk               (clk),
  .domain_clk        (domain_clk[2]),
  .reset_port        (rst_n_port_q),
  .scan_enable       (dft_scan_en),
  .gate_enable       (g_domain_clock[2].u_domain_clock.u_gate.enable),
  .loader_start      (loader_start[2]),
  .ctl_start         (ctl_start[2]),
  .ctl_abort         (ctl_abort[2]),
  .engine_busy       (engine_busy[2]),
  .result_valid      (result_valid[2]),
  .capture_ack       (engine_capture_ack[2]),
  .engine_scan_en    (engine_scan_en[2]),
  .engine_capture_req(engine_capture_req[2]),
  .dom_scan_en       (dom2_scan_en),
  .dom_capture_req   (dom2_capture_req),
  .dom_capture_ack   (dom2_capture_ack),
  .engine_outputs    ({engine_chan_out[2], engine_scan_en[2], engine_capture_req[2], load_request[2], engine_busy[2],
                       result_valid[2], result_interval[2], result_fail[2], result_done[2], dft_scan_out[11:8]}),
  .station_outputs   ({dom2_chan_out, engine_chan_in[2], dom2_scan_en, dom2_capture_req, engine_capture_ack[2]})
);

bind lbist_top domain_clock_properties u_domain_clock_properties3 (
  .clk               (clk),
  .domain_clk        (domain_clk[3]),
  .reset_port        (rst_n_port_q),
  .scan_enable       (dft_scan_en),
  .gate_enable       (g_domain_clock[3].u_domain_clock.u_gate.enable),
  .loader_start      (loader_start[3]),
  .ctl_start         (ctl_start[3]),
  .ctl_abort         (ctl_abort[3]),
  .engine_busy       (engine_busy[3]),
  .result_valid      (result_valid[3]),
  .capture_ack       (engine_capture_ack[3]),
  .engine_scan_en    (engine_scan_en[3]),
  .engine_capture_req(engine_capture_req[3]),
  .dom_scan_en       (dom3_scan_en),
  .dom_capture_req   (dom3_capture_req),
  .dom_capture_ack   (dom3_capture_ack),
  .engine_outputs    ({engine_chan_out[3], engine_scan_en[3], engine_capture_req[3], load_request[3], engine_busy[3],
                       result_valid[3], result_interval[3], result_fail[3], result_done[3], dft_scan_out[15:12]}),
  .station_outputs   ({dom3_chan_out, engine_chan_in[3], dom3_scan_en, dom3_capture_req, engine_capture_ack[3]})
);
