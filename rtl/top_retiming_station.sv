module top_retiming_station (
  input  logic         clk,
  input  logic         rst_n,

  // engine side
  input  logic [511:0] engine_chan_out,
  output logic [511:0] engine_chan_in,
  input  logic         engine_scan_en,
  input  logic         engine_capture_req,
  output logic         engine_capture_ack,

  // domain side
  output logic [511:0] dom_chan_out,
  input  logic [511:0] dom_chan_in,
  output logic         dom_scan_en,
  output logic         dom_capture_req,
  input  logic         dom_capture_ack
);

  // channel data, no reset: it carries meaning only while scan enable is high
  logic [511:0] chan_out_q;
  logic [511:0] chan_in_q;

  always_ff @(posedge clk) begin
    chan_out_q <= engine_chan_out;
    chan_in_q  <= dom_chan_in;
  end

  // domain control
  logic scan_en_q;
  logic capture_req_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_en_q     <= 1'b0;
      capture_req_q <= 1'b0;
    end else begin
      scan_en_q     <= engine_scan_en;
      capture_req_q <= engine_capture_req;
    end
  end

  // capture acknowledge
  sync_2ff u_ack_sync (
    .clk   (clk),
    .data  (dom_capture_ack),
    .synced(engine_capture_ack)
  );

  assign dom_chan_out    = chan_out_q;
  assign engine_chan_in  = chan_in_q;
  assign dom_scan_en     = scan_en_q;
  assign dom_capture_req = capture_req_q;

endmodule
