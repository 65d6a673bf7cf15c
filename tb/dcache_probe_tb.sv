// ============================================================================
// dcache_probe_tb.sv : testbench wrapper with faults and internal probes
// ============================================================================

`timescale 1ns/1ps

module dcache_probe_tb;

  import dcache_tb_pkg::*;

  dcache_tb bench ();

  crossing_cover u_crossing_cover ();

  bind RM_IHPSG13_1P_512x64_c2_bm_bist sram_port_probe u_port_probe (
    .clk      (A_CLK),
    .men      (A_MEN),
    .wen      (A_WEN),
    .ren      (A_REN),
    .bist_en  (A_BIST_EN),
    .bist_men (A_BIST_MEN),
    .bist_wen (A_BIST_WEN),
    .bist_ren (A_BIST_REN)
  );

  initial
    probes_attached = 1;

  // --------------------------------------------------------------------------
  // SRAM faults
  // --------------------------------------------------------------------------

  // Faults are forced on the kit model's write data and address lines after
  // its BIST multiplexer, so they hold on both the functional and BIST paths.
  // The data bit is stuck at 1, which a March run with an all-ones background
  // alone cannot see; the address bit is stuck at 0, which folds two words.
`define TAG_ARRAY(b, w)  bench.dut.u_bank``b.u_tag``w.u_macro.i_SRAM_2P_behavioral_bm_bist
`define DATA_ARRAY(b, w) bench.dut.u_bank``b.u_data``w.u_macro.i_SRAM_1P_behavioral_bm_bist

`define PLANT_TAG(b, w) \
    begin \
      data_bit    = 8 * b + 4 * w + 3; \
      address_bit = 2 * b + w; \
      if (kind == FAULT_DATA && on) \
        force `TAG_ARRAY(b, w).A_DIN_MUX[8 * b + 4 * w + 3] = 1'b1; \
      if (kind == FAULT_DATA && !on) \
        release `TAG_ARRAY(b, w).A_DIN_MUX[8 * b + 4 * w + 3]; \
      if (kind == FAULT_ADDRESS && on) \
        force `TAG_ARRAY(b, w).A_ADDR_MUX[2 * b + w] = 1'b0; \
      if (kind == FAULT_ADDRESS && !on) \
        release `TAG_ARRAY(b, w).A_ADDR_MUX[2 * b + w]; \
    end

`define PLANT_DATA(b, w) \
    begin \
      data_bit    = 16 * b + 8 * w + 5; \
      address_bit = 2 * b + w + 1; \
      if (kind == FAULT_DATA && on) \
        force `DATA_ARRAY(b, w).DIN_MUX[16 * b + 8 * w + 5] = 1'b1; \
      if (kind == FAULT_DATA && !on) \
        release `DATA_ARRAY(b, w).DIN_MUX[16 * b + 8 * w + 5]; \
      if (kind == FAULT_ADDRESS && on) \
        force `DATA_ARRAY(b, w).ADDR_MUX[2 * b + w + 1] = 1'b0; \
      if (kind == FAULT_ADDRESS && !on) \
        release `DATA_ARRAY(b, w).ADDR_MUX[2 * b + w + 1]; \
    end

  localparam int FAULT_DATA    = 0;
  localparam int FAULT_ADDRESS = 1;

  task automatic plant(int sram, int kind, bit on);
    int data_bit    = -1;
    int address_bit = -1;
    case (sram)
      0:  `PLANT_TAG(0, 0)
      1:  `PLANT_TAG(0, 1)
      2:  `PLANT_DATA(0, 0)
      3:  `PLANT_DATA(0, 1)
      4:  `PLANT_TAG(1, 0)
      5:  `PLANT_TAG(1, 1)
      6:  `PLANT_DATA(1, 0)
      7:  `PLANT_DATA(1, 1)
      8:  `PLANT_TAG(2, 0)
      9:  `PLANT_TAG(2, 1)
      10: `PLANT_DATA(2, 0)
      11: `PLANT_DATA(2, 1)
      12: `PLANT_TAG(3, 0)
      13: `PLANT_TAG(3, 1)
      14: `PLANT_DATA(3, 0)
      15: `PLANT_DATA(3, 1)
      default: ;
    endcase
    if (on)
      $display("INFO fault in bank %0d SRAM %0d: %s", sram / 4, sram % 4,
               kind == FAULT_DATA ? $sformatf("write data bit %0d stuck at 1", data_bit) :
                                    $sformatf("address bit %0d stuck at 0", address_bit));
  endtask

  int applied_data    = -1;
  int applied_address = -1;

  always @(fault_change) begin
    if (applied_data >= 0)
      plant(applied_data, FAULT_DATA, 0);
    if (applied_address >= 0)
      plant(applied_address, FAULT_ADDRESS, 0);
    applied_data    = planted_data;
    applied_address = planted_address;
    if (applied_data >= 0)
      plant(applied_data, FAULT_DATA, 1);
    if (applied_address >= 0)
      plant(applied_address, FAULT_ADDRESS, 1);
  end

`undef PLANT_TAG
`undef PLANT_DATA
`undef TAG_ARRAY
`undef DATA_ARRAY

  // --------------------------------------------------------------------------
  // Probes bound into the design
  // --------------------------------------------------------------------------

  bind clock_gate clock_gate_probe u_gate_probe (
    .enable (enable),
    .gclk   (gclk)
  );

  bind dcache_bank bank_bist_probe u_bist_probe (
    .clk           (clk),
    .rst_n         (rst_n),
    .bist_en       (bist_en),
    .bist_upper    (bist_addr[8]),
    .tag_bist_men  (bist_tag_men),
    .data_bist_men (bist_data_men),
    .tag_read      (tag_read_enable),
    .tag_write     ({tag_write1, tag_write0}),
    .data_enable   ({sram_enable1, sram_enable0})
  );

endmodule
