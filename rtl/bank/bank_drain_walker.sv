// ============================================================================
// bank_drain_walker.sv : writes back every dirty line before BIST
// ============================================================================

module bank_drain_walker (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       drain,
  input  logic       bank_idle,
  input  logic       wb_credit_ok,
  input  logic       credits_home,
  input  logic       responses_empty,
  input  logic       walk_done,

  output logic       walk_request,
  output logic [8:0] walk_index,
  output logic       drained,
  output logic       busy
);

  logic drain_seen;
  logic active;
  logic finished;

  // The walk starts once every miss has been filled and replayed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_seen <= 1'b0;
      active     <= 1'b0;
      finished   <= 1'b0;
      walk_index <= '0;
      drained    <= 1'b0;
    end else begin
      drain_seen <= drain;
      drained    <= drain_seen && finished && bank_idle && credits_home && responses_empty;
      if (!drain_seen) begin
        active     <= 1'b0;
        finished   <= 1'b0;
        walk_index <= '0;
      end else if (active) begin
        if (walk_done) begin
          walk_index <= walk_index + 1'b1;
          if (walk_index == 9'h1FF) begin
            active   <= 1'b0;
            finished <= 1'b1;
          end
        end
      end else if (!finished && bank_idle) begin
        active <= 1'b1;
      end
    end
  end

  // Each step is one way of one set, and waits for a writeback credit
  assign walk_request = active && wb_credit_ok;

  assign busy = drain_seen || active;

endmodule
