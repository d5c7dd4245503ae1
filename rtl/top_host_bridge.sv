module top_host_bridge
  import top_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // host bus from the decoder
  input  logic        bus_valid,
  input  logic [3:0]  bus_command,
  input  logic [3:0]  bus_target,
  input  logic [7:0]  bus_address,
  input  logic [31:0] bus_data,

  // back to the decoder
  output logic        return_valid,
  output logic [31:0] return_data,

  // registers
  output logic        register_write,
  output logic [7:0]  register_address,
  output logic [15:0] register_write_data,
  input  logic [31:0] register_read_data,

  // tables
  output logic        schedule_write,
  output logic        schedule_read,
  output logic        result_read,
  output logic [7:0]  table_address,
  output logic [31:0] table_write_data,
  input  logic        schedule_read_valid,
  input  logic [31:0] schedule_read_data,
  input  logic        result_read_valid,
  input  logic [31:0] result_read_data,

  // START check and STOP
  output logic        check_start,
  input  logic        check_done,
  input  logic [31:0] check_word,
  output logic        stop
);

  // host bus, registered in the central channel
  logic        host_valid_q;
  logic [3:0]  host_command_q;
  logic [3:0]  host_target_q;
  logic [7:0]  host_address_q;
  logic [31:0] host_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_valid_q <= 1'b0;
    end else begin
      host_valid_q <= bus_valid;
    end
  end

  always_ff @(posedge clk) begin
    host_command_q <= bus_command;
    host_target_q  <= bus_target;
    host_address_q <= bus_address[7:0];
    host_data_q    <= bus_data;
  end

  // dispatch
  logic register_read;
  logic memory_write;
  logic memory_read;

  assign register_write      = host_valid_q && host_command_q == OP_WRITE_REG;
  assign register_read       = host_valid_q && host_command_q == OP_READ_REG;
  assign register_address    = host_address_q;
  assign register_write_data = host_data_q[15:0];

  assign memory_write     = host_valid_q && host_command_q == OP_WRITE_MEM;
  assign memory_read      = host_valid_q && host_command_q == OP_READ_MEM;
  assign schedule_write   = memory_write && host_target_q == TARGET_SCHEDULE;
  assign schedule_read    = memory_read && host_target_q == TARGET_SCHEDULE;
  assign result_read      = memory_read && host_target_q == TARGET_RESULT;
  assign table_address    = host_address_q;
  assign table_write_data = host_data_q;

  assign check_start = host_valid_q && host_command_q == OP_START;
  assign stop        = host_valid_q && host_command_q == OP_STOP;

  // the decoder keeps one read in flight, so table read data belongs to it while it waits
  logic wait_schedule_q;
  logic wait_result_q;
  logic schedule_returned;
  logic result_returned;

  assign schedule_returned = wait_schedule_q && schedule_read_valid;
  assign result_returned   = wait_result_q && result_read_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_schedule_q <= 1'b0;
      wait_result_q   <= 1'b0;
    end else begin
      if (schedule_read) begin
        wait_schedule_q <= 1'b1;
      end else if (schedule_read_valid) begin
        wait_schedule_q <= 1'b0;
      end
      if (result_read) begin
        wait_result_q <= 1'b1;
      end else if (result_read_valid) begin
        wait_result_q <= 1'b0;
      end
    end
  end

  // return register
  logic        return_valid_q;
  logic [31:0] return_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid_q <= 1'b0;
    end else begin
      return_valid_q <= register_read || schedule_returned || result_returned || check_done;
    end
  end

  always_ff @(posedge clk) begin
    if (register_read) begin
      return_data_q <= register_read_data;
    end else if (schedule_returned) begin
      return_data_q <= schedule_read_data;
    end else if (result_returned) begin
      return_data_q <= result_read_data;
    end else begin
      return_data_q <= check_word;
    end
  end

  assign return_valid = return_valid_q;
  assign return_data  = return_data_q;

endmodule
