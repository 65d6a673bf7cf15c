// ============================================================================
// gate_delays_tb.sv : bench traffic counted at every port
// ============================================================================

`timescale 1ns/1ps

module gate_delays_tb;

  import dcache_tb_pkg::*;

  dcache_tb bench ();

  // --------------------------------------------------------------------------
  // Transfers
  // --------------------------------------------------------------------------

  // Counted at the rising edges, where the netlist's outputs have settled
  // from the edge before and the bench's inputs from the falling edge.
  longint requests  [PORTS] = '{default: 0};
  longint responses [PORTS] = '{default: 0};
  longint misses    = 0;
  longint fills     = 0;
  longint writebacks = 0;
  longint transfers = 0;

  always @(posedge bench.clk_core) begin
    for (int p = 0; p < PORTS; p++) begin
      if (bench.req_valid[p] === 1'b1 && bench.req_ready[p] === 1'b1)
        requests[p]++;
      if (bench.rsp_valid[p] === 1'b1 && bench.rsp_ready[p] === 1'b1)
        responses[p]++;
    end
    if (bench.mem_req_valid === 1'b1 && bench.mem_req_ready === 1'b1)
      misses++;
    if (bench.mem_fill_valid === 1'b1 && bench.mem_fill_ready === 1'b1)
      fills++;
    if (bench.mem_wb_valid === 1'b1 && bench.mem_wb_ready === 1'b1)
      writebacks++;
  end

  // AHB address phases taken by the slave
  always @(posedge bench.hclk)
    if (bench.hsel === 1'b1 && bench.htrans[1] === 1'b1 && bench.hreadyout === 1'b1)
      transfers++;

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
  end

endmodule
