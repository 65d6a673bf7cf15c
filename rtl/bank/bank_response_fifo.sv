// ============================================================================
// bank_response_fifo.sv : response FIFO with registered head and issue credit
// ============================================================================

module bank_response_fifo #(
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
  input  logic        rsp_ready
);

  localparam int STORE_DEPTH  = DEPTH - 1;
  localparam int ENTRY_WIDTH  = 3 + 6 + 2 + 64;
  localparam int INDEX_WIDTH  = (STORE_DEPTH > 1) ? $clog2(STORE_DEPTH) : 1;
  localparam int COUNT_WIDTH  = $clog2(DEPTH + 1);
  localparam logic [INDEX_WIDTH-1:0] LAST_INDEX = INDEX_WIDTH'(STORE_DEPTH - 1);

  function automatic logic [INDEX_WIDTH-1:0] advance(input logic [INDEX_WIDTH-1:0] index);
    if (index == LAST_INDEX) begin
      return '0;
    end
    return index + 1'b1;
  endfunction

  logic [ENTRY_WIDTH-1:0] write_entry;
  logic [ENTRY_WIDTH-1:0] store_data [2**INDEX_WIDTH];
  logic [INDEX_WIDTH-1:0] store_write_index;
  logic [INDEX_WIDTH-1:0] store_read_index;
  logic [COUNT_WIDTH-1:0] store_count;
  logic                   store_valid;
  logic                   head_free;
  logic                   head_load;
  logic                   store_write;
  logic                   store_read;
  logic                   pop;

  assign write_entry = {write_port, write_thread, write_status, write_rdata};
  assign store_valid = (store_count != '0);

  // rsp_ready arrives late in the cycle, so it only steers the head load
  assign pop         = rsp_valid && rsp_ready;
  assign head_free   = !rsp_valid || rsp_ready;
  assign head_load   = head_free && (store_valid || write);
  assign store_read  = head_free && store_valid;
  assign store_write = write && (store_valid || !head_free);

  // Storage behind the head
  for (genvar i = 0; i < STORE_DEPTH; i++) begin : g_entry
    logic                   entry_clk;
    logic                   entry_write;
    logic [ENTRY_WIDTH-1:0] data;

    assign entry_write = store_write && (store_write_index == INDEX_WIDTH'(i));

    clock_gate u_gate (
      .clk     (clk),
      .enable  (entry_write),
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

  // Head register drives the outputs
  logic head_clk;

  clock_gate u_head_gate (
    .clk     (clk),
    .enable  (head_load),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (head_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      {rsp_port, rsp_thread, rsp_status, rsp_rdata} <= '0;
    end else if (store_valid) begin
      {rsp_port, rsp_thread, rsp_status, rsp_rdata} <= store_data[store_read_index];
    end else begin
      {rsp_port, rsp_thread, rsp_status, rsp_rdata} <= write_entry;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else if (head_free) begin
      rsp_valid <= store_valid || write;
    end
  end

  // Issue credit: free entries less the responses already promised
  logic [COUNT_WIDTH-1:0] credits;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= COUNT_WIDTH'(DEPTH);
    end else begin
      credits <= credits - COUNT_WIDTH'(reserve) + COUNT_WIDTH'(release_credit) + COUNT_WIDTH'(pop);
    end
  end

  assign credit_available = (credits != '0);

  overflow_check : assert property (@(posedge clk) disable iff (!rst_n)
                                    !(store_write && !store_read && (store_count == COUNT_WIDTH'(STORE_DEPTH))));

  credit_check : assert property (@(posedge clk) disable iff (!rst_n) credits <= COUNT_WIDTH'(DEPTH));

endmodule
