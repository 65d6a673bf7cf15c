// ============================================================================
// tag_sram.sv : 256x32 two-port tag array, read on A, write on B
// ============================================================================

module tag_sram (
  input  logic        clk,

  input  logic        read_enable,
  input  logic [7:0]  read_addr,
  output logic [31:0] read_data,

  input  logic        write_enable,
  input  logic [7:0]  write_addr,
  input  logic [31:0] write_data,

  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_data
);

  // Port B output is never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] unused_write_port_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // BIST runs on port A only, so port B stays disabled while BIST_EN is high
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (read_enable),
    .A_WEN       (1'b0),
    .A_REN       (1'b1),
    .A_ADDR      (read_addr),
    .A_DIN       (32'h0),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        (32'h0),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_data),
    .A_BIST_BM   (32'hFFFF_FFFF),
    .B_CLK       (clk),
    .B_MEN       (write_enable),
    .B_WEN       (1'b1),
    .B_REN       (1'b0),
    .B_ADDR      (write_addr),
    .B_DIN       (write_data),
    .B_DLY       (1'b1),
    .B_DOUT      (unused_write_port_data),
    .B_BM        (32'hFFFF_FFFF),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_en),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'h0),
    .B_BIST_DIN  (32'h0),
    .B_BIST_BM   (32'h0)
  );

endmodule
