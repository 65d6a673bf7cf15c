// ============================================================================
// bank_link_table.sv : per-thread chain links and load descriptors
// ============================================================================

module bank_link_table
  import dcache_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        clear,

  input  logic        own_write,
  input  logic [5:0]  own_thread,
  input  logic [2:0]  own_port,
  input  logic        own_word,
  input  logic        own_store,

  input  logic        next_write,
  input  logic [5:0]  next_index,
  input  logic [5:0]  next_thread,

  input  logic        free,
  input  logic [5:0]  free_index,

  input  logic [5:0]  lookup_thread,
  output logic        thread_busy,
  input  logic [5:0]  head_thread0,
  input  logic [5:0]  head_thread1,
  output logic        head_store0,
  output logic        head_store1,

  output logic [5:0]  replay_next,
  output logic [2:0]  replay_port,
  output logic        replay_word,
  output logic        replay_store,

  output logic        any_valid
);

  logic [THREADS-1:0] valid;
  logic [5:0]         next   [THREADS];
  logic [2:0]         port   [THREADS];
  logic               word   [THREADS];
  logic               store  [THREADS];

  // Entries
  for (genvar i = 0; i < THREADS; i++) begin : g_entry
    logic       own_hit;
    logic       next_hit;
    logic       free_hit;
    logic       entry_clk;
    logic       entry_valid;
    logic [5:0] entry_next;
    logic [2:0] entry_port;
    logic       entry_word;
    logic       entry_store;

    assign own_hit  = own_write && (own_thread == 6'(i));
    assign next_hit = next_write && (next_index == 6'(i));
    assign free_hit = free && (free_index == 6'(i));

    clock_gate u_gate (
      .clk     (clk),
      .enable  (clear || own_hit || next_hit || free_hit),
      .scan_en (scan_en),
      .rst_n   (rst_n),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_valid <= 1'b0;
      end else begin
        entry_valid <= own_hit || (entry_valid && !free_hit && !clear);
      end
    end

    always_ff @(posedge entry_clk) begin
      if (next_hit) begin
        entry_next <= next_thread;
      end
      if (own_hit) begin
        entry_port  <= own_port;
        entry_word  <= own_word;
        entry_store <= own_store;
      end
    end

    assign valid[i] = entry_valid;
    assign next[i]  = entry_next;
    assign port[i]  = entry_port;
    assign word[i]  = entry_word;
    assign store[i] = entry_store;
  end

  // Lookups
  assign thread_busy  = valid[lookup_thread];
  assign head_store0  = store[head_thread0];
  assign head_store1  = store[head_thread1];
  assign replay_next  = next[free_index];
  assign replay_port  = port[free_index];
  assign replay_word  = word[free_index];
  assign replay_store = store[free_index];

  assign any_valid = |valid;

endmodule
