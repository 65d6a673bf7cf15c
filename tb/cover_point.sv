// ============================================================================
// cover_point.sv : count of one internal situation
// ============================================================================

`timescale 1ns/1ps

module cover_point #(
  parameter string NAME     = "",
  parameter bit    AT_RESET = 0
) (
  input logic clk,
  input logic rst_n,
  input logic hit
);

  import dcache_tb_pkg::*;

  initial
    cover_counts[NAME] = 0;

  // Cycles out of reset, or else the assertions of the reset, in which the
  // situation holds. The reset sees the values from before it cleared them.
  always @(posedge clk)
    if (!AT_RESET && rst_n === 1'b1 && hit === 1'b1)
      cover_counts[NAME]++;

  always @(negedge rst_n)
    if (AT_RESET && hit === 1'b1)
      cover_counts[NAME]++;

endmodule
