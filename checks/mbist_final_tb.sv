// ============================================================================
// mbist_final_tb.sv : memory BIST runs on the final netlists
// ============================================================================

`timescale 1ns/1ps

module mbist_final_tb;

  import dcache_tb_pkg::*;

  dcache_tb bench ();

  initial
    probes_attached = 1;

  // --------------------------------------------------------------------------
  // Fail flags of each March run
  // --------------------------------------------------------------------------

  localparam int BANKS = 4;
  localparam int SRAMS = 4 * BANKS;

  // Each bank's sticky flags stand at its bist_fail port, tag 0, tag 1,
  // data 0 and data 1 from bit 0, so SRAM 4b + i is bit i of bank b. They
  // are read when bank 0's BIST enable falls, a cycle after its last read.
  wire [SRAMS-1:0] fail_flags = {bench.dut.u_bank3.bist_fail, bench.dut.u_bank2.bist_fail,
                                 bench.dut.u_bank1.bist_fail, bench.dut.u_bank0.bist_fail};

  int  runs   = 0;
  bit  in_run = 0;
  int  raised [SRAMS][$];
  real run_start;
  real run_end;

  // The enable leaves X for 0 at power-on, which is no run.
  always @(posedge bench.dut.u_bank0.bist_en) begin
    run_start = $realtime;
    in_run    = 1;
  end

  always @(negedge bench.dut.u_bank0.bist_en)
    if (in_run) begin
      in_run  = 0;
      run_end = $realtime;
      @(posedge bench.clk_core);
      runs++;
      $display("MBIST run %0d: BIST_EN high from %0.1f to %0.1f ns, %0d clk_core cycles, data fault in %0d, address fault in %0d, fail flags %04h",
               runs, run_start, run_end, $rtoi((run_end - run_start) / bench.core_period + 0.5),
               planted_data, planted_address, fail_flags);
      foreach (raised[sram])
        if (fail_flags[sram])
          raised[sram].push_back(runs);
    end

  final begin
    foreach (raised[sram]) begin
      string list;
      list = "";
      foreach (raised[sram][i])
        list = {list, $sformatf(" %0d", raised[sram][i])};
      $display("MBIST SRAM %0d (bank %0d, %s): fail flag raised in %0d of %0d runs%s", sram, sram / 4,
               sram % 4 < 2 ? $sformatf("tag %0d", sram % 4) : $sformatf("data %0d", sram % 4 - 2),
               raised[sram].size(), runs, raised[sram].size() > 0 ? {": runs", list} : "");
    end
    $display("MBIST BIST_EN changes at the banks' SRAM pins: %0d", bist_enable_edges);
    $display("MBIST runs %0d, simulated %0.1f ns", runs, $realtime);
  end

endmodule

// ----------------------------------------------------------------------------
// Planted faults
// ----------------------------------------------------------------------------

// One instance sits in each SRAM model. It finds its SRAM number from its
// own path, which the RTL and the netlists name alike (u_bankB, u_tagW or
// u_dataW), and forces the kit model's write data and address lines after
// its BIST multiplexer, as the probe testbench does on the RTL. The data
// bit is stuck at 1 and the address bit at 0, on the probe testbench's
// bits.
module mbist_sram_fault #(
  parameter bit TAG = 1
) ();

  import dcache_tb_pkg::*;

  localparam int DATA_BITS    = TAG ? 32 : 64;
  localparam int ADDRESS_BITS = TAG ? 8 : 9;

  int sram        = -1;
  int bank        = -1;
  int way         = -1;
  int data_bit    = -1;
  int address_bit = -1;
  bit data_on     = 0;
  bit address_on  = 0;

  event apply;

  function automatic int digit_after(string path, string prefix);
    for (int i = 0; i + prefix.len() < path.len(); i++)
      if (path.substr(i, i + prefix.len() - 1) == prefix &&
          path[i + prefix.len()] >= "0" && path[i + prefix.len()] <= "9")
        return path[i + prefix.len()] - "0";
    return -1;
  endfunction

  string path;

  initial begin
    path = $sformatf("%m");
    bank = digit_after(path, "u_bank");
    way  = digit_after(path, TAG ? "u_tag" : "u_data");
    if (bank < 0 || way < 0)
      $fatal(1, "MBIST FAIL: no bank or way in the SRAM path %s", path);
    sram        = 4 * bank + (TAG ? way : 2 + way);
    data_bit    = TAG ? 8 * bank + 4 * way + 3 : 16 * bank + 8 * way + 5;
    address_bit = TAG ? 2 * bank + way : 2 * bank + way + 1;
  end

  always @(fault_change) begin
    data_on    = planted_data == sram;
    address_on = planted_address == sram;
    if (data_on)
      $display("INFO fault in bank %0d SRAM %0d: write data bit %0d stuck at 1", bank, sram % 4, data_bit);
    if (address_on)
      $display("INFO fault in bank %0d SRAM %0d: address bit %0d stuck at 0", bank, sram % 4, address_bit);
    -> apply;
  end

  // A force needs a constant bit, so each bit has its own process.
  if (TAG) begin : g_tag
    for (genvar i = 0; i < DATA_BITS; i++) begin : g_data
      always @(apply)
        if (data_on && data_bit == i)
          force i_SRAM_2P_behavioral_bm_bist.A_DIN_MUX[i] = 1'b1;
        else
          release i_SRAM_2P_behavioral_bm_bist.A_DIN_MUX[i];
    end
    for (genvar i = 0; i < ADDRESS_BITS; i++) begin : g_address
      always @(apply)
        if (address_on && address_bit == i)
          force i_SRAM_2P_behavioral_bm_bist.A_ADDR_MUX[i] = 1'b0;
        else
          release i_SRAM_2P_behavioral_bm_bist.A_ADDR_MUX[i];
    end
  end else begin : g_data_array
    for (genvar i = 0; i < DATA_BITS; i++) begin : g_data
      always @(apply)
        if (data_on && data_bit == i)
          force i_SRAM_1P_behavioral_bm_bist.DIN_MUX[i] = 1'b1;
        else
          release i_SRAM_1P_behavioral_bm_bist.DIN_MUX[i];
    end
    for (genvar i = 0; i < ADDRESS_BITS; i++) begin : g_address
      always @(apply)
        if (address_on && address_bit == i)
          force i_SRAM_1P_behavioral_bm_bist.ADDR_MUX[i] = 1'b0;
        else
          release i_SRAM_1P_behavioral_bm_bist.ADDR_MUX[i];
    end
  end

endmodule

bind RM_IHPSG13_2P_256x32_c2_bm_bist mbist_sram_fault #(.TAG(1)) u_fault ();
bind RM_IHPSG13_1P_512x64_c2_bm_bist mbist_sram_fault #(.TAG(0)) u_fault ();

// ----------------------------------------------------------------------------
// BIST enable rule at the SRAM pins
// ----------------------------------------------------------------------------

// The probe testbench's check, bound into the bank netlist. The netlist
// keeps no enable nets of the RTL, so the probe reads the SRAM pins.
bind dcache_bank bank_bist_probe u_bist_probe (
  .clk           (clk),
  .rst_n         (rst_n),
  .bist_en       (bist_en),
  .bist_upper    (bist_addr[8]),
  .tag_bist_men  (\u_tag0.u_macro .A_BIST_MEN || \u_tag1.u_macro .A_BIST_MEN),
  .data_bist_men (\u_data0.u_macro .A_BIST_MEN || \u_data1.u_macro .A_BIST_MEN),
  .tag_read      (\u_tag0.u_macro .A_MEN || \u_tag1.u_macro .A_MEN),
  .tag_write     ({\u_tag1.u_macro .B_MEN , \u_tag0.u_macro .B_MEN }),
  .data_enable   ({\u_data1.u_macro .A_MEN , \u_data0.u_macro .A_MEN })
);
