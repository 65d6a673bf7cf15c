// ============================================================================
// sram_port_probe.sv : single-port SRAM never written and read together
// ============================================================================

`timescale 1ns/1ps

module sram_port_probe (
  input logic clk,
  input logic men,
  input logic wen,
  input logic ren,
  input logic bist_en,
  input logic bist_men,
  input logic bist_wen,
  input logic bist_ren
);

  import dcache_tb_pkg::*;

  int faults = 0;

  // The SRAM takes either port by BIST_EN, and a cycle of either is a read
  // or a write, never both.
  always @(posedge clk) begin
    if (bist_en === 1'b1 ? (bist_men && bist_wen && bist_ren) : (men && wen && ren)) begin
      faults++;
      if (faults == 1)
        fail($sformatf("%m: write and read enabled in one cycle (BIST_EN %b)", bist_en));
    end
  end

endmodule
