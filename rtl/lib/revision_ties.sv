// ============================================================================
// revision_ties.sv : metal-programmable revision number
// ============================================================================

module revision_ties (
  output logic [3:0] revision
);

  localparam logic [3:0] VALUE = 4'd4;

  logic [3:0] high;
  logic [3:0] low;

  // Each bit has a tie-high and a tie-low cell, and only the wire from one of
  // them to the bit is chosen here. Both cells stay in the base layers, so a
  // later revision changes that wire alone.
  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_bit
    (* keep *)
    sg13g2_tiehi u_high (
      .L_HI (high[bit_index])
    );

    (* keep *)
    sg13g2_tielo u_low (
      .L_LO (low[bit_index])
    );

    assign revision[bit_index] = VALUE[bit_index] ? high[bit_index] : low[bit_index];
  end

endmodule
