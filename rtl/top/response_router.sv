// ============================================================================
// response_router.sv : bank response heads to port output buffers
// ============================================================================

module response_router import dcache_pkg::*; (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             brsp_valid  [BANKS],
  input  logic [2:0]       brsp_port   [BANKS],
  output logic             brsp_ready  [BANKS],
  input  logic             space_one   [PORTS],
  input  logic             space_two   [PORTS],
  output logic             take_first  [PORTS],
  output logic             take_second [PORTS],
  output logic [BANKS-1:0] first_pick  [PORTS],
  output logic [BANKS-1:0] second_pick [PORTS]
);

  logic [BANKS-1:0] candidate [PORTS];
  logic [BANKS-1:0] rest      [PORTS];
  logic [BANKS-1:0] last_pick [PORTS];
  logic [BANKS-1:0] taken     [PORTS];
  logic [BANKS-1:0] mask_q    [PORTS];
  logic [BANKS-1:0] mask_next [PORTS];

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    // Heads addressed to this port
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      assign candidate[p][b] = brsp_valid[b] & (brsp_port[b] == 3'(p));
    end

    // Two picks in rotating order
    crossbar_arbiter #(.WIDTH(BANKS)) u_first (
      .request       (candidate[p]),
      .priority_mask (mask_q[p]),
      .grant         (first_pick[p])
    );

    assign rest[p] = candidate[p] & ~first_pick[p];

    crossbar_arbiter #(.WIDTH(BANKS)) u_second (
      .request       (rest[p]),
      .priority_mask (mask_q[p]),
      .grant         (second_pick[p])
    );

    assign take_first[p]  = space_one[p] & |first_pick[p];
    assign take_second[p] = space_two[p] & |second_pick[p];

    assign taken[p] = ({BANKS{take_first[p]}} & first_pick[p]) | ({BANKS{take_second[p]}} & second_pick[p]);

    // Priority moves past the last bank taken
    assign last_pick[p] = take_second[p] ? second_pick[p] : first_pick[p];

    crossbar_pointer #(.WIDTH(BANKS)) u_pointer (
      .grant     (last_pick[p]),
      .next_mask (mask_next[p])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < PORTS; p++) begin
        mask_q[p] <= '1;
      end
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        if (take_first[p]) begin
          mask_q[p] <= mask_next[p];
        end
      end
    end
  end

  // Same-cycle pop of every head taken
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      brsp_ready[b] = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        brsp_ready[b] = brsp_ready[b] | taken[p][b];
      end
    end
  end

endmodule
