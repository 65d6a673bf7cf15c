// ============================================================================
// bank_credit.sv : free request queue entries of one bank
// ============================================================================

module bank_credit import dcache_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic issue,
  input  logic granted_first,
  input  logic granted_second,
  output logic room_one,
  output logic room_two,
  output logic home
);

  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);

  logic [COUNT_BITS-1:0] count_q;
  logic [COUNT_BITS-1:0] count_next;
  logic                  one_q;
  logic                  two_q;
  logic                  issued;

  assign count_next = count_q + COUNT_BITS'(issued) - COUNT_BITS'(granted_first) - COUNT_BITS'(granted_second);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= COUNT_BITS'(QUEUE_DEPTH);
      one_q   <= 1'b1;
      two_q   <= 1'b1;
      issued  <= 1'b0;
    end else begin
      issued  <= issue;
      count_q <= count_next;
      one_q   <= count_next >= COUNT_BITS'(1);
      two_q   <= count_next >= COUNT_BITS'(2);
    end
  end

  // The bank's issue register crosses the L and is registered here again.
  // The entry it frees can be granted at once, which closes the credit loop
  // in three cycles.
  assign room_one = one_q | issued;
  assign room_two = two_q | (one_q & issued);

  assign home = (count_q == COUNT_BITS'(QUEUE_DEPTH));

  // Checks
  count_check : assert property (@(posedge clk) disable iff (!rst_n) (int'(count_q) + int'(issued)) <= QUEUE_DEPTH);

  grant_check : assert property (@(posedge clk) disable iff (!rst_n)
                                 (int'(granted_first) + int'(granted_second)) <= (int'(count_q) + int'(issued)));

endmodule
