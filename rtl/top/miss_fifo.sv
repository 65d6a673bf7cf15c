// ============================================================================
// miss_fifo.sv : line read FIFO of one bank
// ============================================================================

module miss_fifo import dcache_pkg::*; (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic [21:0] push_line,
  input  logic        pop,
  output logic        head_valid,
  output logic [21:0] head_line
);

  localparam int INDEX_BITS = (MISS_SLOTS > 1) ? $clog2(MISS_SLOTS) : 1;
  localparam logic [INDEX_BITS-1:0] LAST_INDEX = INDEX_BITS'(MISS_SLOTS - 1);

  logic [MISS_SLOTS-1:0] entry_valid;
  logic [21:0]           entry_line [MISS_SLOTS];
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;
  logic                  control_clk;

  // ----------------------------------------------------------------------------
  // Pointers and valid bits
  // ----------------------------------------------------------------------------

  // push is the bank's miss_valid, which arrives late across the L, so the
  // valid bits and the write pointer that it moves stay on the ungated clock.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      write_index <= '0;
    end else begin
      for (int slot = 0; slot < MISS_SLOTS; slot++) begin
        if (push && write_index == INDEX_BITS'(slot)) begin
          entry_valid[slot] <= 1'b1;
        end else if (pop && read_index == INDEX_BITS'(slot)) begin
          entry_valid[slot] <= 1'b0;
        end
      end

      if (push) begin
        write_index <= (write_index == LAST_INDEX) ? '0 : write_index + 1'b1;
      end
    end
  end

  clock_gate u_gate_control (
    .clk     (clk),
    .enable  (pop),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_index <= '0;
    end else begin
      read_index <= (read_index == LAST_INDEX) ? '0 : read_index + 1'b1;
    end
  end

  // ----------------------------------------------------------------------------
  // Line storage
  // ----------------------------------------------------------------------------

  for (genvar slot = 0; slot < MISS_SLOTS; slot++) begin : gen_entry
    logic entry_clk;

    // Free-entry rule: the gate opens from the FIFO's own registers and push
    // only selects between the new line and the held one.
    clock_gate u_gate (
      .clk     (clk),
      .enable  (!entry_valid[slot] && write_index == INDEX_BITS'(slot)),
      .scan_en (scan_en),
      .rst_n   (rst_n),
      .gclk    (entry_clk)
    );

    logic [21:0] line_q;

    always_ff @(posedge entry_clk) begin
      if (push) begin
        line_q <= push_line;
      end
    end

    assign entry_line[slot] = line_q;
  end

  assign head_valid = entry_valid[read_index];
  assign head_line  = entry_line[read_index];

  // Checks
  free_entry_check : assert property (@(posedge clk) disable iff (!rst_n) push |-> !entry_valid[write_index]);

endmodule
