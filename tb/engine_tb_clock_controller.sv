`timescale 1ns / 1ps

module engine_tb_clock_controller (
  input  logic clk,
  input  logic request,
  input  logic hold,
  input  logic withdraw_allowed,
  input  logic judging,
  input  int   high_delay_min,
  input  int   high_delay_max,
  input  int   low_delay_min,
  input  int   low_delay_max,
  input  bit   random_phase,
  input  real  period_ns,
  output logic capture,
  output logic ack,
  output int   accepted,
  output int   capture_number,
  output int   handshakes,
  output int   errors
);

  typedef enum int {IDLE, WAIT_HIGH, HIGH, WAIT_LOW} state_t;

  state_t state;
  int     count;
  logic   request_seen;
  bit     withdrawn;
  bit     judged;

  initial begin
    state = IDLE;
    count = 0;
    request_seen = 1'b0;
    withdrawn = 1'b0;
    judged = 1'b0;
    capture = 1'b0;
    ack = 1'b0;
    accepted = 0;
    capture_number = 0;
    handshakes = 0;
    errors = 0;
  end

  function automatic int pick(int low, int high);
    if (high <= low) begin
      return low;
    end
    return low + int'($urandom_range(high - low));
  endfunction

  // the acknowledge changes between clock edges, as an asynchronous input does
  function automatic real phase();
    if (!random_phase) begin
      return 0.5 * period_ns;
    end
    return period_ns * (0.1 + 0.8 * real'($urandom_range(1000)) / 1000.0);
  endfunction

  // The acknowledge rises a = 1 + high delay edges and falls b = 1 + low delay
  // edges after the request's change reaches the domain. The domain takes the
  // capture at the edge after the acknowledge rises, which no shift can reach.
  task automatic raise();
    capture <= 1'b1;
    ack <= #(phase()) 1'b1;
    handshakes <= handshakes + 1;
    state <= HIGH;
  endtask

  task automatic lower();
    ack <= #(phase()) 1'b0;
    state <= IDLE;
  endtask

  always @(posedge clk) begin
    int delay;
    request_seen <= request;
    capture <= 1'b0;

    if (judging && request && !request_seen && state != IDLE) begin
      $display("ERROR %0t: capture request raised again before its acknowledge fell", $realtime);
      errors <= errors + 1;
    end

    case (state)
      IDLE: begin
        if (request) begin
          accepted <= accepted + 1;
          capture_number <= accepted + 1;
          withdrawn <= 1'b0;
          judged <= judging;
          delay = pick(high_delay_min, high_delay_max);
          if (delay == 0) begin
            raise();
          end else begin
            count <= delay - 1;
            state <= WAIT_HIGH;
          end
        end
      end

      // a withdrawn request still gets its capture and a late acknowledge pulse
      WAIT_HIGH: begin
        if (!request) begin
          withdrawn <= 1'b1;
        end
        if (count == 0) begin
          raise();
        end else begin
          count <= count - 1;
        end
      end

      HIGH: begin
        if (!request && !hold) begin
          if (withdrawn && judged && !withdraw_allowed) begin
            $display("ERROR %0t: capture request withdrawn before its acknowledge", $realtime);
            errors <= errors + 1;
          end
          delay = pick(low_delay_min, low_delay_max);
          if (delay == 0) begin
            lower();
          end else begin
            count <= delay - 1;
            state <= WAIT_LOW;
          end
        end
      end

      WAIT_LOW: begin
        if (count != 0) begin
          count <= count - 1;
        end else if (!hold) begin
          lower();
        end
      end

      default: state <= IDLE;
    endcase
  end

endmodule
