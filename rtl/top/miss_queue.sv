// ============================================================================
// miss_queue.sv : miss FIFOs and the memory read channel
// ============================================================================

module miss_queue import dcache_pkg::*; (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      miss_valid    [BANKS],
  input  logic [21:0]               miss_line     [BANKS],
  output logic                      miss_credit   [BANKS],
  input  logic [WB_SLOTS-1:0]       pending_valid [BANKS],
  input  logic [WB_SLOTS-1:0][21:0] pending_line  [BANKS],
  output logic                      mem_req_valid,
  input  logic                      mem_req_ready,
  output logic [23:0]               mem_req_addr
);

  logic        head_valid [BANKS];
  logic [21:0] head_line  [BANKS];
  logic [3:0]  eligible;
  logic [3:0]  pop;
  logic        load;
  logic        grant_valid;
  logic [1:0]  grant_bank;
  logic [1:0]  request_bank;
  logic        sent;
  logic        output_clk;

  // ----------------------------------------------------------------------------
  // Per-bank FIFOs with the writeback hold
  // ----------------------------------------------------------------------------

  // A head whose line still has a writeback in the table waits, so that memory
  // sees the writeback's last beat before this read of the same line.
  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_bank
    logic [WB_SLOTS-1:0] line_match;

    miss_fifo u_fifo (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (miss_valid[bank]),
      .push_line  (miss_line[bank]),
      .pop        (pop[bank]),
      .head_valid (head_valid[bank]),
      .head_line  (head_line[bank])
    );

    for (genvar slot = 0; slot < WB_SLOTS; slot++) begin : gen_slot
      assign line_match[slot] = pending_valid[bank][slot] && pending_line[bank][slot] == head_line[bank];
    end

    assign eligible[bank] = head_valid[bank] && !(|line_match);
    assign pop[bank]      = load && grant_valid && grant_bank == 2'(bank);
  end

  // ----------------------------------------------------------------------------
  // Request register
  // ----------------------------------------------------------------------------

  assign load = !mem_req_valid || mem_req_ready;
  assign sent = mem_req_valid && mem_req_ready;

  bank_arbiter u_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (eligible),
    .advance     (load),
    .grant_valid (grant_valid),
    .grant_bank  (grant_bank)
  );

  clock_gate u_gate_output (
    .clk     (clk),
    .enable  (load && (grant_valid || mem_req_valid)),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_req_valid <= 1'b0;
      mem_req_addr  <= '0;
      request_bank  <= '0;
    end else begin
      mem_req_valid <= grant_valid;
      if (grant_valid) begin
        mem_req_addr <= {head_line[grant_bank], grant_bank};
        request_bank <= grant_bank;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Credits back to the banks
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        miss_credit[bank] <= 1'b0;
      end
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        miss_credit[bank] <= sent && request_bank == 2'(bank);
      end
    end
  end

endmodule
