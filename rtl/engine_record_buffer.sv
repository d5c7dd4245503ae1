module engine_record_buffer #(
  parameter  int BUFFER_DEPTH = 2,
  localparam int SLOT_BITS    = (BUFFER_DEPTH > 1) ? $clog2(BUFFER_DEPTH) : 1
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                dft_scan_en,

  // entry control
  input  logic                                clear,
  input  logic                                run,
  input  logic [5:0]                          intervals,

  // registered load bus
  output logic                                load_request,
  input  logic                                word_valid,
  input  logic [4:0]                          word_index,
  input  logic [63:0]                         word_data,

  // field release by the consumers, one bit for each slot
  input  logic [BUFFER_DEPTH-1:0]             release_seed,
  input  logic [BUFFER_DEPTH-1:0]             release_mask,

  output logic [BUFFER_DEPTH-1:0]             seed_ready,
  output logic [BUFFER_DEPTH-1:0]             mask_ready,
  output logic [BUFFER_DEPTH-1:0][19:0][63:0] fields
);

  localparam logic [SLOT_BITS-1:0] LAST_SLOT = SLOT_BITS'(BUFFER_DEPTH - 1);

  // request pointer, in record order
  logic [4:0]           request_word;
  logic [5:0]           request_record;
  logic [SLOT_BITS-1:0] request_slot;
  logic                 request_done;
  logic                 request_allowed;
  logic                 request_next;
  logic                 load_request_q;

  logic [BUFFER_DEPTH-1:0] seed_free;
  logic [BUFFER_DEPTH-1:0] mask_free;

  logic request_seed_free;
  logic request_mask_free;

  always_comb begin
    request_seed_free = seed_free[0];
    request_mask_free = mask_free[0];
    for (int slot = 1; slot < BUFFER_DEPTH; slot++) begin
      if (request_slot == SLOT_BITS'(slot)) begin
        request_seed_free = seed_free[slot];
        request_mask_free = mask_free[slot];
      end
    end
  end

  // a word is asked for only when its group of fields in the slot is free
  always_comb begin
    if (request_word == 5'd0) begin
      request_allowed = request_seed_free;
    end else if (request_word == 5'd4) begin
      request_allowed = request_mask_free;
    end else begin
      request_allowed = 1'b1;
    end
  end

  // a clear overrides every use of request_next below
  assign request_next = run && !request_done && request_allowed;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      request_word   <= '0;
      request_record <= '0;
      request_slot   <= '0;
      request_done   <= 1'b0;
      load_request_q <= 1'b0;
    end else begin
      load_request_q <= request_next;
      if (request_next) begin
        if (request_word == 5'd19) begin
          request_word   <= '0;
          request_record <= request_record + 1'b1;
          request_done   <= request_record + 1'b1 == intervals;
          if (request_slot == LAST_SLOT) begin
            request_slot <= '0;
          end else begin
            request_slot <= request_slot + 1'b1;
          end
        end else begin
          request_word <= request_word + 1'b1;
        end
      end
    end
  end

  assign load_request = load_request_q;

  // outstanding requests; a word with none outstanding is ignored
  logic [2:0] outstanding;
  logic       accept;

  assign accept = word_valid && outstanding != 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      outstanding <= '0;
    end else if (load_request_q && !accept) begin
      outstanding <= outstanding + 1'b1;
    end else if (!load_request_q && accept) begin
      outstanding <= outstanding - 1'b1;
    end
  end

  // write pointer, advanced by the last word of a record
  logic [SLOT_BITS-1:0] write_slot;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      write_slot <= '0;
    end else if (accept && word_index == 5'd19) begin
      if (write_slot == LAST_SLOT) begin
        write_slot <= '0;
      end else begin
        write_slot <= write_slot + 1'b1;
      end
    end
  end

  // slots
  for (genvar slot = 0; slot < BUFFER_DEPTH; slot++) begin : g_slot
    logic slot_write;

    assign slot_write = accept && write_slot == SLOT_BITS'(slot);

    // group state
    always_ff @(posedge clk) begin
      if (!rst_n || clear) begin
        seed_free[slot]  <= 1'b1;
        mask_free[slot]  <= 1'b1;
        seed_ready[slot] <= 1'b0;
        mask_ready[slot] <= 1'b0;
      end else begin
        if (release_seed[slot]) begin
          seed_free[slot] <= 1'b1;
        end else if (request_next && request_word == 5'd0 && request_slot == SLOT_BITS'(slot)) begin
          seed_free[slot] <= 1'b0;
        end
        if (release_mask[slot]) begin
          mask_free[slot] <= 1'b1;
        end else if (request_next && request_word == 5'd4 && request_slot == SLOT_BITS'(slot)) begin
          mask_free[slot] <= 1'b0;
        end
        if (release_seed[slot]) begin
          seed_ready[slot] <= 1'b0;
        end else if (slot_write && word_index == 5'd3) begin
          seed_ready[slot] <= 1'b1;
        end
        if (release_mask[slot]) begin
          mask_ready[slot] <= 1'b0;
        end else if (slot_write && word_index == 5'd19) begin
          mask_ready[slot] <= 1'b1;
        end
      end
    end

    // one clock gate for each 64-bit field, so the fields need no load multiplexer
    for (genvar word = 0; word < 20; word++) begin : g_word
      logic        field_clk;
      logic [63:0] field_q;

      clock_gate u_gate (
        .clk        (clk),
        .enable     (slot_write && word_index == 5'(word)),
        .test_enable(dft_scan_en),
        .gated_clk  (field_clk)
      );

      always_ff @(posedge field_clk) begin
        field_q <= word_data;
      end

      assign fields[slot][word] = field_q;
    end
  end

endmodule
