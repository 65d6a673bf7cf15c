// ============================================================================
// dcache_tb_pkg.sv : testbench types, random source and memory contents
// ============================================================================

`timescale 1ns/1ps

package dcache_tb_pkg;

  // --------------------------------------------------------------------------
  // Sizes and codes
  // --------------------------------------------------------------------------

  localparam int PORTS   = 8;
  localparam int BANKS   = 4;
  localparam int THREADS = 64;
  localparam int SETS    = 256;

  localparam logic [1:0] OP_LOAD  = 2'd0;
  localparam logic [1:0] OP_STORE = 2'd1;
  localparam logic [1:0] OP_FLUSH = 2'd2;
  localparam logic [1:0] OP_RSVD  = 2'd3;

  localparam logic [1:0] ST_OK    = 2'd0;
  localparam logic [1:0] ST_RETRY = 2'd1;
  localparam logic [1:0] ST_ERROR = 2'd2;

  // Bench-only outcome of a request that a core reset removed
  localparam int DROPPED = 4;

  typedef struct {
    int          id;
    int          port;
    int          thread;
    logic [1:0]  op;
    logic [27:0] addr;
    logic [63:0] wdata;
    logic [7:0]  mask;
  } request_t;

  // clk_core edges since time zero, counted by the testbench top
  longint edge_count = 0;

  // --------------------------------------------------------------------------
  // Error reporting
  // --------------------------------------------------------------------------

  int error_count = 0;
  int error_print_limit = 40;

  function automatic void fail(string text);
    error_count++;
    if (error_count <= error_print_limit)
      $display("ERROR edge %0d: %s", edge_count, text);
  endfunction

  // --------------------------------------------------------------------------
  // Random source
  // --------------------------------------------------------------------------

  // An own generator keeps the traffic of a seed the same in every simulator.
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void random_seed(int seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'hBF58_476D_1CE4_E5B9);
    if (random_state == 0)
      random_state = 1;
  endfunction

  function automatic int unsigned random32();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return 32'((random_state * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic bit random_chance(int percent);
    return random32() % 100 < 32'(percent);
  endfunction

  // --------------------------------------------------------------------------
  // Address fields
  // --------------------------------------------------------------------------

  function automatic logic [27:0] make_addr(int tag, int set, int bank, int word);
    return {14'(tag), 8'(set), 2'(bank), 1'(word), 3'b000};
  endfunction

  function automatic logic [23:0] line_of(logic [27:0] addr);
    return addr[27:4];
  endfunction

  function automatic logic [24:0] doubleword_of(logic [27:0] addr);
    return addr[27:3];
  endfunction

  function automatic int bank_of(logic [27:0] addr);
    return int'(addr[5:4]);
  endfunction

  function automatic int line_bank(logic [23:0] line);
    return int'(line[1:0]);
  endfunction

  // --------------------------------------------------------------------------
  // Memory contents
  // --------------------------------------------------------------------------

  class memory_store;

    logic [63:0] words [logic [24:0]];

    // Unwritten doublewords hold a pattern of their own address.
    function logic [63:0] read(logic [24:0] doubleword);
      if (words.exists(doubleword))
        return words[doubleword];
      return {doubleword[24:1], 7'h00, doubleword[0], ~doubleword[24:1], 8'hC3};
    endfunction

    function void write(logic [24:0] doubleword, logic [63:0] data);
      words[doubleword] = data;
    endfunction

  endclass

  memory_store memory = new();

  // --------------------------------------------------------------------------
  // Probe bench
  // --------------------------------------------------------------------------

  // The probe bench wraps this testbench and reaches inside the design, which
  // the sign-off bench must not do. Runs that need it fail without it.
  bit     probes_attached   = 0;
  int     planted_data      = -1;
  int     planted_address   = -1;
  event   fault_change;
  bit     idle_window       = 0;

  // Gates whose enable stays high while the bank is idle by the rule that
  // late crossing inputs never reach a gate enable: a free queue entry at the
  // write pointer and the stage-1 register are opened from registers alone.
  // Both sit behind the bank's root gate, so they are judged by their output
  // clock, which must stay still while idle, and not by their enable.
  localparam string IDLE_OPEN_GATES [2] = '{".u_queue.g_entry[", ".u_tag_pipe.u_p1_gate"};
  event   gate_sample;
  int     bank_gates        = 0;
  int     idle_open_gates   = 0;
  longint gate_samples      = 0;
  int     bist_enable_edges = 0;
  longint cover_counts [string];

endpackage
