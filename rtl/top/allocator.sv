// ============================================================================
// allocator.sv : two-iteration port-to-bank allocator
// ============================================================================

module allocator import dcache_pkg::*; (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [BANKS-1:0] request       [PORTS],
  input  logic [BANKS-1:0] room_one,
  input  logic [BANKS-1:0] room_two,
  output logic [BANKS-1:0] port_grant    [PORTS],
  output logic [PORTS-1:0] first_select  [BANKS],
  output logic [PORTS-1:0] second_select [BANKS]
);

  // ---------------------------------------------------------------------------
  // Round-robin pointers
  // ---------------------------------------------------------------------------

  logic [PORTS-1:0] bank_mask_q    [BANKS];
  logic [PORTS-1:0] bank_mask_next [BANKS];
  logic [BANKS-1:0] port_mask_q    [PORTS];
  logic [BANKS-1:0] port_mask_next [PORTS];

  // ---------------------------------------------------------------------------
  // First iteration
  // ---------------------------------------------------------------------------

  logic [PORTS-1:0] column_first [BANKS];
  logic [PORTS-1:0] bank_pick1   [BANKS];
  logic [PORTS-1:0] bank_offer1  [BANKS];
  logic [BANKS-1:0] port_offer1  [PORTS];
  logic [BANKS-1:0] port_accept1 [PORTS];
  logic [PORTS-1:0] port_matched;
  logic [BANKS-1:0] bank_matched;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_first
    for (genvar p = 0; p < PORTS; p++) begin : g_column
      assign column_first[b][p] = request[p][b];
    end

    crossbar_arbiter #(.WIDTH(PORTS)) u_pick (
      .request       (column_first[b]),
      .priority_mask (bank_mask_q[b]),
      .grant         (bank_pick1[b])
    );

    crossbar_pointer #(.WIDTH(PORTS)) u_pointer (
      .grant     (bank_pick1[b]),
      .next_mask (bank_mask_next[b])
    );

    assign bank_offer1[b] = room_one[b] ? bank_pick1[b] : '0;
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_port_first
    for (genvar b = 0; b < BANKS; b++) begin : g_row
      assign port_offer1[p][b] = bank_offer1[b][p];
    end

    crossbar_arbiter #(.WIDTH(BANKS)) u_accept (
      .request       (port_offer1[p]),
      .priority_mask (port_mask_q[p]),
      .grant         (port_accept1[p])
    );

    crossbar_pointer #(.WIDTH(BANKS)) u_pointer (
      .grant     (port_accept1[p]),
      .next_mask (port_mask_next[p])
    );

    assign port_matched[p] = |port_offer1[p];
  end

  always_comb begin
    bank_matched = '0;
    for (int p = 0; p < PORTS; p++) begin
      bank_matched = bank_matched | port_accept1[p];
    end
  end

  // ---------------------------------------------------------------------------
  // Second iteration
  // ---------------------------------------------------------------------------

  // Only ports left unmatched take part. A bank that already took a request
  // needs a second free queue entry.
  logic [PORTS-1:0] column_second [BANKS];
  logic [PORTS-1:0] bank_pick2    [BANKS];
  logic [PORTS-1:0] bank_offer2   [BANKS];
  logic [BANKS-1:0] port_offer2   [PORTS];
  logic [BANKS-1:0] port_accept2  [PORTS];
  logic [BANKS-1:0] room_second;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_second
    for (genvar p = 0; p < PORTS; p++) begin : g_column
      assign column_second[b][p] = request[p][b] & ~port_matched[p];
    end

    crossbar_arbiter #(.WIDTH(PORTS)) u_pick (
      .request       (column_second[b]),
      .priority_mask (bank_mask_q[b]),
      .grant         (bank_pick2[b])
    );

    assign room_second[b] = bank_matched[b] ? room_two[b] : room_one[b];
    assign bank_offer2[b] = room_second[b] ? bank_pick2[b] : '0;
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_port_second
    for (genvar b = 0; b < BANKS; b++) begin : g_row
      assign port_offer2[p][b] = bank_offer2[b][p];
    end

    crossbar_arbiter #(.WIDTH(BANKS)) u_accept (
      .request       (port_offer2[p]),
      .priority_mask (port_mask_q[p]),
      .grant         (port_accept2[p])
    );

    assign port_grant[p] = port_accept1[p] | port_accept2[p];
  end

  // ---------------------------------------------------------------------------
  // Queue write ports
  // ---------------------------------------------------------------------------

  // The first request a bank takes goes on wr0, so wr1 is only ever used
  // together with wr0.
  for (genvar b = 0; b < BANKS; b++) begin : g_select
    for (genvar p = 0; p < PORTS; p++) begin : g_port
      assign first_select[b][p]  = port_accept1[p][b] | (port_accept2[p][b] & ~bank_matched[b]);
      assign second_select[b][p] = port_accept2[p][b] & bank_matched[b];
    end
  end

  // ---------------------------------------------------------------------------
  // Pointer update
  // ---------------------------------------------------------------------------

  // Pointers move only on first-iteration matches, to avoid starving a port.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < BANKS; b++) begin
        bank_mask_q[b] <= '1;
      end
      for (int p = 0; p < PORTS; p++) begin
        port_mask_q[p] <= '1;
      end
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (bank_matched[b]) begin
          bank_mask_q[b] <= bank_mask_next[b];
        end
      end
      for (int p = 0; p < PORTS; p++) begin
        if (port_matched[p]) begin
          port_mask_q[p] <= port_mask_next[p];
        end
      end
    end
  end

endmodule
