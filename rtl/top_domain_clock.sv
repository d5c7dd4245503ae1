module top_domain_clock #(
  parameter int HOLD_CYCLES = 264
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_enable,

  // domain activity
  input  logic start,
  input  logic abort,
  input  logic engine_busy,
  input  logic capture_ack,

  output logic domain_clk
);

  localparam int COUNT_BITS = $clog2(HOLD_CYCLES + 1);

  // engine busy and the synchronized acknowledge, registered beside the gate
  logic busy_q;
  logic ack_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      ack_q  <= 1'b0;
    end else begin
      busy_q <= engine_busy;
      ack_q  <= capture_ack;
    end
  end

  // The gate stays open for HOLD_CYCLES after the domain's last activity, so that the engine's 256-cycle
  // acknowledge wait after a reset or an abort ends before its clock stops.
  logic                  active;
  logic [COUNT_BITS-1:0] hold_q;
  logic                  enable_q;

  assign active = start || abort || busy_q || ack_q;

  always_ff @(posedge clk) begin
    if (!rst_n || active) begin
      hold_q   <= COUNT_BITS'(HOLD_CYCLES);
      enable_q <= 1'b1;
    end else begin
      if (hold_q != '0) begin
        hold_q <= hold_q - 1'b1;
      end
      enable_q <= hold_q != '0;
    end
  end

  // The start opens the gate one edge ahead of the enable register, so that the engine's setting registers hold
  // the entry's settings for one edge before its start register takes ctl_start, as with a free clock.
  logic enable;

  assign enable = enable_q || start;

  clock_gate u_gate (
    .clk        (clk),
    .enable     (enable),
    .test_enable(scan_enable),
    .gated_clk  (domain_clk)
  );

endmodule
