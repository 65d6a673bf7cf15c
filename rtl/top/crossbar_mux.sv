// ============================================================================
// crossbar_mux.sv : AND-OR multiplexer with one-hot select
// ============================================================================

module crossbar_mux #(
  parameter int WIDTH = 8,
  parameter int COUNT = 2
) (
  input  logic [COUNT-1:0] select,
  input  logic [WIDTH-1:0] data [COUNT],
  output logic [WIDTH-1:0] result
);

  always_comb begin
    result = '0;
    for (int i = 0; i < COUNT; i++) begin
      result = result | ({WIDTH{select[i]}} & data[i]);
    end
  end

endmodule
