module top_record_loader
  import top_pkg::*;
#(
  parameter int DOMAIN = 0
) (
  input  logic        clk,
  input  logic        rst_n,

  // entry start from the scheduler
  input  logic        start,
  input  logic [5:0]  first_record,

  // engine load bus
  input  logic        load_request,
  output logic        load_valid,
  output logic [4:0]  load_index,
  output logic [63:0] load_data,

  // host bus from the decoder, and read data back to it
  input  logic        bus_valid,
  input  logic [3:0]  bus_command,
  input  logic [3:0]  bus_target,
  input  logic [8:0]  bus_address,
  output logic        return_valid,
  output logic [31:0] return_data,

  // the domain's record SRAMs: first is 2d, second is 2d+1
  output logic [1:0]  ram_enable,
  output logic        ram_write,
  output logic        ram_read,
  output logic [8:0]  ram_address,
  input  logic [63:0] first_captured,
  input  logic [63:0] second_captured
);

  // scheduler and host bus, registered in the loader's channel
  logic        start_q;
  logic [5:0]  first_record_q;
  logic        host_valid_q;
  logic [3:0]  host_command_q;
  logic [3:0]  host_target_q;
  logic [8:0]  host_address_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q      <= 1'b0;
      host_valid_q <= 1'b0;
    end else begin
      start_q      <= start;
      host_valid_q <= bus_valid;
    end
  end

  always_ff @(posedge clk) begin
    first_record_q <= first_record;
    host_command_q <= bus_command;
    host_target_q  <= bus_target;
    host_address_q <= bus_address;
  end

  // record r lies in SRAM 2d + r / 24 from entry 20 * (r mod 24) on
  logic [5:0] record_offset;
  logic [4:0] record_in_ram;
  logic [8:0] record_base;

  assign record_offset = first_record_q >= 6'(RECORDS_PER_SRAM) ? first_record_q - 6'(RECORDS_PER_SRAM) : first_record_q;
  assign record_in_ram = record_offset[4:0];
  assign record_base   = {record_in_ram, 4'd0} + {2'd0, record_in_ram, 2'd0};

  // next word: records follow each other in an SRAM, and the last word of the first SRAM is entry 479
  logic       second_q;
  logic [8:0] address_q;
  logic [4:0] word_q;

  always_ff @(posedge clk) begin
    if (start_q) begin
      second_q  <= first_record_q >= 6'(RECORDS_PER_SRAM);
      address_q <= record_base;
      word_q    <= 5'd0;
    end else if (load_request) begin
      if (word_q == 5'(RECORD_WORDS - 1)) begin
        word_q <= 5'd0;
      end else begin
        word_q <= word_q + 5'd1;
      end
      if (!second_q && address_q == 9'(RECORDS_PER_SRAM * RECORD_WORDS - 1)) begin
        second_q  <= 1'b1;
        address_q <= 9'd0;
      end else begin
        address_q <= address_q + 9'd1;
      end
    end
  end

  // host accesses, only while no run is active
  logic host_access;
  logic host_write;
  logic host_read;
  logic host_second;

  assign host_access = host_valid_q
                    && (host_command_q == OP_WRITE_MEM || host_command_q == OP_READ_MEM)
                    && host_target_q[3:1] == 3'(DOMAIN);
  assign host_write  = host_access && host_command_q == OP_WRITE_MEM;
  assign host_read   = host_access && host_command_q == OP_READ_MEM;
  assign host_second = host_target_q[0];

  // address and control registers, shared by both SRAMs but for the enables
  logic [1:0]  ram_enable_q;
  logic        ram_write_q;
  logic [8:0]  ram_address_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_enable_q <= 2'd0;
      ram_write_q  <= 1'b0;
    end else begin
      ram_enable_q[0] <= (load_request && !second_q) || (host_access && !host_second);
      ram_enable_q[1] <= (load_request && second_q) || (host_access && host_second);
      ram_write_q     <= host_write;
    end
  end

  always_ff @(posedge clk) begin
    ram_address_q <= host_access ? host_address_q : address_q;
  end

  // what each read was for, until its data lies in the capture register
  logic [2:0]      load_tag_q;
  logic [2:0]      load_second_q;
  logic [2:0][4:0] load_word_q;
  logic [2:0]      host_tag_q;
  logic [2:0]      host_second_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_tag_q <= 3'd0;
      host_tag_q <= 3'd0;
    end else begin
      load_tag_q <= {load_tag_q[1:0], load_request};
      host_tag_q <= {host_tag_q[1:0], host_read};
    end
  end

  always_ff @(posedge clk) begin
    load_second_q <= {load_second_q[1:0], second_q};
    load_word_q   <= {load_word_q[1:0], word_q};
    host_second_q <= {host_second_q[1:0], host_second};
  end

  // load bus register in the channel, the engine's input register follows
  logic        load_valid_q;
  logic [4:0]  load_index_q;
  logic [63:0] load_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid_q <= 1'b0;
    end else begin
      load_valid_q <= load_tag_q[2];
    end
  end

  always_ff @(posedge clk) begin
    load_index_q <= load_word_q[2];
    load_data_q  <= load_second_q[2] ? second_captured : first_captured;
  end

  // host read data, low half then high half; the capture register holds it for both
  logic        high_pending_q;
  logic        high_second_q;
  logic        return_valid_q;
  logic [31:0] return_data_q;
  logic [63:0] host_word;

  assign host_word = (high_pending_q ? high_second_q : host_second_q[2]) ? second_captured : first_captured;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      high_pending_q <= 1'b0;
      return_valid_q <= 1'b0;
    end else begin
      high_pending_q <= host_tag_q[2];
      return_valid_q <= host_tag_q[2] || high_pending_q;
    end
  end

  always_ff @(posedge clk) begin
    high_second_q <= host_second_q[2];
    return_data_q <= high_pending_q ? host_word[63:32] : host_word[31:0];
  end

  assign load_valid     = load_valid_q;
  assign load_index     = load_index_q;
  assign load_data      = load_data_q;
  assign return_valid   = return_valid_q;
  assign return_data    = return_data_q;
  assign ram_enable     = ram_enable_q;
  assign ram_write      = ram_write_q;
  assign ram_read       = !ram_write_q;
  assign ram_address    = ram_address_q;

endmodule
