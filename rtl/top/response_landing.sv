// ============================================================================
// response_landing.sv : corner landing buffer of one bank's responses
// ============================================================================

module response_landing import dcache_pkg::*; #(
  parameter int PAYLOAD_BITS = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    brsp_valid,
  input  logic [2:0]              brsp_port,
  input  logic [PAYLOAD_BITS-1:0] brsp_payload,

  output logic                    head_valid,
  output logic [2:0]              head_port,
  output logic [PAYLOAD_BITS-1:0] head_payload,
  input  logic                    pop,

  output logic                    rsp_credit,
  output logic                    empty
);

  localparam int ENTRY_BITS  = 3 + PAYLOAD_BITS;
  localparam int INDEX_WIDTH = (LANDING_DEPTH > 1) ? $clog2(LANDING_DEPTH) : 1;
  localparam int COUNT_WIDTH = $clog2(LANDING_DEPTH + 1);
  localparam logic [INDEX_WIDTH-1:0] LAST_INDEX = INDEX_WIDTH'(LANDING_DEPTH - 1);

  function automatic logic [INDEX_WIDTH-1:0] advance(input logic [INDEX_WIDTH-1:0] index);
    if (index == LAST_INDEX) begin
      return '0;
    end
    return index + 1'b1;
  endfunction

  logic [ENTRY_BITS-1:0]  entry_data [2**INDEX_WIDTH];
  logic [ENTRY_BITS-1:0]  head_entry;
  logic [INDEX_WIDTH-1:0] write_index;
  logic [INDEX_WIDTH-1:0] read_index;
  logic [COUNT_WIDTH-1:0] count;
  logic                   room;

  assign room = (count != COUNT_WIDTH'(LANDING_DEPTH));

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  // The free entry at the write pointer takes the bank's outputs on every
  // edge. brsp_valid arrives late across the L, so it only moves the pointer.
  for (genvar i = 0; i < LANDING_DEPTH; i++) begin : g_entry
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] data;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (room && (write_index == INDEX_WIDTH'(i))),
      .scan_en (scan_en),
      .rst_n   (rst_n),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= {brsp_port, brsp_payload};
    end

    assign entry_data[i] = data;
  end

  for (genvar i = LANDING_DEPTH; i < 2**INDEX_WIDTH; i++) begin : g_spare
    assign entry_data[i] = '0;
  end

  // ---------------------------------------------------------------------------
  // Pointers, count and credit
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
      rsp_credit  <= 1'b0;
    end else begin
      if (brsp_valid) begin
        write_index <= advance(write_index);
      end
      if (pop) begin
        read_index <= advance(read_index);
      end
      count      <= count + COUNT_WIDTH'(brsp_valid) - COUNT_WIDTH'(pop);
      rsp_credit <= pop;
    end
  end

  // Head
  assign head_entry = entry_data[read_index];
  assign head_valid = (count != '0);

  assign {head_port, head_payload} = head_entry;

  assign empty = !head_valid && !rsp_credit;

  // Checks
  overflow_check : assert property (@(posedge clk) disable iff (!rst_n) brsp_valid |-> room);

  pop_check : assert property (@(posedge clk) disable iff (!rst_n) pop |-> head_valid);

endmodule
