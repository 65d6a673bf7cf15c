// ============================================================================
// event_counters.sv : per-bank event counters and fill error bits
// ============================================================================

module event_counters import dcache_pkg::*; (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        evt_hit        [BANKS],
  input  logic        evt_miss       [BANKS],
  input  logic        evt_retry      [BANKS],
  input  logic        evt_wb         [BANKS],
  input  logic        evt_fill_error [BANKS],
  input  logic        clear_valid,
  input  logic [3:0]  clear_mask,
  output logic [31:0] count          [4*BANKS],
  output logic [3:0]  fill_error
);

  logic [3:0] error_set;
  logic [3:0] error_clear;
  logic       error_clk;

  // ----------------------------------------------------------------------------
  // Counters, index 4 * bank + kind
  // ----------------------------------------------------------------------------

  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_bank
    event_counter u_hits (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .strobe  (evt_hit[bank]),
      .count   (count[4*bank])
    );

    event_counter u_misses (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .strobe  (evt_miss[bank]),
      .count   (count[4*bank+1])
    );

    event_counter u_retries (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .strobe  (evt_retry[bank]),
      .count   (count[4*bank+2])
    );

    event_counter u_writebacks (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .strobe  (evt_wb[bank]),
      .count   (count[4*bank+3])
    );

    assign error_set[bank]   = evt_fill_error[bank];
    assign error_clear[bank] = clear_valid && clear_mask[bank];
  end

  // ----------------------------------------------------------------------------
  // Sticky fill error bits
  // ----------------------------------------------------------------------------

  // A new error in the cycle of its clear stays set
  clock_gate u_gate_error (
    .clk     (clk),
    .enable  (|(error_set | error_clear)),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (error_clk)
  );

  always_ff @(posedge error_clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_error <= '0;
    end else begin
      fill_error <= error_set | (fill_error & ~error_clear);
    end
  end

endmodule
