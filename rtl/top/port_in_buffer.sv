// ============================================================================
// port_in_buffer.sv : three-entry request buffer of one port
// ============================================================================

module port_in_buffer import dcache_pkg::*; #(
  parameter int PAYLOAD_BITS = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    accept,
  input  logic                    req_valid,
  output logic                    req_ready,
  input  logic [BANKS-1:0]        req_bank,
  input  logic [PAYLOAD_BITS-1:0] req_payload,
  output logic [BANKS-1:0]        request,
  output logic [BANKS-1:0]        pending,
  output logic                    idle,
  input  logic [BANKS-1:0]        grant,
  output logic [PAYLOAD_BITS-1:0] granted_payload
);

  localparam int ENTRIES = 3;

  logic [ENTRIES-1:0]      valid_q;
  logic [ENTRIES-1:0]      valid_next;
  logic [ENTRIES-1:0]      older_q       [ENTRIES];
  logic [ENTRIES-1:0]      older_next    [ENTRIES];
  logic [BANKS-1:0]        eligible_q    [ENTRIES];
  logic [BANKS-1:0]        eligible_next [ENTRIES];
  logic [BANKS-1:0]        bank_q        [ENTRIES];
  logic [PAYLOAD_BITS-1:0] payload_q     [ENTRIES];
  logic [ENTRIES-1:0]      write;
  logic [ENTRIES-1:0]      leave;
  logic [ENTRIES-1:0]      entry_clk;
  logic                    ready_q;

  // ---------------------------------------------------------------------------
  // Entry write
  // ---------------------------------------------------------------------------

  // Lowest free entry takes the request
  always_comb begin
    logic taken;
    taken = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      write[e] = req_valid & ready_q & ~valid_q[e] & ~taken;
      taken    = taken | ~valid_q[e];
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    clock_gate u_gate (
      .clk     (clk),
      .enable  (write[e]),
      .scan_en (scan_en),
      .rst_n   (rst_n),
      .gclk    (entry_clk[e])
    );

    logic [BANKS-1:0]        stored_bank;
    logic [PAYLOAD_BITS-1:0] stored_payload;

    always_ff @(posedge entry_clk[e]) begin
      stored_bank    <= req_bank;
      stored_payload <= req_payload;
    end

    assign bank_q[e]    = stored_bank;
    assign payload_q[e] = stored_payload;
  end

  // ---------------------------------------------------------------------------
  // Order and eligibility
  // ---------------------------------------------------------------------------

  // An entry may leave once no older entry for the same bank is left.
  // older_q[e][j] marks such an entry j, and is cleared when j leaves.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      leave[e] = |(grant & eligible_q[e]);
    end

    for (int e = 0; e < ENTRIES; e++) begin
      valid_next[e] = (valid_q[e] & ~leave[e]) | write[e];
      for (int j = 0; j < ENTRIES; j++) begin
        if (j == e) begin
          older_next[e][j] = 1'b0;
        end else if (write[e]) begin
          older_next[e][j] = valid_q[j] & ~leave[j] & (bank_q[j] == req_bank);
        end else begin
          older_next[e][j] = older_q[e][j] & ~leave[j];
        end
      end
      if (!valid_next[e] || (|older_next[e])) begin
        eligible_next[e] = '0;
      end else if (write[e]) begin
        eligible_next[e] = req_bank;
      end else begin
        eligible_next[e] = bank_q[e];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
      ready_q <= 1'b0;
      for (int e = 0; e < ENTRIES; e++) begin
        older_q[e]    <= '0;
        eligible_q[e] <= '0;
      end
    end else begin
      valid_q <= valid_next;
      ready_q <= accept & ~&valid_next;
      for (int e = 0; e < ENTRIES; e++) begin
        older_q[e]    <= older_next[e];
        eligible_q[e] <= eligible_next[e];
      end
    end
  end

  assign req_ready = ready_q;

  // ---------------------------------------------------------------------------
  // Requests to the allocator
  // ---------------------------------------------------------------------------

  always_comb begin
    request = '0;
    pending = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      request = request | eligible_q[e];
      pending = pending | ({BANKS{valid_q[e]}} & bank_q[e]);
    end
  end

  // A port is granted at most one bank, and only one entry per bank is
  // eligible, so the leaving entry is unique.
  crossbar_mux #(.WIDTH(PAYLOAD_BITS), .COUNT(ENTRIES)) u_granted (
    .select (leave),
    .data   (payload_q),
    .result (granted_payload)
  );

  // A request can still arrive while ready is high, so the buffer only
  // counts as idle once ready has dropped.
  assign idle = ~|valid_q & ~ready_q;

endmodule
