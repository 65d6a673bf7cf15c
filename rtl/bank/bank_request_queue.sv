// ============================================================================
// bank_request_queue.sv : request queue, two write ports, one read port
// ============================================================================

module bank_request_queue
  import dcache_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        wr0_valid,
  input  logic [2:0]  wr0_port,
  input  logic [5:0]  wr0_thread,
  input  logic [1:0]  wr0_op,
  input  logic [13:0] wr0_tag,
  input  logic [7:0]  wr0_set,
  input  logic        wr0_word,
  input  logic [7:0]  wr0_mask,
  input  logic [63:0] wr0_wdata,

  input  logic        wr1_valid,
  input  logic [2:0]  wr1_port,
  input  logic [5:0]  wr1_thread,
  input  logic [1:0]  wr1_op,
  input  logic [13:0] wr1_tag,
  input  logic [7:0]  wr1_set,
  input  logic        wr1_word,
  input  logic [7:0]  wr1_mask,
  input  logic [63:0] wr1_wdata,

  input  logic        pop,
  output logic        head_valid,
  output logic [2:0]  head_port,
  output logic [5:0]  head_thread,
  output logic [1:0]  head_op,
  output logic [13:0] head_tag,
  output logic [7:0]  head_set,
  output logic        head_word,
  output logic [7:0]  head_mask,
  output logic [63:0] head_wdata
);

  localparam int ENTRY_WIDTH = 3 + 6 + 2 + 14 + 8 + 1 + 8 + 64;
  localparam int INDEX_WIDTH = (QUEUE_DEPTH > 1) ? $clog2(QUEUE_DEPTH) : 1;
  localparam int COUNT_WIDTH = $clog2(QUEUE_DEPTH + 1);
  localparam logic [INDEX_WIDTH-1:0] LAST_INDEX = INDEX_WIDTH'(QUEUE_DEPTH - 1);

  function automatic logic [INDEX_WIDTH-1:0] advance(input logic [INDEX_WIDTH-1:0] index);
    if (index == LAST_INDEX) begin
      return '0;
    end
    return index + 1'b1;
  endfunction

  logic [ENTRY_WIDTH-1:0] entry_data [QUEUE_DEPTH];
  logic [ENTRY_WIDTH-1:0] wr0_entry;
  logic [ENTRY_WIDTH-1:0] wr1_entry;
  logic [ENTRY_WIDTH-1:0] head_entry;
  logic [INDEX_WIDTH-1:0] write_index;
  logic [INDEX_WIDTH-1:0] second_index;
  logic [INDEX_WIDTH-1:0] read_index;
  logic [COUNT_WIDTH-1:0] count;
  logic [COUNT_WIDTH-1:0] count_next;

  assign wr0_entry = {wr0_port, wr0_thread, wr0_op, wr0_tag, wr0_set, wr0_word, wr0_mask, wr0_wdata};
  assign wr1_entry = {wr1_port, wr1_thread, wr1_op, wr1_tag, wr1_set, wr1_word, wr1_mask, wr1_wdata};

  // wr1 goes behind wr0 when both write in one cycle
  assign second_index = wr0_valid ? advance(write_index) : write_index;

  // Entries
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic                   take_wr0;
    logic                   take_wr1;
    logic                   entry_clk;
    logic [ENTRY_WIDTH-1:0] data;

    assign take_wr0 = wr0_valid && (write_index == INDEX_WIDTH'(i));
    assign take_wr1 = wr1_valid && (second_index == INDEX_WIDTH'(i));

    clock_gate u_gate (
      .clk     (clk),
      .enable  (take_wr0 || take_wr1),
      .scan_en (scan_en),
      .rst_n   (rst_n),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (take_wr0) begin
        data <= wr0_entry;
      end else begin
        data <= wr1_entry;
      end
    end

    assign entry_data[i] = data;
  end

  // Pointers and count
  assign count_next = count + COUNT_WIDTH'(wr0_valid) + COUNT_WIDTH'(wr1_valid) - COUNT_WIDTH'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
    end else begin
      if (wr0_valid || wr1_valid) begin
        write_index <= (wr0_valid && wr1_valid) ? advance(second_index) : advance(write_index);
      end
      if (pop) begin
        read_index <= advance(read_index);
      end
      count <= count_next;
    end
  end

  // Head
  assign head_entry = entry_data[read_index];
  assign head_valid = (count != '0);

  assign {head_port, head_thread, head_op, head_tag, head_set, head_word, head_mask, head_wdata} = head_entry;

  // The corner's credit count must never let the queue overflow
  overflow_check : assert property (@(posedge clk) disable iff (!rst_n) count_next <= COUNT_WIDTH'(QUEUE_DEPTH));

  pop_check : assert property (@(posedge clk) disable iff (!rst_n) pop |-> head_valid);

endmodule
