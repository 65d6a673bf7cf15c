// ============================================================================
// bank_response_fifo.sv : response FIFO behind the output bypass
// ============================================================================

module bank_response_fifo
  import dcache_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        write,
  input  logic [2:0]  write_port,
  input  logic [5:0]  write_thread,
  input  logic [1:0]  write_status,
  input  logic [63:0] write_rdata,

  input  logic        reserve,
  input  logic        release_credit,
  output logic        credit_available,

  output logic        rsp_valid,
  output logic [2:0]  rsp_port,
  output logic [5:0]  rsp_thread,
  output logic [1:0]  rsp_status,
  output logic [63:0] rsp_rdata,
  input  logic        rsp_credit,

  output logic        busy,
  output logic        idle
);

  localparam int STORE_DEPTH   = DEPTH - 1;
  localparam int ENTRY_WIDTH   = 3 + 6 + 2 + 64;
  localparam int INDEX_WIDTH   = (STORE_DEPTH > 1) ? $clog2(STORE_DEPTH) : 1;
  localparam int COUNT_WIDTH   = $clog2(DEPTH + 1);
  localparam int LANDING_WIDTH = $clog2(LANDING_DEPTH + 1);
  localparam logic [INDEX_WIDTH-1:0] LAST_INDEX = INDEX_WIDTH'(STORE_DEPTH - 1);

  function automatic logic [INDEX_WIDTH-1:0] advance(input logic [INDEX_WIDTH-1:0] index);
    if (index == LAST_INDEX) begin
      return '0;
    end
    return index + 1'b1;
  endfunction

  logic [ENTRY_WIDTH-1:0]   write_entry;
  logic [ENTRY_WIDTH-1:0]   head_entry;
  logic [ENTRY_WIDTH-1:0]   store_data [2**INDEX_WIDTH];
  logic [INDEX_WIDTH-1:0]   store_write_index;
  logic [INDEX_WIDTH-1:0]   store_read_index;
  logic [COUNT_WIDTH-1:0]   store_count;
  logic                     store_valid;
  logic                     store_room;
  logic                     store_write;
  logic                     store_read;
  logic                     head_valid;
  logic                     head_load;
  logic                     head_clk;
  logic [LANDING_WIDTH-1:0] landing_credits;
  logic                     credit_captured;
  logic                     landing_ready;
  logic                     landing_home;

  assign write_entry = {write_port, write_thread, write_status, write_rdata};
  assign store_valid = (store_count != '0);
  assign store_room  = (store_count != COUNT_WIDTH'(STORE_DEPTH));

  // ==========================================================================
  // Landing credits
  // ==========================================================================

  // rsp_credit crosses the L from the corner's credit register and is taken
  // into a register before it is used. A credit captured this cycle can be
  // spent at once.
  assign landing_ready = (landing_credits != '0) || credit_captured;
  assign landing_home  = (landing_credits == LANDING_WIDTH'(LANDING_DEPTH)) && !credit_captured;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_captured <= 1'b0;
      landing_credits <= LANDING_WIDTH'(LANDING_DEPTH);
    end else begin
      credit_captured <= rsp_credit;
      landing_credits <= landing_credits - LANDING_WIDTH'(rsp_valid) + LANDING_WIDTH'(credit_captured);
    end
  end

  // ==========================================================================
  // Output bypass (edge 8 at the corner)
  // ==========================================================================

  // The response of the edge-7 registers leaves at once when the FIFO is
  // empty and a landing credit is held; otherwise it waits in the FIFO. The
  // only select on the way out is the head's valid register.
  assign rsp_valid = (head_valid || write) && landing_ready;

  assign {rsp_port, rsp_thread, rsp_status, rsp_rdata} = head_valid ? head_entry : write_entry;

  // ==========================================================================
  // Head register
  // ==========================================================================

  // The head takes the oldest stored response, or the edge-7 response when
  // nothing is stored
  assign head_load = head_valid ? (landing_ready && (store_valid || write)) : (write && !landing_ready);

  clock_gate u_head_gate (
    .clk     (clk),
    .enable  (head_load),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (store_valid) begin
      head_entry <= store_data[store_read_index];
    end else begin
      head_entry <= write_entry;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= head_load || (head_valid && !landing_ready);
    end
  end

  // ==========================================================================
  // Storage behind the head
  // ==========================================================================

  assign store_read  = head_valid && landing_ready && store_valid;
  assign store_write = write && head_valid && (store_valid || !landing_ready);

  // The free entry at the write pointer opens for every edge-7 response
  // while the head is held; the pointer moves only on a store
  for (genvar i = 0; i < STORE_DEPTH; i++) begin : g_entry
    logic                   entry_clk;
    logic [ENTRY_WIDTH-1:0] data;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (store_room && write && head_valid && (store_write_index == INDEX_WIDTH'(i))),
      .scan_en (scan_en),
      .rst_n   (rst_n),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= write_entry;
    end

    assign store_data[i] = data;
  end

  // Unused slots of the read mux read as zero
  for (genvar i = STORE_DEPTH; i < 2**INDEX_WIDTH; i++) begin : g_spare
    assign store_data[i] = '0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_write_index <= '0;
      store_read_index  <= '0;
      store_count       <= '0;
    end else begin
      if (store_write) begin
        store_write_index <= advance(store_write_index);
      end
      if (store_read) begin
        store_read_index <= advance(store_read_index);
      end
      store_count <= store_count + COUNT_WIDTH'(store_write) - COUNT_WIDTH'(store_read);
    end
  end

  // ==========================================================================
  // Issue credit
  // ==========================================================================

  // Free entries less the responses already promised, released when a
  // response leaves the bank
  logic [COUNT_WIDTH-1:0] credits;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= COUNT_WIDTH'(DEPTH);
    end else begin
      credits <= credits - COUNT_WIDTH'(reserve) + COUNT_WIDTH'(release_credit) + COUNT_WIDTH'(rsp_valid);
    end
  end

  assign credit_available = (credits != '0);

  assign busy = head_valid || !landing_home;
  assign idle = !head_valid && landing_home && (credits == COUNT_WIDTH'(DEPTH));

  // ==========================================================================
  // Checks
  // ==========================================================================

  overflow_check : assert property (@(posedge clk) disable iff (!rst_n) store_write |-> store_room);

  order_check : assert property (@(posedge clk) disable iff (!rst_n) store_valid |-> head_valid);

  credit_check : assert property (@(posedge clk) disable iff (!rst_n) credits <= COUNT_WIDTH'(DEPTH));

  landing_check : assert property (@(posedge clk) disable iff (!rst_n)
                                   landing_credits <= LANDING_WIDTH'(LANDING_DEPTH));

  landing_spend_check : assert property (@(posedge clk) disable iff (!rst_n)
                                         !(credit_captured && (landing_credits == LANDING_WIDTH'(LANDING_DEPTH))));

endmodule
