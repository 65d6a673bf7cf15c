// ============================================================================
// clock_gate.sv : integrated clock gate with scan enable
// ============================================================================

module clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  // The gate stays open while reset is asserted, so every gated register
  // sees clock edges in reset and leaves it in its reset state whatever the
  // reset net's power-up value was.
  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (enable || !rst_n),
    .SCE  (scan_en),
    .GCLK (gclk)
  );

endmodule
