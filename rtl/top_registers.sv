module top_registers
  import top_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // access from the host bridge, already checked by the decoder
  input  logic             write,
  input  logic [7:0]       address,
  input  logic [15:0]      write_data,
  output logic [31:0]      read_data,

  // status
  input  logic             run_start,
  input  logic             run_active,
  input  logic             run_ended,
  input  logic             run_stopped,
  input  logic             alarm,
  input  logic [3:0]       engine_busy,
  input  logic [3:0]       timeout_aborted,
  input  logic [7:0]       entries_finished,
  input  logic [8:0]       result_count,
  input  logic             run_failed,
  input  logic [15:0]      monitor_status,

  // settings
  output logic [5:0]       budget,
  output logic [7:0]       schedule_count,
  output logic [15:0]      ack_timeout,
  output logic             monitor_enable,
  output logic [1:0]       monitor_select,
  output logic [3:0][11:0] chain_length
);

  logic [5:0]       budget_q;
  logic [7:0]       schedule_count_q;
  logic [15:0]      ack_timeout_q;
  logic             monitor_enable_q;
  logic [1:0]       monitor_select_q;
  logic [3:0][11:0] chain_length_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      budget_q         <= 6'd60;
      schedule_count_q <= 8'd0;
      ack_timeout_q    <= 16'd1024;
      monitor_enable_q <= 1'b0;
      monitor_select_q <= 2'd0;
      chain_length_q   <= '0;
    end else if (write) begin
      case (address)
        REG_BUDGET: begin
          budget_q <= write_data[5:0];
        end
        REG_SCHEDULE_COUNT: begin
          schedule_count_q <= write_data[7:0];
        end
        REG_ACK_TIMEOUT: begin
          ack_timeout_q <= write_data[15:0];
        end
        REG_MONITOR_CONTROL: begin
          monitor_enable_q <= write_data[0];
          monitor_select_q <= write_data[2:1];
        end
        REG_CHAIN_LENGTH0: begin
          chain_length_q[0] <= write_data[11:0];
        end
        REG_CHAIN_LENGTH1: begin
          chain_length_q[1] <= write_data[11:0];
        end
        REG_CHAIN_LENGTH2: begin
          chain_length_q[2] <= write_data[11:0];
        end
        REG_CHAIN_LENGTH3: begin
          chain_length_q[3] <= write_data[11:0];
        end
        default: begin
        end
      endcase
    end
  end

  // MONITOR_STATUS from the monitor interface at the south edge
  logic [15:0] monitor_status_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      monitor_status_q <= 16'd0;
    end else begin
      monitor_status_q <= monitor_status;
    end
  end

  // alarm seen while a run is active, since the run started
  logic alarm_seen_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alarm_seen_q <= 1'b0;
    end else if (run_start) begin
      alarm_seen_q <= 1'b0;
    end else if (alarm && run_active) begin
      alarm_seen_q <= 1'b1;
    end
  end

  // revision bits from tie cells
  logic [7:0] revision;

  revision_ties #(
    .VALUE(ID_REVISION)
  ) u_revision (
    .revision(revision)
  );

  // read
  logic [31:0] status_word;
  assign status_word = {8'd0, entries_finished, 2'd0, alarm_seen_q, run_failed, timeout_aborted, engine_busy, alarm, run_stopped, run_ended, run_active};

  always_comb begin
    case (address)
      REG_ID: begin
        read_data = {ID_BLOCK, ID_RELEASE, revision};
      end
      REG_STATUS: begin
        read_data = status_word;
      end
      REG_BUDGET: begin
        read_data = {26'd0, budget_q};
      end
      REG_SCHEDULE_COUNT: begin
        read_data = {24'd0, schedule_count_q};
      end
      REG_ACK_TIMEOUT: begin
        read_data = {16'd0, ack_timeout_q};
      end
      REG_RESULT_COUNT: begin
        read_data = {23'd0, result_count};
      end
      REG_MONITOR_CONTROL: begin
        read_data = {29'd0, monitor_select_q, monitor_enable_q};
      end
      REG_MONITOR_STATUS: begin
        read_data = {16'd0, monitor_status_q};
      end
      REG_CHAIN_LENGTH0: begin
        read_data = {20'd0, chain_length_q[0]};
      end
      REG_CHAIN_LENGTH1: begin
        read_data = {20'd0, chain_length_q[1]};
      end
      REG_CHAIN_LENGTH2: begin
        read_data = {20'd0, chain_length_q[2]};
      end
      REG_CHAIN_LENGTH3: begin
        read_data = {20'd0, chain_length_q[3]};
      end
      default: begin
        read_data = 32'd0;
      end
    endcase
  end

  assign budget         = budget_q;
  assign schedule_count = schedule_count_q;
  assign ack_timeout    = ack_timeout_q;
  assign monitor_enable = monitor_enable_q;
  assign monitor_select = monitor_select_q;
  assign chain_length   = chain_length_q;

endmodule
