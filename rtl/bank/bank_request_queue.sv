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

  input  logic        issue,
  input  logic        bypass_open,
  output logic        head_valid,
  output logic        next_valid,
  output logic [2:0]  next_port,
  output logic [5:0]  next_thread,
  output logic [1:0]  next_op,
  output logic [13:0] next_tag,
  output logic [7:0]  next_set,
  output logic        next_word,
  output logic [7:0]  next_mask,
  output logic [63:0] next_wdata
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

  logic [ENTRY_WIDTH-1:0] entry_data [2**INDEX_WIDTH];
  logic [ENTRY_WIDTH-1:0] wr0_entry;
  logic [ENTRY_WIDTH-1:0] wr1_entry;
  logic [ENTRY_WIDTH-1:0] head_entry;
  logic [INDEX_WIDTH-1:0] write_index;
  logic [INDEX_WIDTH-1:0] second_index;
  logic [INDEX_WIDTH-1:0] read_index;
  logic [COUNT_WIDTH-1:0] count;
  logic [COUNT_WIDTH-1:0] count_next;
  logic                   first_free;
  logic                   second_free;
  logic                   bypass;
  logic                   pop;
  logic                   write0;
  logic                   write1;
  logic                   first_takes_wr0;

  assign wr0_entry = {wr0_port, wr0_thread, wr0_op, wr0_tag, wr0_set, wr0_word, wr0_mask, wr0_wdata};
  assign wr1_entry = {wr1_port, wr1_thread, wr1_op, wr1_tag, wr1_set, wr1_word, wr1_mask, wr1_wdata};

  // ==========================================================================
  // Bypass and issue (edge 3)
  // ==========================================================================

  // With the queue empty, an issue takes wr0 straight into the tag read, so
  // order within a port is kept. The select is the queue's own count.
  assign head_valid = (count != '0);
  assign next_valid = head_valid || wr0_valid;
  assign bypass     = issue && !head_valid;
  assign pop        = issue && head_valid;

  assign head_entry = entry_data[read_index];

  assign {next_port, next_thread, next_op, next_tag, next_set, next_word, next_mask, next_wdata} =
      head_valid ? head_entry : wr0_entry;

  // ==========================================================================
  // Entry writes (edge 3)
  // ==========================================================================

  // Un-issued requests are written, wr0 ahead of wr1. The entry at the
  // write pointer takes wr1 only when wr0 bypasses, which the registers
  // alone foretell, so the late wr0_valid stays off the data select.
  assign write0          = wr0_valid && !bypass;
  assign write1          = wr1_valid;
  assign second_index    = write0 ? advance(write_index) : write_index;
  assign first_takes_wr0 = head_valid || !bypass_open;

  // Free entries at the write pointer and the one after it, from the count
  // alone. The late wr0 and wr1 valids only steer the data and the pointers.
  assign first_free  = (count < COUNT_WIDTH'(QUEUE_DEPTH));
  assign second_free = (count < COUNT_WIDTH'(QUEUE_DEPTH - 1));

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic                   at_first;
    logic                   at_second;
    logic                   entry_clk;
    logic [ENTRY_WIDTH-1:0] data;

    assign at_first  = (write_index == INDEX_WIDTH'(i));
    assign at_second = (advance(write_index) == INDEX_WIDTH'(i));

    clock_gate u_gate (
      .clk     (clk),
      .enable  ((at_first && first_free) || (at_second && second_free)),
      .scan_en (scan_en),
      .rst_n   (rst_n),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (at_first && first_takes_wr0) begin
        data <= wr0_entry;
      end else begin
        data <= wr1_entry;
      end
    end

    assign entry_data[i] = data;
  end

  // Index values past the last entry read zeros rather than x
  for (genvar i = QUEUE_DEPTH; i < 2**INDEX_WIDTH; i++) begin : g_spare
    assign entry_data[i] = '0;
  end

  // ==========================================================================
  // Pointers and count
  // ==========================================================================

  assign count_next = count + COUNT_WIDTH'(write0) + COUNT_WIDTH'(write1) - COUNT_WIDTH'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
    end else begin
      if (write0 || write1) begin
        write_index <= (write0 && write1) ? advance(second_index) : advance(write_index);
      end
      if (pop) begin
        read_index <= advance(read_index);
      end
      count <= count_next;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The corner's credit count must never let the queue overflow. The sum
  // is taken wide, because the count itself can't hold an overflow.
  overflow_check : assert property (@(posedge clk) disable iff (!rst_n)
                                    (int'(count) + int'(write0) + int'(write1) - int'(pop)) <= QUEUE_DEPTH);

  first_room_check : assert property (@(posedge clk) disable iff (!rst_n) (write0 || write1) |-> first_free);

  second_room_check : assert property (@(posedge clk) disable iff (!rst_n) (write0 && write1) |-> second_free);

  issue_check : assert property (@(posedge clk) disable iff (!rst_n) issue |-> next_valid);

  bypass_check : assert property (@(posedge clk) disable iff (!rst_n) bypass |-> (count == '0));

  bypass_open_check : assert property (@(posedge clk) disable iff (!rst_n) bypass |-> bypass_open);

  bypass_write_check : assert property (@(posedge clk) disable iff (!rst_n) !(bypass && write0));

  pair_check : assert property (@(posedge clk) disable iff (!rst_n) wr1_valid |-> wr0_valid);

endmodule
