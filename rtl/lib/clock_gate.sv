// ============================================================================
// clock_gate.sv : integrated clock gate with scan enable
// ============================================================================

module clock_gate #(
  parameter bit OPEN_IN_RESET = 1'b1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  logic gate;

  // By default the gate stays open while reset is asserted, so every gated
  // register sees clock edges in reset and leaves it in its reset state
  // whatever the reset net's power-up value was. Registers without reset
  // that another clock domain reads are kept shut in reset instead, because
  // their domain's reset must not change them under the other side's
  // handshake.
  if (OPEN_IN_RESET) begin : g_open
    assign gate = enable || !rst_n;
  end else begin : g_shut
    assign gate = enable && rst_n;
  end

  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (gate),
    .SCE  (scan_en),
    .GCLK (gclk)
  );

endmodule
