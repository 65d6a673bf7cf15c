// ============================================================================
// bank_lru.sv : one LRU bit per set, in gated words of 16
// ============================================================================

module bank_lru (
  input  logic       clk,
  input  logic       scan_en,

  input  logic       clear,
  input  logic [7:0] read_set,
  output logic       way,

  input  logic [7:0] write_set,

  input  logic       write,
  input  logic       value
);

  logic [255:0] bits;

  // No reset: the clear walker zeroes every word before the bank takes requests
  for (genvar w = 0; w < 16; w++) begin : g_word
    logic        word_clk;
    logic        word_write;
    logic [15:0] word_bits;

    assign word_write = write && (write_set[7:4] == 4'(w));

    clock_gate u_gate (
      .clk     (clk),
      .enable  (clear || word_write),
      .scan_en (scan_en),
      .rst_n   (1'b1),  // LRU has no reset: the clear walker zeroes it
      .gclk    (word_clk)
    );

    for (genvar b = 0; b < 16; b++) begin : g_bit
      always_ff @(posedge word_clk) begin
        if (clear) begin
          word_bits[b] <= 1'b0;
        end else if (write_set[3:0] == 4'(b)) begin
          word_bits[b] <= value;
        end
      end
    end

    assign bits[16*w +: 16] = word_bits;
  end

  assign way = bits[read_set];

endmodule
