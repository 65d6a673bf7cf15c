// ============================================================================
// event_counter.sv : 32-bit wrapping event counter
// ============================================================================

module event_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        strobe,
  output logic [31:0] count
);

  logic count_clk;

  clock_gate u_gate (
    .clk     (clk),
    .enable  (strobe),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + 32'd1;
    end
  end

endmodule
