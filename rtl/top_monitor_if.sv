module top_monitor_if (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,

  // monitor
  output logic        mon_clk,
  output logic        monitor_start,
  output logic [1:0]  monitor_select,
  input  logic [11:0] monitor_code,
  input  logic        monitor_valid,
  input  logic        monitor_alarm,

  // MONITOR_CONTROL in, MONITOR_STATUS out
  input  logic        control_enable,
  input  logic [1:0]  control_select,
  output logic [15:0] status,

  output logic        alarm
);

  // give up on a conversion after this many mon_clk cycles, above the longest of 32
  localparam logic [5:0] WAIT_LIMIT = 6'd40;

  // divider, kept off the scan chains so that mon_clk divides clk in both modes;
  // its clear comes from a chained reset register, so shift mode ignores it
  logic [1:0] divider_q;
  logic       divider_clear;

  assign divider_clear = !rst_n && !scan_enable;

  always_ff @(posedge clk) begin
    if (divider_clear) begin
      divider_q <= 2'd0;
    end else begin
      divider_q <= divider_q + 2'd1;
    end
  end

  assign mon_clk = divider_q[1];

  // mon_clk rose at the start of this cycle, and start and select change at its end
  logic after_rise;
  assign after_rise = divider_q == 2'b10;

  // code and valid were captured one cycle after the rise
  logic sample;
  assign sample = divider_q == 2'b11;

  // monitor outputs, captured at every edge beside the monitor
  logic [11:0] code_q;
  logic        valid_q;
  logic        alarm_capture_q;

  always_ff @(posedge clk) begin
    code_q          <= monitor_code;
    valid_q         <= monitor_valid;
    alarm_capture_q <= monitor_alarm;
  end

  // MONITOR_CONTROL from the central registers
  logic       enable_q;
  logic [1:0] control_select_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q         <= 1'b0;
      control_select_q <= 2'd0;
    end else begin
      enable_q         <= control_enable;
      control_select_q <= control_select;
    end
  end

  // conversions
  logic [6:0]  holdoff_q;
  logic        waiting_q;
  logic [5:0]  wait_count_q;
  logic        start_q;
  logic [1:0]  select_q;
  logic [11:0] status_code_q;
  logic [1:0]  status_select_q;
  logic        status_read_q;

  // no start for 64 mon_clk cycles after reset, so that a conversion begun before it ends unseen
  logic holdoff_done;
  assign holdoff_done = holdoff_q[6];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holdoff_q       <= 7'd0;
      waiting_q       <= 1'b0;
      wait_count_q    <= 6'd0;
      start_q         <= 1'b0;
      select_q        <= 2'd0;
      status_code_q   <= 12'd0;
      status_select_q <= 2'd0;
      status_read_q   <= 1'b0;
    end else begin
      if (after_rise && !holdoff_done) begin
        holdoff_q <= holdoff_q + 7'd1;
      end

      if (after_rise) begin
        if (start_q) begin
          start_q <= 1'b0;
        end else if (!waiting_q && holdoff_done && enable_q) begin
          start_q      <= 1'b1;
          select_q     <= control_select_q;
          waiting_q    <= 1'b1;
          wait_count_q <= 6'd0;
        end
      end

      if (sample && waiting_q) begin
        if (valid_q) begin
          status_code_q   <= code_q;
          status_select_q <= select_q;
          status_read_q   <= 1'b1;
          waiting_q       <= 1'b0;
        end else if (wait_count_q == WAIT_LIMIT) begin
          waiting_q <= 1'b0;
        end else begin
          wait_count_q <= wait_count_q + 6'd1;
        end
      end
    end
  end

  assign monitor_start  = start_q;
  assign monitor_select = select_q;
  assign status         = {alarm_capture_q, status_read_q, status_select_q, status_code_q};
  assign alarm          = alarm_capture_q;

endmodule
