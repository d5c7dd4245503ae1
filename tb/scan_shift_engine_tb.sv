`timescale 1ns / 1ps

module scan_shift_engine_tb;

  logic         clk;
  logic         rst_n;
  logic         dft_scan_en;
  logic [3:0]   dft_scan_in;
  logic [3:0]   dft_scan_out;
  logic         start;
  logic         done;
  logic         passed;

  lbist_engine dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .chan_out         (),
    .chan_in          (512'd0),
    .dom_scan_en      (),
    .dom_capture_req  (),
    .dom_capture_ack  (1'b0),
    .load_request     (),
    .load_valid       (1'b0),
    .load_index       (5'd0),
    .load_data        (64'd0),
    .ctl_start        (1'b0),
    .ctl_chain_length (12'd0),
    .ctl_patterns     (16'd0),
    .ctl_intervals    (6'd0),
    .ctl_halt         (1'b0),
    .ctl_abort        (1'b0),
    .ctl_busy         (),
    .res_valid        (),
    .res_interval     (),
    .res_fail         (),
    .res_done         (),
    .dft_scan_en      (dft_scan_en),
    .dft_scan_in      (dft_scan_in),
    .dft_scan_out     (dft_scan_out)
  );

  scan_shift_checker #(.CHAINS(4)) u_checker (
    .clk      (clk),
    .start    (start),
    .scan_in  (dft_scan_in),
    .scan_out (dft_scan_out),
    .done     (done),
    .passed   (passed)
  );

  // shift clock, 50 MHz
  initial begin
    clk = 1'b0;
    forever #10 clk = ~clk;
  end

  initial begin
    rst_n = 1'b1;
    dft_scan_en = 1'b1;
    start = 1'b0;
    repeat (2) @(negedge clk);
    start = 1'b1;
    wait (done === 1'b1);
    if (passed) begin
      $display("scan shift: lbist_engine PASS");
    end else begin
      $error("scan shift: lbist_engine FAIL");
    end
    $finish;
  end

endmodule
