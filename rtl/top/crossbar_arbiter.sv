// ============================================================================
// crossbar_arbiter.sv : round-robin pick of one request
// ============================================================================

module crossbar_arbiter #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] request,
  input  logic [WIDTH-1:0] priority_mask,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] masked_request;
  logic [WIDTH-1:0] masked_grant;
  logic [WIDTH-1:0] plain_grant;
  logic             masked_any;

  // Bits below index i, as a constant
  function automatic logic [WIDTH-1:0] below(input int index);
    logic [WIDTH-1:0] bits;
    bits = '0;
    for (int i = 0; i < index; i++) begin
      bits[i] = 1'b1;
    end
    return bits;
  endfunction

  assign masked_request = request & priority_mask;
  assign masked_any     = |masked_request;

  // Lowest request at or above the pointer, else lowest overall
  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      masked_grant[i] = masked_request[i] & ~|(masked_request & below(i));
      plain_grant[i]  = request[i] & ~|(request & below(i));
    end
  end

  assign grant = masked_any ? masked_grant : plain_grant;

endmodule
