`timescale 1ns / 1ps

module engine_tb_station (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [511:0] engine_chan_out,
  input  logic         engine_scan_en,
  input  logic         engine_capture_req,
  output logic [511:0] engine_chan_in,
  output logic         engine_capture_ack,

  output logic [511:0] domain_chan_out,
  output logic         domain_scan_en,
  output logic         domain_capture_req,
  input  logic [511:0] domain_chan_in,
  input  logic         domain_capture_ack
);

  logic ack_first;

  // channel data and synchronizer flops have no reset
  always @(posedge clk) begin
    domain_chan_out <= engine_chan_out;
    engine_chan_in <= domain_chan_in;
    ack_first <= domain_capture_ack;
    engine_capture_ack <= ack_first;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      domain_scan_en <= 1'b0;
      domain_capture_req <= 1'b0;
    end else begin
      domain_scan_en <= engine_scan_en;
      domain_capture_req <= engine_capture_req;
    end
  end

endmodule
