`timescale 1ns / 1ps

module power_idle_top_tb;

  real period_ns = 8.695;
  int cycles = 2000;
  int settle = 500;
  int errors = 0;

  logic clk;
  logic rst_n;
  logic cfg_valid;
  logic cfg_ready;
  logic cfg_last;
  logic [31:0] cfg_data;
  logic rsp_valid;
  logic rsp_ready;
  logic rsp_last;
  logic [31:0] rsp_data;
  logic [511:0] chan_out [4];
  logic [511:0] chan_in [4];
  logic [3:0] scan_en;
  logic [3:0] capture_req;
  logic [3:0] capture_ack;
  logic dft_scan_en;
  logic [15:0] dft_scan_in;
  logic [15:0] dft_scan_out;

  lbist_top dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .cfg_valid        (cfg_valid),
    .cfg_ready        (cfg_ready),
    .cfg_last         (cfg_last),
    .cfg_data         (cfg_data),
    .rsp_valid        (rsp_valid),
    .rsp_ready        (rsp_ready),
    .rsp_last         (rsp_last),
    .rsp_data         (rsp_data),
    .dom0_chan_out    (chan_out[0]),
    .dom0_chan_in     (chan_in[0]),
    .dom0_scan_en     (scan_en[0]),
    .dom0_capture_req (capture_req[0]),
    .dom0_capture_ack (capture_ack[0]),
    .dom1_chan_out    (chan_out[1]),
    .dom1_chan_in     (chan_in[1]),
    .dom1_scan_en     (scan_en[1]),
    .dom1_capture_req (capture_req[1]),
    .dom1_capture_ack (capture_ack[1]),
    .dom2_chan_out    (chan_out[2]),
    .dom2_chan_in     (chan_in[2]),
    .dom2_scan_en     (scan_en[2]),
    .dom2_capture_req (capture_req[2]),
    .dom2_capture_ack (capture_ack[2]),
    .dom3_chan_out    (chan_out[3]),
    .dom3_chan_in     (chan_in[3]),
    .dom3_scan_en     (scan_en[3]),
    .dom3_capture_req (capture_req[3]),
    .dom3_capture_ack (capture_ack[3]),
    .dft_scan_en      (dft_scan_en),
    .dft_scan_in      (dft_scan_in),
    .dft_scan_out     (dft_scan_out)
  );

  initial begin
    clk = 1'b0;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // an idle block shows nothing at its ports
  always @(posedge clk) begin
    if (rst_n && (scan_en !== 4'd0 || capture_req !== 4'd0 || rsp_valid !== 1'b0)) begin
      if (errors < 10) $display("power bench: FAIL at %0t, scan enable %b, capture request %b, rsp_valid %b", $realtime,
                                scan_en, capture_req, rsp_valid);
      errors++;
    end
  end

  initial begin
    real window_begin;
    rst_n = 1'b0;
    cfg_valid = 1'b0;
    cfg_last = 1'b0;
    cfg_data = 32'd0;
    rsp_ready = 1'b1;
    dft_scan_en = 1'b0;
    dft_scan_in = 16'd0;
    capture_ack = 4'd0;
    for (int d = 0; d < 4; d++) chan_in[d] = '0;
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("settle=%d", settle));

    // The window opens well after reset, once the engines have waited out their acknowledge and any clock gate
    // that closes on an idle domain has closed.
    repeat (16) @(posedge clk);
    rst_n <= 1'b1;
    repeat (settle) @(posedge clk);
    window_begin = $realtime;
    repeat (cycles) @(posedge clk);
    $display("power bench: idle for %0d cycles from %0d cycles after reset", cycles, settle);
    $display("power window %0.3f %0.3f", window_begin, $realtime);
    $display("power bench: %s", (errors == 0) ? "PASS" : "FAIL");
    $finish;
  end

endmodule
