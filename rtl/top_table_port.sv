module top_table_port (
  input  logic        clk,
  input  logic        rst_n,

  // schedule table: the host, the START check and the scheduler never ask at once
  input  logic        host_schedule_write,
  input  logic        host_schedule_read,
  input  logic [7:0]  host_address,
  input  logic [31:0] host_write_data,
  input  logic        check_read,
  input  logic [7:0]  check_address,
  input  logic        scheduler_read,
  input  logic [7:0]  scheduler_address,
  output logic        schedule_read_valid,

  // result log: the logger first, a host read waits
  input  logic        host_result_read,
  input  logic        logger_write,
  input  logic [7:0]  logger_address,
  input  logic [31:0] logger_data,
  output logic        result_read_valid,

  // SRAM pins
  output logic        schedule_enable,
  output logic        schedule_write,
  output logic        schedule_read,
  output logic [7:0]  schedule_address,
  output logic [31:0] schedule_write_data,
  output logic        result_enable,
  output logic        result_write,
  output logic        result_read,
  output logic [7:0]  result_address,
  output logic [31:0] result_write_data
);

  // schedule table
  logic        schedule_access;
  logic [7:0]  schedule_address_next;

  assign schedule_access = host_schedule_write || host_schedule_read || check_read || scheduler_read;

  always_comb begin
    if (check_read) begin
      schedule_address_next = check_address;
    end else if (scheduler_read) begin
      schedule_address_next = scheduler_address;
    end else begin
      schedule_address_next = host_address;
    end
  end

  logic        schedule_enable_q;
  logic        schedule_write_q;
  logic [7:0]  schedule_address_q;
  logic [31:0] schedule_write_data_q;
  logic [2:0]  schedule_tag_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      schedule_enable_q <= 1'b0;
      schedule_write_q  <= 1'b0;
      schedule_tag_q    <= 3'd0;
    end else begin
      schedule_enable_q <= schedule_access;
      schedule_write_q  <= host_schedule_write;
      schedule_tag_q    <= {schedule_tag_q[1:0], schedule_access && !host_schedule_write};
    end
  end

  always_ff @(posedge clk) begin
    schedule_address_q    <= schedule_address_next;
    schedule_write_data_q <= host_write_data;
  end

  // result log
  logic       result_pending_q;
  logic [7:0] result_pending_address_q;
  logic       host_result_granted;

  assign host_result_granted = result_pending_q && !logger_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_pending_q <= 1'b0;
    end else if (host_result_read) begin
      result_pending_q <= 1'b1;
    end else if (host_result_granted) begin
      result_pending_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (host_result_read) begin
      result_pending_address_q <= host_address;
    end
  end

  logic        result_enable_q;
  logic        result_write_q;
  logic [7:0]  result_address_q;
  logic [31:0] result_write_data_q;
  logic [2:0]  result_tag_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_enable_q <= 1'b0;
      result_write_q  <= 1'b0;
      result_tag_q    <= 3'd0;
    end else begin
      result_enable_q <= logger_write || host_result_granted;
      result_write_q  <= logger_write;
      result_tag_q    <= {result_tag_q[1:0], host_result_granted};
    end
  end

  always_ff @(posedge clk) begin
    result_address_q    <= logger_write ? logger_address : result_pending_address_q;
    result_write_data_q <= logger_data;
  end

  // read data lies in the capture register three edges after the request
  assign schedule_read_valid = schedule_tag_q[2];
  assign result_read_valid   = result_tag_q[2];

  assign schedule_enable     = schedule_enable_q;
  assign schedule_write      = schedule_write_q;
  assign schedule_read       = !schedule_write_q;
  assign schedule_address    = schedule_address_q;
  assign schedule_write_data = schedule_write_data_q;
  assign result_enable       = result_enable_q;
  assign result_write        = result_write_q;
  assign result_read         = !result_write_q;
  assign result_address      = result_address_q;
  assign result_write_data   = result_write_data_q;

endmodule
