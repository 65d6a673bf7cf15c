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

  logic       hit_seen   [BANKS];
  logic       miss_seen  [BANKS];
  logic       retry_seen [BANKS];
  logic       wb_seen    [BANKS];
  logic [3:0] error_set;
  logic [3:0] error_clear;

  // ----------------------------------------------------------------------------
  // Event capture
  // ----------------------------------------------------------------------------

  // The banks' strobes arrive late across the L, so they are registered here
  // before they open a counter's gate. Each count lags its event by a cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        hit_seen[bank]   <= 1'b0;
        miss_seen[bank]  <= 1'b0;
        retry_seen[bank] <= 1'b0;
        wb_seen[bank]    <= 1'b0;
      end
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        hit_seen[bank]   <= evt_hit[bank];
        miss_seen[bank]  <= evt_miss[bank];
        retry_seen[bank] <= evt_retry[bank];
        wb_seen[bank]    <= evt_wb[bank];
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Counters, index 4 * bank + kind
  // ----------------------------------------------------------------------------

  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_bank
    event_counter u_hits (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .strobe  (hit_seen[bank]),
      .count   (count[4*bank])
    );

    event_counter u_misses (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .strobe  (miss_seen[bank]),
      .count   (count[4*bank+1])
    );

    event_counter u_retries (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .strobe  (retry_seen[bank]),
      .count   (count[4*bank+2])
    );

    event_counter u_writebacks (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .strobe  (wb_seen[bank]),
      .count   (count[4*bank+3])
    );

    assign error_set[bank]   = evt_fill_error[bank];
    assign error_clear[bank] = clear_valid && clear_mask[bank];
  end

  // ----------------------------------------------------------------------------
  // Sticky fill error bits
  // ----------------------------------------------------------------------------

  // A new error in the cycle of its clear stays set. The error strobes arrive
  // late across the L, so the four bits stay on the ungated clock.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_error <= '0;
    end else begin
      fill_error <= error_set | (fill_error & ~error_clear);
    end
  end

endmodule
