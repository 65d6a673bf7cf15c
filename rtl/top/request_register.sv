// ============================================================================
// request_register.sv : crossbar output register of one bank
// ============================================================================

module request_register #(
  parameter int PAYLOAD_BITS = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    requested,

  input  logic                    first_valid,
  input  logic [2:0]              first_port,
  input  logic [PAYLOAD_BITS-1:0] first_payload,
  input  logic                    second_valid,
  input  logic [2:0]              second_port,
  input  logic [PAYLOAD_BITS-1:0] second_payload,

  output logic                    wr0_valid,
  output logic [2:0]              wr0_port,
  output logic [PAYLOAD_BITS-1:0] wr0_payload,
  output logic                    wr1_valid,
  output logic [2:0]              wr1_port,
  output logic [PAYLOAD_BITS-1:0] wr1_payload
);

  logic payload_clk;

  // Opened by the port buffers' own requests for this bank, so that the
  // allocator's grant stays off the gate enable and only steers the valids
  clock_gate u_gate (
    .clk     (clk),
    .enable  (requested),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    wr0_port    <= first_port;
    wr0_payload <= first_payload;
    wr1_port    <= second_port;
    wr1_payload <= second_payload;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr0_valid <= 1'b0;
      wr1_valid <= 1'b0;
    end else begin
      wr0_valid <= first_valid;
      wr1_valid <= second_valid;
    end
  end

  // Checks
  grant_check : assert property (@(posedge clk) disable iff (!rst_n) (first_valid || second_valid) |-> requested);

  order_check : assert property (@(posedge clk) disable iff (!rst_n) second_valid |-> first_valid);

endmodule
