// ============================================================================
// ahb_master.sv : AHB-Lite master for single register transfers
// ============================================================================

`timescale 1ns/1ps

module ahb_master
  import dcache_tb_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  // Outcome of the last transfer
  localparam int OKAY    = 0;
  localparam int ERROR   = 1;
  localparam int ABORTED = 2;

  initial begin
    hsel   = 0;
    haddr  = '0;
    htrans = IDLE;
    hwrite = 0;
    hsize  = 3'b010;
    hwdata = '0;
  end

  always @(negedge hresetn) begin
    hsel   = 0;
    htrans = IDLE;
  end

  // One single transfer. With at_edge set the caller is already at a falling
  // edge of hclk and the address phase starts there.
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data_out,
                          output logic [31:0] data_in, output int outcome, input bit at_edge = 0,
                          input logic [2:0] size = 3'b010);
    int waits = 0;
    bit error_first = 0;
    data_in = '0;
    outcome = ABORTED;
    if (!at_edge)
      @(negedge hclk);
    while (hreadyout !== 1'b1 && hresetn) begin
      @(negedge hclk);
      if (++waits > 64) begin
        fail("AHB: hreadyout low with no transfer in progress");
        return;
      end
    end
    if (!hresetn)
      return;

    // address phase
    hsel   = 1;
    haddr  = address;
    htrans = NONSEQ;
    hwrite = write;
    hsize  = size;
    @(negedge hclk);

    // data phase
    hsel   = 0;
    htrans = IDLE;
    hwrite = 0;
    hsize  = 3'b010;
    if (write)
      hwdata = data_out;
    waits = 0;
    forever begin
      if (!hresetn)
        return;
      if (hreadyout === 1'b1) begin
        data_in = hrdata;
        if (hresp === 1'b1) begin
          if (!error_first)
            fail($sformatf("AHB: ERROR at %03h without its first cycle", address));
          outcome = ERROR;
        end else begin
          if (error_first)
            fail($sformatf("AHB: ERROR at %03h ends with OKAY", address));
          outcome = OKAY;
        end
        @(negedge hclk);
        return;
      end
      if (hresp === 1'b1)
        error_first = 1;
      else if (error_first)
        fail($sformatf("AHB: ERROR at %03h drops hresp while hreadyout is low", address));
      @(negedge hclk);
      if (++waits > 200) begin
        fail($sformatf("AHB: transfer at %03h never completes", address));
        return;
      end
    end
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output int outcome,
                      input bit at_edge = 0, input logic [2:0] size = 3'b010);
    transfer(0, address, '0, data, outcome, at_edge, size);
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, output int outcome,
                       input bit at_edge = 0, input logic [2:0] size = 3'b010);
    logic [31:0] unused;
    transfer(1, address, data, unused, outcome, at_edge, size);
  endtask

endmodule
