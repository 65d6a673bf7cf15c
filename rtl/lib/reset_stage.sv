// ============================================================================
// reset_stage.sv : local reset release stage with test bypass
// ============================================================================

module reset_stage (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_stage_n
);

  logic released;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      released <= 1'b0;
    end else begin
      released <= 1'b1;
    end
  end

  // Shifted scan data passes through the stage flop, so in test mode the
  // reset comes straight from the input to keep the chains out of reset.
  assign rst_stage_n = test_mode ? rst_n : released;

endmodule
