// ============================================================================
// bank_clear_walker.sv : invalidates every set after reset and after BIST
// ============================================================================

module bank_clear_walker (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       bist_en,
  output logic       bist_active,
  output logic       clearing,
  output logic [7:0] clear_set,
  output logic       clear_tables,
  output logic       ready
);

  logic bist_done;
  logic clearing_next;

  // The clear starts a cycle after BIST_EN falls, so every SRAM enable stays
  // low for one cycle after the change
  assign bist_done     = bist_active && !bist_en;
  assign clearing_next = bist_done || (clearing && (clear_set != 8'hFF));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_active <= 1'b0;
      clearing    <= 1'b1;
      clear_set   <= '0;
      ready       <= 1'b0;
    end else begin
      bist_active <= bist_en;
      clearing    <= clearing_next;
      ready       <= !clearing_next && !bist_en;
      if (bist_done) begin
        clear_set <= '0;
      end else if (clearing) begin
        clear_set <= clear_set + 1'b1;
      end
    end
  end

  assign clear_tables = clearing && (clear_set == 8'h00);

endmodule
