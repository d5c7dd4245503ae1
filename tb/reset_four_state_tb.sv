`timescale 1ns / 1ps

module reset_four_state_tb;

  localparam int RESET_CYCLES = 8;
  localparam int SETTLED_EDGE = 4;
  localparam int IDLE_CYCLES = 600;

  logic clk;
  logic rst_n;

  // top
  logic cfg_valid;
  logic cfg_ready;
  logic cfg_last;
  logic [31:0] cfg_data;
  logic rsp_valid;
  logic rsp_last;
  logic [31:0] rsp_data;
  logic [3:0] dom_scan_en;
  logic [3:0] dom_capture_req;

  lbist_top u_top (
    .clk              (clk),
    .rst_n            (rst_n),
    .cfg_valid        (cfg_valid),
    .cfg_ready        (cfg_ready),
    .cfg_last         (cfg_last),
    .cfg_data         (cfg_data),
    .rsp_valid        (rsp_valid),
    .rsp_ready        (1'b1),
    .rsp_last         (rsp_last),
    .rsp_data         (rsp_data),
    .dom0_chan_out    (),
    .dom0_chan_in     (512'd0),
    .dom0_scan_en     (dom_scan_en[0]),
    .dom0_capture_req (dom_capture_req[0]),
    .dom0_capture_ack (1'b0),
    .dom1_chan_out    (),
    .dom1_chan_in     (512'd0),
    .dom1_scan_en     (dom_scan_en[1]),
    .dom1_capture_req (dom_capture_req[1]),
    .dom1_capture_ack (1'b0),
    .dom2_chan_out    (),
    .dom2_chan_in     (512'd0),
    .dom2_scan_en     (dom_scan_en[2]),
    .dom2_capture_req (dom_capture_req[2]),
    .dom2_capture_ack (1'b0),
    .dom3_chan_out    (),
    .dom3_chan_in     (512'd0),
    .dom3_scan_en     (dom_scan_en[3]),
    .dom3_capture_req (dom_capture_req[3]),
    .dom3_capture_ack (1'b0),
    .dft_scan_en      (1'b0),
    .dft_scan_in      (16'd0),
    .dft_scan_out     ()
  );

  // engine at its own level
  logic engine_scan_en;
  logic engine_capture_req;
  logic load_request;
  logic ctl_busy;
  logic res_valid;
  logic res_done;

  lbist_engine u_engine (
    .clk              (clk),
    .rst_n            (rst_n),
    .chan_out         (),
    .chan_in          (512'd0),
    .dom_scan_en      (engine_scan_en),
    .dom_capture_req  (engine_capture_req),
    .dom_capture_ack  (1'b0),
    .load_request     (load_request),
    .load_valid       (1'b0),
    .load_index       (5'd0),
    .load_data        (64'd0),
    .ctl_start        (1'b0),
    .ctl_chain_length (12'd0),
    .ctl_patterns     (16'd0),
    .ctl_intervals    (6'd0),
    .ctl_halt         (1'b0),
    .ctl_abort        (1'b0),
    .ctl_busy         (ctl_busy),
    .res_valid        (res_valid),
    .res_interval     (),
    .res_fail         (),
    .res_done         (res_done),
    .dft_scan_en      (1'b0),
    .dft_scan_in      (4'd0),
    .dft_scan_out     ()
  );

  // control outputs and the values that they hold from the reset on with idle inputs
  localparam int OUTPUTS = 16;
  localparam string NAMES [OUTPUTS] = '{
    "cfg_ready", "rsp_valid", "rsp_last",
    "dom0_scan_en", "dom1_scan_en", "dom2_scan_en", "dom3_scan_en",
    "dom0_capture_req", "dom1_capture_req", "dom2_capture_req", "dom3_capture_req",
    "lbist_engine.dom_scan_en", "lbist_engine.dom_capture_req", "lbist_engine.load_request",
    "lbist_engine.ctl_busy", "lbist_engine.res_valid"
  };

  logic [OUTPUTS-1:0] outputs;
  assign outputs = {res_valid, ctl_busy, load_request, engine_capture_req, engine_scan_en,
                    dom_capture_req, dom_scan_en, rsp_last, rsp_valid, cfg_ready};

  // Three packets are offered back to back from the first cycle after the reset: READ_REG STATUS, which is dropped
  // as the first packet after every reset, then READ_REG STATUS again and READ_REG ID.
  localparam int PACKETS = 3;
  localparam logic [31:0] HEADERS [PACKETS] = '{32'h2000_0001, 32'h2000_0001, 32'h2000_0000};
  localparam int RESPONSE_WORDS = 5;
  localparam string WORD_NAMES [RESPONSE_WORDS] = '{
    "response to the first packet", "STATUS response", "STATUS", "ID response", "ID"
  };
  localparam logic [32:0] RESPONSES [RESPONSE_WORDS] = '{
    {1'b1, 32'h0008_0000}, {1'b0, 32'h2000_0001}, {1'b1, 32'h0000_0000}, {1'b0, 32'h2000_0001}, {1'b1, top_bench_pkg::ID_VALUE}
  };

  int          sent;
  bit          offered;
  logic [32:0] received [$];
  int          received_edge [$];

  // cfg_ready is low in reset and rises once the decoder has left it. The responses may come from the first packet
  // taken until the last response word, and the others stay low.
  function automatic logic expected(int index, int edge_count);
    if (index == 0) begin
      return (edge_count <= RESET_CYCLES + 2) ? 1'b0 : 1'bx;
    end
    if ((index == 1 || index == 2) && sent > 0 && received.size() < RESPONSE_WORDS) begin
      return 1'bx;
    end
    return 1'b0;
  endfunction

  initial begin
    clk = 1'b0;
    forever #4.3475 clk = ~clk;
  end

  int unsigned unknown [OUTPUTS];
  int unsigned wrong [OUTPUTS];
  int          first_bad [OUTPUTS];
  int          edge_count;

  initial begin
    bit failed;
    failed = 1'b0;
    for (int i = 0; i < OUTPUTS; i++) begin
      unknown[i] = 0;
      wrong[i] = 0;
      first_bad[i] = -1;
    end

    // every register starts unknown, and the inputs are idle until the reset ends
    rst_n = 1'b0;
    cfg_valid = 1'b0;
    cfg_last = 1'b0;
    cfg_data = 32'd0;
    sent = 0;
    offered = 1'b0;
    edge_count = 0;
    for (int cycle = 0; cycle < RESET_CYCLES + IDLE_CYCLES; cycle++) begin
      @(posedge clk);
      edge_count++;
      @(negedge clk);
      if (edge_count == RESET_CYCLES) begin
        rst_n = 1'b1;
      end

      // packet words, each held until the edge that takes it
      if (offered) begin
        sent++;
      end
      cfg_valid = (edge_count >= RESET_CYCLES && sent < PACKETS);
      cfg_last = cfg_valid;
      cfg_data = cfg_valid ? HEADERS[sent] : 32'd0;
      offered = cfg_valid && cfg_ready === 1'b1;

      if (edge_count < SETTLED_EDGE) begin
        continue;
      end
      for (int i = 0; i < OUTPUTS; i++) begin
        logic value;
        logic want;
        value = outputs[i];
        want = expected(i, edge_count);
        if ($isunknown(value)) begin
          unknown[i]++;
        end else if (!$isunknown(want) && value !== want) begin
          wrong[i]++;
        end else begin
          continue;
        end
        if (first_bad[i] < 0) begin
          first_bad[i] = edge_count;
        end
      end

      // rsp_ready is high, so the next edge takes a response word shown now
      if (rsp_valid === 1'b1) begin
        received.push_back({rsp_last, rsp_data});
        received_edge.push_back(edge_count + 1);
      end
    end

    if (cfg_ready !== 1'b1) begin
      $display("reset four-state: FAIL cfg_ready is %b, not 1, after %0d idle cycles", cfg_ready, IDLE_CYCLES);
      failed = 1'b1;
    end

    // every bit of every response word known and as expected
    if (sent != PACKETS || received.size() != RESPONSE_WORDS) begin
      $display("reset four-state: FAIL %0d of %0d packets taken and %0d response words, not %0d", sent, PACKETS,
               received.size(), RESPONSE_WORDS);
      failed = 1'b1;
    end
    for (int i = 0; i < RESPONSE_WORDS && i < received.size(); i++) begin
      logic [32:0] unknown_bits;
      for (int b = 0; b < 33; b++) begin
        unknown_bits[b] = $isunknown(received[i][b]);
      end
      if (unknown_bits != 0) begin
        $display("reset four-state: FAIL %s reads %h with last %b, unknown bits %h", WORD_NAMES[i], received[i][31:0],
                 received[i][32], unknown_bits[31:0]);
        failed = 1'b1;
      end else if (received[i] !== RESPONSES[i]) begin
        $display("reset four-state: FAIL %s reads %h with last %b, not %h with last %b", WORD_NAMES[i],
                 received[i][31:0], received[i][32], RESPONSES[i][31:0], RESPONSES[i][32]);
        failed = 1'b1;
      end else begin
        $display("reset four-state: %s reads %h at edge %0d, every bit known", WORD_NAMES[i], received[i][31:0],
                 received_edge[i]);
      end
    end
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown[i] == 0 && wrong[i] == 0) begin
        $display("reset four-state: %s known and at its reset value from edge %0d on", NAMES[i], SETTLED_EDGE);
      end else begin
        $display("reset four-state: FAIL %s unknown at %0d edges and wrong at %0d, first at edge %0d",
                 NAMES[i], unknown[i], wrong[i], first_bad[i]);
        failed = 1'b1;
      end
    end
    $display("reset four-state: rst_n low for edges 1 to %0d from an unknown start, outputs checked from edge %0d to %0d",
             RESET_CYCLES, SETTLED_EDGE, RESET_CYCLES + IDLE_CYCLES);
    $display("reset four-state: READ_REG STATUS offered from the first cycle after the reset, then again and READ_REG ID");
    if (failed) begin
      $error("reset four-state: FAIL");
    end else begin
      $display("reset four-state: PASS");
    end
    $finish;
  end

endmodule
