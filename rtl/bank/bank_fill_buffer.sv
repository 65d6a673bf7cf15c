// ============================================================================
// bank_fill_buffer.sv : two-beat fill line buffer
// ============================================================================

module bank_fill_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        fill_valid,
  input  logic [21:0] fill_line,
  input  logic [63:0] fill_data,
  input  logic        fill_last,
  output logic        fill_ready,

  input  logic        issue,
  input  logic        done,
  output logic        pending,
  output logic        busy,
  output logic [21:0] line,
  output logic [63:0] word0,
  output logic [63:0] word1
);

  logic accept_first;
  logic accept_last;
  logic busy_next;
  logic first_taken;
  logic first_clk;
  logic last_clk;

  assign accept_first = fill_valid && fill_ready && !fill_last;
  assign accept_last  = fill_valid && fill_ready && fill_last;
  assign busy_next    = accept_last || (busy && !done);

  // The fill beats cross the L, so the word registers open on fill_ready
  // and the beat count alone, and take the data on every edge until their
  // beat is accepted
  clock_gate u_first_gate (
    .clk     (clk),
    .enable  (fill_ready && !first_taken),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (first_clk)
  );

  always_ff @(posedge first_clk) begin
    word0 <= fill_data;
  end

  clock_gate u_last_gate (
    .clk     (clk),
    .enable  (fill_ready && first_taken),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (last_clk)
  );

  always_ff @(posedge last_clk) begin
    word1 <= fill_data;
    line  <= fill_line;
  end

  // The buffer is held from the last beat until the replay has ended.
  // fill_ready rises only a cycle after fill_valid, which keeps the bank's
  // root gate open for every edge that can accept a beat.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy        <= 1'b0;
      pending     <= 1'b0;
      first_taken <= 1'b0;
      fill_ready  <= 1'b0;
    end else begin
      busy        <= busy_next;
      pending     <= accept_last || (pending && !issue);
      first_taken <= accept_first || (first_taken && !accept_last);
      fill_ready  <= !busy_next && fill_valid;
    end
  end

  // Checks
  beat_check : assert property (@(posedge clk) disable iff (!rst_n) (fill_valid && fill_ready) |-> (fill_last == first_taken));

endmodule
