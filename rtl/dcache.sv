// ============================================================================
// dcache.sv : top level of the four-bank data cache
// ============================================================================

module dcache import dcache_pkg::*; (
  // Clocks and resets
  input  logic        clk_core,
  input  logic        hclk,
  input  logic        tck,
  input  logic        rst_core_n,
  input  logic        hresetn,
  input  logic        trst_n,

  // Engine port 0
  input  logic        eng0_req_valid,
  output logic        eng0_req_ready,
  input  logic [27:0] eng0_req_addr,
  input  logic [63:0] eng0_req_wdata,
  input  logic [7:0]  eng0_req_mask,
  input  logic [5:0]  eng0_req_thread,
  input  logic [1:0]  eng0_req_op,
  output logic        eng0_rsp_valid,
  input  logic        eng0_rsp_ready,
  output logic [63:0] eng0_rsp_rdata,
  output logic [5:0]  eng0_rsp_thread,
  output logic [1:0]  eng0_rsp_status,

  // Engine port 1
  input  logic        eng1_req_valid,
  output logic        eng1_req_ready,
  input  logic [27:0] eng1_req_addr,
  input  logic [63:0] eng1_req_wdata,
  input  logic [7:0]  eng1_req_mask,
  input  logic [5:0]  eng1_req_thread,
  input  logic [1:0]  eng1_req_op,
  output logic        eng1_rsp_valid,
  input  logic        eng1_rsp_ready,
  output logic [63:0] eng1_rsp_rdata,
  output logic [5:0]  eng1_rsp_thread,
  output logic [1:0]  eng1_rsp_status,

  // Engine port 2
  input  logic        eng2_req_valid,
  output logic        eng2_req_ready,
  input  logic [27:0] eng2_req_addr,
  input  logic [63:0] eng2_req_wdata,
  input  logic [7:0]  eng2_req_mask,
  input  logic [5:0]  eng2_req_thread,
  input  logic [1:0]  eng2_req_op,
  output logic        eng2_rsp_valid,
  input  logic        eng2_rsp_ready,
  output logic [63:0] eng2_rsp_rdata,
  output logic [5:0]  eng2_rsp_thread,
  output logic [1:0]  eng2_rsp_status,

  // Engine port 3
  input  logic        eng3_req_valid,
  output logic        eng3_req_ready,
  input  logic [27:0] eng3_req_addr,
  input  logic [63:0] eng3_req_wdata,
  input  logic [7:0]  eng3_req_mask,
  input  logic [5:0]  eng3_req_thread,
  input  logic [1:0]  eng3_req_op,
  output logic        eng3_rsp_valid,
  input  logic        eng3_rsp_ready,
  output logic [63:0] eng3_rsp_rdata,
  output logic [5:0]  eng3_rsp_thread,
  output logic [1:0]  eng3_rsp_status,

  // Engine port 4
  input  logic        eng4_req_valid,
  output logic        eng4_req_ready,
  input  logic [27:0] eng4_req_addr,
  input  logic [63:0] eng4_req_wdata,
  input  logic [7:0]  eng4_req_mask,
  input  logic [5:0]  eng4_req_thread,
  input  logic [1:0]  eng4_req_op,
  output logic        eng4_rsp_valid,
  input  logic        eng4_rsp_ready,
  output logic [63:0] eng4_rsp_rdata,
  output logic [5:0]  eng4_rsp_thread,
  output logic [1:0]  eng4_rsp_status,

  // Engine port 5
  input  logic        eng5_req_valid,
  output logic        eng5_req_ready,
  input  logic [27:0] eng5_req_addr,
  input  logic [63:0] eng5_req_wdata,
  input  logic [7:0]  eng5_req_mask,
  input  logic [5:0]  eng5_req_thread,
  input  logic [1:0]  eng5_req_op,
  output logic        eng5_rsp_valid,
  input  logic        eng5_rsp_ready,
  output logic [63:0] eng5_rsp_rdata,
  output logic [5:0]  eng5_rsp_thread,
  output logic [1:0]  eng5_rsp_status,

  // Engine port 6
  input  logic        eng6_req_valid,
  output logic        eng6_req_ready,
  input  logic [27:0] eng6_req_addr,
  input  logic [63:0] eng6_req_wdata,
  input  logic [7:0]  eng6_req_mask,
  input  logic [5:0]  eng6_req_thread,
  input  logic [1:0]  eng6_req_op,
  output logic        eng6_rsp_valid,
  input  logic        eng6_rsp_ready,
  output logic [63:0] eng6_rsp_rdata,
  output logic [5:0]  eng6_rsp_thread,
  output logic [1:0]  eng6_rsp_status,

  // Engine port 7
  input  logic        eng7_req_valid,
  output logic        eng7_req_ready,
  input  logic [27:0] eng7_req_addr,
  input  logic [63:0] eng7_req_wdata,
  input  logic [7:0]  eng7_req_mask,
  input  logic [5:0]  eng7_req_thread,
  input  logic [1:0]  eng7_req_op,
  output logic        eng7_rsp_valid,
  input  logic        eng7_rsp_ready,
  output logic [63:0] eng7_rsp_rdata,
  output logic [5:0]  eng7_rsp_thread,
  output logic [1:0]  eng7_rsp_status,

  // Memory controller
  output logic        mem_req_valid,
  input  logic        mem_req_ready,
  output logic [23:0] mem_req_addr,
  input  logic        mem_fill_valid,
  output logic        mem_fill_ready,
  input  logic [23:0] mem_fill_addr,
  input  logic [63:0] mem_fill_data,
  input  logic        mem_fill_last,
  output logic        mem_wb_valid,
  input  logic        mem_wb_ready,
  output logic [23:0] mem_wb_addr,
  output logic [63:0] mem_wb_data,
  output logic        mem_wb_last,

  // AHB-Lite
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  // Test
  input  logic        test_mode,
  input  logic        scan_en,
  // Top chains 8 to 11 are stitched in layout, so their inputs are unread here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0] scan_out,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo
);

  // ----------------------------------------------------------------------------
  // Internal signals
  // ----------------------------------------------------------------------------

  // Engine ports as arrays
  logic        req_valid  [PORTS];
  logic        req_ready  [PORTS];
  logic [27:0] req_addr   [PORTS];
  logic [63:0] req_wdata  [PORTS];
  logic [7:0]  req_mask   [PORTS];
  logic [5:0]  req_thread [PORTS];
  logic [1:0]  req_op     [PORTS];
  logic        rsp_valid  [PORTS];
  logic        rsp_ready  [PORTS];
  logic [63:0] rsp_rdata  [PORTS];
  logic [5:0]  rsp_thread [PORTS];
  logic [1:0]  rsp_status [PORTS];

  // Crossbar to banks
  logic        wake        [BANKS];
  logic        wr0_valid   [BANKS];
  logic [2:0]  wr0_port    [BANKS];
  logic [5:0]  wr0_thread  [BANKS];
  logic [1:0]  wr0_op      [BANKS];
  logic [13:0] wr0_tag     [BANKS];
  logic [7:0]  wr0_set     [BANKS];
  logic        wr0_word    [BANKS];
  logic [7:0]  wr0_mask    [BANKS];
  logic [63:0] wr0_wdata   [BANKS];
  logic        wr1_valid   [BANKS];
  logic [2:0]  wr1_port    [BANKS];
  logic [5:0]  wr1_thread  [BANKS];
  logic [1:0]  wr1_op      [BANKS];
  logic [13:0] wr1_tag     [BANKS];
  logic [7:0]  wr1_set     [BANKS];
  logic        wr1_word    [BANKS];
  logic [7:0]  wr1_mask    [BANKS];
  logic [63:0] wr1_wdata   [BANKS];
  logic        issue       [BANKS];
  logic        brsp_valid  [BANKS];
  logic [2:0]  brsp_port   [BANKS];
  logic [5:0]  brsp_thread [BANKS];
  logic [1:0]  brsp_status [BANKS];
  logic [63:0] brsp_rdata  [BANKS];
  logic        brsp_credit [BANKS];
  logic        accept;
  logic        fill_accept;
  logic        ports_empty;

  // Banks to memory queues
  logic                      miss_valid    [BANKS];
  logic [21:0]               miss_line     [BANKS];
  logic                      miss_credit   [BANKS];
  logic                      wb_start      [BANKS];
  logic [21:0]               wb_line       [BANKS];
  logic                      wb_valid      [BANKS];
  logic [63:0]               wb_data       [BANKS];
  logic                      wb_last       [BANKS];
  logic                      wb_credit     [BANKS];
  logic [WB_SLOTS-1:0]       pending_valid [BANKS];
  logic [WB_SLOTS-1:0][21:0] pending_line  [BANKS];
  logic                      fill_valid    [BANKS];
  logic                      fill_ready    [BANKS];
  logic [21:0]               fill_line;
  logic [63:0]               fill_data;
  logic                      fill_last;

  // Events and registers
  logic        evt_hit        [BANKS];
  logic        evt_miss       [BANKS];
  logic        evt_retry      [BANKS];
  logic        evt_wb         [BANKS];
  logic        evt_fill_error [BANKS];
  logic [31:0] count          [4*BANKS];
  logic [3:0]  fill_error;
  logic        clear_valid;
  logic [3:0]  clear_mask;
  logic        register_request;
  logic [6:0]  register_word;
  logic        register_write;
  logic [3:0]  register_mask;
  logic        register_acknowledge;
  logic [31:0] register_data;
  logic        core_alive;

  // BIST
  logic [BANKS-1:0] bank_ready;
  logic [BANKS-1:0] bank_drained;
  logic [15:0]      bank_fail;
  logic             bist_start_request;
  logic             bist_start_acknowledge;
  logic             bist_active;
  logic             bist_drain;
  logic             bist_en;
  logic [8:0]       bist_addr;
  logic             bist_men;
  logic             bist_wen;
  logic             bist_ren;
  logic             bist_pattern;
  logic             bist_compare;
  logic             bist_clear;
  logic             bist_busy;
  logic             bist_done;
  logic [15:0]      bist_fail;
  logic [3:0]       revision;

  // The checks' disable conditions read the core reset synchronously
  /* verilator lint_off SYNCASYNCNET */
  logic rst_sync_n;
  /* verilator lint_on SYNCASYNCNET */

  // ----------------------------------------------------------------------------
  // Core reset
  // ----------------------------------------------------------------------------

  reset_sync u_reset_sync (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n)
  );

  // ----------------------------------------------------------------------------
  // Engine ports
  // ----------------------------------------------------------------------------

  assign req_valid[0]    = eng0_req_valid;
  assign eng0_req_ready  = req_ready[0];
  assign req_addr[0]     = eng0_req_addr;
  assign req_wdata[0]    = eng0_req_wdata;
  assign req_mask[0]     = eng0_req_mask;
  assign req_thread[0]   = eng0_req_thread;
  assign req_op[0]       = eng0_req_op;
  assign eng0_rsp_valid  = rsp_valid[0];
  assign rsp_ready[0]    = eng0_rsp_ready;
  assign eng0_rsp_rdata  = rsp_rdata[0];
  assign eng0_rsp_thread = rsp_thread[0];
  assign eng0_rsp_status = rsp_status[0];

  assign req_valid[1]    = eng1_req_valid;
  assign eng1_req_ready  = req_ready[1];
  assign req_addr[1]     = eng1_req_addr;
  assign req_wdata[1]    = eng1_req_wdata;
  assign req_mask[1]     = eng1_req_mask;
  assign req_thread[1]   = eng1_req_thread;
  assign req_op[1]       = eng1_req_op;
  assign eng1_rsp_valid  = rsp_valid[1];
  assign rsp_ready[1]    = eng1_rsp_ready;
  assign eng1_rsp_rdata  = rsp_rdata[1];
  assign eng1_rsp_thread = rsp_thread[1];
  assign eng1_rsp_status = rsp_status[1];

  assign req_valid[2]    = eng2_req_valid;
  assign eng2_req_ready  = req_ready[2];
  assign req_addr[2]     = eng2_req_addr;
  assign req_wdata[2]    = eng2_req_wdata;
  assign req_mask[2]     = eng2_req_mask;
  assign req_thread[2]   = eng2_req_thread;
  assign req_op[2]       = eng2_req_op;
  assign eng2_rsp_valid  = rsp_valid[2];
  assign rsp_ready[2]    = eng2_rsp_ready;
  assign eng2_rsp_rdata  = rsp_rdata[2];
  assign eng2_rsp_thread = rsp_thread[2];
  assign eng2_rsp_status = rsp_status[2];

  assign req_valid[3]    = eng3_req_valid;
  assign eng3_req_ready  = req_ready[3];
  assign req_addr[3]     = eng3_req_addr;
  assign req_wdata[3]    = eng3_req_wdata;
  assign req_mask[3]     = eng3_req_mask;
  assign req_thread[3]   = eng3_req_thread;
  assign req_op[3]       = eng3_req_op;
  assign eng3_rsp_valid  = rsp_valid[3];
  assign rsp_ready[3]    = eng3_rsp_ready;
  assign eng3_rsp_rdata  = rsp_rdata[3];
  assign eng3_rsp_thread = rsp_thread[3];
  assign eng3_rsp_status = rsp_status[3];

  assign req_valid[4]    = eng4_req_valid;
  assign eng4_req_ready  = req_ready[4];
  assign req_addr[4]     = eng4_req_addr;
  assign req_wdata[4]    = eng4_req_wdata;
  assign req_mask[4]     = eng4_req_mask;
  assign req_thread[4]   = eng4_req_thread;
  assign req_op[4]       = eng4_req_op;
  assign eng4_rsp_valid  = rsp_valid[4];
  assign rsp_ready[4]    = eng4_rsp_ready;
  assign eng4_rsp_rdata  = rsp_rdata[4];
  assign eng4_rsp_thread = rsp_thread[4];
  assign eng4_rsp_status = rsp_status[4];

  assign req_valid[5]    = eng5_req_valid;
  assign eng5_req_ready  = req_ready[5];
  assign req_addr[5]     = eng5_req_addr;
  assign req_wdata[5]    = eng5_req_wdata;
  assign req_mask[5]     = eng5_req_mask;
  assign req_thread[5]   = eng5_req_thread;
  assign req_op[5]       = eng5_req_op;
  assign eng5_rsp_valid  = rsp_valid[5];
  assign rsp_ready[5]    = eng5_rsp_ready;
  assign eng5_rsp_rdata  = rsp_rdata[5];
  assign eng5_rsp_thread = rsp_thread[5];
  assign eng5_rsp_status = rsp_status[5];

  assign req_valid[6]    = eng6_req_valid;
  assign eng6_req_ready  = req_ready[6];
  assign req_addr[6]     = eng6_req_addr;
  assign req_wdata[6]    = eng6_req_wdata;
  assign req_mask[6]     = eng6_req_mask;
  assign req_thread[6]   = eng6_req_thread;
  assign req_op[6]       = eng6_req_op;
  assign eng6_rsp_valid  = rsp_valid[6];
  assign rsp_ready[6]    = eng6_rsp_ready;
  assign eng6_rsp_rdata  = rsp_rdata[6];
  assign eng6_rsp_thread = rsp_thread[6];
  assign eng6_rsp_status = rsp_status[6];

  assign req_valid[7]    = eng7_req_valid;
  assign eng7_req_ready  = req_ready[7];
  assign req_addr[7]     = eng7_req_addr;
  assign req_wdata[7]    = eng7_req_wdata;
  assign req_mask[7]     = eng7_req_mask;
  assign req_thread[7]   = eng7_req_thread;
  assign req_op[7]       = eng7_req_op;
  assign eng7_rsp_valid  = rsp_valid[7];
  assign rsp_ready[7]    = eng7_rsp_ready;
  assign eng7_rsp_rdata  = rsp_rdata[7];
  assign eng7_rsp_thread = rsp_thread[7];
  assign eng7_rsp_status = rsp_status[7];
  // ----------------------------------------------------------------------------
  // Crossbar
  // ----------------------------------------------------------------------------

  assign accept = &bank_ready && !bist_active;

  // Fills stay open through the drain before BIST, because the drain waits
  // for every outstanding miss; none is outstanding once bist_en is high.
  assign fill_accept = &bank_ready && !bist_en;

  port_crossbar u_xbar (
    .clk         (clk_core),
    .rst_n       (rst_sync_n),
    .scan_en     (scan_en),
    .accept      (accept),
    .ports_empty (ports_empty),
    .req_valid   (req_valid),
    .req_ready   (req_ready),
    .req_addr    (req_addr),
    .req_wdata   (req_wdata),
    .req_mask    (req_mask),
    .req_thread  (req_thread),
    .req_op      (req_op),
    .rsp_valid   (rsp_valid),
    .rsp_ready   (rsp_ready),
    .rsp_rdata   (rsp_rdata),
    .rsp_thread  (rsp_thread),
    .rsp_status  (rsp_status),
    .wake        (wake),
    .wr0_valid   (wr0_valid),
    .wr0_port    (wr0_port),
    .wr0_thread  (wr0_thread),
    .wr0_op      (wr0_op),
    .wr0_tag     (wr0_tag),
    .wr0_set     (wr0_set),
    .wr0_word    (wr0_word),
    .wr0_mask    (wr0_mask),
    .wr0_wdata   (wr0_wdata),
    .wr1_valid   (wr1_valid),
    .wr1_port    (wr1_port),
    .wr1_thread  (wr1_thread),
    .wr1_op      (wr1_op),
    .wr1_tag     (wr1_tag),
    .wr1_set     (wr1_set),
    .wr1_word    (wr1_word),
    .wr1_mask    (wr1_mask),
    .wr1_wdata   (wr1_wdata),
    .issue       (issue),
    .brsp_valid  (brsp_valid),
    .brsp_port   (brsp_port),
    .brsp_thread (brsp_thread),
    .brsp_status (brsp_status),
    .brsp_rdata  (brsp_rdata),
    .rsp_credit  (brsp_credit)
  );

  // ----------------------------------------------------------------------------
  // Banks
  // ----------------------------------------------------------------------------

  // Bank b takes scan chains 2b and 2b+1; chains 8 to 11 are stitched in layout
  assign scan_out[11:8] = 4'd0;

  dcache_bank u_bank0 (
    .clk            (clk_core),
    .rst_n          (rst_sync_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[1:0]),
    .scan_out       (scan_out[1:0]),
    .wake           (wake[0]),
    .wr0_valid      (wr0_valid[0]),
    .wr0_port       (wr0_port[0]),
    .wr0_thread     (wr0_thread[0]),
    .wr0_op         (wr0_op[0]),
    .wr0_tag        (wr0_tag[0]),
    .wr0_set        (wr0_set[0]),
    .wr0_word       (wr0_word[0]),
    .wr0_mask       (wr0_mask[0]),
    .wr0_wdata      (wr0_wdata[0]),
    .wr1_valid      (wr1_valid[0]),
    .wr1_port       (wr1_port[0]),
    .wr1_thread     (wr1_thread[0]),
    .wr1_op         (wr1_op[0]),
    .wr1_tag        (wr1_tag[0]),
    .wr1_set        (wr1_set[0]),
    .wr1_word       (wr1_word[0]),
    .wr1_mask       (wr1_mask[0]),
    .wr1_wdata      (wr1_wdata[0]),
    .issue          (issue[0]),
    .rsp_valid      (brsp_valid[0]),
    .rsp_port       (brsp_port[0]),
    .rsp_thread     (brsp_thread[0]),
    .rsp_status     (brsp_status[0]),
    .rsp_rdata      (brsp_rdata[0]),
    .rsp_credit     (brsp_credit[0]),
    .miss_valid     (miss_valid[0]),
    .miss_line      (miss_line[0]),
    .miss_credit    (miss_credit[0]),
    .wb_start       (wb_start[0]),
    .wb_line        (wb_line[0]),
    .wb_valid       (wb_valid[0]),
    .wb_data        (wb_data[0]),
    .wb_last        (wb_last[0]),
    .wb_credit      (wb_credit[0]),
    .fill_valid     (fill_valid[0]),
    .fill_line      (fill_line),
    .fill_data      (fill_data),
    .fill_last      (fill_last),
    .fill_ready     (fill_ready[0]),
    .drain          (bist_drain),
    .drained        (bank_drained[0]),
    .ready          (bank_ready[0]),
    .bist_en        (bist_en),
    .bist_addr      (bist_addr),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_pattern   (bist_pattern),
    .bist_compare   (bist_compare),
    .bist_clear     (bist_clear),
    .bist_fail      (bank_fail[3:0]),
    .evt_hit        (evt_hit[0]),
    .evt_miss       (evt_miss[0]),
    .evt_retry      (evt_retry[0]),
    .evt_wb         (evt_wb[0]),
    .evt_fill_error (evt_fill_error[0])
  );

  dcache_bank u_bank1 (
    .clk            (clk_core),
    .rst_n          (rst_sync_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:2]),
    .scan_out       (scan_out[3:2]),
    .wake           (wake[1]),
    .wr0_valid      (wr0_valid[1]),
    .wr0_port       (wr0_port[1]),
    .wr0_thread     (wr0_thread[1]),
    .wr0_op         (wr0_op[1]),
    .wr0_tag        (wr0_tag[1]),
    .wr0_set        (wr0_set[1]),
    .wr0_word       (wr0_word[1]),
    .wr0_mask       (wr0_mask[1]),
    .wr0_wdata      (wr0_wdata[1]),
    .wr1_valid      (wr1_valid[1]),
    .wr1_port       (wr1_port[1]),
    .wr1_thread     (wr1_thread[1]),
    .wr1_op         (wr1_op[1]),
    .wr1_tag        (wr1_tag[1]),
    .wr1_set        (wr1_set[1]),
    .wr1_word       (wr1_word[1]),
    .wr1_mask       (wr1_mask[1]),
    .wr1_wdata      (wr1_wdata[1]),
    .issue          (issue[1]),
    .rsp_valid      (brsp_valid[1]),
    .rsp_port       (brsp_port[1]),
    .rsp_thread     (brsp_thread[1]),
    .rsp_status     (brsp_status[1]),
    .rsp_rdata      (brsp_rdata[1]),
    .rsp_credit     (brsp_credit[1]),
    .miss_valid     (miss_valid[1]),
    .miss_line      (miss_line[1]),
    .miss_credit    (miss_credit[1]),
    .wb_start       (wb_start[1]),
    .wb_line        (wb_line[1]),
    .wb_valid       (wb_valid[1]),
    .wb_data        (wb_data[1]),
    .wb_last        (wb_last[1]),
    .wb_credit      (wb_credit[1]),
    .fill_valid     (fill_valid[1]),
    .fill_line      (fill_line),
    .fill_data      (fill_data),
    .fill_last      (fill_last),
    .fill_ready     (fill_ready[1]),
    .drain          (bist_drain),
    .drained        (bank_drained[1]),
    .ready          (bank_ready[1]),
    .bist_en        (bist_en),
    .bist_addr      (bist_addr),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_pattern   (bist_pattern),
    .bist_compare   (bist_compare),
    .bist_clear     (bist_clear),
    .bist_fail      (bank_fail[7:4]),
    .evt_hit        (evt_hit[1]),
    .evt_miss       (evt_miss[1]),
    .evt_retry      (evt_retry[1]),
    .evt_wb         (evt_wb[1]),
    .evt_fill_error (evt_fill_error[1])
  );

  dcache_bank u_bank2 (
    .clk            (clk_core),
    .rst_n          (rst_sync_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[5:4]),
    .scan_out       (scan_out[5:4]),
    .wake           (wake[2]),
    .wr0_valid      (wr0_valid[2]),
    .wr0_port       (wr0_port[2]),
    .wr0_thread     (wr0_thread[2]),
    .wr0_op         (wr0_op[2]),
    .wr0_tag        (wr0_tag[2]),
    .wr0_set        (wr0_set[2]),
    .wr0_word       (wr0_word[2]),
    .wr0_mask       (wr0_mask[2]),
    .wr0_wdata      (wr0_wdata[2]),
    .wr1_valid      (wr1_valid[2]),
    .wr1_port       (wr1_port[2]),
    .wr1_thread     (wr1_thread[2]),
    .wr1_op         (wr1_op[2]),
    .wr1_tag        (wr1_tag[2]),
    .wr1_set        (wr1_set[2]),
    .wr1_word       (wr1_word[2]),
    .wr1_mask       (wr1_mask[2]),
    .wr1_wdata      (wr1_wdata[2]),
    .issue          (issue[2]),
    .rsp_valid      (brsp_valid[2]),
    .rsp_port       (brsp_port[2]),
    .rsp_thread     (brsp_thread[2]),
    .rsp_status     (brsp_status[2]),
    .rsp_rdata      (brsp_rdata[2]),
    .rsp_credit     (brsp_credit[2]),
    .miss_valid     (miss_valid[2]),
    .miss_line      (miss_line[2]),
    .miss_credit    (miss_credit[2]),
    .wb_start       (wb_start[2]),
    .wb_line        (wb_line[2]),
    .wb_valid       (wb_valid[2]),
    .wb_data        (wb_data[2]),
    .wb_last        (wb_last[2]),
    .wb_credit      (wb_credit[2]),
    .fill_valid     (fill_valid[2]),
    .fill_line      (fill_line),
    .fill_data      (fill_data),
    .fill_last      (fill_last),
    .fill_ready     (fill_ready[2]),
    .drain          (bist_drain),
    .drained        (bank_drained[2]),
    .ready          (bank_ready[2]),
    .bist_en        (bist_en),
    .bist_addr      (bist_addr),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_pattern   (bist_pattern),
    .bist_compare   (bist_compare),
    .bist_clear     (bist_clear),
    .bist_fail      (bank_fail[11:8]),
    .evt_hit        (evt_hit[2]),
    .evt_miss       (evt_miss[2]),
    .evt_retry      (evt_retry[2]),
    .evt_wb         (evt_wb[2]),
    .evt_fill_error (evt_fill_error[2])
  );

  dcache_bank u_bank3 (
    .clk            (clk_core),
    .rst_n          (rst_sync_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:6]),
    .scan_out       (scan_out[7:6]),
    .wake           (wake[3]),
    .wr0_valid      (wr0_valid[3]),
    .wr0_port       (wr0_port[3]),
    .wr0_thread     (wr0_thread[3]),
    .wr0_op         (wr0_op[3]),
    .wr0_tag        (wr0_tag[3]),
    .wr0_set        (wr0_set[3]),
    .wr0_word       (wr0_word[3]),
    .wr0_mask       (wr0_mask[3]),
    .wr0_wdata      (wr0_wdata[3]),
    .wr1_valid      (wr1_valid[3]),
    .wr1_port       (wr1_port[3]),
    .wr1_thread     (wr1_thread[3]),
    .wr1_op         (wr1_op[3]),
    .wr1_tag        (wr1_tag[3]),
    .wr1_set        (wr1_set[3]),
    .wr1_word       (wr1_word[3]),
    .wr1_mask       (wr1_mask[3]),
    .wr1_wdata      (wr1_wdata[3]),
    .issue          (issue[3]),
    .rsp_valid      (brsp_valid[3]),
    .rsp_port       (brsp_port[3]),
    .rsp_thread     (brsp_thread[3]),
    .rsp_status     (brsp_status[3]),
    .rsp_rdata      (brsp_rdata[3]),
    .rsp_credit     (brsp_credit[3]),
    .miss_valid     (miss_valid[3]),
    .miss_line      (miss_line[3]),
    .miss_credit    (miss_credit[3]),
    .wb_start       (wb_start[3]),
    .wb_line        (wb_line[3]),
    .wb_valid       (wb_valid[3]),
    .wb_data        (wb_data[3]),
    .wb_last        (wb_last[3]),
    .wb_credit      (wb_credit[3]),
    .fill_valid     (fill_valid[3]),
    .fill_line      (fill_line),
    .fill_data      (fill_data),
    .fill_last      (fill_last),
    .fill_ready     (fill_ready[3]),
    .drain          (bist_drain),
    .drained        (bank_drained[3]),
    .ready          (bank_ready[3]),
    .bist_en        (bist_en),
    .bist_addr      (bist_addr),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_pattern   (bist_pattern),
    .bist_compare   (bist_compare),
    .bist_clear     (bist_clear),
    .bist_fail      (bank_fail[15:12]),
    .evt_hit        (evt_hit[3]),
    .evt_miss       (evt_miss[3]),
    .evt_retry      (evt_retry[3]),
    .evt_wb         (evt_wb[3]),
    .evt_fill_error (evt_fill_error[3])
  );
  // ----------------------------------------------------------------------------
  // Memory channels
  // ----------------------------------------------------------------------------

  miss_queue u_miss_queue (
    .clk           (clk_core),
    .rst_n         (rst_sync_n),
    .scan_en       (scan_en),
    .miss_valid    (miss_valid),
    .miss_line     (miss_line),
    .miss_credit   (miss_credit),
    .pending_valid (pending_valid),
    .pending_line  (pending_line),
    .mem_req_valid (mem_req_valid),
    .mem_req_ready (mem_req_ready),
    .mem_req_addr  (mem_req_addr)
  );

  writeback_queue u_writeback_queue (
    .clk           (clk_core),
    .rst_n         (rst_sync_n),
    .scan_en       (scan_en),
    .wb_start      (wb_start),
    .wb_line       (wb_line),
    .wb_valid      (wb_valid),
    .wb_data       (wb_data),
    .wb_last       (wb_last),
    .wb_credit     (wb_credit),
    .pending_valid (pending_valid),
    .pending_line  (pending_line),
    .mem_wb_valid  (mem_wb_valid),
    .mem_wb_ready  (mem_wb_ready),
    .mem_wb_addr   (mem_wb_addr),
    .mem_wb_data   (mem_wb_data),
    .mem_wb_last   (mem_wb_last)
  );

  fill_router u_fill_router (
    .clk            (clk_core),
    .rst_n          (rst_sync_n),
    .scan_en        (scan_en),
    .accept         (fill_accept),
    .mem_fill_valid (mem_fill_valid),
    .mem_fill_ready (mem_fill_ready),
    .mem_fill_addr  (mem_fill_addr),
    .mem_fill_data  (mem_fill_data),
    .mem_fill_last  (mem_fill_last),
    .fill_valid     (fill_valid),
    .fill_line      (fill_line),
    .fill_data      (fill_data),
    .fill_last      (fill_last),
    .fill_ready     (fill_ready)
  );

  // ----------------------------------------------------------------------------
  // Counters and registers
  // ----------------------------------------------------------------------------

  event_counters u_counters (
    .clk            (clk_core),
    .rst_n          (rst_sync_n),
    .scan_en        (scan_en),
    .evt_hit        (evt_hit),
    .evt_miss       (evt_miss),
    .evt_retry      (evt_retry),
    .evt_wb         (evt_wb),
    .evt_fill_error (evt_fill_error),
    .clear_valid    (clear_valid),
    .clear_mask     (clear_mask),
    .count          (count),
    .fill_error     (fill_error)
  );

  core_reg_bridge u_reg_bridge (
    .clk           (clk_core),
    .rst_n         (rst_sync_n),
    .scan_en       (scan_en),
    .request       (register_request),
    .request_word  (register_word),
    .request_write (register_write),
    .request_mask  (register_mask),
    .acknowledge   (register_acknowledge),
    .read_data     (register_data),
    .core_alive    (core_alive),
    .count         (count),
    .fill_error    (fill_error),
    .core_ready    (accept),
    .bist_busy     (bist_busy),
    .bist_done     (bist_done),
    .bist_pass     (bist_done && bist_fail == 16'd0),
    .bist_fail     (bist_fail),
    .clear_valid   (clear_valid),
    .clear_mask    (clear_mask)
  );

  ahb_regs u_ahb (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .scan_en       (scan_en),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hready        (hready),
    .hwdata        (hwdata),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .request       (register_request),
    .request_word  (register_word),
    .request_write (register_write),
    .request_mask  (register_mask),
    .acknowledge   (register_acknowledge),
    .read_data     (register_data),
    .core_alive    (core_alive),
    .revision      (revision)
  );

  // ----------------------------------------------------------------------------
  // Memory BIST and TAP
  // ----------------------------------------------------------------------------

  bist_ctrl u_bist (
    .clk               (clk_core),
    .rst_n             (rst_sync_n),
    .scan_en           (scan_en),
    .start_request     (bist_start_request),
    .start_acknowledge (bist_start_acknowledge),
    .ports_empty       (ports_empty),
    .bank_ready        (bank_ready),
    .bank_drained      (bank_drained),
    .bank_fail         (bank_fail),
    .active            (bist_active),
    .drain             (bist_drain),
    .bist_en           (bist_en),
    .bist_addr         (bist_addr),
    .bist_men          (bist_men),
    .bist_wen          (bist_wen),
    .bist_ren          (bist_ren),
    .bist_pattern      (bist_pattern),
    .bist_compare      (bist_compare),
    .bist_clear        (bist_clear),
    .busy              (bist_busy),
    .done              (bist_done),
    .fail              (bist_fail)
  );

  revision_ties u_revision (
    .revision (revision)
  );

  jtag_tap u_tap (
    .tck               (tck),
    .trst_n            (trst_n),
    .tms               (tms),
    .tdi               (tdi),
    .tdo               (tdo),
    .start_request     (bist_start_request),
    .start_acknowledge (bist_start_acknowledge),
    .bist_busy         (bist_busy),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail),
    .revision          (revision)
  );

endmodule
