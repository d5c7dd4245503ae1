module lbist_engine #(
  parameter int BUFFER_DEPTH = 2
) (
  input  logic         clk,
  input  logic         rst_n,

  // channels
  output logic [511:0] chan_out,
  input  logic [511:0] chan_in,

  // domain control
  output logic         dom_scan_en,
  output logic         dom_capture_req,
  input  logic         dom_capture_ack,

  // record load
  output logic         load_request,
  input  logic         load_valid,
  input  logic [4:0]   load_index,
  input  logic [63:0]  load_data,

  // control
  input  logic         ctl_start,
  input  logic [11:0]  ctl_chain_length,
  input  logic [15:0]  ctl_patterns,
  input  logic [5:0]   ctl_intervals,
  input  logic         ctl_halt,
  input  logic         ctl_abort,
  output logic         ctl_busy,

  // results
  output logic         res_valid,
  output logic [5:0]   res_interval,
  output logic [7:0]   res_fail,
  output logic         res_done,

  // scan test
  input  logic         dft_scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]   dft_scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]   dft_scan_out
);

  localparam int SLOT_BITS = (BUFFER_DEPTH > 1) ? $clog2(BUFFER_DEPTH) : 1;

  // port registers
  logic        rst_n_q;
  logic        capture_ack_q;
  logic        load_valid_q;
  logic [4:0]  load_index_q;
  logic [63:0] load_data_q;
  logic        start_q;
  logic [11:0] chain_length_q;
  logic [15:0] patterns_q;
  logic [5:0]  intervals_q;
  logic        halt_q;
  logic        abort_q;

  always_ff @(posedge clk) begin
    rst_n_q        <= rst_n;
    capture_ack_q  <= dom_capture_ack;
    load_index_q   <= load_index;
    load_data_q    <= load_data;
    chain_length_q <= ctl_chain_length;
    patterns_q     <= ctl_patterns;
    intervals_q    <= ctl_intervals;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      load_valid_q <= 1'b0;
      start_q      <= 1'b0;
      halt_q       <= 1'b0;
      abort_q      <= 1'b0;
    end else begin
      load_valid_q <= load_valid;
      start_q      <= ctl_start;
      halt_q       <= ctl_halt;
      abort_q      <= ctl_abort;
    end
  end

  // control
  logic                    buffer_clear;
  logic                    buffer_run;
  logic [5:0]              buffer_intervals;
  logic [BUFFER_DEPTH-1:0] seed_ready;
  logic [BUFFER_DEPTH-1:0] mask_ready;
  logic [BUFFER_DEPTH-1:0] release_seed;
  logic [BUFFER_DEPTH-1:0] release_mask;
  logic                    shift_next;
  logic                    load_next;
  logic [SLOT_BITS-1:0]    seed_slot;
  logic                    window_compact;
  logic                    window_first;
  logic                    window_last;
  logic [SLOT_BITS-1:0]    window_slot;
  logic [7:0]              bank_fail;

  engine_control #(
    .BUFFER_DEPTH(BUFFER_DEPTH)
  ) u_control (
    .clk             (clk),
    .rst_n           (rst_n_q),
    .start           (start_q),
    .halt            (halt_q),
    .abort           (abort_q),
    .chain_length    (chain_length_q),
    .patterns        (patterns_q),
    .intervals       (intervals_q),
    .busy            (ctl_busy),
    .scan_en         (dom_scan_en),
    .capture_req     (dom_capture_req),
    .capture_ack     (capture_ack_q),
    .buffer_clear    (buffer_clear),
    .buffer_run      (buffer_run),
    .buffer_intervals(buffer_intervals),
    .seed_ready      (seed_ready),
    .mask_ready      (mask_ready),
    .release_seed    (release_seed),
    .release_mask    (release_mask),
    .shift_next      (shift_next),
    .load_next       (load_next),
    .seed_slot       (seed_slot),
    .window_compact  (window_compact),
    .window_first    (window_first),
    .window_last     (window_last),
    .window_slot     (window_slot),
    .bank_fail       (bank_fail),
    .res_valid       (res_valid),
    .res_interval    (res_interval),
    .res_fail        (res_fail),
    .res_done        (res_done)
  );

  // record buffer
  logic [BUFFER_DEPTH-1:0][19:0][63:0] fields;

  engine_record_buffer #(
    .BUFFER_DEPTH(BUFFER_DEPTH)
  ) u_buffer (
    .clk         (clk),
    .rst_n       (rst_n_q),
    .dft_scan_en (dft_scan_en),
    .clear       (buffer_clear),
    .run         (buffer_run),
    .intervals   (buffer_intervals),
    .load_request(load_request),
    .word_valid  (load_valid_q),
    .word_index  (load_index_q),
    .word_data   (load_data_q),
    .release_seed(release_seed),
    .release_mask(release_mask),
    .seed_ready  (seed_ready),
    .mask_ready  (mask_ready),
    .fields      (fields)
  );

  // record fields by bank, where banks 2w and 2w+1 share seed word w
  logic [BUFFER_DEPTH-1:0][31:0] bank_seed [8];
  logic [BUFFER_DEPTH-1:0][63:0] bank_mask [8];
  logic [BUFFER_DEPTH-1:0][63:0] bank_signature [8];

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank_fields
    for (genvar slot = 0; slot < BUFFER_DEPTH; slot++) begin : g_slot
      assign bank_seed[bank][slot]      = fields[slot][bank / 2][32 * (bank % 2) +: 32];
      assign bank_mask[bank][slot]      = fields[slot][4 + bank];
      assign bank_signature[bank][slot] = fields[slot][12 + bank];
    end
  end

  // banks, bank 0 at the west end
  engine_bank #(
    .BUFFER_DEPTH(BUFFER_DEPTH)
  ) u_bank0 (
    .clk           (clk),
    .dft_scan_en   (dft_scan_en),
    .shift_next    (shift_next),
    .load_next     (load_next),
    .seed_slot     (seed_slot),
    .window_compact(window_compact),
    .window_first  (window_first),
    .window_last   (window_last),
    .window_slot   (window_slot),
    .seed          (bank_seed[0]),
    .mask          (bank_mask[0]),
    .signature     (bank_signature[0]),
    .chan_out      (chan_out[63:0]),
    .chan_in       (chan_in[63:0]),
    .fail          (bank_fail[0])
  );

  engine_bank #(
    .BUFFER_DEPTH(BUFFER_DEPTH)
  ) u_bank1 (
    .clk           (clk),
    .dft_scan_en   (dft_scan_en),
    .shift_next    (shift_next),
    .load_next     (load_next),
    .seed_slot     (seed_slot),
    .window_compact(window_compact),
    .window_first  (window_first),
    .window_last   (window_last),
    .window_slot   (window_slot),
    .seed          (bank_seed[1]),
    .mask          (bank_mask[1]),
    .signature     (bank_signature[1]),
    .chan_out      (chan_out[127:64]),
    .chan_in       (chan_in[127:64]),
    .fail          (bank_fail[1])
  );

  engine_bank #(
    .BUFFER_DEPTH(BUFFER_DEPTH)
  ) u_bank2 (
    .clk           (clk),
    .dft_scan_en   (dft_scan_en),
    .shift_next    (shift_next),
    .load_next     (load_next),
    .seed_slot     (seed_slot),
    .window_compact(window_compact),
    .window_first  (window_first),
    .window_last   (window_last),
    .window_slot   (window_slot),
    .seed          (bank_seed[2]),
    .mask          (bank_mask[2]),
    .signature     (bank_signature[2]),
    .chan_out      (chan_out[191:128]),
    .chan_in       (chan_in[191:128]),
    .fail          (bank_fail[2])
  );

  engine_bank #(
    .BUFFER_DEPTH(BUFFER_DEPTH)
  ) u_bank3 (
    .clk           (clk),
    .dft_scan_en   (dft_scan_en),
    .shift_next    (shift_next),
    .load_next     (load_next),
    .seed_slot     (seed_slot),
    .window_compact(window_compact),
    .window_first  (window_first),
    .window_last   (window_last),
    .window_slot   (window_slot),
    .seed          (bank_seed[3]),
    .mask          (bank_mask[3]),
    .signature     (bank_signature[3]),
    .chan_out      (chan_out[255:192]),
    .chan_in       (chan_in[255:192]),
    .fail          (bank_fail[3])
  );

  engine_bank #(
    .BUFFER_DEPTH(BUFFER_DEPTH)
  ) u_bank4 (
    .clk           (clk),
    .dft_scan_en   (dft_scan_en),
    .shift_next    (shift_next),
    .load_next     (load_next),
    .seed_slot     (seed_slot),
    .window_compact(window_compact),
    .window_first  (window_first),
    .window_last   (window_last),
    .window_slot   (window_slot),
    .seed          (bank_seed[4]),
    .mask          (bank_mask[4]),
    .signature     (bank_signature[4]),
    .chan_out      (chan_out[319:256]),
    .chan_in       (chan_in[319:256]),
    .fail          (bank_fail[4])
  );

  engine_bank #(
    .BUFFER_DEPTH(BUFFER_DEPTH)
  ) u_bank5 (
    .clk           (clk),
    .dft_scan_en   (dft_scan_en),
    .shift_next    (shift_next),
    .load_next     (load_next),
    .seed_slot     (seed_slot),
    .window_compact(window_compact),
    .window_first  (window_first),
    .window_last   (window_last),
    .window_slot   (window_slot),
    .seed          (bank_seed[5]),
    .mask          (bank_mask[5]),
    .signature     (bank_signature[5]),
    .chan_out      (chan_out[383:320]),
    .chan_in       (chan_in[383:320]),
    .fail          (bank_fail[5])
  );

  engine_bank #(
    .BUFFER_DEPTH(BUFFER_DEPTH)
  ) u_bank6 (
    .clk           (clk),
    .dft_scan_en   (dft_scan_en),
    .shift_next    (shift_next),
    .load_next     (load_next),
    .seed_slot     (seed_slot),
    .window_compact(window_compact),
    .window_first  (window_first),
    .window_last   (window_last),
    .window_slot   (window_slot),
    .seed          (bank_seed[6]),
    .mask          (bank_mask[6]),
    .signature     (bank_signature[6]),
    .chan_out      (chan_out[447:384]),
    .chan_in       (chan_in[447:384]),
    .fail          (bank_fail[6])
  );

  engine_bank #(
    .BUFFER_DEPTH(BUFFER_DEPTH)
  ) u_bank7 (
    .clk           (clk),
    .dft_scan_en   (dft_scan_en),
    .shift_next    (shift_next),
    .load_next     (load_next),
    .seed_slot     (seed_slot),
    .window_compact(window_compact),
    .window_first  (window_first),
    .window_last   (window_last),
    .window_slot   (window_slot),
    .seed          (bank_seed[7]),
    .mask          (bank_mask[7]),
    .signature     (bank_signature[7]),
    .chan_out      (chan_out[511:448]),
    .chan_in       (chan_in[511:448]),
    .fail          (bank_fail[7])
  );

  // the chains are stitched after placement
  assign dft_scan_out = '0;

endmodule
