// ============================================================================
// writeback_queue.sv : writeback slots and the memory write channel
// ============================================================================

module writeback_queue import dcache_pkg::*; (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      wb_start      [BANKS],
  input  logic [21:0]               wb_line       [BANKS],
  input  logic                      wb_valid      [BANKS],
  input  logic [63:0]               wb_data       [BANKS],
  input  logic                      wb_last       [BANKS],
  output logic                      wb_credit     [BANKS],
  output logic [WB_SLOTS-1:0]       pending_valid [BANKS],
  output logic [WB_SLOTS-1:0][21:0] pending_line  [BANKS],
  output logic                      mem_wb_valid,
  input  logic                      mem_wb_ready,
  output logic [23:0]               mem_wb_addr,
  output logic [63:0]               mem_wb_data,
  output logic                      mem_wb_last
);

  logic [3:0]  head_ready;
  logic [21:0] head_line    [BANKS];
  logic [63:0] head_data0   [BANKS];
  logic [63:0] flight_data1 [BANKS];
  logic [3:0]  head_take;
  logic [3:0]  flight_done;
  logic        advance;
  logic        line_done;
  logic        second_beat_due;
  logic [1:0]  flight_bank;
  logic        grant_valid;
  logic [1:0]  grant_bank;
  logic        start_line;
  logic        output_clk;

  // ----------------------------------------------------------------------------
  // Per-bank slots
  // ----------------------------------------------------------------------------

  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_bank
    writeback_buffer u_buffer (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .wb_start      (wb_start[bank]),
      .wb_line       (wb_line[bank]),
      .wb_valid      (wb_valid[bank]),
      .wb_data       (wb_data[bank]),
      .wb_last       (wb_last[bank]),
      .pending_valid (pending_valid[bank]),
      .pending_line  (pending_line[bank]),
      .head_ready    (head_ready[bank]),
      .head_line     (head_line[bank]),
      .head_data0    (head_data0[bank]),
      .head_take     (head_take[bank]),
      .flight_data1  (flight_data1[bank]),
      .flight_done   (flight_done[bank])
    );

    assign head_take[bank]   = start_line && grant_bank == 2'(bank);
    assign flight_done[bank] = line_done && flight_bank == 2'(bank);
  end

  // ----------------------------------------------------------------------------
  // Beat register
  // ----------------------------------------------------------------------------

  // The second beat of a line always follows its first, so lines from
  // different banks never interleave on the channel.
  assign advance    = !mem_wb_valid || mem_wb_ready;
  assign line_done  = mem_wb_valid && mem_wb_ready && mem_wb_last;
  assign start_line = advance && !second_beat_due && grant_valid;

  bank_arbiter u_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (head_ready),
    .advance     (advance && !second_beat_due),
    .grant_valid (grant_valid),
    .grant_bank  (grant_bank)
  );

  clock_gate u_gate_output (
    .clk     (clk),
    .enable  (advance && (second_beat_due || grant_valid || mem_wb_valid)),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_wb_valid    <= 1'b0;
      mem_wb_last     <= 1'b0;
      mem_wb_addr     <= '0;
      mem_wb_data     <= '0;
      second_beat_due <= 1'b0;
      flight_bank     <= '0;
    end else if (second_beat_due) begin
      mem_wb_valid    <= 1'b1;
      mem_wb_last     <= 1'b1;
      mem_wb_data     <= flight_data1[flight_bank];
      second_beat_due <= 1'b0;
    end else if (grant_valid) begin
      mem_wb_valid    <= 1'b1;
      mem_wb_last     <= 1'b0;
      mem_wb_addr     <= {head_line[grant_bank], grant_bank};
      mem_wb_data     <= head_data0[grant_bank];
      second_beat_due <= 1'b1;
      flight_bank     <= grant_bank;
    end else begin
      mem_wb_valid    <= 1'b0;
      mem_wb_last     <= 1'b0;
    end
  end

  // ----------------------------------------------------------------------------
  // Credits back to the banks
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        wb_credit[bank] <= 1'b0;
      end
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        wb_credit[bank] <= flight_done[bank];
      end
    end
  end

endmodule
