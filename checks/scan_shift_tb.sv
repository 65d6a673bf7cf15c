// ============================================================================
// scan_shift_tb.sv : pattern shift through every scan chain of a level
// ============================================================================

`timescale 1ns/1ps

// The bank's two chains by default, the top's twelve with SCAN_TOP defined
module scan_shift_tb;

  localparam real SHIFT_PERIOD = 40.0;
  localparam int  EXTRA_BITS   = 64;

`ifdef SCAN_TOP
  localparam int  CHAINS       = 12;
  localparam int  HCLK_CHAIN   = 11;
  localparam real HCLK_DELAY   = 10.0;

  logic              clk_core = 0;
  logic              hclk     = 0;
  logic              tck      = 0;
  logic              rst_core_n;
  logic              hresetn;
  logic              trst_n;
`else
  localparam int  CHAINS       = 2;

  logic              clk_core = 0;
  logic              rst_n;
`endif
  logic              test_mode;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  // Functional inputs are left open. In shift every flop takes its scan
  // data and every clock gate is held open by its test enable, so their
  // unknown values must not reach a chain.
`ifdef SCAN_TOP
  dcache dut (
    .clk_core   (clk_core),
    .hclk       (hclk),
    .tck        (tck),
    .rst_core_n (rst_core_n),
    .hresetn    (hresetn),
    .trst_n     (trst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  dcache_bank dut (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  initial forever #(SHIFT_PERIOD / 2.0) clk_core = ~clk_core;

`ifdef SCAN_TOP
  // hclk rises 10 ns after clk_core. A chain that passes from a clk_core flop
  // to an hclk flop then loses a bit at that link, and the flop count below
  // no longer adds up.
  initial forever #(SHIFT_PERIOD / 2.0) tck = ~tck;
  initial begin
    #(HCLK_DELAY);
    forever #(SHIFT_PERIOD / 2.0) hclk = ~hclk;
  end
`endif

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------

  // scan_in changes and scan_out is read at the falling edge of clk_core,
  // 20 ns after its rising edge and, at the top, 10 ns after that of hclk.
  task automatic shift(input logic [CHAINS-1:0] bits, output logic [CHAINS-1:0] seen);
    scan_in = bits;
    @(posedge clk_core);
    @(negedge clk_core);
    seen = scan_out;
  endtask

  int flops;
  int shift_length;
  int limit;
  int failures = 0;

  logic [CHAINS-1:0] seen;
  logic              pattern  [CHAINS][];
  logic              received [CHAINS][];
  int                length   [CHAINS];

  initial begin : run
    int total;
    int errors;
    int unknown;
    bit [31:0] lfsr;

    if (!$value$plusargs("flops=%d", flops) || flops <= 0) begin
      $error("SCAN FAIL: +flops=N, the chained flop count, is missing");
      $finish;
    end

    // A chain holds at most every flop, so each shows at least 64 bits
    // after its leading one. +shift=N bounds the flush and the pattern to
    // N + 64 bits, for runs with delays, and a chain longer than N then
    // never gives its leading one.
    if (!$value$plusargs("shift=%d", shift_length) || shift_length <= 0 || shift_length > flops)
      shift_length = flops;
    limit = shift_length + EXTRA_BITS;

`ifdef SCAN_TOP
    // The TAP is held in reset, since its flops are not on a chain.
    rst_core_n = 1'b1;
    hresetn    = 1'b1;
    trst_n     = 1'b0;
`else
    rst_n      = 1'b1;
`endif
    test_mode  = 1'b1;
    scan_en    = 1'b1;
    scan_in    = '0;
    @(negedge clk_core);

    // Flush with zeros. An open or cut link leaves its chain unknown.
    for (int cycle = 0; cycle < shift_length; cycle++) begin
      shift('0, seen);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (seen[chain] !== 1'b0) begin
        $display("SCAN: chain %0d gives %b after %0d zeros", chain, seen[chain], shift_length);
        failures++;
      end
    end

    // A leading one, then pseudo-random bits, different for each chain
    lfsr = 32'hACE1_2468;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain]  = new[limit];
      received[chain] = new[limit];
      pattern[chain][0] = 1'b1;
      for (int index = 1; index < limit; index++) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        pattern[chain][index] = lfsr[0];
      end
    end

    for (int cycle = 0; cycle < limit; cycle++) begin
      logic [CHAINS-1:0] bits;
      for (int chain = 0; chain < CHAINS; chain++) begin
        bits[chain] = pattern[chain][cycle];
      end
      shift(bits, seen);
      for (int chain = 0; chain < CHAINS; chain++) begin
        received[chain][cycle] = seen[chain];
      end
    end

    // ------------------------------------------------------------------------
    // Compare
    // ------------------------------------------------------------------------

    // The leading one reaches scan_out after as many edges as the chain has
    // flops, and every later bit must follow it unchanged.
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int first_unknown;
      length[chain] = 0;
      first_unknown = -1;
      for (int cycle = 0; cycle < limit && length[chain] == 0; cycle++) begin
        if (received[chain][cycle] === 1'b1) begin
          length[chain] = cycle + 1;
        end else if (received[chain][cycle] !== 1'b0 && first_unknown < 0) begin
          first_unknown = cycle;
        end
      end

      errors  = 0;
      unknown = 0;
      if (first_unknown >= 0) begin
        $display("SCAN: chain %0d gives %b at edge %0d, ahead of the leading one",
                 chain, received[chain][first_unknown], first_unknown + 1);
        failures++;
        continue;
      end
      if (length[chain] == 0) begin
        $display("SCAN: chain %0d never gives the leading one in %0d edges", chain, limit);
        failures++;
        continue;
      end
      for (int cycle = length[chain] - 1; cycle < limit; cycle++) begin
        logic expected;
        expected = pattern[chain][cycle - length[chain] + 1];
        if (received[chain][cycle] !== 1'b0 && received[chain][cycle] !== 1'b1) unknown++;
        if (received[chain][cycle] !== expected) errors++;
      end
`ifdef SCAN_TOP
      $display("SCAN: chain %0d (%s), %0d flops, %0d bits compared, %0d differ, %0d unknown",
               chain, chain == HCLK_CHAIN ? "hclk" : "clk_core", length[chain],
               limit - length[chain] + 1, errors, unknown);
`else
      $display("SCAN: chain %0d, %0d flops, %0d bits compared, %0d differ, %0d unknown",
               chain, length[chain], limit - length[chain] + 1, errors, unknown);
`endif
      if (errors > 0) failures++;
      total += length[chain];
    end

    // Every flop outside the TAP must sit on exactly one chain.
`ifdef SCAN_TOP
    $display("SCAN: %0d flops on the chains, %0d in the netlists outside the TAP", total, flops);
`else
    $display("SCAN: %0d flops on the chains, %0d in the netlist", total, flops);
`endif
    if (total != flops) failures++;

    if (failures > 0) begin
      $error("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
