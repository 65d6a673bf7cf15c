// ============================================================================
// bank_arbiter.sv : round-robin choice among the four banks
// ============================================================================

module bank_arbiter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] request,
  input  logic       advance,
  output logic       grant_valid,
  output logic [1:0] grant_bank
);

  logic [1:0] last_bank;
  logic [1:0] candidate;

  // Bank after the last winner first, the last winner itself last
  always_comb begin
    grant_bank = last_bank;
    for (int step = 4; step >= 1; step--) begin
      candidate = last_bank + 2'(step);
      if (request[candidate]) begin
        grant_bank = candidate;
      end
    end
  end

  assign grant_valid = |request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_bank <= 2'd3;
    end else if (advance && grant_valid) begin
      last_bank <= grant_bank;
    end
  end

endmodule
