// ============================================================================
// response_router.sv : landing buffer heads to port output buffers
// ============================================================================

module response_router import dcache_pkg::*; (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             brsp_valid     [BANKS],
  input  logic [2:0]       brsp_port      [BANKS],
  output logic             brsp_ready     [BANKS],
  input  logic             rsp_ready      [PORTS],
  input  logic             space_one_stay [PORTS],
  input  logic             space_one_pop  [PORTS],
  input  logic             space_two_stay [PORTS],
  input  logic             space_two_pop  [PORTS],
  output logic             take_first     [PORTS],
  output logic             take_second    [PORTS],
  output logic [BANKS-1:0] first_pick     [PORTS],
  output logic [BANKS-1:0] second_pick    [PORTS]
);

  logic [BANKS-1:0] candidate   [PORTS];
  logic [BANKS-1:0] rest        [PORTS];
  logic [BANKS-1:0] last_pick   [PORTS];
  logic             first_stay  [PORTS];
  logic             first_pop   [PORTS];
  logic             second_stay [PORTS];
  logic             second_pop  [PORTS];
  logic [BANKS-1:0] taken_stay  [PORTS];
  logic [BANKS-1:0] taken_pop   [PORTS];
  logic [BANKS-1:0] taken       [PORTS];
  logic [BANKS-1:0] mask_q      [PORTS];
  logic [BANKS-1:0] mask_next   [PORTS];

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

    // Heads taken if the port's head stays and if it is popped. Both come
    // from registers alone, and the port's rsp_ready, which arrives late
    // from the engine, only selects one of them on its way to the landing
    // buffers.
    assign first_stay[p]  = space_one_stay[p] & |first_pick[p];
    assign first_pop[p]   = space_one_pop[p]  & |first_pick[p];
    assign second_stay[p] = space_two_stay[p] & |second_pick[p];
    assign second_pop[p]  = space_two_pop[p]  & |second_pick[p];

    assign taken_stay[p] = ({BANKS{first_stay[p]}} & first_pick[p]) | ({BANKS{second_stay[p]}} & second_pick[p]);
    assign taken_pop[p]  = ({BANKS{first_pop[p]}}  & first_pick[p]) | ({BANKS{second_pop[p]}}  & second_pick[p]);

    assign take_first[p]  = rsp_ready[p] ? first_pop[p]  : first_stay[p];
    assign take_second[p] = rsp_ready[p] ? second_pop[p] : second_stay[p];
    assign taken[p]       = rsp_ready[p] ? taken_pop[p]  : taken_stay[p];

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
