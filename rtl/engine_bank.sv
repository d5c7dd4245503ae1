module engine_bank #(
  parameter  int BUFFER_DEPTH = 2,
  localparam int SLOT_BITS    = (BUFFER_DEPTH > 1) ? $clog2(BUFFER_DEPTH) : 1
) (
  input  logic                          clk,
  input  logic                          dft_scan_en,

  // generator control
  input  logic                          shift_next,
  input  logic                          load_next,
  input  logic [SLOT_BITS-1:0]          seed_slot,

  // compactor control, two cycles after the shift
  input  logic                          window_compact,
  input  logic                          window_first,
  input  logic                          window_last,
  input  logic [SLOT_BITS-1:0]          window_slot,

  // record fields of every slot
  input  logic [BUFFER_DEPTH-1:0][31:0] seed,
  input  logic [BUFFER_DEPTH-1:0][63:0] mask,
  input  logic [BUFFER_DEPTH-1:0][63:0] signature,

  // channels
  output logic [63:0]                   chan_out,
  input  logic [63:0]                   chan_in,

  output logic                          fail
);

  localparam logic [31:0] PRPG_TAPS = 32'h0020_0003;
  localparam logic [63:0] MISR_TAPS = 64'h0000_0000_0000_001a;

  // local copies of the shift and load decisions
  logic                 shift_q;
  logic                 load_q;
  logic [SLOT_BITS-1:0] seed_slot_q;

  always_ff @(posedge clk) begin
    shift_q     <= shift_next;
    load_q      <= load_next;
    seed_slot_q <= seed_slot;
  end

  // ring generator
  logic [31:0] prpg_q;
  logic [31:0] prpg_step;
  logic [31:0] prpg_next;

  assign prpg_step = {prpg_q[0], prpg_q[31:1]} ^ ({32{prpg_q[0]}} & PRPG_TAPS);

  logic [31:0] seed_selected;

  always_comb begin
    seed_selected = seed[0];
    for (int slot = 1; slot < BUFFER_DEPTH; slot++) begin
      if (seed_slot_q == SLOT_BITS'(slot)) begin
        seed_selected = seed[slot];
      end
    end
  end

  // the state that the coming shift drives is the register's next value
  always_comb begin
    if (load_q) begin
      prpg_next = seed_selected;
    end else if (shift_q) begin
      prpg_next = prpg_step;
    end else begin
      prpg_next = prpg_q;
    end
  end

  always_ff @(posedge clk) begin
    prpg_q <= prpg_next;
  end

  // phase shifter
  logic [63:0] phase;

  for (genvar channel = 0; channel < 64; channel++) begin : g_phase
    localparam int TAP0 = channel % 32;
    localparam int HALF = channel / 32;
    localparam int TAP1 = (TAP0 + 9 + 2 * HALF) % 32;
    localparam int TAP2 = (TAP0 + 20 + 5 * HALF) % 32;
    assign phase[channel] = prpg_next[TAP0] ^ prpg_next[TAP1] ^ prpg_next[TAP2];
  end

  // channel registers
  logic [63:0] chan_out_q;
  logic [63:0] chan_in_q;

  always_ff @(posedge clk) begin
    chan_out_q <= phase;
    chan_in_q  <= chan_in;
  end

  assign chan_out = chan_out_q;

  // compactor control, aligned with chan_in_q
  logic                 compact_q;
  logic                 first_q;
  logic                 last_q;
  logic [SLOT_BITS-1:0] window_slot_q;
  logic                 close_q;

  always_ff @(posedge clk) begin
    compact_q <= window_compact;
    first_q   <= window_first;
    last_q    <= window_last;
    close_q   <= compact_q && last_q;
    if (window_compact) begin
      window_slot_q <= window_slot;
    end
  end

  // mask and golden signature of the window
  logic [63:0] mask_selected;
  logic [63:0] signature_selected;

  always_comb begin
    mask_selected      = mask[0];
    signature_selected = signature[0];
    for (int slot = 1; slot < BUFFER_DEPTH; slot++) begin
      if (window_slot_q == SLOT_BITS'(slot)) begin
        mask_selected      = mask[slot];
        signature_selected = signature[slot];
      end
    end
  end

  // misr
  logic        misr_clk;
  logic [63:0] misr_q;
  logic [63:0] misr_base;
  logic [63:0] misr_input;
  logic [63:0] misr_next;

  clock_gate u_misr_gate (
    .clk        (clk),
    .enable     (compact_q),
    .test_enable(dft_scan_en),
    .gated_clk  (misr_clk)
  );

  assign misr_base  = first_q ? '0 : misr_q;
  assign misr_input = chan_in_q & ~mask_selected;
  assign misr_next  = {misr_base[62:0], misr_base[63]} ^ misr_input ^ ({64{misr_base[63]}} & MISR_TAPS);

  always_ff @(posedge misr_clk) begin
    misr_q <= misr_next;
  end

  // golden compare
  logic fail_q;

  always_ff @(posedge clk) begin
    if (close_q) begin
      fail_q <= |(misr_q ^ signature_selected);
    end
  end

  assign fail = fail_q;

endmodule
