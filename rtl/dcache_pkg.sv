// ============================================================================
// dcache_pkg.sv : shared sizes and codes of the data cache
// ============================================================================

package dcache_pkg;

  // Sizes
  localparam int PORTS         = 8;
  localparam int BANKS         = 4;
  localparam int THREADS       = 64;
  localparam int QUEUE_DEPTH   = 3;
  localparam int RSP_DEPTH     = 6;
  localparam int LANDING_DEPTH = 3;
  localparam int MISS_SLOTS    = 2;
  localparam int WB_SLOTS      = 2;

  // Request opcodes
  localparam logic [1:0] OP_LOAD  = 2'd0;
  localparam logic [1:0] OP_STORE = 2'd1;
  localparam logic [1:0] OP_FLUSH = 2'd2;
  localparam logic [1:0] OP_RSVD  = 2'd3;

  // Response status
  localparam logic [1:0] ST_OK    = 2'd0;
  localparam logic [1:0] ST_RETRY = 2'd1;
  localparam logic [1:0] ST_ERROR = 2'd2;

  // Tag entry states
  localparam logic [1:0] TS_INVALID   = 2'd0;
  localparam logic [1:0] TS_CLEAN     = 2'd1;
  localparam logic [1:0] TS_DIRTY     = 2'd2;
  localparam logic [1:0] TS_TRANSIENT = 2'd3;

endpackage
