// ============================================================================
// bank_bist_collar.sv : BIST strobes and local compare for four SRAMs
// ============================================================================

module bank_bist_collar (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        bist_active,
  input  logic        bist_upper,
  input  logic        bist_men,
  input  logic        bist_ren,
  input  logic        bist_pattern,
  input  logic        bist_compare,
  input  logic        bist_clear,

  output logic        tag_men,
  output logic        data_men,

  input  logic [31:0] tag_out0,
  input  logic [31:0] tag_out1,
  input  logic [63:0] data_out0,
  input  logic [63:0] data_out1,

  output logic [3:0]  bist_fail,
  output logic        busy
);

  // The tag arrays hold 256 words and sit out the upper half of the sweep.
  // Enables are held low in the cycle after BIST_EN rises.
  assign tag_men  = bist_men && bist_active && !bist_upper;
  assign data_men = bist_men && bist_active;

  // Outputs are registered beside the SRAMs, so the compare runs a cycle
  // after the top's compare strobe
  logic tag_read;
  logic data_read;
  logic tag_compare;
  logic data_compare;
  logic pattern;
  logic [3:0] mismatch;

  assign mismatch[0] = tag_compare && (tag_out0 != {32{pattern}});
  assign mismatch[1] = tag_compare && (tag_out1 != {32{pattern}});
  assign mismatch[2] = data_compare && (data_out0 != {64{pattern}});
  assign mismatch[3] = data_compare && (data_out1 != {64{pattern}});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_read     <= 1'b0;
      data_read    <= 1'b0;
      tag_compare  <= 1'b0;
      data_compare <= 1'b0;
      pattern      <= 1'b0;
      bist_fail    <= '0;
    end else begin
      tag_read     <= tag_men && bist_ren;
      data_read    <= data_men && bist_ren;
      tag_compare  <= bist_compare && tag_read;
      data_compare <= bist_compare && data_read;
      pattern      <= bist_pattern;
      if (bist_clear) begin
        bist_fail <= '0;
      end else begin
        bist_fail <= bist_fail | mismatch;
      end
    end
  end

  assign busy = tag_read || data_read || tag_compare || data_compare;

endmodule
