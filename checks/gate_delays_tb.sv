// ============================================================================
// gate_delays_tb.sv : bench with clocks at the registers' arrival
// ============================================================================

`timescale 1ns/1ps

`ifdef GATE_MBIST
`define GATE_BENCH run.bench
`else
`define GATE_BENCH bench
`endif

module gate_delays_tb;

  import dcache_tb_pkg::*;

`ifdef GATE_MBIST
  mbist_final_tb run ();
`else
  dcache_tb bench ();
`endif

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // The bench drives and samples the ports at its own clock edges, and the
  // port budgets count from the mean clock arrival at the registers. Each
  // clock therefore reaches the design a period less that arrival after
  // the bench's edge, so the registers switch with the bench. The first
  // cycle of each clock is lost, inside the resets.
  real core_lead;
  real ahb_lead;
  real tap_lead;

  logic core_clock = 0;
  logic ahb_clock  = 0;
  logic tap_clock  = 0;

  initial begin
    if (!$value$plusargs("core_lead_ns=%f", core_lead) || !$value$plusargs("ahb_lead_ns=%f", ahb_lead) ||
        !$value$plusargs("tap_lead_ns=%f", tap_lead))
      $fatal(1, "TRAFFIC FAIL: +core_lead_ns, +ahb_lead_ns and +tap_lead_ns are needed");
    $display("TRAFFIC clock leads: clk_core %0.3f ns, hclk %0.3f ns, tck %0.3f ns", core_lead, ahb_lead,
             tap_lead);
    force `GATE_BENCH.dut.clk_core = core_clock;
    force `GATE_BENCH.dut.hclk     = ahb_clock;
    force `GATE_BENCH.dut.tck      = tap_clock;
  end

  always @(`GATE_BENCH.clk_core)
    core_clock <= #(`GATE_BENCH.core_period - core_lead) `GATE_BENCH.clk_core;

  always @(`GATE_BENCH.hclk)
    ahb_clock <= #(`GATE_BENCH.ahb_period - ahb_lead) `GATE_BENCH.hclk;

  always @(`GATE_BENCH.tck)
    tap_clock <= #(`GATE_BENCH.tap_period - tap_lead) `GATE_BENCH.tck;

  // --------------------------------------------------------------------------
  // Power-on reset
  // --------------------------------------------------------------------------

  // The check judges timing from the end of the power-on reset, when every
  // reset has been asserted and released once, and outside every later
  // reset pulse, whose assertion is asynchronous.
  realtime core_fall = -1;
  realtime ahb_fall  = -1;
  realtime tap_fall  = -1;

  always @(negedge `GATE_BENCH.rst_core_n)
    core_fall = $realtime;
  always @(negedge `GATE_BENCH.hresetn)
    ahb_fall = $realtime;
  always @(negedge `GATE_BENCH.trst_n)
    tap_fall = $realtime;

  always @(posedge `GATE_BENCH.rst_core_n)
    if (core_fall >= 0)
      $display("TRAFFIC reset rst_core_n low from %0.3f to %0.3f ns", core_fall, $realtime);
  always @(posedge `GATE_BENCH.hresetn)
    if (ahb_fall >= 0)
      $display("TRAFFIC reset hresetn low from %0.3f to %0.3f ns", ahb_fall, $realtime);
  always @(posedge `GATE_BENCH.trst_n)
    if (tap_fall >= 0)
      $display("TRAFFIC reset trst_n low from %0.3f to %0.3f ns", tap_fall, $realtime);

  initial begin
    fork
      begin
        @(negedge `GATE_BENCH.rst_core_n);
        @(posedge `GATE_BENCH.rst_core_n);
      end
      begin
        @(negedge `GATE_BENCH.hresetn);
        @(posedge `GATE_BENCH.hresetn);
      end
      begin
        @(negedge `GATE_BENCH.trst_n);
        @(posedge `GATE_BENCH.trst_n);
      end
    join
    $display("TRAFFIC resets released at %0.3f ns", $realtime);
  end

  // --------------------------------------------------------------------------
  // Transfers
  // --------------------------------------------------------------------------

  // Counted at the bench's rising edges, where the outputs have settled
  // from the edge before and the inputs from the falling edge.
  longint requests   [PORTS] = '{default: 0};
  longint responses  [PORTS] = '{default: 0};
  longint misses     = 0;
  longint fills      = 0;
  longint writebacks = 0;
  longint transfers  = 0;

  always @(posedge `GATE_BENCH.clk_core) begin
    for (int p = 0; p < PORTS; p++) begin
      if (`GATE_BENCH.req_valid[p] === 1'b1 && `GATE_BENCH.req_ready[p] === 1'b1)
        requests[p]++;
      if (`GATE_BENCH.rsp_valid[p] === 1'b1 && `GATE_BENCH.rsp_ready[p] === 1'b1)
        responses[p]++;
    end
    if (`GATE_BENCH.mem_req_valid === 1'b1 && `GATE_BENCH.mem_req_ready === 1'b1)
      misses++;
    if (`GATE_BENCH.mem_fill_valid === 1'b1 && `GATE_BENCH.mem_fill_ready === 1'b1)
      fills++;
    if (`GATE_BENCH.mem_wb_valid === 1'b1 && `GATE_BENCH.mem_wb_ready === 1'b1)
      writebacks++;
  end

  // AHB address phases taken by the slave
  always @(posedge `GATE_BENCH.hclk)
    if (`GATE_BENCH.hsel === 1'b1 && `GATE_BENCH.htrans[1] === 1'b1 && `GATE_BENCH.hreadyout === 1'b1)
      transfers++;

  // --------------------------------------------------------------------------
  // Core reset at the ports
  // --------------------------------------------------------------------------

  // The bench judges the ports in a core reset only from +core_reset_settle_ns
  // after rst_core_n falls. Every port output that the reset clears must be
  // low within that time after each fall past the power-on reset.
  realtime core_clear  = 0;
  int      core_pulses = 0;
  bit      resets_done = 0;

  function automatic bit core_outputs_low();
    for (int p = 0; p < PORTS; p++)
      if (`GATE_BENCH.req_ready[p] !== 1'b0 || `GATE_BENCH.rsp_valid[p] !== 1'b0)
        return 0;
    return `GATE_BENCH.mem_req_valid === 1'b0 && `GATE_BENCH.mem_wb_valid === 1'b0 &&
           `GATE_BENCH.mem_fill_ready === 1'b0;
  endfunction

  initial begin
    if (!$test$plusargs("core_reset_settle_ns="))
      $fatal(1, "TRAFFIC FAIL: +core_reset_settle_ns is needed");
  end

  always @(negedge `GATE_BENCH.rst_core_n)
    if (resets_done) begin
      realtime fall;
      fall = $realtime;
      core_pulses++;
      fork
        begin
          while (!core_outputs_low() && `GATE_BENCH.rst_core_n !== 1'b1)
            #0.001;
          if (!core_outputs_low())
            $display("TRAFFIC FAIL: port outputs not low in the core reset from %0.3f ns", fall);
          else if ($realtime - fall > core_clear)
            core_clear = $realtime - fall;
        end
      join_none
    end

  initial begin
    wait (`GATE_BENCH.rst_core_n === 1'b1 && `GATE_BENCH.hresetn === 1'b1 && `GATE_BENCH.trst_n === 1'b1);
    resets_done = 1;
  end

  // --------------------------------------------------------------------------
  // Counts
  // --------------------------------------------------------------------------

  final begin
    for (int p = 0; p < PORTS; p++) begin
      $display("TRAFFIC port eng%0d_req %0d", p, requests[p]);
      $display("TRAFFIC port eng%0d_rsp %0d", p, responses[p]);
    end
    $display("TRAFFIC port mem_req %0d", misses);
    $display("TRAFFIC port mem_fill %0d", fills);
    $display("TRAFFIC port mem_wb %0d", writebacks);
    $display("TRAFFIC port ahb %0d", transfers);
    if (core_pulses > 0) begin
      $display("TRAFFIC core resets: %0d, port outputs low at most %0.3f ns after the fall", core_pulses,
               core_clear);
      if (core_clear > `GATE_BENCH.core_reset_settle)
        $display("TRAFFIC FAIL: port outputs low %0.3f ns after a core reset fell, over %0.3f ns", core_clear,
                 `GATE_BENCH.core_reset_settle);
    end
  end

endmodule
