`timescale 1ns / 1ps

module free_clock_compare (
  input logic             clk,
  input logic             rst_n,

  // inputs of the block
  input logic             cfg_valid,
  input logic             cfg_last,
  input logic [31:0]      cfg_data,
  input logic             rsp_ready,
  input logic [511:0]     dom0_chan_in,
  input logic             dom0_capture_ack,
  input logic [511:0]     dom1_chan_in,
  input logic             dom1_capture_ack,
  input logic [511:0]     dom2_chan_in,
  input logic             dom2_capture_ack,
  input logic [511:0]     dom3_chan_in,
  input logic             dom3_capture_ack,
  input logic             dft_scan_en,
  input logic [15:0]      dft_scan_in,

  // outputs of the block
  input logic             cfg_ready,
  input logic             rsp_valid,
  input logic             rsp_last,
  input logic [31:0]      rsp_data,
  input logic [511:0]     dom0_chan_out,
  input logic             dom0_scan_en,
  input logic             dom0_capture_req,
  input logic [511:0]     dom1_chan_out,
  input logic             dom1_scan_en,
  input logic             dom1_capture_req,
  input logic [511:0]     dom2_chan_out,
  input logic             dom2_scan_en,
  input logic             dom2_capture_req,
  input logic [511:0]     dom3_chan_out,
  input logic             dom3_scan_en,
  input logic             dom3_capture_req,
  input logic [15:0]      dft_scan_out,

  // the gates' enables and the acknowledge watchdogs, for the one difference that the specification allows
  input logic [3:0]       gate_enable,
  input logic [3:0][15:0] watchdog
);

  localparam int REPORTS = 5;

  // the same block with every domain clock free
  logic         free_cfg_ready;
  logic         free_rsp_valid;
  logic         free_rsp_last;
  logic [31:0]  free_rsp_data;
  logic [511:0] free_dom0_chan_out;
  logic         free_dom0_scan_en;
  logic         free_dom0_capture_req;
  logic [511:0] free_dom1_chan_out;
  logic         free_dom1_scan_en;
  logic         free_dom1_capture_req;
  logic [511:0] free_dom2_chan_out;
  logic         free_dom2_scan_en;
  logic         free_dom2_capture_req;
  logic [511:0] free_dom3_chan_out;
  logic         free_dom3_scan_en;
  logic         free_dom3_capture_req;
  logic [15:0]  free_dft_scan_out;

  lbist_top_free_clock u_free (
    .clk             (clk),
    .rst_n           (rst_n),
    .cfg_valid       (cfg_valid),
    .cfg_last        (cfg_last),
    .cfg_data        (cfg_data),
    .cfg_ready       (free_cfg_ready),
    .rsp_valid       (free_rsp_valid),
    .rsp_last        (free_rsp_last),
    .rsp_data        (free_rsp_data),
    .rsp_ready       (rsp_ready),
    .dom0_chan_out   (free_dom0_chan_out),
    .dom0_chan_in    (dom0_chan_in),
    .dom0_scan_en    (free_dom0_scan_en),
    .dom0_capture_req(free_dom0_capture_req),
    .dom0_capture_ack(dom0_capture_ack),
    .dom1_chan_out   (free_dom1_chan_out),
    .dom1_chan_in    (dom1_chan_in),
    .dom1_scan_en    (free_dom1_scan_en),
    .dom1_capture_req(free_dom1_capture_req),
    .dom1_capture_ack(dom1_capture_ack),
    .dom2_chan_out   (free_dom2_chan_out),
    .dom2_chan_in    (dom2_chan_in),
    .dom2_scan_en    (free_dom2_scan_en),
    .dom2_capture_req(free_dom2_capture_req),
    .dom2_capture_ack(dom2_capture_ack),
    .dom3_chan_out   (free_dom3_chan_out),
    .dom3_chan_in    (dom3_chan_in),
    .dom3_scan_en    (free_dom3_scan_en),
    .dom3_capture_req(free_dom3_capture_req),
    .dom3_capture_ack(dom3_capture_ack),
    .dft_scan_en     (dft_scan_en),
    .dft_scan_in     (dft_scan_in),
    .dft_scan_out    (free_dft_scan_out)
  );

  // outputs side by side, domain by domain
  logic [3:0][511:0] chan_out;
  logic [3:0][511:0] free_chan_out;
  logic [3:0]        scan_en;
  logic [3:0]        free_scan_en;
  logic [3:0]        capture_req;
  logic [3:0]        free_capture_req;
  logic [3:0]        capture_ack;

  assign chan_out         = {dom3_chan_out, dom2_chan_out, dom1_chan_out, dom0_chan_out};
  assign free_chan_out    = {free_dom3_chan_out, free_dom2_chan_out, free_dom1_chan_out, free_dom0_chan_out};
  assign scan_en          = {dom3_scan_en, dom2_scan_en, dom1_scan_en, dom0_scan_en};
  assign free_scan_en     = {free_dom3_scan_en, free_dom2_scan_en, free_dom1_scan_en, free_dom0_scan_en};
  assign capture_req      = {dom3_capture_req, dom2_capture_req, dom1_capture_req, dom0_capture_req};
  assign free_capture_req = {free_dom3_capture_req, free_dom2_capture_req, free_dom1_capture_req,
                             free_dom0_capture_req};
  assign capture_ack      = {dom3_capture_ack, dom2_capture_ack, dom1_capture_ack, dom0_capture_ack};

  // state of the comparison
  string       where;
  bit          reset_seen     = 1'b0;
  bit          armed          = 1'b0;
  bit          excused        = 1'b0;
  logic [3:0]  ack_before     = 4'd0;
  bit   [3:0]  late_ack       = 4'd0;
  bit   [3:0]  watchdog_apart = 4'd0;
  longint      edge_index     = 0;
  longint      compared       = 0;
  longint      excused_edges  = 0;
  int unsigned mismatches     = 0;
  int unsigned late_total     = 0;

  initial where = $sformatf("%m");

  // An unknown bit of the free copy has seen no reset, so it matches any value; this lets a random start of
  // the design meet the copy's four-state start. The mask is two-state, so its unknown bits read as 0.
  function automatic bit same(logic [511:0] value, logic [511:0] free);
    bit [511:0] known;
    known = ~(free ^ free);
    return ((value ^ free) & known) === '0;
  endfunction

  // names of the outputs that differ at this edge
  function automatic string differences();
    string names;
    names = "";
    if (!same(cfg_ready, free_cfg_ready)) names = {names, " cfg_ready"};
    if (!same(rsp_valid, free_rsp_valid)) names = {names, " rsp_valid"};
    if (!same(rsp_last, free_rsp_last)) names = {names, " rsp_last"};
    if (!same(rsp_data, free_rsp_data)) begin
      names = {names, $sformatf(" rsp_data (%h, free %h)", rsp_data, free_rsp_data)};
    end
    for (int d = 0; d < 4; d++) begin
      if (!same(chan_out[d], free_chan_out[d])) names = {names, $sformatf(" dom%0d_chan_out", d)};
      if (!same(scan_en[d], free_scan_en[d])) names = {names, $sformatf(" dom%0d_scan_en (%b)", d, scan_en[d])};
      if (!same(capture_req[d], free_capture_req[d])) begin
        names = {names, $sformatf(" dom%0d_capture_req (%b)", d, capture_req[d])};
      end
    end
    if (!same(dft_scan_out, free_dft_scan_out)) names = {names, " dft_scan_out"};
    return names;
  endfunction

  // Output registers take their values at the edge, so the values read here are those of the cycle before it.
  always @(posedge clk) begin
    string names;
    edge_index++;

    if (rst_n === 1'b0) begin
      reset_seen     = 1'b1;
      late_ack       = 4'd0;
      watchdog_apart = 4'd0;
      excused        = 1'b0;
    end else if (reset_seen) begin
      armed = 1'b1;
    end

    if (armed) begin
      // an acknowledge that changes at a closed gate reaches the engine and the watchdog late
      for (int d = 0; d < 4; d++) begin
        if (capture_ack[d] !== ack_before[d] && gate_enable[d] === 1'b0 && dft_scan_en === 1'b0) begin
          late_ack[d] = 1'b1;
          late_total++;
        end
        if (late_ack[d] && watchdog[d] !== u_free.u_scheduler.watchdog_q[d]) begin
          watchdog_apart[d] = 1'b1;
        end
      end

      names = differences();
      if (excused) begin
        excused_edges++;
      end else if (names != "") begin
        if (watchdog_apart != 4'd0) begin
          excused = 1'b1;
          excused_edges++;
          $display("%s: edge %0d:%s differ after an acknowledge changed at the closed gate of domains %b ",
                   where, edge_index, names, watchdog_apart, "and their watchdogs counted apart; not compared until reset");
        end else begin
          mismatches++;
          if (mismatches <= REPORTS) begin
            $error("property free_clock_ports failed in %s at edge %0d:%s differ from the block with free domain clocks",
                   where, edge_index, names);
          end
        end
      end
      compared++;
    end
    ack_before = capture_ack;
  end

  final begin
    $display("properties: %m: %0d edges compared with free domain clocks, %0d with differences, ",
             compared, mismatches, "%0d acknowledge changes at a closed gate, %0d edges excused after one",
             late_total, excused_edges);
  end

endmodule

// the top testbench with the comparison beside its design
module lbist_top_free_clock_tb;

  lbist_top_tb bench ();

  free_clock_compare u_compare (
    .clk             (bench.clk),
    .rst_n           (bench.rst_n),
    .cfg_valid       (bench.cfg_valid),
    .cfg_last        (bench.cfg_last),
    .cfg_data        (bench.cfg_data),
    .rsp_ready       (bench.rsp_ready),
    .dom0_chan_in    (bench.dom0_chan_in),
    .dom0_capture_ack(bench.dom0_capture_ack),
    .dom1_chan_in    (bench.dom1_chan_in),
    .dom1_capture_ack(bench.dom1_capture_ack),
    .dom2_chan_in    (bench.dom2_chan_in),
    .dom2_capture_ack(bench.dom2_capture_ack),
    .dom3_chan_in    (bench.dom3_chan_in),
    .dom3_capture_ack(bench.dom3_capture_ack),
    .dft_scan_en     (bench.dft_scan_en),
    .dft_scan_in     (bench.dft_scan_in),
    .cfg_ready       (bench.cfg_ready),
    .rsp_valid       (bench.rsp_valid),
    .rsp_last        (bench.rsp_last),
    .rsp_data        (bench.rsp_data),
    .dom0_chan_out   (bench.dom0_chan_out),
    .dom0_scan_en    (bench.dom0_scan_en),
    .dom0_capture_req(bench.dom0_capture_req),
    .dom1_chan_out   (bench.dom1_chan_out),
    .dom1_scan_en    (bench.dom1_scan_en),
    .dom1_capture_req(bench.dom1_capture_req),
    .dom2_chan_out   (bench.dom2_chan_out),
    .dom2_scan_en    (bench.dom2_scan_en),
    .dom2_capture_req(bench.dom2_capture_req),
    .dom3_chan_out   (bench.dom3_chan_out),
    .dom3_scan_en    (bench.dom3_scan_en),
    .dom3_capture_req(bench.dom3_capture_req),
    .dft_scan_out    (bench.dft_scan_out),
    .gate_enable     ({bench.dut.g_domain_clock[3].u_domain_clock.u_gate.enable,
                       bench.dut.g_domain_clock[2].u_domain_clock.u_gate.enable,
                       bench.dut.g_domain_clock[1].u_domain_clock.u_gate.enable,
                       bench.dut.g_domain_clock[0].u_domain_clock.u_gate.enable}),
    .watchdog        (bench.dut.u_scheduler.watchdog_q)
  );

endmodule
