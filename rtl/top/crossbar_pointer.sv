// ============================================================================
// crossbar_pointer.sv : next round-robin priority mask
// ============================================================================

module crossbar_pointer #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] grant,
  output logic [WIDTH-1:0] next_mask
);

  // Priority starts just above the winner
  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < WIDTH; i++) begin
      next_mask[i] = seen;
      seen         = seen | grant[i];
    end
  end

endmodule
