`timescale 1ns / 1ps

module scan_shift_top_tb;

  logic         clk;
  logic         rst_n;
  logic         dft_scan_en;
  logic [15:0]  dft_scan_in;
  logic [15:0]  dft_scan_out;
  logic         start;
  logic         done;
  logic         passed;

  lbist_top dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .cfg_valid        (1'b0),
    .cfg_ready        (),
    .cfg_last         (1'b0),
    .cfg_data         (32'd0),
    .rsp_valid        (),
    .rsp_ready        (1'b0),
    .rsp_last         (),
    .rsp_data         (),
    .dom0_chan_out    (),
    .dom0_chan_in     (512'd0),
    .dom0_scan_en     (),
    .dom0_capture_req (),
    .dom0_capture_ack (1'b0),
    .dom1_chan_out    (),
    .dom1_chan_in     (512'd0),
    .dom1_scan_en     (),
    .dom1_capture_req (),
    .dom1_capture_ack (1'b0),
    .dom2_chan_out    (),
    .dom2_chan_in     (512'd0),
    .dom2_scan_en     (),
    .dom2_capture_req (),
    .dom2_capture_ack (1'b0),
    .dom3_chan_out    (),
    .dom3_chan_in     (512'd0),
    .dom3_scan_en     (),
    .dom3_capture_req (),
    .dom3_capture_ack (1'b0),
    .dft_scan_en      (dft_scan_en),
    .dft_scan_in      (dft_scan_in),
    .dft_scan_out     (dft_scan_out)
  );

  scan_shift_checker #(.CHAINS(16)) u_checker (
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

  // mon_clk at the monitor's pin, over the shift
  logic        shifting;
  int unsigned shift_edges;
  int unsigned monitor_edges;
  int unsigned monitor_unknown;
  int unsigned monitor_wrong;
  int          last_rise;

  initial begin
    shifting = 1'b0;
    shift_edges = 0;
    monitor_edges = 0;
    monitor_unknown = 0;
    monitor_wrong = 0;
    last_rise = -1;
  end

  always @(posedge clk) begin
    if (shifting) begin
      shift_edges++;
    end
  end

  always @(negedge clk) begin
    if (shifting && $isunknown(dut.u_monitor.clk)) begin
      monitor_unknown++;
    end
  end

  always @(posedge dut.u_monitor.clk) begin
    if (shifting && !$isunknown(dut.u_monitor.clk)) begin
      if (last_rise >= 0 && int'(shift_edges) - last_rise != 4) begin
        if (monitor_wrong < 5) begin
          $display("scan shift: mon_clk rose %0d shift cycles after its last rise, at shift %0d",
                   int'(shift_edges) - last_rise, shift_edges);
        end
        monitor_wrong++;
      end
      last_rise = shift_edges;
      monitor_edges++;
    end
  end

  // The divider is cleared by a reset in functional mode, as a tester does before it loads the chains.
  initial begin
    rst_n = 1'b0;
    dft_scan_en = 1'b0;
    start = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    dft_scan_en = 1'b1;
    start = 1'b1;
    shifting = 1'b1;
    wait (done === 1'b1);
    shifting = 1'b0;

    $display("scan shift: mon_clk rose %0d times in %0d shift cycles, %0d periods not of 4 cycles, unknown at %0d falling edges",
             monitor_edges, shift_edges, monitor_wrong, monitor_unknown);
    if (monitor_wrong == 0 && monitor_unknown == 0 && monitor_edges >= shift_edges / 4 - 1) begin
      $display("scan shift: mon_clk is a quarter of the shift clock");
    end else begin
      $display("scan shift: FAIL mon_clk is not a quarter of the shift clock");
    end

    if (passed && monitor_wrong == 0 && monitor_unknown == 0 && monitor_edges >= shift_edges / 4 - 1) begin
      $display("scan shift: lbist_top PASS");
    end else begin
      $error("scan shift: lbist_top FAIL");
    end
    $finish;
  end

endmodule
