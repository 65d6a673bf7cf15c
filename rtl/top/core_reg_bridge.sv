// ============================================================================
// core_reg_bridge.sv : core side of the register handshake
// ============================================================================

module core_reg_bridge import dcache_pkg::*; (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        request,
  input  logic [6:0]  request_word,
  input  logic        request_write,
  input  logic [3:0]  request_mask,
  output logic        acknowledge,
  output logic [31:0] read_data,
  output logic        core_alive,
  input  logic [31:0] count [4*BANKS],
  input  logic [3:0]  fill_error,
  input  logic        core_ready,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_pass,
  input  logic [15:0] bist_fail,
  output logic        clear_valid,
  output logic [3:0]  clear_mask
);

  localparam logic [6:0] WORD_STATUS    = 7'h01;
  localparam logic [6:0] WORD_CLEAR     = 7'h02;
  localparam logic [6:0] WORD_BIST_FAIL = 7'h04;

  logic        request_seen;
  logic        serve;
  logic [31:0] selected;
  logic        data_clk;

  // ----------------------------------------------------------------------------
  // Request synchroniser and acknowledge
  // ----------------------------------------------------------------------------

  // The word, write flag and mask are held by the bus side while the request
  // is high, an AHB reset included, and are sampled only in the serve cycle.
  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  assign serve = request_seen && !acknowledge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
      core_alive  <= 1'b0;
    end else begin
      acknowledge <= request_seen;
      core_alive  <= 1'b1;
    end
  end

  // ----------------------------------------------------------------------------
  // Read snapshot
  // ----------------------------------------------------------------------------

  always_comb begin
    if (request_word[6]) begin
      selected = count[request_word[3:0]];
    end else if (request_word == WORD_STATUS) begin
      selected = {24'd0, fill_error, bist_pass, bist_done, bist_busy, core_ready};
    end else if (request_word == WORD_BIST_FAIL) begin
      selected = {16'd0, bist_fail};
    end else begin
      selected = '0;
    end
  end

  // Shut in reset, so that a reset cannot change the snapshot while an
  // acknowledge already in the AHB side's synchroniser still reads it.
  clock_gate #(
    .OPEN_IN_RESET (1'b0)
  ) u_gate_data (
    .clk     (clk),
    .enable  (serve && !request_write),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    read_data <= selected;
  end

  // ----------------------------------------------------------------------------
  // Fill error clear
  // ----------------------------------------------------------------------------

  assign clear_valid = serve && request_write && request_word == WORD_CLEAR;
  assign clear_mask  = request_mask;

endmodule
