module revision_ties #(
  parameter logic [7:0] VALUE = 8'h00
) (
  output logic [7:0] revision
);

  // Each bit has a tie-high and a tie-low cell of its own, so that a metal-only change moves one connection. The
  // cells are kept through synthesis and layout by name.
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
    logic high;
    logic low;

    sg13g2_tiehi u_high (
      .L_HI(high)
    );

    sg13g2_tielo u_low (
      .L_LO(low)
    );

    assign revision[bit_index] = VALUE[bit_index] ? high : low;
  end

endmodule
