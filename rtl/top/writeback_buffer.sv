// ============================================================================
// writeback_buffer.sv : pending writeback table and line slots of one bank
// ============================================================================

module writeback_buffer import dcache_pkg::*; (
  input  logic                      clk,
  // The checks' disable conditions read the reset synchronously
  /* verilator lint_off SYNCASYNCNET */
  input  logic                      rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                      scan_en,
  input  logic                      wb_start,
  input  logic [21:0]               wb_line,
  input  logic                      wb_valid,
  input  logic [63:0]               wb_data,
  input  logic                      wb_last,
  output logic [WB_SLOTS-1:0]       pending_valid,
  output logic [WB_SLOTS-1:0][21:0] pending_line,
  output logic                      head_ready,
  output logic [21:0]               head_line,
  output logic [63:0]               head_data0,
  input  logic                      head_take,
  output logic [63:0]               flight_data1,
  input  logic                      flight_done
);

  localparam int INDEX_BITS = $clog2(WB_SLOTS);
  localparam logic [INDEX_BITS-1:0] LAST_INDEX = INDEX_BITS'(WB_SLOTS - 1);

  logic [WB_SLOTS-1:0]   slot_full;
  logic [63:0]           slot_data0 [WB_SLOTS];
  logic [63:0]           slot_data1 [WB_SLOTS];
  logic [INDEX_BITS-1:0] start_index;
  logic [INDEX_BITS-1:0] beat_index;
  logic [INDEX_BITS-1:0] send_index;
  logic [INDEX_BITS-1:0] flight_index;
  logic                  control_clk;

  function automatic logic [INDEX_BITS-1:0] next_index(input logic [INDEX_BITS-1:0] index);
    next_index = (index == LAST_INDEX) ? '0 : index + 1'b1;
  endfunction

  // ----------------------------------------------------------------------------
  // Slot states and pointers
  // ----------------------------------------------------------------------------

  // Slots are started, filled, sent and released in the bank's own order, so
  // the oldest pending slot is always the one in flight. WB_SLOTS must be at
  // least 2, or the head would be the line in flight.
  //
  // wb_start, wb_valid and wb_last arrive late across the L, so the slot
  // states and the two pointers that they move stay on the ungated clock.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= '0;
      slot_full     <= '0;
      start_index   <= '0;
      beat_index    <= '0;
    end else begin
      for (int slot = 0; slot < WB_SLOTS; slot++) begin
        if (wb_start && start_index == INDEX_BITS'(slot)) begin
          pending_valid[slot] <= 1'b1;
        end else if (flight_done && flight_index == INDEX_BITS'(slot)) begin
          pending_valid[slot] <= 1'b0;
        end

        if (wb_valid && wb_last && beat_index == INDEX_BITS'(slot)) begin
          slot_full[slot] <= 1'b1;
        end else if (flight_done && flight_index == INDEX_BITS'(slot)) begin
          slot_full[slot] <= 1'b0;
        end
      end

      if (wb_start) begin
        start_index <= next_index(start_index);
      end

      if (wb_valid && wb_last) begin
        beat_index <= next_index(beat_index);
      end
    end
  end

  clock_gate u_gate_control (
    .clk     (clk),
    .enable  (head_take | flight_done),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      send_index   <= '0;
      flight_index <= '0;
    end else begin
      if (head_take) begin
        send_index <= next_index(send_index);
      end

      if (flight_done) begin
        flight_index <= next_index(flight_index);
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Line and data storage
  // ----------------------------------------------------------------------------

  for (genvar slot = 0; slot < WB_SLOTS; slot++) begin : gen_slot
    logic line_clk;
    logic data0_clk;
    logic data1_clk;

    // Free-entry rule: the gates open from the slot's own state and pointers,
    // and the bank's strobes only select between new and held contents. The
    // data gates wait for the slot's start, since the bank sends a line's
    // beats at least two cycles after its wb_start.
    clock_gate u_gate_line (
      .clk     (clk),
      .enable  (!pending_valid[slot] && start_index == INDEX_BITS'(slot)),
      .scan_en (scan_en),
      .rst_n   (rst_n),
      .gclk    (line_clk)
    );

    clock_gate u_gate_data0 (
      .clk     (clk),
      .enable  (pending_valid[slot] && !slot_full[slot] && beat_index == INDEX_BITS'(slot)),
      .scan_en (scan_en),
      .rst_n   (rst_n),
      .gclk    (data0_clk)
    );

    clock_gate u_gate_data1 (
      .clk     (clk),
      .enable  (pending_valid[slot] && !slot_full[slot] && beat_index == INDEX_BITS'(slot)),
      .scan_en (scan_en),
      .rst_n   (rst_n),
      .gclk    (data1_clk)
    );

    logic [21:0] line_q;
    logic [63:0] data0_q;
    logic [63:0] data1_q;

    always_ff @(posedge line_clk) begin
      if (wb_start) begin
        line_q <= wb_line;
      end
    end

    always_ff @(posedge data0_clk) begin
      if (wb_valid && !wb_last) begin
        data0_q <= wb_data;
      end
    end

    always_ff @(posedge data1_clk) begin
      if (wb_valid && wb_last) begin
        data1_q <= wb_data;
      end
    end

    assign pending_line[slot] = line_q;
    assign slot_data0[slot]   = data0_q;
    assign slot_data1[slot]   = data1_q;
  end

  // ----------------------------------------------------------------------------
  // Head and line in flight
  // ----------------------------------------------------------------------------

  assign head_ready   = slot_full[send_index];
  assign head_line    = pending_line[send_index];
  assign head_data0   = slot_data0[send_index];
  assign flight_data1 = slot_data1[flight_index];

  // Checks
  start_free_check : assert property (@(posedge clk) disable iff (!rst_n) wb_start |-> !pending_valid[start_index]);

  beat_free_check : assert property (@(posedge clk) disable iff (!rst_n) wb_valid |-> pending_valid[beat_index] && !slot_full[beat_index]);

endmodule
