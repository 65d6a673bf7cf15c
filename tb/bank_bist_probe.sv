// ============================================================================
// bank_bist_probe.sv : SRAM enable rules of one bank around BIST
// ============================================================================

`timescale 1ns/1ps

module bank_bist_probe (
  input logic       clk,
  input logic       rst_n,
  input logic       bist_en,
  input logic       bist_upper,
  input logic       tag_bist_men,
  input logic       data_bist_men,
  input logic       tag_read,
  input logic [1:0] tag_write,
  input logic [1:0] data_enable
);

  import dcache_tb_pkg::*;

  logic any_enable;
  logic last_bist_en     = 1'b0;
  logic last_any_enable  = 1'b0;
  logic last_rst_n       = 1'b0;
  int   upper_tag_cycles = 0;
  int   gap_faults       = 0;

  assign any_enable = tag_bist_men || data_bist_men || tag_read || |tag_write || |data_enable;

  // Every enable is low in the cycle before and the cycle after a BIST_EN
  // change, and the tag arrays stand idle over the upper half of the sweep.
  // A reset drops BIST_EN and the enables together, so those cycles are
  // left out.
  always @(posedge clk) begin
    if (rst_n && last_rst_n) begin
      if (bist_en !== last_bist_en) begin
        bist_enable_edges++;
        if (any_enable !== 1'b0 || last_any_enable !== 1'b0) begin
          gap_faults++;
          if (gap_faults == 1)
            fail($sformatf("%m: an SRAM enable is high next to a BIST_EN change (%b before, %b after)",
                           last_any_enable, any_enable));
        end
      end
      if (bist_en && bist_upper && tag_bist_men !== 1'b0) begin
        upper_tag_cycles++;
        if (upper_tag_cycles == 1)
          fail($sformatf("%m: tag SRAM BIST enable high in the upper half of the sweep"));
      end
    end
    last_bist_en    = bist_en;
    last_any_enable = any_enable;
    last_rst_n      = rst_n;
  end

endmodule
