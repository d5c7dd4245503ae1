`timescale 1ns / 1ps

module release_rtl_compare (
  input logic         clk,
  input logic         rst_n,

  // inputs of the block
  input logic         cfg_valid,
  input logic         cfg_last,
  input logic [31:0]  cfg_data,
  input logic         rsp_ready,
  input logic [511:0] dom0_chan_in,
  input logic         dom0_capture_ack,
  input logic [511:0] dom1_chan_in,
  input logic         dom1_capture_ack,
  input logic [511:0] dom2_chan_in,
  input logic         dom2_capture_ack,
  input logic [511:0] dom3_chan_in,
  input logic         dom3_capture_ack,
  input logic         dft_scan_en,
  input logic [15:0]  dft_scan_in,

  // outputs of the block
  input logic         cfg_ready,
  input logic         rsp_valid,
  input logic         rsp_last,
  input logic [31:0]  rsp_data,
  input logic [511:0] dom0_chan_out,
  input logic         dom0_scan_en,
  input logic         dom0_capture_req,
  input logic [511:0] dom1_chan_out,
  input logic         dom1_scan_en,
  input logic         dom1_capture_req,
  input logic [511:0] dom2_chan_out,
  input logic         dom2_scan_en,
  input logic         dom2_capture_req,
  input logic [511:0] dom3_chan_out,
  input logic         dom3_scan_en,
  input logic         dom3_capture_req,
  input logic [15:0]  dft_scan_out
);

  localparam int REPORTS = 5;

  // ID bits 15:8, the base layout release
  localparam logic [7:0] RELEASE_FIELD = 8'h04;
  localparam logic [7:0] DESIGN_FIELD  = 8'h05;

  // release 4.0 with the same inputs
  logic         release_cfg_ready;
  logic         release_rsp_valid;
  logic         release_rsp_last;
  logic [31:0]  release_rsp_data;
  logic [511:0] release_dom0_chan_out;
  logic         release_dom0_scan_en;
  logic         release_dom0_capture_req;
  logic [511:0] release_dom1_chan_out;
  logic         release_dom1_scan_en;
  logic         release_dom1_capture_req;
  logic [511:0] release_dom2_chan_out;
  logic         release_dom2_scan_en;
  logic         release_dom2_capture_req;
  logic [511:0] release_dom3_chan_out;
  logic         release_dom3_scan_en;
  logic         release_dom3_capture_req;
  logic [15:0]  release_dft_scan_out;

  // This release takes a word only when it can act on it, where release 4.0 may take it earlier and keep it
  // waiting. Release 4.0 is offered a word only at the edges at which this release takes it, so both act on the
  // same words, and its cfg_ready must be high wherever this release's is.
  logic release_cfg_valid;

  assign release_cfg_valid = cfg_valid && cfg_ready;

  release_4_0_lbist_top u_release (
    .clk             (clk),
    .rst_n           (rst_n),
    .cfg_valid       (release_cfg_valid),
    .cfg_last        (cfg_last),
    .cfg_data        (cfg_data),
    .cfg_ready       (release_cfg_ready),
    .rsp_valid       (release_rsp_valid),
    .rsp_last        (release_rsp_last),
    .rsp_data        (release_rsp_data),
    .rsp_ready       (rsp_ready),
    .dom0_chan_out   (release_dom0_chan_out),
    .dom0_chan_in    (dom0_chan_in),
    .dom0_scan_en    (release_dom0_scan_en),
    .dom0_capture_req(release_dom0_capture_req),
    .dom0_capture_ack(dom0_capture_ack),
    .dom1_chan_out   (release_dom1_chan_out),
    .dom1_chan_in    (dom1_chan_in),
    .dom1_scan_en    (release_dom1_scan_en),
    .dom1_capture_req(release_dom1_capture_req),
    .dom1_capture_ack(dom1_capture_ack),
    .dom2_chan_out   (release_dom2_chan_out),
    .dom2_chan_in    (dom2_chan_in),
    .dom2_scan_en    (release_dom2_scan_en),
    .dom2_capture_req(release_dom2_capture_req),
    .dom2_capture_ack(dom2_capture_ack),
    .dom3_chan_out   (release_dom3_chan_out),
    .dom3_chan_in    (dom3_chan_in),
    .dom3_scan_en    (release_dom3_scan_en),
    .dom3_capture_req(release_dom3_capture_req),
    .dom3_capture_ack(dom3_capture_ack),
    .dft_scan_en     (dft_scan_en),
    .dft_scan_in     (dft_scan_in),
    .dft_scan_out    (release_dft_scan_out)
  );

  // The ID read's data word may differ, and only in its release field. It waits in the response queue and
  // stays in the output register, which also reloads stale queue slots while rsp_valid is low, so the word is
  // followed through release 4.0's own queue: each slot keeps a flag of whether the decoder pushed the data word
  // of a READ_REG of ID into it, and the output register's flag follows its loads.
  localparam int QUEUE_DEPTH = 4;

  bit [QUEUE_DEPTH-1:0] slot_holds_id = '0;
  bit                   id_pushed     = 1'b0;
  bit                   id_shown      = 1'b0;

  function automatic bit id_push_now();
    return u_release.u_packet_decoder.push === 1'b1
        && u_release.u_packet_decoder.state_q === u_release.u_packet_decoder.STATE_REG_READ
        && u_release.u_packet_decoder.address_q[7:0] === 8'h00;
  endfunction

  task automatic follow_id_word();
    if (u_release.u_response_output.load === 1'b1) begin
      id_shown = slot_holds_id[u_release.u_response_output.read_q];
    end
    if (u_release.u_response_output.push === 1'b1) begin
      slot_holds_id[u_release.u_response_output.write_q] = id_pushed;
    end
    id_pushed = id_push_now();
  endtask

  // Both start in four states, so an unknown bit must be unknown in both. In the bench's run from a random start
  // the design is two-state, and there an unknown bit of the release matches any value.
  bit random_start;

  initial random_start = $test$plusargs("verilator+rand+reset+2");

  function automatic bit same(logic [511:0] value, logic [511:0] expected);
    bit [511:0] known;
    if (!random_start) begin
      return value === expected;
    end
    known = ~(expected ^ expected);
    return ((value ^ expected) & known) === '0;
  endfunction


  // outputs side by side
  logic [3:0][511:0] chan_out;
  logic [3:0][511:0] release_chan_out;
  logic [3:0]        scan_en;
  logic [3:0]        release_scan_en;
  logic [3:0]        capture_req;
  logic [3:0]        release_capture_req;

  assign chan_out            = {dom3_chan_out, dom2_chan_out, dom1_chan_out, dom0_chan_out};
  assign release_chan_out    = {release_dom3_chan_out, release_dom2_chan_out, release_dom1_chan_out,
                                release_dom0_chan_out};
  assign scan_en             = {dom3_scan_en, dom2_scan_en, dom1_scan_en, dom0_scan_en};
  assign release_scan_en     = {release_dom3_scan_en, release_dom2_scan_en, release_dom1_scan_en, release_dom0_scan_en};
  assign capture_req         = {dom3_capture_req, dom2_capture_req, dom1_capture_req, dom0_capture_req};
  assign release_capture_req = {release_dom3_capture_req, release_dom2_capture_req, release_dom1_capture_req,
                                release_dom0_capture_req};

  // state of the comparison
  string       where;
  longint      edge_index     = 0;
  longint      compared       = 0;
  longint      unknown_edges  = 0;
  longint      id_edges       = 0;
  longint      id_transfers   = 0;
  longint      held_edges     = 0;
  bit          reset_seen     = 1'b0;
  int unsigned mismatches     = 0;

  initial where = $sformatf("%m");

  function automatic string pair(string port, logic [511:0] value, logic [511:0] expected, int width);
    return $sformatf(" %s (%0s, release 4.0 %0s)", port, hex(value, width), hex(expected, width));
  endfunction

  function automatic string hex(logic [511:0] value, int width);
    string text;
    text = "";
    for (int digit = (width + 3) / 4 - 1; digit >= 0; digit--) begin
      text = {text, $sformatf("%h", value[digit * 4 +: 4])};
    end
    return text;
  endfunction

  // the ID read's data word, exactly as release 4.0's but for the release field
  function automatic bit id_word_as_expected();
    return release_rsp_data[15:8] === RELEASE_FIELD
        && rsp_data === {release_rsp_data[31:16], DESIGN_FIELD, release_rsp_data[7:0]};
  endfunction

  function automatic string differences();
    string names;
    names = "";
    if (cfg_ready !== 1'b0 && !same(cfg_ready, release_cfg_ready)) begin
      names = {names, pair("cfg_ready", cfg_ready, release_cfg_ready, 1)};
    end
    if (!same(rsp_valid, release_rsp_valid)) names = {names, pair("rsp_valid", rsp_valid, release_rsp_valid, 1)};
    if (!same(rsp_last, release_rsp_last)) names = {names, pair("rsp_last", rsp_last, release_rsp_last, 1)};
    if (id_shown) begin
      if (!id_word_as_expected()) begin
        names = {names, pair("rsp_data, the ID read's data word,", rsp_data, release_rsp_data, 32)};
      end
    end else if (!same(rsp_data, release_rsp_data)) begin
      names = {names, pair("rsp_data", rsp_data, release_rsp_data, 32)};
    end
    for (int d = 0; d < 4; d++) begin
      if (!same(chan_out[d], release_chan_out[d])) begin
        names = {names, pair($sformatf("dom%0d_chan_out", d), chan_out[d], release_chan_out[d], 512)};
      end
      if (!same(scan_en[d], release_scan_en[d])) begin
        names = {names, pair($sformatf("dom%0d_scan_en", d), scan_en[d], release_scan_en[d], 1)};
      end
      if (!same(capture_req[d], release_capture_req[d])) begin
        names = {names, pair($sformatf("dom%0d_capture_req", d), capture_req[d], release_capture_req[d], 1)};
      end
    end
    if (!same(dft_scan_out, release_dft_scan_out)) begin
      names = {names, pair("dft_scan_out", dft_scan_out, release_dft_scan_out, 16)};
    end
    return names;
  endfunction

  function automatic bit release_unknown();
    return $isunknown({release_cfg_ready, release_rsp_valid, release_rsp_last, release_rsp_data, release_chan_out,
                       release_scan_en, release_capture_req, release_dft_scan_out});
  endfunction

  // Output registers take their values at the edge, so the values read here are those of the cycle before it.
  always @(posedge clk) begin
    string names;
    edge_index++;

    names = differences();
    if (names != "") begin
      mismatches++;
      if (mismatches <= REPORTS) begin
        $error("property release_ports failed in %s at edge %0d:%s", where, edge_index, names);
      end
    end
    if (cfg_ready === 1'b0 && release_cfg_ready === 1'b1) begin
      held_edges++;
    end
    if (reset_seen && release_unknown()) begin
      unknown_edges++;
    end
    if (id_shown) begin
      id_edges++;
      if (release_rsp_valid === 1'b1 && rsp_ready === 1'b1) begin
        id_transfers++;
      end
    end
    compared++;

    if (rst_n === 1'b0) begin
      reset_seen = 1'b1;
    end
    follow_id_word();
  end

  final begin
    $display("properties: %m: %0d edges compared with release 4.0, %0d with differences, ", compared, mismatches,
             "%0d edges with cfg_ready low where release 4.0's is high, ", held_edges,
             "%0d ID words taken and %0d edges with one on rsp_data, ", id_transfers, id_edges,
             "%0d edges after a reset with unknown outputs", unknown_edges);
  end

endmodule

// the top testbench with release 4.0 beside its design
module lbist_top_release_tb;

  lbist_top_tb bench ();

  release_rtl_compare u_compare (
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
    .dft_scan_out    (bench.dft_scan_out)
  );

endmodule

// the record write cases with release 4.0 beside their design
module record_write_release_tb;

  record_write_tb bench ();

  release_rtl_compare u_compare (
    .clk             (bench.clk),
    .rst_n           (bench.rst_n),
    .cfg_valid       (bench.cfg_valid),
    .cfg_last        (bench.cfg_last),
    .cfg_data        (bench.cfg_data),
    .rsp_ready       (bench.rsp_ready),
    .dom0_chan_in    (bench.chan_in[0]),
    .dom0_capture_ack(bench.capture_ack[0]),
    .dom1_chan_in    (bench.chan_in[1]),
    .dom1_capture_ack(bench.capture_ack[1]),
    .dom2_chan_in    (bench.chan_in[2]),
    .dom2_capture_ack(bench.capture_ack[2]),
    .dom3_chan_in    (bench.chan_in[3]),
    .dom3_capture_ack(bench.capture_ack[3]),
    .dft_scan_en     (bench.dft_scan_en),
    .dft_scan_in     (bench.dft_scan_in),
    .cfg_ready       (bench.cfg_ready),
    .rsp_valid       (bench.rsp_valid),
    .rsp_last        (bench.rsp_last),
    .rsp_data        (bench.rsp_data),
    .dom0_chan_out   (bench.chan_out[0]),
    .dom0_scan_en    (bench.scan_en[0]),
    .dom0_capture_req(bench.capture_req[0]),
    .dom1_chan_out   (bench.chan_out[1]),
    .dom1_scan_en    (bench.scan_en[1]),
    .dom1_capture_req(bench.capture_req[1]),
    .dom2_chan_out   (bench.chan_out[2]),
    .dom2_scan_en    (bench.scan_en[2]),
    .dom2_capture_req(bench.capture_req[2]),
    .dom3_chan_out   (bench.chan_out[3]),
    .dom3_scan_en    (bench.scan_en[3]),
    .dom3_capture_req(bench.capture_req[3]),
    .dft_scan_out    (bench.dft_scan_out)
  );

endmodule
