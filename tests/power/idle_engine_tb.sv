`timescale 1ns / 1ps

module power_idle_engine_tb;

  real period_ns = 8.695;
  int cycles = 2000;
  int settle = 500;
  int errors = 0;

  logic clk;
  logic rst_n;
  logic [511:0] chan_out;
  logic [511:0] chan_in;
  logic dom_scan_en;
  logic dom_capture_req;
  logic dom_capture_ack;
  logic load_request;
  logic load_valid;
  logic [4:0] load_index;
  logic [63:0] load_data;
  logic ctl_start;
  logic ctl_halt;
  logic ctl_abort;
  logic [11:0] ctl_chain_length;
  logic [15:0] ctl_patterns;
  logic [5:0] ctl_intervals;
  logic ctl_busy;
  logic res_valid;
  logic [5:0] res_interval;
  logic [7:0] res_fail;
  logic res_done;
  logic dft_scan_en;
  logic [3:0] dft_scan_in;
  logic [3:0] dft_scan_out;

  lbist_engine dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .chan_out         (chan_out),
    .chan_in          (chan_in),
    .dom_scan_en      (dom_scan_en),
    .dom_capture_req  (dom_capture_req),
    .dom_capture_ack  (dom_capture_ack),
    .load_request     (load_request),
    .load_valid       (load_valid),
    .load_index       (load_index),
    .load_data        (load_data),
    .ctl_start        (ctl_start),
    .ctl_halt         (ctl_halt),
    .ctl_abort        (ctl_abort),
    .ctl_chain_length (ctl_chain_length),
    .ctl_patterns     (ctl_patterns),
    .ctl_intervals    (ctl_intervals),
    .ctl_busy         (ctl_busy),
    .res_valid        (res_valid),
    .res_interval     (res_interval),
    .res_fail         (res_fail),
    .res_done         (res_done),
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

  always @(posedge clk) begin
    if (rst_n && (ctl_busy !== 1'b0 || dom_scan_en !== 1'b0 || dom_capture_req !== 1'b0 || res_valid !== 1'b0)) begin
      if (errors < 10) $display("power bench: FAIL at %0t, busy %b, scan enable %b, capture request %b, res_valid %b",
                                $realtime, ctl_busy, dom_scan_en, dom_capture_req, res_valid);
      errors++;
    end
  end

  initial begin
    real window_begin;
    rst_n = 1'b0;
    chan_in = '0;
    dom_capture_ack = 1'b0;
    load_valid = 1'b0;
    load_index = 5'd0;
    load_data = 64'd0;
    ctl_start = 1'b0;
    ctl_halt = 1'b0;
    ctl_abort = 1'b0;
    ctl_chain_length = 12'd0;
    ctl_patterns = 16'd0;
    ctl_intervals = 6'd0;
    dft_scan_en = 1'b0;
    dft_scan_in = 4'd0;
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
