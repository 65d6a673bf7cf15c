// ============================================================================
// power_tb.sv : activity window and SRAM access counts for power
// ============================================================================

`timescale 1ns/1ps

module power_tb;

  dcache_tb bench ();

  // --------------------------------------------------------------------------
  // Window
  // --------------------------------------------------------------------------

  real   from_ns;
  real   to_ns;
  string vcd_file;
  bit    window = 0;
  int    clock_edges = 0;

  // The dump is switched off at the window end. The bench then runs on to
  // its own end, so that a failing netlist is seen.
  initial begin
    if (!$value$plusargs("power_from_ns=%f", from_ns) ||
        !$value$plusargs("power_to_ns=%f", to_ns) ||
        !$value$plusargs("power_vcd=%s", vcd_file)) begin
      $display("POWER FAIL: +power_from_ns, +power_to_ns and +power_vcd are needed");
      $finish;
    end
    if (to_ns <= from_ns) begin
      $display("POWER FAIL: empty window %0.1f to %0.1f ns", from_ns, to_ns);
      $finish;
    end
    #(from_ns);
    $dumpfile(vcd_file);
    $dumpvars(0, bench.dut);
    window = 1;
    $display("POWER window_from_ns %0.3f", $realtime);
    #(to_ns - from_ns);
    window = 0;
    $dumpoff;
    $dumpflush;
    $display("POWER window_to_ns %0.3f", $realtime);
    $display("POWER clk_core_edges %0d", clock_edges);
  end

  always @(posedge bench.clk_core)
    if (window)
      clock_edges++;

endmodule

// ----------------------------------------------------------------------------
// SRAM access counts
// ----------------------------------------------------------------------------

// Counts the rising edges of one SRAM clock pin in the window, by the state
// of its enable, write and read pins, so that each access takes the energy
// that the SRAM's Liberty gives its clock arc under that condition.
module power_sram_clock (
  input logic clk,
  input logic men,
  input logic wen,
  input logic ren
);

  parameter string PIN = "A_CLK";

  longint edges [8];
  longint unknown = 0;

  initial
    foreach (edges[state])
      edges[state] = 0;

  always @(posedge clk)
    if (power_tb.window) begin
      if ($isunknown({men, wen, ren}))
        unknown++;
      else
        edges[{men, wen, ren}]++;
    end

  // The bench ends the run with $finish, so the counts are printed from a
  // final block.
  final
    $display("POWER SRAM %m %s %0d %0d %0d %0d %0d %0d %0d %0d unknown %0d", PIN,
             edges[0], edges[1], edges[2], edges[3], edges[4], edges[5], edges[6], edges[7], unknown);

endmodule

bind RM_IHPSG13_1P_512x64_c2_bm_bist power_sram_clock #(.PIN("A_CLK"))
  u_power_a (.clk(A_CLK), .men(A_MEN), .wen(A_WEN), .ren(A_REN));
bind RM_IHPSG13_1P_512x64_c2_bm_bist power_sram_clock #(.PIN("A_BIST_CLK"))
  u_power_a_bist (.clk(A_BIST_CLK), .men(A_BIST_MEN), .wen(A_BIST_WEN), .ren(A_BIST_REN));

bind RM_IHPSG13_2P_256x32_c2_bm_bist power_sram_clock #(.PIN("A_CLK"))
  u_power_a (.clk(A_CLK), .men(A_MEN), .wen(A_WEN), .ren(A_REN));
bind RM_IHPSG13_2P_256x32_c2_bm_bist power_sram_clock #(.PIN("A_BIST_CLK"))
  u_power_a_bist (.clk(A_BIST_CLK), .men(A_BIST_MEN), .wen(A_BIST_WEN), .ren(A_BIST_REN));
bind RM_IHPSG13_2P_256x32_c2_bm_bist power_sram_clock #(.PIN("B_CLK"))
  u_power_b (.clk(B_CLK), .men(B_MEN), .wen(B_WEN), .ren(B_REN));
bind RM_IHPSG13_2P_256x32_c2_bm_bist power_sram_clock #(.PIN("B_BIST_CLK"))
  u_power_b_bist (.clk(B_BIST_CLK), .men(B_BIST_MEN), .wen(B_BIST_WEN), .ren(B_BIST_REN));
