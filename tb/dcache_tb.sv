// ============================================================================
// dcache_tb.sv : self-checking top-level testbench of the data cache
// ============================================================================

`timescale 1ns/1ps

module dcache_tb;

  import dcache_tb_pkg::*;
  import cache_model_pkg::*;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  real  core_period = 8.573;
  real  ahb_period  = 12.860;
  real  tap_period  = 40.0;

  logic clk_core   = 0;
  logic hclk       = 0;
  logic tck        = 0;
  logic rst_core_n = 1;
  logic hresetn    = 1;
  logic trst_n     = 1;
  logic test_mode  = 1;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  // The three clocks start with unrelated phases.
  initial begin
    #1.3;
    forever #(ahb_period / 2.0) hclk = ~hclk;
  end

  initial begin
    #3.7;
    forever #(tap_period / 2.0) tck = ~tck;
  end

  always @(posedge clk_core)
    edge_count++;

  // --------------------------------------------------------------------------
  // Design and models
  // --------------------------------------------------------------------------

  logic        req_valid  [PORTS];
  wire         req_ready  [PORTS];
  logic [27:0] req_addr   [PORTS];
  logic [63:0] req_wdata  [PORTS];
  logic [7:0]  req_mask   [PORTS];
  logic [5:0]  req_thread [PORTS];
  logic [1:0]  req_op     [PORTS];
  wire         rsp_valid  [PORTS];
  logic        rsp_ready  [PORTS];
  wire  [63:0] rsp_rdata  [PORTS];
  wire  [5:0]  rsp_thread [PORTS];
  wire  [1:0]  rsp_status [PORTS];

  wire         mem_req_valid;
  wire         mem_req_ready;
  wire  [23:0] mem_req_addr;
  wire         mem_fill_valid;
  wire         mem_fill_ready;
  wire  [23:0] mem_fill_addr;
  wire  [63:0] mem_fill_data;
  wire         mem_fill_last;
  wire         mem_wb_valid;
  wire         mem_wb_ready;
  wire  [23:0] mem_wb_addr;
  wire  [63:0] mem_wb_data;
  wire         mem_wb_last;

  wire         hsel;
  wire  [11:0] haddr;
  wire  [1:0]  htrans;
  wire         hwrite;
  wire  [2:0]  hsize;
  wire  [31:0] hwdata;
  wire  [31:0] hrdata;
  wire         hreadyout;
  wire         hresp;

  wire         tms;
  wire         tdi;
  wire         tdo;
  wire  [11:0] scan_out;

  dcache dut (
    .clk_core            (clk_core),
    .hclk                (hclk),
    .tck                 (tck),
    .rst_core_n          (rst_core_n),
    .hresetn             (hresetn),
    .trst_n              (trst_n),

    .eng0_req_valid      (req_valid[0]),
    .eng0_req_ready      (req_ready[0]),
    .eng0_req_addr       (req_addr[0]),
    .eng0_req_wdata      (req_wdata[0]),
    .eng0_req_mask       (req_mask[0]),
    .eng0_req_thread     (req_thread[0]),
    .eng0_req_op         (req_op[0]),
    .eng0_rsp_valid      (rsp_valid[0]),
    .eng0_rsp_ready      (rsp_ready[0]),
    .eng0_rsp_rdata      (rsp_rdata[0]),
    .eng0_rsp_thread     (rsp_thread[0]),
    .eng0_rsp_status     (rsp_status[0]),

    .eng1_req_valid      (req_valid[1]),
    .eng1_req_ready      (req_ready[1]),
    .eng1_req_addr       (req_addr[1]),
    .eng1_req_wdata      (req_wdata[1]),
    .eng1_req_mask       (req_mask[1]),
    .eng1_req_thread     (req_thread[1]),
    .eng1_req_op         (req_op[1]),
    .eng1_rsp_valid      (rsp_valid[1]),
    .eng1_rsp_ready      (rsp_ready[1]),
    .eng1_rsp_rdata      (rsp_rdata[1]),
    .eng1_rsp_thread     (rsp_thread[1]),
    .eng1_rsp_status     (rsp_status[1]),

    .eng2_req_valid      (req_valid[2]),
    .eng2_req_ready      (req_ready[2]),
    .eng2_req_addr       (req_addr[2]),
    .eng2_req_wdata      (req_wdata[2]),
    .eng2_req_mask       (req_mask[2]),
    .eng2_req_thread     (req_thread[2]),
    .eng2_req_op         (req_op[2]),
    .eng2_rsp_valid      (rsp_valid[2]),
    .eng2_rsp_ready      (rsp_ready[2]),
    .eng2_rsp_rdata      (rsp_rdata[2]),
    .eng2_rsp_thread     (rsp_thread[2]),
    .eng2_rsp_status     (rsp_status[2]),

    .eng3_req_valid      (req_valid[3]),
    .eng3_req_ready      (req_ready[3]),
    .eng3_req_addr       (req_addr[3]),
    .eng3_req_wdata      (req_wdata[3]),
    .eng3_req_mask       (req_mask[3]),
    .eng3_req_thread     (req_thread[3]),
    .eng3_req_op         (req_op[3]),
    .eng3_rsp_valid      (rsp_valid[3]),
    .eng3_rsp_ready      (rsp_ready[3]),
    .eng3_rsp_rdata      (rsp_rdata[3]),
    .eng3_rsp_thread     (rsp_thread[3]),
    .eng3_rsp_status     (rsp_status[3]),

    .eng4_req_valid      (req_valid[4]),
    .eng4_req_ready      (req_ready[4]),
    .eng4_req_addr       (req_addr[4]),
    .eng4_req_wdata      (req_wdata[4]),
    .eng4_req_mask       (req_mask[4]),
    .eng4_req_thread     (req_thread[4]),
    .eng4_req_op         (req_op[4]),
    .eng4_rsp_valid      (rsp_valid[4]),
    .eng4_rsp_ready      (rsp_ready[4]),
    .eng4_rsp_rdata      (rsp_rdata[4]),
    .eng4_rsp_thread     (rsp_thread[4]),
    .eng4_rsp_status     (rsp_status[4]),

    .eng5_req_valid      (req_valid[5]),
    .eng5_req_ready      (req_ready[5]),
    .eng5_req_addr       (req_addr[5]),
    .eng5_req_wdata      (req_wdata[5]),
    .eng5_req_mask       (req_mask[5]),
    .eng5_req_thread     (req_thread[5]),
    .eng5_req_op         (req_op[5]),
    .eng5_rsp_valid      (rsp_valid[5]),
    .eng5_rsp_ready      (rsp_ready[5]),
    .eng5_rsp_rdata      (rsp_rdata[5]),
    .eng5_rsp_thread     (rsp_thread[5]),
    .eng5_rsp_status     (rsp_status[5]),

    .eng6_req_valid      (req_valid[6]),
    .eng6_req_ready      (req_ready[6]),
    .eng6_req_addr       (req_addr[6]),
    .eng6_req_wdata      (req_wdata[6]),
    .eng6_req_mask       (req_mask[6]),
    .eng6_req_thread     (req_thread[6]),
    .eng6_req_op         (req_op[6]),
    .eng6_rsp_valid      (rsp_valid[6]),
    .eng6_rsp_ready      (rsp_ready[6]),
    .eng6_rsp_rdata      (rsp_rdata[6]),
    .eng6_rsp_thread     (rsp_thread[6]),
    .eng6_rsp_status     (rsp_status[6]),

    .eng7_req_valid      (req_valid[7]),
    .eng7_req_ready      (req_ready[7]),
    .eng7_req_addr       (req_addr[7]),
    .eng7_req_wdata      (req_wdata[7]),
    .eng7_req_mask       (req_mask[7]),
    .eng7_req_thread     (req_thread[7]),
    .eng7_req_op         (req_op[7]),
    .eng7_rsp_valid      (rsp_valid[7]),
    .eng7_rsp_ready      (rsp_ready[7]),
    .eng7_rsp_rdata      (rsp_rdata[7]),
    .eng7_rsp_thread     (rsp_thread[7]),
    .eng7_rsp_status     (rsp_status[7]),
    .mem_req_valid       (mem_req_valid),
    .mem_req_ready       (mem_req_ready),
    .mem_req_addr        (mem_req_addr),
    .mem_fill_valid      (mem_fill_valid),
    .mem_fill_ready      (mem_fill_ready),
    .mem_fill_addr       (mem_fill_addr),
    .mem_fill_data       (mem_fill_data),
    .mem_fill_last       (mem_fill_last),
    .mem_wb_valid        (mem_wb_valid),
    .mem_wb_ready        (mem_wb_ready),
    .mem_wb_addr         (mem_wb_addr),
    .mem_wb_data         (mem_wb_data),
    .mem_wb_last         (mem_wb_last),

    .hsel                (hsel),
    .haddr               (haddr),
    .htrans              (htrans),
    .hwrite              (hwrite),
    .hsize               (hsize),
    .hready              (hreadyout),
    .hwdata              (hwdata),
    .hrdata              (hrdata),
    .hreadyout           (hreadyout),
    .hresp               (hresp),

    .test_mode           (test_mode),
    .scan_en             (1'b0),
    .scan_in             (12'h000),
    .scan_out            (scan_out),
    .tms                 (tms),
    .tdi                 (tdi),
    .tdo                 (tdo)
  );

  memory_model u_memory (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .req_valid  (mem_req_valid),
    .req_ready  (mem_req_ready),
    .req_addr   (mem_req_addr),
    .fill_valid (mem_fill_valid),
    .fill_ready (mem_fill_ready),
    .fill_addr  (mem_fill_addr),
    .fill_data  (mem_fill_data),
    .fill_last  (mem_fill_last),
    .wb_valid   (mem_wb_valid),
    .wb_ready   (mem_wb_ready),
    .wb_addr    (mem_wb_addr),
    .wb_data    (mem_wb_data),
    .wb_last    (mem_wb_last)
  );

  ahb_master u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp)
  );

  jtag_driver u_jtag (
    .tck (tck),
    .tms (tms),
    .tdi (tdi),
    .tdo (tdo)
  );

  // --------------------------------------------------------------------------
  // Engine ports
  // --------------------------------------------------------------------------

  request_t    port_queue      [PORTS][$];
  bit          drive_valid     [PORTS];
  bit          seen_ready      [PORTS];
  bit          seen_rsp_valid  [PORTS];
  logic [63:0] seen_rsp_rdata  [PORTS];
  logic [5:0]  seen_rsp_thread [PORTS];
  logic [1:0]  seen_rsp_status [PORTS];
  int          rsp_stall       [PORTS];
  int          rsp_ready_percent = 100;

  request_t    open_request [THREADS][$];
  longint      open_sent    [THREADS][$];
  bit          breach_allowed = 0;

  int          finished_status [int];
  logic [63:0] finished_rdata  [int];
  longint      finished_sent   [int];
  longint      finished_edge   [int];
  event        responses_done;

  int          next_id          = 1;
  int          store_serial     = 0;
  longint      accepted_total   = 0;
  longint      answered_total   = 0;
  longint      accepted_per_bank [BANKS];
  int          retries_per_bank  [BANKS];
  int          base_reads        [BANKS];
  int          base_writebacks   [BANKS];
  int          outcomes          [4][5];
  longint      accept_edge       [int];
  longint      load_latency_sum   = 0;
  longint      load_latency_count = 0;

  // Tag clearing takes one cycle a set, so no port may accept for this long
  // after the core reset is released.
  localparam int CLEAR_CYCLES = SETS;
  localparam int OPEN_LIMIT   = 20000;

  bit          core_reset_seen   = 0;
  longint      core_release_edge = 0;
  realtime     core_reset_fall   = 0;
  real         core_reset_settle = 0.0;
  longint      not_ready_run     = 0;
  longint      last_long_run     = 0;
  bit          bist_expected     = 0;
  int          bist_stretches    = 0;
  longint      open_edges        = 0;
  longint      closed_edges      = 0;
  realtime     reopen_time       = 0;

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      req_valid[p]       = 0;
      req_addr[p]        = '0;
      req_wdata[p]       = '0;
      req_mask[p]        = '0;
      req_thread[p]      = '0;
      req_op[p]          = '0;
      rsp_ready[p]       = 0;
      drive_valid[p]     = 0;
      seen_ready[p]      = 0;
      seen_rsp_valid[p]  = 0;
      seen_rsp_rdata[p]  = '0;
      seen_rsp_thread[p] = '0;
      seen_rsp_status[p] = '0;
      rsp_stall[p]       = 0;
    end
    for (int op = 0; op < 4; op++)
      for (int status = 0; status < 5; status++)
        outcomes[op][status] = 0;
    for (int b = 0; b < BANKS; b++) begin
      accepted_per_bank[b] = 0;
      retries_per_bank[b]  = 0;
      base_reads[b]        = 0;
      base_writebacks[b]   = 0;
    end
  end

  always @(negedge rst_core_n)
    core_reset_seen = 1;

  function automatic int open_count();
    int total = 0;
    for (int t = 0; t < THREADS; t++)
      total += open_request[t].size();
    return total;
  endfunction

  function automatic int queued_count();
    int total = 0;
    for (int p = 0; p < PORTS; p++)
      total += port_queue[p].size();
    return total;
  endfunction

  function automatic void accept(int p);
    request_t r = port_queue[p].pop_front();
    if (open_request[r.thread].size() > 0 && !breach_allowed)
      fail($sformatf("bench sent a second request of thread %0d on port %0d", r.thread, p));
    if (edge_count < core_release_edge + CLEAR_CYCLES)
      fail($sformatf("port %0d accepted a request %0d edges after the core reset", p,
                     edge_count - core_release_edge));
    open_request[r.thread].push_back(r);
    open_sent[r.thread].push_back(edge_count);
    model.request(r, edge_count);
    accept_edge[r.id] = edge_count;
    accepted_total++;
    accepted_per_bank[bank_of(r.addr)]++;
  endfunction

  function automatic void take_response(int p);
    int       thread = int'(seen_rsp_thread[p]);
    int       index  = -1;
    request_t r;
    longint   sent;
    foreach (open_request[thread][i])
      if (open_request[thread][i].port == p)
        if (index < 0 || seen_rsp_status[p] == ST_RETRY)
          index = i;
    if (index < 0) begin
      fail($sformatf("response on port %0d for thread %0d, which has no request open there",
                     p, thread));
      return;
    end
    r    = open_request[thread][index];
    sent = open_sent[thread][index];
    open_request[thread].delete(index);
    open_sent[thread].delete(index);
    model.response(r, sent, seen_rsp_status[p], seen_rsp_rdata[p], edge_count);
    finished_status[r.id] = int'(seen_rsp_status[p]);
    finished_rdata[r.id]  = seen_rsp_rdata[p];
    finished_sent[r.id]   = sent;
    finished_edge[r.id]   = edge_count;
    answered_total++;
    outcomes[r.op][seen_rsp_status[p]]++;
    if (seen_rsp_status[p] == ST_RETRY)
      retries_per_bank[bank_of(r.addr)]++;
    if (r.op == OP_LOAD && seen_rsp_status[p] == ST_OK) begin
      load_latency_sum += edge_count - sent;
      load_latency_count++;
    end
  endfunction

  // A core reset ends every open request without a response.
  function automatic void drop_open();
    for (int t = 0; t < THREADS; t++) begin
      foreach (open_request[t][i]) begin
        finished_status[open_request[t][i].id] = DROPPED;
        finished_rdata[open_request[t][i].id]  = '0;
        finished_sent[open_request[t][i].id]   = open_sent[t][i];
        finished_edge[open_request[t][i].id]   = edge_count;
      end
      open_request[t].delete();
      open_sent[t].delete();
    end
    model.core_reset();
    for (int b = 0; b < BANKS; b++) begin
      base_reads[b]       = u_memory.reads_per_bank[b];
      base_writebacks[b]  = u_memory.writebacks_per_bank[b];
      retries_per_bank[b] = 0;
    end
  endfunction

  // The end of a long time with no port ready: BIST, when one was started.
  function automatic void long_stretch_end();
    last_long_run = not_ready_run;
    if (bist_expected) begin
      bist_stretches++;
      if (open_count() != 0)
        fail($sformatf("%0d requests still open when the ports accept again after BIST", open_count()));
      model.expect_final_memory(edge_count);
    end
  endfunction

  function automatic void watch_ports();
    bit all_low = 1;
    for (int p = 0; p < PORTS; p++) begin
      if (seen_rsp_valid[p] && !rsp_ready[p] && rst_core_n)
        if (rsp_valid[p] !== 1'b1 || rsp_rdata[p] !== seen_rsp_rdata[p] ||
            rsp_thread[p] !== seen_rsp_thread[p] || rsp_status[p] !== seen_rsp_status[p])
          fail($sformatf("response on port %0d changed before it was taken", p));
      seen_ready[p]      = req_ready[p] === 1'b1;
      seen_rsp_valid[p]  = rsp_valid[p] === 1'b1;
      seen_rsp_rdata[p]  = rsp_rdata[p];
      seen_rsp_thread[p] = rsp_thread[p];
      seen_rsp_status[p] = rsp_status[p];
      if (seen_ready[p])
        all_low = 0;
    end

    // Ports while the core is in reset or clearing its tags, judged once the
    // first edges have applied the power-on reset. An edge in the time step
    // in which rst_core_n fell is skipped, because the order of the two
    // events there is free and the asynchronous clear may not have settled.
    // A netlist with delays clears the ports through its reset tree, so its
    // runs skip the edges within +core_reset_settle_ns of the fall.
    if (!rst_core_n && edge_count > 4 && $realtime != core_reset_fall &&
        $realtime - core_reset_fall > core_reset_settle) begin
      for (int p = 0; p < PORTS; p++) begin
        if (req_ready[p] !== 1'b0)
          fail($sformatf("eng%0d_req_ready is %b in core reset", p, req_ready[p]));
        if (rsp_valid[p] !== 1'b0)
          fail($sformatf("eng%0d_rsp_valid is %b in core reset", p, rsp_valid[p]));
      end
      if (mem_req_valid !== 1'b0 || mem_wb_valid !== 1'b0 || mem_fill_ready !== 1'b0)
        fail($sformatf("memory channels in core reset: mem_req_valid %b, mem_wb_valid %b, mem_fill_ready %b",
                       mem_req_valid, mem_wb_valid, mem_fill_ready));
    end else if (rst_core_n && edge_count < core_release_edge + CLEAR_CYCLES) begin
      for (int p = 0; p < PORTS; p++)
        if (req_ready[p] === 1'b1)
          fail($sformatf("eng%0d_req_ready high %0d edges after the core reset", p,
                         edge_count - core_release_edge));
    end

    if (all_low)
      closed_edges++;
    else
      open_edges++;

    // long stretches with every port closed
    if (all_low && rst_core_n) begin
      not_ready_run++;
    end else begin
      if (not_ready_run >= 2000)
        long_stretch_end();
      if (not_ready_run > 0 && rst_core_n)
        reopen_time = $realtime - core_period / 2.0;
      not_ready_run = 0;
    end

    // requests that are never answered
    for (int t = 0; t < THREADS; t++)
      foreach (open_sent[t][i])
        if (edge_count - open_sent[t][i] == OPEN_LIMIT)
          fail($sformatf("thread %0d has waited %0d edges for a response", t, OPEN_LIMIT));
  endfunction

  function automatic void drive_ports();
    for (int p = 0; p < PORTS; p++) begin
      if (port_queue[p].size() > 0) begin
        request_t r = port_queue[p][0];
        req_valid[p]   = 1;
        req_addr[p]    = r.addr;
        req_wdata[p]   = r.wdata;
        req_mask[p]    = r.mask;
        req_thread[p]  = 6'(r.thread);
        req_op[p]      = r.op;
        drive_valid[p] = 1;
      end else begin
        req_valid[p]   = 0;
        drive_valid[p] = 0;
      end

      // engines take a response within a bounded time
      if (rsp_ready_percent >= 100 || rsp_stall[p] >= 6 || random_chance(rsp_ready_percent)) begin
        rsp_ready[p] = 1;
        rsp_stall[p] = 0;
      end else begin
        rsp_ready[p] = 0;
        rsp_stall[p]++;
      end
    end
  endfunction

  // Handshakes are judged at the falling edge from what the rising edge saw.
  always @(negedge clk_core) begin
    for (int p = 0; p < PORTS; p++)
      if (drive_valid[p] && seen_ready[p])
        accept(p);
    for (int p = 0; p < PORTS; p++)
      if (seen_rsp_valid[p] && rsp_ready[p])
        take_response(p);

    // A core reset that fell in this same time step is taken at the next
    // edge, as one that fell just after this edge, because the order of the
    // two is free. The ports sampled below then count as seen before it.
    if ((core_reset_seen || !rst_core_n) && $realtime != core_reset_fall) begin
      drop_open();
      core_reset_seen = 0;
    end

    model.step(edge_count);
    watch_ports();
    -> responses_done;

    // new requests of this edge are queued before the ports are driven
    #0.001;
    drive_ports();
  end

  // --------------------------------------------------------------------------
  // Requests
  // --------------------------------------------------------------------------

  function automatic int post(int thread, int port, logic [1:0] op, logic [27:0] addr,
                              logic [63:0] wdata = '0, logic [7:0] mask = 8'hFF);
    request_t r;
    r.id     = next_id++;
    r.port   = port;
    r.thread = thread;
    r.op     = op;
    r.addr   = addr;
    r.wdata  = wdata;
    r.mask   = mask;
    port_queue[port].push_back(r);
    return r.id;
  endfunction

  task automatic wait_for(int id, output int status, output logic [63:0] rdata,
                          output longint sent, output longint answered);
    while (!finished_status.exists(id))
      @(responses_done);
    status   = finished_status[id];
    rdata    = finished_rdata[id];
    sent     = finished_sent[id];
    answered = finished_edge[id];
    finished_status.delete(id);
    finished_rdata.delete(id);
    finished_sent.delete(id);
    finished_edge.delete(id);
    accept_edge.delete(id);
  endtask

  task automatic issue(int thread, int port, logic [1:0] op, logic [27:0] addr,
                       logic [63:0] wdata, logic [7:0] mask, output int status,
                       output logic [63:0] rdata);
    longint sent;
    longint answered;
    int     id = post(thread, port, op, addr, wdata, mask);
    wait_for(id, status, rdata, sent, answered);
  endtask

  function automatic logic [63:0] fresh_data(int thread);
    store_serial++;
    return {8'(thread), 24'(store_serial), random32()};
  endfunction

  task automatic cycles(int count);
    repeat (count)
      @(negedge clk_core);
  endtask

  // Load, store or flush that must end with the given status
  task automatic expect_status(string what, int thread, int port, logic [1:0] op,
                               logic [27:0] addr, int expected, logic [63:0] wdata = '0,
                               logic [7:0] mask = 8'hFF);
    int          status;
    logic [63:0] rdata;
    issue(thread, port, op, addr, wdata, mask, status, rdata);
    if (status != expected)
      fail($sformatf("%s: op %0d at %07h answered %0d, expected %0d", what, op, addr, status,
                     expected));
  endtask

  // Store, resent while refused
  task automatic store_until_ok(int thread, int port, logic [27:0] addr, logic [63:0] data,
                                logic [7:0] mask = 8'hFF, int period = 2, int limit = 200);
    int          status = ST_RETRY;
    logic [63:0] rdata;
    for (int attempt = 0; attempt < limit && status == ST_RETRY; attempt++) begin
      issue(thread, port, OP_STORE, addr, data, mask, status, rdata);
      if (status == ST_RETRY)
        cycles(period);
    end
    if (status != ST_OK)
      fail($sformatf("store to %07h by thread %0d not done, status %0d", addr, thread, status));
  endtask

  task automatic load_until_ok(int thread, int port, logic [27:0] addr, int limit = 200);
    int          status = ST_RETRY;
    logic [63:0] rdata;
    for (int attempt = 0; attempt < limit && status == ST_RETRY; attempt++) begin
      issue(thread, port, OP_LOAD, addr, '0, 8'hFF, status, rdata);
      if (status == ST_RETRY)
        cycles(2);
    end
    if (status != ST_OK)
      fail($sformatf("load of %07h by thread %0d not done, status %0d", addr, thread, status));
  endtask

  task automatic flush_until_ok(int thread, int port, logic [27:0] addr, int limit = 400);
    int          status = ST_RETRY;
    logic [63:0] rdata;
    for (int attempt = 0; attempt < limit && status == ST_RETRY; attempt++) begin
      issue(thread, port, OP_FLUSH, addr, '0, 8'hFF, status, rdata);
      if (status == ST_RETRY)
        cycles(2);
    end
    if (status != ST_OK && status != DROPPED)
      fail($sformatf("flush of %07h by thread %0d not done, status %0d", addr, thread, status));
  endtask

  // Every request answered and the memory idle
  task automatic wait_quiet(int limit = 20000);
    int waited = 0;
    while (open_count() > 0 || queued_count() > 0 || !u_memory.idle()) begin
      @(negedge clk_core);
      if (++waited > limit) begin
        fail($sformatf("no quiet state after %0d cycles: %0d open, %0d queued, %0d reads at memory",
                       limit, open_count(), queued_count(), u_memory.reads.size()));
        return;
      end
    end
    cycles(16);
  endtask

  // --------------------------------------------------------------------------
  // Traffic
  // --------------------------------------------------------------------------

  localparam int MODE_FULL    = 0;
  localparam int MODE_QUARTER = 1;
  localparam int MODE_RANDOM  = 2;
  localparam int MODE_HITS    = 3;

  // Working set of the load runs: 16 lines per bank, all resident after warm-up
  localparam int HOT_TAG   = 14'h0A5;
  localparam int HOT_LINES = 16;

  bit          traffic_run     = 0;
  int          traffic_mode    = MODE_RANDOM;
  int          active_threads  = 0;
  int          store_percent   = 12;
  int          quarter_gap_max = 124;
  int          pool_sets [$];
  int          pool_tags [$];
  logic [27:0] hit_lines [$];

  function automatic logic [27:0] hot_addr(int bank, int index, int word);
    return make_addr(HOT_TAG, index * 16 + 5, bank, word);
  endfunction

  function automatic logic [7:0] random_mask();
    int pick = random_range(0, 99);
    if (pick < 50)
      return 8'hFF;
    if (pick < 95)
      return 8'(random32());
    return 8'h00;
  endfunction

  task automatic hot_request(int thread);
    int          bank = random_range(0, BANKS - 1);
    logic [27:0] addr = hot_addr(bank, random_range(0, HOT_LINES - 1), random_range(0, 1));
    int          status;
    logic [63:0] rdata;
    if (random_chance(store_percent))
      issue(thread, thread % PORTS, OP_STORE, addr, fresh_data(thread), 8'hFF, status, rdata);
    else
      issue(thread, thread % PORTS, OP_LOAD, addr, '0, 8'hFF, status, rdata);
    if (traffic_mode == MODE_QUARTER)
      cycles(random_range(0, quarter_gap_max));
  endtask

  task automatic random_request(int thread);
    int          port = random_range(0, PORTS - 1);
    int          pick = random_range(0, 99);
    logic [1:0]  op   = pick < 60 ? OP_LOAD : pick < 88 ? OP_STORE : pick < 97 ? OP_FLUSH : OP_RSVD;
    logic [27:0] addr = make_addr(pool_tags[random_range(0, pool_tags.size() - 1)],
                                  pool_sets[random_range(0, pool_sets.size() - 1)],
                                  random_range(0, BANKS - 1), random_range(0, 1));
    logic [63:0] data = fresh_data(thread);
    logic [7:0]  mask = random_mask();
    int          status;
    logic [63:0] rdata;
    issue(thread, port, op, addr, data, mask, status, rdata);

    // A refused store is resent until it is done: a store miss reserves its
    // line for the thread until then.
    for (int attempt = 0; status == ST_RETRY && op == OP_STORE; attempt++) begin
      if (attempt == 400) begin
        fail($sformatf("store of thread %0d to %07h refused 400 times", thread, addr));
        break;
      end
      cycles(random_range(0, 6));
      issue(thread, port, op, addr, data, mask, status, rdata);
    end
    cycles(random_range(0, 4));
  endtask

  task automatic hit_request(int thread);
    logic [27:0] addr = hit_lines[random_range(0, hit_lines.size() - 1)];
    int          status;
    logic [63:0] rdata;
    addr[3] = random_range(0, 1);
    if (random_chance(40))
      issue(thread, thread % PORTS, OP_STORE, addr, fresh_data(thread), random_mask(), status, rdata);
    else
      issue(thread, thread % PORTS, OP_LOAD, addr, '0, 8'hFF, status, rdata);
  endtask

  task automatic traffic_thread(int thread);
    active_threads++;
    while (traffic_run) begin
      case (traffic_mode)
        MODE_FULL, MODE_QUARTER: hot_request(thread);
        MODE_RANDOM:             random_request(thread);
        default:                 hit_request(thread);
      endcase
    end
    active_threads--;
  endtask

  task automatic start_traffic(int mode, int first = 0, int last = THREADS - 1);
    traffic_mode = mode;
    traffic_run  = 1;
    for (int t = first; t <= last; t++) begin
      automatic int thread = t;
      fork
        traffic_thread(thread);
      join_none
    end
  endtask

  task automatic stop_traffic(int limit = 40000);
    int waited = 0;
    traffic_run = 0;
    while (active_threads > 0) begin
      @(negedge clk_core);
      if (++waited > limit) begin
        fail($sformatf("%0d traffic threads still busy after %0d cycles", active_threads, limit));
        return;
      end
    end
  endtask

  // Loads of the given addresses, on threads first to first + count - 1
  task automatic load_all(logic [27:0] addresses [$], int first = 0, int count = THREADS);
    for (int start = 0; start < addresses.size(); start += count) begin
      int remaining = 0;
      for (int i = start; i < addresses.size() && i < start + count; i++) begin
        automatic int          thread = first + i - start;
        automatic logic [27:0] addr   = addresses[i];
        remaining++;
        fork
          begin
            load_until_ok(thread, thread % PORTS, addr);
            remaining--;
          end
        join_none
      end
      while (remaining > 0)
        @(negedge clk_core);
    end
  endtask

  // Flush of every line touched, then memory against the model
  task automatic flush_all_and_check();
    logic [23:0] lines [$];
    int          remaining = THREADS;
    foreach (model.touched_lines[line])
      lines.push_back(line);
    for (int t = 0; t < THREADS; t++) begin
      automatic int thread = t;
      fork
        begin
          for (int i = thread; i < lines.size(); i += THREADS)
            flush_until_ok(thread, thread % PORTS, {lines[i], 4'h0});
          remaining--;
        end
      join_none
    end
    while (remaining > 0)
      @(negedge clk_core);
    wait_quiet();
    model.expect_final_memory(edge_count);
    model.step(edge_count);
    if (model.open_checks() != 0)
      fail($sformatf("%0d model checks never decided", model.open_checks()));
    $display("INFO %0d lines flushed, %0d values checked", lines.size(), model.values_checked);
  endtask

  // --------------------------------------------------------------------------
  // Registers and test access port
  // --------------------------------------------------------------------------

  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_STATUS      = 12'h004;
  localparam logic [11:0] REG_ERROR_CLEAR = 12'h008;
  localparam logic [11:0] REG_BIST_FAIL   = 12'h010;

  // Revision of release 2.2, in ID bits 3:0 and IDCODE bits 31:28
  localparam logic [3:0]  REVISION        = 4'd4;
  localparam logic [31:0] ID_VALUE        = {28'h5644_430, REVISION};

  localparam int AHB_OKAY    = 0;
  localparam int AHB_ERROR   = 1;
  localparam int AHB_ABORTED = 2;

  localparam int COUNT_HITS       = 0;
  localparam int COUNT_MISSES     = 1;
  localparam int COUNT_RETRIES    = 2;
  localparam int COUNT_WRITEBACKS = 3;

  localparam logic [3:0]  IR_IDCODE = 4'b0001;
  localparam logic [3:0]  IR_MBIST  = 4'b1000;
  localparam logic [3:0]  IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE    = {REVISION, 16'hDC00, 11'h535, 1'b1};

  // March C- touches every word ten times; the tag clear follows.
  localparam int BIST_MIN_CYCLES = 10 * 512 + SETS;

  function automatic logic [11:0] counter_addr(int bank, int kind);
    return 12'h100 + 12'(16 * bank + 4 * kind);
  endfunction

  function automatic int expected_count(int bank, int kind);
    case (kind)
      COUNT_MISSES:     return u_memory.reads_per_bank[bank] - base_reads[bank];
      COUNT_RETRIES:    return retries_per_bank[bank];
      COUNT_WRITEBACKS: return u_memory.writebacks_per_bank[bank] - base_writebacks[bank];
      default:          return -1;
    endcase
  endfunction

  task automatic ahb_read_expect(string what, logic [11:0] address, logic [31:0] expected,
                                 logic [31:0] care = '1);
    logic [31:0] data;
    int          outcome;
    u_ahb.read(address, data, outcome);
    if (outcome != AHB_OKAY)
      fail($sformatf("%s: read of %03h ended with outcome %0d", what, address, outcome));
    else if (((data ^ expected) & care) != 0)
      fail($sformatf("%s: read of %03h gave %08h, expected %08h (mask %08h)", what, address, data,
                     expected, care));
  endtask

  task automatic ahb_outcome_expect(string what, bit write, logic [11:0] address, int expected);
    logic [31:0] data;
    int          outcome;
    if (write)
      u_ahb.write(address, '0, outcome);
    else
      u_ahb.read(address, data, outcome);
    if (outcome != expected)
      fail($sformatf("%s: %s of %03h ended with outcome %0d, expected %0d", what,
                     write ? "write" : "read", address, outcome, expected));
  endtask

  // Polls STATUS until the selected bits hold the value
  task automatic wait_status(string what, logic [31:0] care, logic [31:0] value, int limit = 60);
    logic [31:0] data = '0;
    int          outcome = AHB_ERROR;
    for (int attempt = 0; attempt < limit; attempt++) begin
      u_ahb.read(REG_STATUS, data, outcome);
      if (outcome == AHB_OKAY && (data & care) == value)
        return;
    end
    fail($sformatf("%s: STATUS is %08h (outcome %0d), wanted %08h under mask %08h", what, data,
                   outcome, value, care));
  endtask

  task automatic check_counters(string what, bit with_hits, int hits [BANKS], bit with_misses = 1);
    logic [31:0] data;
    int          outcome;
    for (int b = 0; b < BANKS; b++)
      for (int kind = 0; kind < 4; kind++) begin
        int expected = kind == COUNT_HITS ? hits[b] : expected_count(b, kind);
        if (kind == COUNT_HITS && !with_hits || kind == COUNT_MISSES && !with_misses)
          continue;
        u_ahb.read(counter_addr(b, kind), data, outcome);
        if (outcome != AHB_OKAY || data != 32'(expected))
          fail($sformatf("%s: counter %0d of bank %0d reads %0d (outcome %0d), the bench counted %0d",
                         what, kind, b, data, outcome, expected));
      end
  endtask

  task automatic tap_instruction(logic [3:0] instruction);
    logic [3:0] captured;
    u_jtag.ir_scan(instruction, captured);
    if (captured[1:0] !== 2'b01)
      fail($sformatf("TAP: instruction register captured %b, not xx01", captured));
  endtask

  task automatic tap_check_idcode(string what);
    logic [63:0] data;
    u_jtag.dr_scan(32, '0, data);
    if (data[31:0] !== IDCODE)
      fail($sformatf("TAP %s: IDCODE reads %08h", what, data[31:0]));
  endtask

  // The ID register and the IDCODE carry one revision field
  task automatic check_revision(string what);
    logic [31:0] id_data;
    logic [63:0] idcode;
    int          outcome;
    u_ahb.read(REG_ID, id_data, outcome);
    tap_instruction(IR_IDCODE);
    u_jtag.dr_scan(32, '0, idcode);
    if (outcome != AHB_OKAY)
      fail($sformatf("%s: ID read ended with outcome %0d", what, outcome));
    else if (id_data[31:4] != ID_VALUE[31:4])
      fail($sformatf("%s: ID reads %08h, block identity %07h expected", what, id_data, ID_VALUE[31:4]));
    if (idcode[27:0] !== IDCODE[27:0])
      fail($sformatf("%s: IDCODE reads %08h, part and manufacturer %07h expected", what, idcode[31:0],
                     IDCODE[27:0]));
    if (id_data[3:0] != REVISION || idcode[31:28] !== REVISION)
      fail($sformatf("%s: revision %0d in the ID register and %0d in the IDCODE, release 2.2 is revision %0d",
                     what, id_data[3:0], idcode[31:28], REVISION));
    else
      $display("INFO %s: revision %0d in the ID register (%08h) and in the IDCODE (%08h)", what, REVISION,
               id_data, idcode[31:0]);
  endtask

  task automatic tap_check_bypass(string what);
    logic [63:0] data;
    logic [15:0] pattern = 16'hB4C5;
    // the one-bit register captures 0, then delays the pattern by one shift
    u_jtag.dr_scan(17, {47'h0, pattern, 1'b0}, data);
    if (data[16:0] !== {pattern[14:0], 2'b00})
      fail($sformatf("TAP %s: BYPASS shifts out %05h for %05h", what, data[16:0], {pattern, 1'b0}));
  endtask

  task automatic tap_mbist(bit start, output logic busy, output logic done, output logic [15:0] fail_bits);
    logic [63:0] data;
    u_jtag.dr_scan(19, {45'h0, 18'h0, start}, data);
    busy      = data[1];
    done      = data[2];
    fail_bits = data[18:3];
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  // Minimum lengths: rst_core_n 7 clk_core cycles (at least 4 hclk cycles),
  // hresetn 8 hclk cycles, trst_n 2 tck cycles. +core_reset_cycles=N runs
  // the core resets at another length.

  localparam int CORE_RESET_CYCLES = 7;
  localparam int AHB_RESET_CYCLES  = 8;
  localparam int TAP_RESET_CYCLES  = 2;

  int core_reset_cycles = CORE_RESET_CYCLES;

  task automatic wait_core_ready(int limit = 4000);
    for (int waited = 0; waited < limit; waited++) begin
      for (int p = 0; p < PORTS; p++)
        if (req_ready[p] === 1'b1)
          return;
      @(negedge clk_core);
    end
    fail($sformatf("no port ready %0d cycles after reset", limit));
    finish_run();
  endtask

  // The resets start high and fall after 1 ns, so the reset pins see a
  // falling edge in every simulator. test_mode starts high and falls with
  // them: until then each bank takes the core reset pin straight through its
  // reset stage's bypass, so the stage flop, whose clear comes from the
  // core's synchronizer, sees that falling edge too. A stage flop that
  // starts released from a random state would otherwise keep its bank out
  // of reset until the first clock edge.
  task automatic power_on();
    #1;
    test_mode       = 0;
    core_reset_fall = $realtime;
    rst_core_n      = 0;
    hresetn         = 0;
    trst_n          = 0;
    u_jtag.tms      = 1;
    fork
      begin
        repeat (12)
          @(posedge clk_core);
        #(core_period * 0.3);
        rst_core_n        = 1;
        core_release_edge = edge_count + 1;
      end
      begin
        repeat (AHB_RESET_CYCLES + 2)
          @(posedge hclk);
        @(negedge hclk);
        hresetn = 1;
      end
      begin
        repeat (TAP_RESET_CYCLES + 1)
          @(posedge tck);
        #5;
        trst_n = 1;
      end
    join
    u_jtag.to_idle();
    wait_core_ready();
  endtask

  // Asserted where the caller stands, which need not be near an edge. The
  // time of the fall is noted ahead of the reset for the checks at clk_core.
  task automatic core_reset_pulse();
    core_reset_fall = $realtime;
    rst_core_n      = 0;
    #(core_reset_cycles * core_period);
    rst_core_n        = 1;
    core_release_edge = edge_count + 1;
  endtask

  // Released at a falling edge of hclk. With first set to 1 or 2 a read or a
  // write starts in that same cycle; offer drives a write to ERROR_CLEAR for
  // the whole reset, which must be ignored.
  task automatic ahb_reset_pulse(int first, logic [11:0] address, logic [31:0] value,
                                 output logic [31:0] data, output int outcome, input bit offer = 0);
    hresetn = 0;
    data    = '0;
    outcome = AHB_ABORTED;
    #0.001;
    if (offer) begin
      u_ahb.hsel   = 1;
      u_ahb.haddr  = REG_ERROR_CLEAR;
      u_ahb.htrans = 2'b10;
      u_ahb.hwrite = 1;
      u_ahb.hwdata = '1;
    end
    repeat (AHB_RESET_CYCLES)
      @(posedge hclk);
    @(negedge hclk);
    u_ahb.hsel   = 0;
    u_ahb.htrans = 2'b00;
    u_ahb.hwrite = 0;
    hresetn      = 1;
    if (first == 1)
      u_ahb.read(address, data, outcome, 1);
    else if (first == 2)
      u_ahb.write(address, value, outcome, 1);
  endtask

  // Released while tms is high, half a tck cycle before tms may change
  task automatic tap_reset_pulse();
    u_jtag.tms = 1;
    @(posedge tck);
    #5;
    trst_n = 0;
    repeat (TAP_RESET_CYCLES)
      @(posedge tck);
    #5;
    trst_n = 1;
  endtask

  // --------------------------------------------------------------------------
  // Load runs
  // --------------------------------------------------------------------------

  localparam int FULL_CYCLES    = 8000;
  localparam int QUARTER_CYCLES = 4000;
  localparam int IDLE_CYCLES    = 3000;

  task automatic test_load(bit quarter);
    logic [27:0] warm [$];
    longint      first_edge;
    longint      first_count;
    realtime     first_time;
    real         rate;
    longint      bank_first [BANKS];

    power_on();
    for (int b = 0; b < BANKS; b++)
      for (int i = 0; i < HOT_LINES; i++)
        warm.push_back(hot_addr(b, i, 0));
    load_all(warm);
    wait_quiet();

    start_traffic(quarter ? MODE_QUARTER : MODE_FULL);
    cycles(quarter ? 300 : 60);
    first_edge  = edge_count;
    first_count = accepted_total;
    first_time  = $realtime;
    for (int b = 0; b < BANKS; b++)
      bank_first[b] = accepted_per_bank[b];
    cycles(quarter ? QUARTER_CYCLES : FULL_CYCLES);
    rate = real'(accepted_total - first_count) / real'(edge_count - first_edge);
    $display("FIGURE window_start_ns %0.1f", first_time);
    $display("FIGURE window_end_ns %0.1f", $realtime);
    if (quarter)
      $display("FIGURE quarter_accesses_per_cycle %0.3f", rate);
    else
      $display("FIGURE accesses_per_cycle %0.3f", rate);
    for (int b = 0; b < BANKS; b++)
      $display("INFO bank %0d took %0.3f requests per cycle", b,
               real'(accepted_per_bank[b] - bank_first[b]) / real'(edge_count - first_edge));
    if (load_latency_count > 0)
      $display("INFO mean load latency %0.2f cycles", real'(load_latency_sum) / real'(load_latency_count));

    stop_traffic();
    wait_quiet();
    flush_all_and_check();
  endtask

  // Under the probe bench every bank clock gate is sampled in each idle cycle
  // and must be shut.
  task automatic test_idle();
    int      faults = 0;
    power_on();
    cycles(100);
    $display("FIGURE window_start_ns %0.1f", $realtime);
    idle_window = 1;
    repeat (IDLE_CYCLES) begin
      @(negedge clk_core);
      -> gate_sample;
      for (int p = 0; p < PORTS; p++)
        if (rsp_valid[p] !== 1'b0 || req_ready[p] !== 1'b1)
          faults++;
      if (mem_req_valid !== 1'b0 || mem_wb_valid !== 1'b0)
        faults++;
    end
    idle_window = 0;
    $display("FIGURE window_end_ns %0.1f", $realtime);
    cycles(1);
    if (faults > 0)
      fail($sformatf("%0d port values out of place while idle", faults));
    if (probes_attached) begin
      $display("INFO %0d bank clock gates sampled %0d times while idle, %0d of them judged by their clock alone",
               bank_gates, gate_samples, idle_open_gates);
      if (bank_gates == 0 || bank_gates % BANKS != 0 || gate_samples != longint'(bank_gates) * IDLE_CYCLES)
        fail($sformatf("idle gate check: %0d bank clock gates, %0d samples for %0d cycles", bank_gates,
                       gate_samples, IDLE_CYCLES));
    end
  endtask

  // Request handshake edge to the first edge that samples rsp_valid high.
  // Each load is the only request for LATENCY_GAP cycles, so every bank is
  // idle with its clock gates shut when its load arrives (design review C1).
  localparam int LOAD_HIT_CYCLES = 9;
  localparam int LATENCY_GAP     = 200;
  localparam int LONE_MISS_LATENCY = 80;

  // A lone miss is answered exactly this many edges after its first fill
  // beat, with the two beats back to back. One of them is the wake-up of the
  // shut root gate, so a bank whose gate stays open while idle is a cycle early.
  localparam int LONE_FILL_CYCLES = 11;

  function automatic logic [27:0] latency_addr(int port, int bank);
    return make_addr(14'h0123, 8'h40 + port, bank, (port + bank) % 2);
  endfunction

  task automatic test_latency();
    logic [27:0] lines [$];
    int          worst = 0;
    int          status;
    logic [63:0] rdata;
    longint      sent;
    longint      answered;
    int          after_fill;
    int          fill_fastest = 1_000_000;
    int          fill_slowest = 0;
    power_on();
    for (int b = 0; b < BANKS; b++)
      for (int p = 0; p < PORTS; p++)
        lines.push_back(latency_addr(p, b));
    load_all(lines, 0, PORTS);
    wait_quiet();

    for (int b = 0; b < BANKS; b++)
      for (int p = 0; p < PORTS; p++) begin
        int id;
        cycles(LATENCY_GAP);
        id = post(p, p, OP_LOAD, latency_addr(p, b));
        for (int waited = 0; waited < 400 && !finished_status.exists(id); waited++)
          @(negedge clk_core);
        if (!finished_status.exists(id)) begin
          fail($sformatf("lone load on port %0d to bank %0d: no response within 400 cycles", p, b));
          finish_run();
        end
        wait_for(id, status, rdata, sent, answered);
        if (status != ST_OK || answered - sent != LOAD_HIT_CYCLES)
          fail($sformatf("lone load on port %0d to bank %0d answered %0d after %0d cycles, expected OK after %0d",
                         p, b, status, answered - sent, LOAD_HIT_CYCLES));
        if (answered - sent > worst)
          worst = int'(answered - sent);
      end
    $display("INFO %0d lone loads after %0d idle cycles, every bank from every port", BANKS * PORTS,
             LATENCY_GAP);

    // A lone miss to each idle bank, its fill long after the miss credit has
    // come home, so the fill beat must open a shut root gate itself
    u_memory.latency_min      = LONE_MISS_LATENCY;
    u_memory.latency_max      = LONE_MISS_LATENCY + 20;
    u_memory.beat_gap_percent = 0;
    for (int b = 0; b < BANKS; b++) begin
      int id;
      cycles(LATENCY_GAP);
      id = post(b, b, OP_LOAD, make_addr(14'h0456, 8'h40, b, 0));
      for (int waited = 0; waited < 1000 && !finished_status.exists(id); waited++)
        @(negedge clk_core);
      if (!finished_status.exists(id)) begin
        fail($sformatf("lone miss on port %0d to bank %0d: no response within 1000 cycles", b, b));
        finish_run();
      end
      wait_for(id, status, rdata, sent, answered);
      if (status != ST_OK)
        fail($sformatf("lone miss to bank %0d answered %0d, expected OK", b, status));
      after_fill = int'(answered - u_memory.first_beat_edge);
      if (u_memory.first_beat_edge <= sent || after_fill != LONE_FILL_CYCLES)
        fail($sformatf("lone miss to bank %0d answered %0d edges after its first fill beat, expected %0d",
                       b, after_fill, LONE_FILL_CYCLES));
      fill_fastest = after_fill < fill_fastest ? after_fill : fill_fastest;
      fill_slowest = after_fill > fill_slowest ? after_fill : fill_slowest;
    end
    $display("INFO %0d lone misses with fills %0d to %0d cycles late, answered %0d to %0d edges after the first beat",
             BANKS, LONE_MISS_LATENCY, LONE_MISS_LATENCY + 20, fill_fastest, fill_slowest);
    $display("FIGURE load_hit_cycles %0d", worst);
  endtask

  // --------------------------------------------------------------------------
  // Random traffic
  // --------------------------------------------------------------------------

  localparam int PHASE_CYCLES = 700;

  task automatic memory_defaults();
    u_memory.req_ready_percent = 100;
    u_memory.wb_ready_percent  = 100;
    u_memory.latency_min       = 4;
    u_memory.latency_max       = 24;
    u_memory.line_gap_percent  = 20;
    u_memory.beat_gap_percent  = 10;
    u_memory.hold_fills        = 0;
    u_memory.hold_line         = 0;
    rsp_ready_percent          = 100;
  endtask

  // Every thread loads one missing line: one read, a chain of 64
  task automatic chain_of_64(logic [27:0] addr);
    logic [23:0] line         = line_of(addr);
    int          reads_before = reads_of(addr);
    int          remaining    = THREADS;
    int          refused      = 0;
    int          waited       = 0;
    u_memory.held_line = line;
    u_memory.hold_line = 1;
    for (int t = 0; t < THREADS; t++) begin
      automatic int          thread = t;
      automatic int          port   = random_range(0, PORTS - 1);
      automatic logic [27:0] word   = {addr[27:4], 1'(t), 3'b000};
      fork
        begin
          int          status;
          logic [63:0] rdata;
          issue(thread, port, OP_LOAD, word, '0, 8'hFF, status, rdata);
          if (status != ST_OK)
            refused++;
          remaining--;
        end
      join_none
    end
    while (open_count() < THREADS && waited < 1000) begin
      @(negedge clk_core);
      waited++;
    end
    cycles(20);
    if (open_count() != THREADS)
      fail($sformatf("only %0d of 64 loads wait on line %06h", open_count(), line));
    u_memory.hold_line = 0;
    while (remaining > 0)
      @(negedge clk_core);
    if (refused > 0)
      fail($sformatf("%0d loads of a chain were not answered OK", refused));
    if (u_memory.reads_of_line[line] != reads_before + 1)
      fail($sformatf("line %06h read %0d times for one chain", line, u_memory.reads_of_line[line] - reads_before));
  endtask

  task automatic test_random();
    int order [$];
    power_on();
    pool_sets = '{5, 6, 160};
    pool_tags = '{16, 17, 18, 19, 20};
    for (int i = 0; i < 6; i++)
      order.insert(random_range(0, order.size()), i);

    memory_defaults();
    start_traffic(MODE_RANDOM);
    foreach (order[i]) begin
      $display("INFO phase %0d at edge %0d", order[i], edge_count);
      case (order[i])
        1: u_memory.req_ready_percent = 8;
        2: u_memory.wb_ready_percent = 8;
        3: rsp_ready_percent = 40;
        4: begin
          u_memory.latency_min      = 40;
          u_memory.latency_max      = 120;
          u_memory.beat_gap_percent = 50;
        end
        5: begin
          stop_traffic();
          wait_quiet();
          chain_of_64(make_addr(14'h0777, 8'h33, random_range(0, BANKS - 1), 0));
          start_traffic(MODE_RANDOM);
        end
        default: ;
      endcase
      cycles(PHASE_CYCLES);
      memory_defaults();
    end
    stop_traffic();
    wait_quiet();

    for (int op = 0; op < 4; op++)
      $display("INFO op %0d: OK %0d, RETRY %0d, ERROR %0d", op, outcomes[op][ST_OK],
               outcomes[op][ST_RETRY], outcomes[op][ST_ERROR]);
    for (int b = 0; b < BANKS; b++)
      $display("INFO bank %0d: %0d reads, %0d writebacks, %0d retries", b,
               u_memory.reads_per_bank[b], u_memory.writebacks_per_bank[b], retries_per_bank[b]);
    if (outcomes[OP_RSVD][ST_ERROR] == 0 || outcomes[OP_STORE][ST_RETRY] == 0 ||
        outcomes[OP_FLUSH][ST_RETRY] == 0 || outcomes[OP_LOAD][ST_RETRY] == 0)
      fail("random traffic missed an outcome: a reserved opcode, or a RETRY of some opcode");
    flush_all_and_check();
  endtask

  // --------------------------------------------------------------------------
  // Directed cases
  // --------------------------------------------------------------------------

  function automatic int reads_of(logic [27:0] addr);
    return u_memory.reads_of_line.exists(line_of(addr)) ? u_memory.reads_of_line[line_of(addr)] : 0;
  endfunction

  function automatic int writebacks_of(logic [27:0] addr);
    return u_memory.writebacks_of_line.exists(line_of(addr)) ? u_memory.writebacks_of_line[line_of(addr)] : 0;
  endfunction

  task automatic wait_accepted(int id, int limit = 2000);
    for (int waited = 0; waited < limit; waited++) begin
      if (accept_edge.exists(id) || finished_status.exists(id))
        return;
      @(negedge clk_core);
    end
    fail($sformatf("request %0d never accepted", id));
  endtask

  // A load hit sets the LRU to the other way, so after this V is DIRTY and
  // the next victim of its set.
  task automatic make_dirty_victim(int thread, int port, logic [27:0] victim, logic [27:0] other);
    load_until_ok(thread, port, victim);
    load_until_ok(thread, port, victim);
    store_until_ok(thread, port, victim, fresh_data(thread));
    load_until_ok(thread, port, victim);
    load_until_ok(thread, port, other);
    load_until_ok(thread, port, other);
  endtask

  // R2: dirty eviction and dirty flush under hits and stores every cycle
  task automatic case_dirty_bubble();
    logic [27:0] victim = make_addr(14'h1102, 8'h20, 0, 0);
    logic [27:0] other  = make_addr(14'h1103, 8'h20, 0, 0);
    logic [27:0] newer  = make_addr(14'h1104, 8'h20, 0, 0);
    logic [27:0] flushed = make_addr(14'h1105, 8'h29, 0, 1);
    int          status;
    logic [63:0] rdata;
    $display("INFO case R2 at edge %0d", edge_count);
    hit_lines.delete();
    for (int set = 8'h21; set <= 8'h28; set++)
      for (int tag = 14'h1100; tag <= 14'h1101; tag++)
        hit_lines.push_back(make_addr(tag, set, 0, 0));
    load_all(hit_lines);
    make_dirty_victim(0, 0, victim, other);
    load_until_ok(1, 1, flushed);
    store_until_ok(1, 1, flushed, fresh_data(1));

    start_traffic(MODE_HITS, 8, 55);
    cycles(20);
    issue(2, 2, OP_LOAD, newer, '0, 8'hFF, status, rdata);
    if (status != ST_OK)
      fail($sformatf("R2: load evicting a DIRTY line answered %0d", status));
    issue(1, 1, OP_FLUSH, flushed, '0, 8'hFF, status, rdata);
    if (status != ST_RETRY)
      fail($sformatf("R2: flush of a DIRTY line answered %0d, not RETRY", status));
    cycles(20);
    stop_traffic();
    flush_until_ok(1, 1, flushed);
    wait_quiet();
    if (writebacks_of(victim) != 1 || writebacks_of(flushed) != 1)
      fail($sformatf("R2: %0d writebacks of the victim and %0d of the flushed line, expected 1 and 1",
                     writebacks_of(victim), writebacks_of(flushed)));
  endtask

  // R3: eviction of a DIRTY line and its reload in the next cycle
  task automatic case_evict_reload();
    logic [27:0] victim = make_addr(14'h1200, 8'h30, 1, 0);
    logic [27:0] other  = make_addr(14'h1201, 8'h30, 1, 0);
    logic [27:0] newer  = make_addr(14'h1202, 8'h30, 1, 0);
    int          id_new;
    int          id_reload;
    int          status;
    logic [63:0] rdata;
    longint      sent_new;
    longint      sent_reload;
    longint      answered;
    $display("INFO case R3 at edge %0d", edge_count);
    make_dirty_victim(3, 3, victim, other);
    u_memory.wb_ready_percent = 0;
    id_new    = post(4, 5, OP_LOAD, newer);
    id_reload = post(5, 5, OP_LOAD, victim);
    cycles(40);
    u_memory.wb_ready_percent = 100;
    wait_for(id_new, status, rdata, sent_new, answered);
    if (status != ST_OK)
      fail($sformatf("R3: evicting load answered %0d", status));
    wait_for(id_reload, status, rdata, sent_reload, answered);
    if (status != ST_OK)
      fail($sformatf("R3: reload answered %0d", status));
    if (sent_reload != sent_new + 1)
      fail($sformatf("R3: loads accepted at edges %0d and %0d, not in consecutive cycles", sent_new,
                     sent_reload));
    wait_quiet();
    if (writebacks_of(victim) != 1 || reads_of(victim) != 2)
      fail($sformatf("R3: victim written back %0d times and read %0d times, expected 1 and 2",
                     writebacks_of(victim), reads_of(victim)));
  endtask

  // R4: a second request of a thread that waits on a miss is refused. The
  // bench breaks the one-request rule on purpose here, so its own check of
  // that rule is off for this case.
  task automatic case_waiting_thread();
    logic [27:0] missing = make_addr(14'h1300, 8'h31, 2, 0);
    logic [27:0] present = make_addr(14'h1301, 8'h32, 2, 1);
    int          id_first;
    int          id_second;
    int          status;
    logic [63:0] rdata;
    longint      sent;
    longint      answered;
    $display("INFO case R4 at edge %0d", edge_count);
    load_until_ok(6, 3, present);
    u_memory.held_line = line_of(missing);
    u_memory.hold_line = 1;
    breach_allowed     = 1;
    id_first = post(6, 3, OP_LOAD, missing);
    wait_accepted(id_first);
    cycles(12);
    id_second = post(6, 3, OP_LOAD, present);
    wait_for(id_second, status, rdata, sent, answered);
    if (status != ST_RETRY)
      fail($sformatf("R4: second request of a waiting thread answered %0d, not RETRY", status));
    u_memory.hold_line = 0;
    wait_for(id_first, status, rdata, sent, answered);
    if (status != ST_OK)
      fail($sformatf("R4: waiting load answered %0d", status));
    breach_allowed = 0;
    wait_quiet();
  endtask

  // C1: a fill arriving around a dirty eviction in the same way
  task automatic case_fill_after_eviction();
    $display("INFO case C1 at edge %0d", edge_count);
    u_memory.latency_min      = 1;
    u_memory.latency_max      = 1;
    u_memory.line_gap_percent = 0;
    u_memory.beat_gap_percent = 0;
    for (int offset = 0; offset < 10; offset++) begin
      logic [27:0] victim  = make_addr(14'h1400 + offset, 8'h40 + offset, 3, 0);
      logic [27:0] other   = make_addr(14'h1410 + offset, 8'h40 + offset, 3, 0);
      logic [27:0] newer   = make_addr(14'h1420 + offset, 8'h40 + offset, 3, 1);
      logic [27:0] missing = make_addr(14'h1430 + offset, 8'h60 + offset, 3, 0);
      int          id_miss;
      int          id_new;
      int          status;
      logic [63:0] rdata;
      longint      sent;
      longint      answered;
      make_dirty_victim(7, 7, victim, other);
      u_memory.held_line = line_of(missing);
      u_memory.hold_line = 1;
      id_miss = post(8, 6, OP_LOAD, missing);
      wait_accepted(id_miss);
      cycles(12);
      id_new = post(9, 0, OP_LOAD, newer);
      wait_accepted(id_new);
      while (edge_count < accept_edge[id_new] + offset)
        @(negedge clk_core);
      u_memory.hold_line = 0;
      wait_for(id_miss, status, rdata, sent, answered);
      if (status != ST_OK)
        fail($sformatf("C1: missing load answered %0d", status));
      wait_for(id_new, status, rdata, sent, answered);
      if (status != ST_OK)
        fail($sformatf("C1: evicting load answered %0d", status));
      wait_quiet();
      if (writebacks_of(victim) != 1)
        fail($sformatf("C1 offset %0d: victim written back %0d times", offset, writebacks_of(victim)));
    end
    memory_defaults();
  endtask

  // C3: flush OK only when memory holds the line
  task automatic case_flush_order();
    logic [27:0] dirty_line = make_addr(14'h1500, 8'h70, 2, 0);
    logic [27:0] clean_line = make_addr(14'h1501, 8'h71, 2, 1);
    int          reads_before;
    $display("INFO case C3 at edge %0d", edge_count);
    load_until_ok(10, 1, dirty_line);
    load_until_ok(11, 2, clean_line);
    store_until_ok(10, 1, dirty_line, fresh_data(10));
    u_memory.wb_ready_percent = 0;
    expect_status("C3: flush of a DIRTY line", 10, 1, OP_FLUSH, dirty_line, ST_RETRY);
    cycles(4);
    expect_status("C3: flush resent while the writeback waits", 10, 1, OP_FLUSH, dirty_line, ST_RETRY);
    expect_status("C3: flush of a CLEAN line while a writeback waits", 11, 2, OP_FLUSH, clean_line, ST_RETRY);
    cycles(30);
    u_memory.wb_ready_percent = 100;
    flush_until_ok(10, 1, dirty_line);
    reads_before = reads_of(dirty_line);
    load_until_ok(12, 3, dirty_line);
    if (reads_of(dirty_line) != reads_before + 1)
      fail("C3: the line was still present after its flush was answered OK");
    flush_until_ok(11, 2, clean_line);
    expect_status("C3: flush of a line not present", 11, 2, OP_FLUSH, make_addr(14'h1502, 8'h72, 2, 0), ST_OK);
    wait_quiet();
  endtask

  // C4: three stores to three lines of one set, resent at a fixed period
  task automatic case_three_stores();
    $display("INFO case C4 at edge %0d", edge_count);
    for (int round = 0; round < 3; round++) begin
      int period    = 1 + 3 * round;
      int remaining = 3;
      for (int k = 0; k < 3; k++) begin
        automatic int          thread = 13 + k;
        automatic logic [27:0] addr   = make_addr(14'h1600 + 16 * round + k, 8'h78 + round, 1, 0);
        fork
          begin
            store_until_ok(thread, k, addr, fresh_data(thread), 8'hFF, period, 400);
            remaining--;
          end
        join_none
      end
      while (remaining > 0)
        @(negedge clk_core);
    end
    wait_quiet();
  endtask

  // A fill that no TRANSIENT line asked for
  task automatic case_stray_fill();
    logic [27:0] stray = make_addr(14'h3FFF, 8'hEE, 2, 0);
    int          outcome;
    $display("INFO case stray fill at edge %0d", edge_count);
    u_memory.inject_fill(line_of(stray), 64'hBAD0_BAD0_BAD0_BAD0, 64'hBAD1_BAD1_BAD1_BAD1);
    cycles(40);
    wait_status("stray fill", 32'h0000_00F0, 32'h0000_0040);
    ahb_outcome_expect("ERROR_CLEAR", 1, REG_ERROR_CLEAR, AHB_OKAY);
    wait_status("ERROR_CLEAR of nothing", 32'h0000_00F0, 32'h0000_0040);
    u_ahb.write(REG_ERROR_CLEAR, 32'h0000_0040, outcome);
    if (outcome != AHB_OKAY)
      fail("ERROR_CLEAR write not OKAY");
    wait_status("ERROR_CLEAR", 32'h0000_00F0, 32'h0000_0000);
    load_until_ok(16, 4, stray);
    load_until_ok(16, 4, {stray[27:4], 1'b1, 3'b000});
    wait_quiet();
  endtask

  // Loads that meet a line while its fill is written
  task automatic case_load_meets_fill();
    $display("INFO case load meets fill at edge %0d", edge_count);
    u_memory.latency_min      = 1;
    u_memory.latency_max      = 1;
    u_memory.line_gap_percent = 0;
    u_memory.beat_gap_percent = 0;
    for (int offset = 0; offset < 8; offset++) begin
      logic [27:0] missing = make_addr(14'h1700 + offset, 8'h80 + offset, 2, 0);
      int          ids [3];
      int          status;
      logic [63:0] rdata;
      longint      sent;
      longint      answered;
      u_memory.held_line = line_of(missing);
      u_memory.hold_line = 1;
      ids[0] = post(17, 0, OP_LOAD, missing);
      wait_accepted(ids[0]);
      cycles(12);
      u_memory.hold_line = 0;
      cycles(offset);
      ids[1] = post(18, 1, OP_LOAD, {missing[27:4], 1'b1, 3'b000});
      ids[2] = post(19, 2, OP_LOAD, missing);
      foreach (ids[i]) begin
        wait_for(ids[i], status, rdata, sent, answered);
        if (status != ST_OK)
          fail($sformatf("load meeting a fill, offset %0d: answered %0d", offset, status));
      end
      if (reads_of(missing) != 1)
        fail($sformatf("line read %0d times for loads that met its fill", reads_of(missing)));
      wait_quiet();
    end
    memory_defaults();
  endtask

  // A store, and a flush, after a load that waits on the line
  task automatic case_store_meets_miss();
    logic [27:0] missing = make_addr(14'h1800, 8'h90, 3, 1);
    logic [63:0] data    = fresh_data(21);
    int          id;
    int          status;
    logic [63:0] rdata;
    longint      sent;
    longint      answered;
    $display("INFO case store after a waiting load at edge %0d", edge_count);
    u_memory.held_line = line_of(missing);
    u_memory.hold_line = 1;
    id = post(20, 3, OP_LOAD, missing);
    wait_accepted(id);
    cycles(10);
    expect_status("store to a line that a load waits on", 21, 4, OP_STORE, missing, ST_RETRY, data);
    expect_status("flush of a line that a load waits on", 22, 5, OP_FLUSH, missing, ST_RETRY);
    u_memory.hold_line = 0;
    wait_for(id, status, rdata, sent, answered);
    if (status != ST_OK)
      fail($sformatf("waiting load answered %0d", status));
    store_until_ok(21, 4, missing, data);
    load_until_ok(23, 6, missing);
    wait_quiet();
  endtask

  // One line from several ports in one cycle
  task automatic case_same_cycle();
    logic [27:0] present = make_addr(14'h1900, 8'hA0, 0, 0);
    logic [27:0] missing = make_addr(14'h1901, 8'hA1, 0, 1);
    int          ids [5];
    longint      edges [5];
    int          status;
    logic [63:0] rdata;
    longint      answered;
    $display("INFO case one line from several ports at edge %0d", edge_count);
    load_until_ok(24, 0, present);
    wait_quiet();
    ids[0] = post(24, 0, OP_STORE, present, fresh_data(24), 8'hFF);
    ids[1] = post(25, 4, OP_LOAD, present);
    ids[2] = post(26, 5, OP_STORE, present, fresh_data(26), 8'h0F);
    ids[3] = post(27, 1, OP_LOAD, missing);
    ids[4] = post(28, 2, OP_LOAD, missing);
    foreach (ids[i]) begin
      wait_for(ids[i], status, rdata, edges[i], answered);
      if (status != ST_OK)
        fail($sformatf("same-cycle request %0d answered %0d", i, status));
    end
    if (edges[0] != edges[1] || edges[0] != edges[2] || edges[3] != edges[4])
      fail("same-cycle requests were not accepted in one cycle");
    if (reads_of(missing) != 1)
      fail($sformatf("a line missed from two ports in one cycle was read %0d times", reads_of(missing)));
    load_until_ok(29, 6, present);
    wait_quiet();
  endtask

  // Request of one thread, answered within the limit or the run ends
  task automatic wait_bounded(int id, string what, output int status, input int limit = 3000);
    logic [63:0] rdata;
    longint      sent;
    longint      answered;
    for (int waited = 0; waited < limit && !finished_status.exists(id); waited++)
      @(negedge clk_core);
    if (!finished_status.exists(id)) begin
      fail($sformatf("%s: no response within %0d cycles", what, limit));
      finish_run();
    end
    wait_for(id, status, rdata, sent, answered);
  endtask

  // Load of a held line, sent again while it is refused, so that it ends up
  // waiting on the line
  task automatic post_waiting(int thread, logic [27:0] addr, output int id);
    int          status;
    logic [63:0] rdata;
    longint      sent;
    longint      answered;
    for (int attempt = 0; attempt < 50; attempt++) begin
      id = post(thread, thread % PORTS, OP_LOAD, addr);
      wait_accepted(id);
      cycles(40);
      if (!finished_status.exists(id))
        return;
      wait_for(id, status, rdata, sent, answered);
      if (status != ST_RETRY)
        fail($sformatf("load of held line %06h by thread %0d answered %0d", line_of(addr), thread, status));
    end
    fail($sformatf("load of held line %06h by thread %0d refused 50 times", line_of(addr), thread));
  endtask

  // R4 for every thread in every bank: threads wait in chains of three on
  // held lines while other threads' misses are filled and replayed in the
  // same bank, then each waiting thread sends a second request there.
  task automatic case_waiting_threads();
    $display("INFO case R4 for every thread at edge %0d", edge_count);
    breach_allowed = 1;
    for (int b = 0; b < BANKS; b++)
      for (int round = 0; round < 2; round++) begin
        int          first = 32 * round;
        int          chain_ids [$];
        int          second_ids [$];
        int          second_threads [$];
        logic [1:0]  second_ops [$];
        int          status;

        // chains: head, middle and tail threads, 16 lines
        for (int i = 0; i < 16; i++)
          u_memory.held_lines[line_of(make_addr(14'h1E40 + round, 8'hC0 + i, b, 0))] = 1;
        for (int position = 0; position < 3; position++) begin
          int remaining = 16;
          for (int i = 0; i < 16; i++) begin
            automatic int          thread = (first + 16 * position + i) % THREADS;
            automatic logic [27:0] addr   = make_addr(14'h1E40 + round, 8'hC0 + i, b, position % 2);
            fork
              begin
                int id;
                post_waiting(thread, addr, id);
                chain_ids.push_back(id);
                remaining--;
              end
            join_none
          end
          while (remaining > 0)
            @(negedge clk_core);
        end

        // misses of the other 16 threads, filled and replayed meanwhile
        begin
          int remaining = 16;
          for (int i = 0; i < 16; i++) begin
            automatic int thread = (first + 48 + i) % THREADS;
            automatic int set    = 8'hD0 + i;
            fork
              begin
                load_until_ok(thread, thread % PORTS, make_addr(14'h1E50 + round, set, b, 0));
                remaining--;
              end
            join_none
          end
          while (remaining > 0)
            @(negedge clk_core);
        end

        // second requests, on another port than the first
        for (int k = 0; k < 48; k++) begin
          int         thread = (first + k) % THREADS;
          logic [1:0] op     = 2'((k + round) % 3);
          second_threads.push_back(thread);
          second_ops.push_back(op);
          second_ids.push_back(post(thread, (thread + 1) % PORTS, op, make_addr(14'h1E60, 8'hE0 + k % 8, b, 0),
                                    fresh_data(thread)));
        end
        foreach (second_ids[i]) begin
          wait_bounded(second_ids[i], "R4 for every thread, a second request", status);
          if (status != ST_RETRY)
            fail($sformatf("R4 for every thread, bank %0d: op %0d of waiting thread %0d answered %0d, not RETRY",
                           b, second_ops[i], second_threads[i], status));
        end

        u_memory.held_lines.delete();
        foreach (chain_ids[i]) begin
          wait_bounded(chain_ids[i], "R4 for every thread, a waiting load", status);
          if (status != ST_OK)
            fail($sformatf("R4 for every thread, bank %0d round %0d: waiting load %0d answered %0d", b, round, i,
                           status));
        end
        wait_quiet();
      end
    breach_allowed = 0;
  endtask

  // All 64 threads wait on one held line in a set order, and the fill replays
  // them in that order. The orders step by 1, -1, 21 and -21, so that every
  // link entry's next pointer is written with neighbours that differ from
  // it in each low bit.
  task automatic case_link_chains();
    int steps [4] = '{1, THREADS - 1, 21, THREADS - 21};
    $display("INFO case link chains of every thread at edge %0d", edge_count);
    foreach (steps[k]) begin
      logic [27:0] addr = make_addr(14'h1E70 + k, 8'hF0, 1, 0);
      int          ids [$];
      int          status;
      int          thread = 0;
      u_memory.held_lines[line_of(addr)] = 1;
      for (int i = 0; i < THREADS; i++) begin
        int id;
        id = post(thread, thread % PORTS, OP_LOAD, addr);
        wait_accepted(id);
        cycles(4);
        ids.push_back(id);
        thread = (thread + steps[k]) % THREADS;
      end
      u_memory.held_lines.delete();
      foreach (ids[i]) begin
        wait_bounded(ids[i], $sformatf("link chain of step %0d, load %0d", steps[k], i), status);
        if (status != ST_OK)
          fail($sformatf("link chain of step %0d: load %0d answered %0d", steps[k], i, status));
      end
      wait_quiet();
    end
  endtask

  // LRU of a hit forwarded to a miss of the same set in the next cycle: the
  // two requests go from one port to one bank, so they are probed in that
  // order and back to back.
  task automatic case_lru_forward();
    int remaining = BANKS;
    $display("INFO case LRU forwarding at edge %0d", edge_count);
    for (int bank = 0; bank < BANKS; bank++) begin
      automatic int b = bank;
      fork
        begin
          int thread = 40 + 2 * b;
          for (int k = 0; k < 4; k++) begin
            logic [27:0] line_a = make_addr(14'h1E80 + 4 * k, 8'hF0 + k, b, 0);
            logic [27:0] line_b = make_addr(14'h1E81 + 4 * k, 8'hF0 + k, b, 1);
            logic [27:0] line_c = make_addr(14'h1E82 + 4 * k, 8'hF0 + k, b, 0);
            int          id_hit;
            int          id_miss;
            int          status;
            int          reads_b;
            load_until_ok(thread, b, line_a);
            load_until_ok(thread, b, line_b);
            load_until_ok(thread, b, line_a);
            reads_b = reads_of(line_b);
            id_hit  = post(thread, b, OP_LOAD, line_b);
            id_miss = post(thread + 1, b, OP_LOAD, line_c);
            wait_bounded(id_hit, "LRU forwarding, hit", status);
            if (status != ST_OK || reads_of(line_b) != reads_b)
              fail($sformatf("LRU forwarding, bank %0d: load hit answered %0d with %0d reads", b, status,
                             reads_of(line_b) - reads_b));
            wait_bounded(id_miss, "LRU forwarding, miss", status);
            if (status != ST_OK)
              fail($sformatf("LRU forwarding, bank %0d: load miss answered %0d", b, status));
            load_until_ok(thread, b, line_b);
            if (reads_of(line_b) != reads_b)
              fail($sformatf("LRU forwarding, bank %0d set %02h: the miss evicted the line just hit", b, 8'hF0 + k));
          end
          remaining--;
        end
      join_none
    end
    while (remaining > 0)
      @(negedge clk_core);
    wait_quiet();
  endtask

  // One port's responses from several banks. Port 6 keeps the response FIFO
  // of bank 3 full with hits while single loads from banks 0 to 2 wait for
  // the same output buffer, and each of those loads must still be answered.
  localparam int SHARE_LIMIT = 3000;

  bit share_stop    = 0;
  int share_running = 0;

  task automatic case_response_share();
    logic [27:0] stream_lines [$];
    logic [27:0] single_lines [$];
    int          ids [3];
    int          status;
    $display("INFO case responses of port 6 from four banks at edge %0d", edge_count);
    for (int i = 0; i < 8; i++)
      stream_lines.push_back(make_addr(14'h1F00, 8'hE0 + i, 3, i % 2));
    for (int b = 0; b < 3; b++)
      single_lines.push_back(make_addr(14'h1F00, 8'hE8, b, b % 2));
    load_all(stream_lines, 32, stream_lines.size());
    load_all(single_lines, 40, single_lines.size());
    wait_quiet();

    rsp_ready_percent = 30;
    for (int t = 0; t < 24; t++) begin
      fork
        automatic int thread = 32 + t;
        begin
          int          answer;
          logic [63:0] rdata;
          share_running++;
          while (!share_stop)
            issue(thread, 6, OP_LOAD, stream_lines[thread % 8], '0, 8'hFF, answer, rdata);
          share_running--;
        end
      join_none
    end
    cycles(100);

    foreach (single_lines[b])
      ids[b] = post(56 + b, 6, OP_LOAD, single_lines[b]);
    foreach (ids[b]) begin
      wait_bounded(ids[b], $sformatf("load of bank %0d on port 6 behind bank 3", b), status,
                   SHARE_LIMIT);
      if (status != ST_OK)
        fail($sformatf("load of bank %0d on port 6 behind bank 3 answered %0d", b, status));
    end
    $display("INFO loads behind bank 3 answered by edge %0d", edge_count);
    share_stop = 1;
    while (share_running > 0)
      @(negedge clk_core);
    share_stop = 0;
    rsp_ready_percent = 100;
    wait_quiet();
  endtask

  task automatic test_directed();
    power_on();
    memory_defaults();
    case_dirty_bubble();
    case_evict_reload();
    case_waiting_thread();
    case_fill_after_eviction();
    case_flush_order();
    case_three_stores();
    case_stray_fill();
    case_load_meets_fill();
    case_store_meets_miss();
    case_same_cycle();
    case_waiting_threads();
    case_link_chains();
    case_lru_forward();
    case_response_share();
    expect_status("reserved opcode", 30, 7, OP_RSVD, make_addr(14'h1A00, 8'hB0, 1, 0), ST_ERROR);
    flush_all_and_check();
  endtask

  // --------------------------------------------------------------------------
  // Reset run
  // --------------------------------------------------------------------------

  task automatic wait_mid_fill(int limit = 4000);
    for (int waited = 0; waited < limit; waited++) begin
      if (u_memory.mid_fill && u_memory.reads.size() > 0)
        return;
      @(negedge clk_core);
    end
    fail("resets: no fill between its beats with reads outstanding");
  endtask

  // Core reset at its minimum length in each cycle of a request's way
  // through the block, from the port buffer to the response handshake.
  // Ports 0 to 6 load and port 7 stores, each to another bank than in the
  // round before, and in every other round the engines hold rsp_ready low
  // for six cycles in seven, so that responses wait on the way out. After
  // the reset nothing of the dropped requests may come out, and a load that
  // waits at a port from inside the reset must be answered.
  localparam int    TRANSFER_CYCLES = 12;
  localparam string TRANSFER_COVERS [2] = '{
    "core reset with a request in a crossbar register",
    "core reset with a response in a landing buffer"
  };

  function automatic longint cover_count(string name);
    return cover_counts.exists(name) ? cover_counts[name] : 0;
  endfunction

  task automatic resets_across_transfers();
    logic [27:0] lines [$];
    longint      covered [2];
    foreach (TRANSFER_COVERS[i])
      covered[i] = cover_count(TRANSFER_COVERS[i]);
    for (int p = 0; p < PORTS; p++)
      lines.push_back(make_addr(14'h2B00, 8'h20 + p, p % BANKS, p % 2));
    $display("INFO core reset across transfers at edge %0d", edge_count);
    for (int round = 0; round < 2 * (TRANSFER_CYCLES + 1); round++) begin
      int          offset = round / 2;
      int          ids [PORTS];
      int          first_id;
      int          status;
      longint      started;
      load_all(lines, 16, PORTS);
      wait_quiet();

      rsp_ready_percent = round % 2 == 1 ? 0 : 100;
      for (int p = 0; p < PORTS; p++) begin
        logic [27:0] addr = lines[(p + round) % PORTS];
        ids[p] = p == PORTS - 1 ? post(p, p, OP_STORE, addr, fresh_data(p)) : post(p, p, OP_LOAD, addr);
      end
      wait_accepted(ids[0]);
      started = accept_edge.exists(ids[0]) ? accept_edge[ids[0]] : edge_count;
      while (edge_count < started + offset)
        @(negedge clk_core);
      #(core_period * random_range(5, 95) / 100.0);
      fork
        core_reset_pulse();
        begin
          #(core_period);
          first_id = post(40, round % PORTS, OP_LOAD, lines[round % PORTS]);
        end
      join
      rsp_ready_percent = 100;
      wait_bounded(first_id, $sformatf("load offered through a core reset %0d cycles into a transfer", offset),
                   status, CLEAR_CYCLES + 400);
      if (status != ST_OK)
        fail($sformatf("load offered through a core reset %0d cycles into a transfer answered %0d", offset,
                       status));
      wait_quiet();
    end
    memory_defaults();

    // Under the probe bench the sweep must have met both sides of the L
    if (probes_attached)
      foreach (TRANSFER_COVERS[i]) begin
        longint count = cover_count(TRANSFER_COVERS[i]) - covered[i];
        $display("INFO cover %-62s %0d resets", TRANSFER_COVERS[i], count);
        if (count == 0)
          fail($sformatf("resets: no %s", TRANSFER_COVERS[i]));
      end
  endtask

  // core_reset_read: a core reset that meets a read of counter 1 of bank 0,
  // which one load miss has set to 1, ends it with ERROR or with 1. The
  // reset falls at a random point of each half hclk cycle from 1 to 10
  // clk_core cycles after the edge that takes the address, which spans the
  // handshake.
  localparam int READ_RESET_TIMES  = 12;
  localparam int READ_RESET_CYCLES = 8;

  task automatic case_core_reset_read();
    logic [11:0] address = counter_addr(0, COUNT_MISSES);
    int          errors  = 0;
    $display("INFO core_reset_read at edge %0d", edge_count);
    for (int i = 0; i < READ_RESET_TIMES; i++) begin
      logic [31:0] data;
      int          outcome;
      real         delay = core_period + (i + random_range(0, 99) / 100.0) * ahb_period / 2.0;
      load_until_ok(0, 0, make_addr(14'h2C00 + 14'(i), 8'h44, 0, 0));
      wait_quiet();
      ahb_read_expect("core_reset_read, misses of bank 0 before the read", address, 32'h1);
      @(negedge hclk);
      fork
        u_ahb.read(address, data, outcome, 1);
        begin
          @(posedge hclk);
          #(delay);
          core_reset_fall = $realtime;
          rst_core_n      = 0;
          #(READ_RESET_CYCLES * core_period);
          rst_core_n        = 1;
          core_release_edge = edge_count + 1;
        end
      join
      if (outcome == AHB_ERROR)
        errors++;
      else if (outcome != AHB_OKAY || data != 32'h1)
        fail($sformatf("core_reset_read: core reset %0.1f ns after the address phase of a read of %03h, which held 1: outcome %0d, data %08h; it must end with ERROR or with the value before the reset (interface, Table 16)",
                       delay, address, outcome, data));
      wait_core_ready();
    end
    $display("INFO core_reset_read: %0d of %0d reads ended with ERROR", errors, READ_RESET_TIMES);
  endtask

  // ahb_reset_read: hresetn in each eighth of the first four hclk cycles of
  // a counter read, never on an edge, leaves every fill error bit set. In
  // reset the bus drives a word write of all ones to ERROR_CLEAR with hsel
  // low and IDLE, which AHB-Lite allows a manager in reset, so a read cut
  // by the reset must not turn into that write.
  localparam int AHB_RESET_TIMES = 32;

  task automatic ahb_reset_bus();
    u_ahb.hsel   = 0;
    u_ahb.htrans = 2'b00;
    u_ahb.haddr  = REG_ERROR_CLEAR;
    u_ahb.hwrite = 1;
    u_ahb.hsize  = 3'b010;
    u_ahb.hwdata = '1;
  endtask

  task automatic case_ahb_reset_read();
    int cleared = 0;
    int outcome;
    $display("INFO ahb_reset_read at edge %0d", edge_count);
    for (int b = 0; b < BANKS; b++)
      u_memory.inject_fill(24'hFFFF_F0 + 24'(b), 64'h0BAD, 64'h1BAD);
    wait_status("ahb_reset_read, stray fill in every bank", 32'h0000_00F0, 32'h0000_00F0);
    for (int i = 0; i < AHB_RESET_TIMES; i++) begin
      int          bank = i % BANKS;
      logic [31:0] data;
      logic [31:0] status;
      @(negedge hclk);
      fork
        u_ahb.read(counter_addr(bank, COUNT_HITS), data, outcome, 1);
        begin
          #((i + 0.5) * ahb_period / 8.0);
          hresetn = 0;
          #0.001;
          ahb_reset_bus();
          repeat (AHB_RESET_CYCLES) begin
            @(negedge hclk);
            #0.001;
            ahb_reset_bus();
          end
        end
      join
      @(negedge hclk);
      u_ahb.haddr  = '0;
      u_ahb.hwrite = 0;
      u_ahb.hwdata = '0;
      hresetn      = 1;
      u_ahb.read(REG_STATUS, status, outcome, 1);
      if (outcome != AHB_OKAY || status[7:4] != 4'hF) begin
        cleared++;
        fail($sformatf("ahb_reset_read: hresetn %0d.5/8 hclk cycles into a read of counter 0 of bank %0d, then STATUS %08h (outcome %0d); hresetn keeps the fill error bits, and a read is no ERROR_CLEAR write (interface, Table 15)",
                       i, bank, status, outcome));
        for (int b = 0; b < BANKS; b++)
          u_memory.inject_fill(24'hFFFF_F0 + 24'(b), 64'h0BAD, 64'h1BAD);
        wait_status("ahb_reset_read, stray fill in every bank again", 32'h0000_00F0, 32'h0000_00F0);
      end
    end
    $display("INFO ahb_reset_read: %0d of %0d resets cleared a fill error bit", cleared, AHB_RESET_TIMES);
    u_ahb.write(REG_ERROR_CLEAR, 32'h0000_00F0, outcome);
    wait_status("ahb_reset_read, ERROR_CLEAR at the end", 32'h0000_00F0, 32'h0000_0000);
  endtask

  task automatic test_resets();
    logic [31:0] data;
    int          outcome;
    int          no_hits [BANKS] = '{default: 0};
    logic [11:0] first_counter;
    logic [11:0] second_counter;
    int          first_value;
    int          second_value;

    power_on();
    memory_defaults();
    pool_sets = '{9, 10};
    pool_tags = '{32, 33, 34};
    tap_instruction(IR_BYPASS);

    // core reset alone, reads outstanding and a fill between its beats
    $display("INFO core reset alone at edge %0d", edge_count);
    u_memory.beat_gap_percent = 100;
    u_memory.latency_min      = 10;
    u_memory.latency_max      = 40;
    start_traffic(MODE_RANDOM);
    cycles(500);
    wait_mid_fill();
    #(core_period * random_range(5, 95) / 100.0);
    core_reset_pulse();
    memory_defaults();
    cycles(CLEAR_CYCLES + 400);
    stop_traffic();
    wait_quiet();
    tap_check_bypass("after a core reset");
    ahb_read_expect("ID after a core reset", REG_ID, ID_VALUE);
    check_counters("after a core reset", 0, no_hits, 0);

    // hresetn alone, mid-traffic
    $display("INFO hresetn alone at edge %0d", edge_count);
    u_memory.inject_fill(24'hFFFF_F1, 64'h0BAD, 64'h1BAD);
    wait_status("stray fill in bank 1", 32'h0000_00F0, 32'h0000_0020);
    start_traffic(MODE_RANDOM);
    cycles(200);
    #(ahb_period * random_range(5, 95) / 100.0);
    ahb_reset_pulse(1, REG_STATUS, '0, data, outcome, 1);
    if (outcome != AHB_OKAY || data[7:4] != 4'b0010)
      fail($sformatf("first read after hresetn: outcome %0d, STATUS %08h", outcome, data));
    cycles(50);
    ahb_reset_pulse(2, REG_ERROR_CLEAR, 32'h0000_0020, data, outcome);
    if (outcome != AHB_OKAY)
      fail($sformatf("first write after hresetn ended with outcome %0d", outcome));
    wait_status("write in the first cycle after hresetn", 32'h0000_00F0, 32'h0000_0000, 8);
    cycles(200);
    stop_traffic();
    wait_quiet();
    check_counters("after hresetn", 0, no_hits, 0);
    tap_check_bypass("after hresetn");

    // hresetn in each cycle of a core register read
    first_counter  = counter_addr(0, COUNT_RETRIES);
    second_counter = counter_addr(0, COUNT_WRITEBACKS);
    first_value    = expected_count(0, COUNT_RETRIES);
    second_value   = expected_count(0, COUNT_WRITEBACKS);
    for (int b = 0; b < BANKS && first_value == second_value; b++) begin
      second_counter = counter_addr(b, COUNT_RETRIES);
      second_value   = expected_count(b, COUNT_RETRIES);
    end
    if (first_value == second_value)
      fail("resets: no two counters differ, so a stale read would pass");
    $display("INFO hresetn across a register read at edge %0d", edge_count);
    for (int delay = 0; delay < 12; delay++) begin
      fork
        begin
          logic [31:0] ignored;
          int          ignored_outcome;
          u_ahb.read(first_counter, ignored, ignored_outcome);
        end
        begin
          repeat (delay + 1)
            @(posedge hclk);
          #(ahb_period * 0.3);
          ahb_reset_pulse(1, second_counter, '0, data, outcome);
          if (outcome != AHB_OKAY || data != 32'(second_value))
            fail($sformatf("read after hresetn in cycle %0d of a read: %08h (outcome %0d), expected %08h",
                           delay, data, outcome, second_value));
        end
      join
      ahb_read_expect("counter after hresetn", first_counter, 32'(first_value));
    end

    // core reset in each cycle of a core register read
    $display("INFO core reset across a register read at edge %0d", edge_count);
    for (int delay = 0; delay < 10; delay++) begin
      fork
        begin
          logic [31:0] ignored;
          int          read_outcome;
          u_ahb.read(first_counter, ignored, read_outcome);
          if (read_outcome == AHB_ABORTED)
            fail("register read across a core reset did not end");
        end
        begin
          repeat (delay + 1)
            @(posedge hclk);
          #(ahb_period * 0.4);
          core_reset_pulse();
        end
      join
      wait_core_ready();
      wait_status("core ready after reset", 32'h1, 32'h1);
      ahb_read_expect("counter after a core reset", first_counter, 0);
      ahb_read_expect("ID after a core reset", REG_ID, ID_VALUE);
    end
    case_core_reset_read();
    case_ahb_reset_read();

    // trst_n alone, mid-traffic, with an instruction scan right after
    $display("INFO trst_n alone at edge %0d", edge_count);
    start_traffic(MODE_RANDOM);
    cycles(100);
    tap_reset_pulse();
    begin
      logic unused;
      u_jtag.step(0, 0, unused);
    end
    tap_instruction(IR_BYPASS);
    tap_check_bypass("after trst_n");
    tap_reset_pulse();
    begin
      logic unused;
      u_jtag.step(0, 0, unused);
    end
    tap_check_idcode("after trst_n");
    cycles(100);
    stop_traffic();
    wait_quiet();
    check_counters("after trst_n", 0, no_hits, 0);

    resets_across_transfers();

    // all three together, from mid-traffic
    $display("INFO all resets at edge %0d", edge_count);
    start_traffic(MODE_RANDOM);
    cycles(300);
    fork
      begin
        #(core_period * random_range(5, 95) / 100.0);
        core_reset_pulse();
      end
      begin
        logic [31:0] id_data;
        int          id_outcome;
        #(ahb_period * random_range(5, 95) / 100.0);
        ahb_reset_pulse(1, REG_ID, '0, id_data, id_outcome);
        if (id_outcome != AHB_OKAY || id_data != ID_VALUE)
          fail($sformatf("ID read in the first cycle after all resets: %08h (outcome %0d)", id_data,
                         id_outcome));
      end
      begin
        logic unused;
        tap_reset_pulse();
        u_jtag.step(0, 0, unused);
        tap_instruction(IR_IDCODE);
        tap_check_idcode("after all resets");
      end
    join
    cycles(CLEAR_CYCLES + 300);
    stop_traffic();
    wait_quiet();
    flush_all_and_check();
    test_mode_reset();
  endtask


  // A core reset in test mode, with scan_en low. The core's synchronizer and
  // each bank's reset stage are bypassed, so every bank leaves reset with
  // rst_core_n itself, clears its arrays and serves requests. test_mode is
  // static, so it changes only while the core reset is asserted.
  task automatic test_mode_reset();
    $display("INFO core reset in test mode at edge %0d", edge_count);
    core_reset_fall = $realtime;
    rst_core_n      = 0;
    #(core_period * 0.5);
    test_mode = 1;
    #(core_reset_cycles * core_period);
    rst_core_n        = 1;
    core_release_edge = edge_count + 1;
    wait_core_ready();
    for (int b = 0; b < BANKS; b++) begin
      load_until_ok(b, b, make_addr(14'h2B00, 8'h20, b, 0));
      store_until_ok(b + 4, b + 4, make_addr(14'h2B00, 8'h21, b, 1), fresh_data(b + 4));
    end
    wait_quiet();
    flush_all_and_check();

    core_reset_fall = $realtime;
    rst_core_n      = 0;
    #(core_period * 0.5);
    test_mode = 0;
    #(core_reset_cycles * core_period);
    rst_core_n        = 1;
    core_release_edge = edge_count + 1;
    wait_core_ready();
  endtask

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  // One request at a time, so each is a hit exactly when no read of its line
  // went to memory while it was open.
  task automatic counted(int bank, logic [1:0] op, logic [27:0] addr, ref int hits [BANKS]);
    int          reads_before = u_memory.reads_per_bank[bank];
    int          status;
    logic [63:0] rdata;
    issue(bank, bank, op, addr, fresh_data(bank), 8'hFF, status, rdata);
    if (status == ST_OK && u_memory.reads_per_bank[bank] == reads_before)
      hits[bank]++;
    if (op == OP_STORE)
      while (status == ST_RETRY) begin
        cycles(3);
        reads_before = u_memory.reads_per_bank[bank];
        issue(bank, bank, op, addr, fresh_data(bank), 8'hFF, status, rdata);
        if (status == ST_OK && u_memory.reads_per_bank[bank] == reads_before)
          hits[bank]++;
      end
  endtask

  task automatic counter_traffic(ref int hits [BANKS]);
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < 2 + b; i++)
        counted(b, OP_LOAD, make_addr(14'h1B00, 8'h10 + i, b, 0), hits);
      for (int i = 0; i < 3 + 2 * b; i++)
        counted(b, OP_LOAD, make_addr(14'h1B00, 8'h10, b, i % 2), hits);
      for (int i = 0; i < 1 + b; i++)
        counted(b, OP_STORE, make_addr(14'h1B00, 8'h30 + i, b, 0), hits);
      for (int i = 0; i < b; i++) begin
        logic [27:0] victim = make_addr(14'h1B10, 8'h50 + i, b, 0);
        counted(b, OP_LOAD, victim, hits);
        counted(b, OP_STORE, victim, hits);
        counted(b, OP_LOAD, victim, hits);
        counted(b, OP_LOAD, make_addr(14'h1B11, 8'h50 + i, b, 0), hits);
        counted(b, OP_LOAD, make_addr(14'h1B11, 8'h50 + i, b, 0), hits);
        counted(b, OP_LOAD, make_addr(14'h1B12, 8'h50 + i, b, 0), hits);
      end
      wait_quiet();
    end
  endtask

  task automatic test_ahb();
    int          hits [BANKS] = '{default: 0};
    logic [11:0] unmapped [$] = '{12'h00C, 12'h014, 12'h020, 12'h0FC, 12'h140, 12'h800, 12'hFFC};
    logic [11:0] lane_address [4] = '{12'h00A, 12'h009, 12'h00A, 12'h00B};
    logic [2:0]  lane_size    [4] = '{3'b001, 3'b000, 3'b000, 3'b000};
    logic [31:0] data;
    int          outcome;

    power_on();
    memory_defaults();
    check_revision("revision after reset");
    ahb_read_expect("ID", REG_ID, ID_VALUE);
    ahb_read_expect("STATUS after reset", REG_STATUS, 32'h0000_0001, 32'h0000_00F7);
    ahb_read_expect("BIST_FAIL after reset", REG_BIST_FAIL, 32'h0);
    foreach (unmapped[i]) begin
      ahb_read_expect("unmapped address", unmapped[i], 32'h0);
      ahb_outcome_expect("unmapped address", 1, unmapped[i], AHB_OKAY);
    end
    u_ahb.write(REG_ID, 32'hFFFF_FFFF, outcome);
    ahb_read_expect("ID after a write", REG_ID, ID_VALUE);
    check_counters("after reset", 1, hits);

    // counters against the bench's own counts
    counter_traffic(hits);
    check_counters("after counted traffic", 1, hits);
    for (int b = 0; b < BANKS; b++)
      $display("INFO bank %0d: hits %0d, misses %0d, retries %0d, writebacks %0d", b, hits[b],
               expected_count(b, COUNT_MISSES), expected_count(b, COUNT_RETRIES),
               expected_count(b, COUNT_WRITEBACKS));

    // sticky fill error and its clear
    u_memory.inject_fill(24'hFFFF_F3, 64'h0BAD, 64'h1BAD);
    wait_status("stray fill in bank 3", 32'h0000_00F0, 32'h0000_0080);
    ahb_outcome_expect("ERROR_CLEAR", 1, REG_ERROR_CLEAR, AHB_OKAY);
    wait_status("ERROR_CLEAR of nothing", 32'h0000_00F0, 32'h0000_0080, 4);
    u_ahb.write(REG_ERROR_CLEAR, 32'h0000_0080, outcome);
    wait_status("ERROR_CLEAR", 32'h0000_00F0, 32'h0000_0000);
    check_counters("after a stray fill", 1, hits);

    // ERROR_CLEAR clears only when it writes byte lane 0
    for (int b = 0; b < BANKS; b++)
      u_memory.inject_fill(24'hFFFF_F0 + 24'(b), 64'h0BAD, 64'h1BAD);
    wait_status("stray fill in every bank", 32'h0000_00F0, 32'h0000_00F0);
    foreach (lane_address[i]) begin
      u_ahb.write(lane_address[i], 32'hFFFF_FFFF, outcome, 0, lane_size[i]);
      if (outcome != AHB_OKAY)
        fail($sformatf("ERROR_CLEAR, size %0d at %03h: outcome %0d", lane_size[i], lane_address[i], outcome));
      ahb_read_expect($sformatf("STATUS after ERROR_CLEAR outside lane 0, size %0d at %03h", lane_size[i],
                                lane_address[i]), REG_STATUS, 32'h0000_00F0, 32'h0000_00F0);
    end
    u_ahb.write(REG_ERROR_CLEAR, 32'h0010_0010, outcome, 0, 3'b001);
    ahb_read_expect("STATUS after a halfword ERROR_CLEAR", REG_STATUS, 32'h0000_00E0, 32'h0000_00F0);
    u_ahb.write(REG_ERROR_CLEAR, 32'h2020_2020, outcome, 0, 3'b000);
    ahb_read_expect("STATUS after a byte ERROR_CLEAR", REG_STATUS, 32'h0000_00C0, 32'h0000_00F0);
    u_ahb.write(REG_ERROR_CLEAR, 32'h0000_00C0, outcome);
    ahb_read_expect("STATUS after a word ERROR_CLEAR", REG_STATUS, 32'h0000_0000, 32'h0000_00F0);

    // reads return the whole word for any size and byte address
    u_ahb.read(REG_ID + 12'h3, data, outcome, 0, 3'b000);
    if (outcome != AHB_OKAY || data != ID_VALUE)
      fail($sformatf("byte read of ID at 003: %08h (outcome %0d)", data, outcome));
    u_ahb.read(REG_ID + 12'h2, data, outcome, 0, 3'b001);
    if (outcome != AHB_OKAY || data != ID_VALUE)
      fail($sformatf("halfword read of ID at 002: %08h (outcome %0d)", data, outcome));

    // core registers while the core is in reset
    #(core_period * random_range(5, 95) / 100.0);
    core_reset_fall = $realtime;
    rst_core_n      = 0;
    repeat (6)
      @(posedge hclk);
    ahb_outcome_expect("counter in core reset", 0, counter_addr(2, COUNT_MISSES), AHB_ERROR);
    ahb_outcome_expect("STATUS in core reset", 0, REG_STATUS, AHB_ERROR);
    ahb_outcome_expect("ERROR_CLEAR in core reset", 1, REG_ERROR_CLEAR, AHB_ERROR);
    ahb_read_expect("ID in core reset", REG_ID, ID_VALUE);
    ahb_read_expect("unmapped address in core reset", 12'h020, 32'h0);
    ahb_outcome_expect("counter in core reset", 0, counter_addr(3, COUNT_HITS), AHB_ERROR);
    rst_core_n        = 1;
    core_release_edge = edge_count + 1;
    wait_status("core ready after reset", 32'h0000_00F1, 32'h0000_0001, 200);
    hits = '{default: 0};
    check_counters("after a core reset", 1, hits);
  endtask

  // --------------------------------------------------------------------------
  // Memory BIST
  // --------------------------------------------------------------------------

  // Each bank's drain writebacks ascend by set, and a set's way 0 leaves
  // before its way 1. Lines first_lines[i] and second_lines[i] share a set
  // and were allocated in that order after the last clear.
  function automatic void check_drain_order(string what, int start, logic [27:0] first_lines [$],
                                            logic [27:0] second_lines [$]);
    int          position  [logic [23:0]];
    int          count     [logic [23:0]];
    int          last_set  [BANKS] = '{default: -1};
    logic [23:0] last_line [BANKS];

    for (int i = start; i < u_memory.writeback_order.size(); i++) begin
      automatic logic [23:0] line = u_memory.writeback_order[i];
      automatic int          bank = line_bank(line);
      automatic int          set  = int'(line[9:2]);
      if (set < last_set[bank])
        fail($sformatf("%s: bank %0d wrote back line %06h of set %02h after line %06h of set %02h",
                       what, bank, line, set, last_line[bank], last_set[bank]));
      last_set[bank]  = set;
      last_line[bank] = line;
      position[line]  = i;
      count[line]     = count.exists(line) ? count[line] + 1 : 1;
    end

    foreach (first_lines[i]) begin
      automatic logic [23:0] early = line_of(first_lines[i]);
      automatic logic [23:0] late  = line_of(second_lines[i]);
      if (!count.exists(early) || !count.exists(late) || count[early] != 1 || count[late] != 1)
        fail($sformatf("%s: DIRTY lines %06h and %06h written back %0d and %0d times by the drain", what,
                       early, late, count.exists(early) ? count[early] : 0, count.exists(late) ? count[late] : 0));
      else if (position[late] < position[early])
        fail($sformatf("%s: bank %0d set %02h wrote back line %06h, allocated second, before line %06h, allocated first",
                       what, line_bank(early), int'(early[9:2]), late, early));
    end
    $display("INFO %s: order of %0d drain writebacks checked, %0d pairs of one set among them",
             what, u_memory.writeback_order.size() - start, first_lines.size());
  endfunction

  // status_ready_bist: STATUS read back to back while status_watch is set.
  // The core takes the register in one clk_core cycle of the read, so core
  // ready may read 1 only if a port was ready at some edge of the read, and
  // 0 only if every port was closed at some edge of it.
  bit status_watch    = 0;
  bit status_watching = 0;

  task automatic status_against_ports(string what);
    logic [31:0] data;
    int          outcome;
    int          reads     = 0;
    int          not_ready = 0;
    int          wrong     = 0;
    while (status_watch) begin
      longint open_before   = open_edges;
      longint closed_before = closed_edges;
      string  fault         = "";
      u_ahb.read(REG_STATUS, data, outcome);
      reads++;
      if (outcome != AHB_OKAY || $isunknown(data))
        fault = $sformatf("STATUS read gave %08h with outcome %0d", data, outcome);
      else if (data[0] && open_edges == open_before)
        fault = $sformatf("STATUS reads %08h, core ready, while no port accepted requests", data);
      else if (!data[0] && closed_edges == closed_before)
        fault = $sformatf("STATUS reads %08h, core not ready, while the ports accepted requests", data);
      if (outcome == AHB_OKAY && !data[0])
        not_ready++;
      if (fault != "") begin
        if (wrong == 0)
          fail($sformatf("status_ready_bist, %s: %s (interface, Table 10 bit 0 and section 2.1)", what, fault));
        wrong++;
      end
    end
    $display("INFO status_ready_bist, %s: %0d STATUS reads, %0d with core ready low, %0d against the ports",
             what, reads, not_ready, wrong);
    if (wrong > 1)
      fail($sformatf("status_ready_bist, %s: %0d of %0d STATUS reads disagree with req_ready", what, wrong, reads));
    if (not_ready == 0)
      fail($sformatf("status_ready_bist, %s: no STATUS read in the run showed core ready low", what));
    status_watching = 0;
  endtask

  task automatic status_watch_start(string what);
    status_watch    = 1;
    status_watching = 1;
    fork
      status_against_ports(what);
    join_none
  endtask

  task automatic status_watch_stop();
    status_watch = 0;
    wait (!status_watching);
  endtask

  // mbist_capture_end: from 10 tck cycles after the start's Update-DR until
  // done is read, every capture of the MBIST register shows busy 1 done 0 or
  // busy 0 done 1. The capture loop takes seven tck cycles, and run d
  // captures first 10 + d cycles after the Update-DR, so it meets one tck
  // edge in seven. The first start's scan begins in the first third of a
  // clk_core cycle, each later one within 0.25 ns of the same phase, and
  // the cache is idle, so the runs end within 0.1 tck cycle of one another
  // (the rise of req_ready marks the end). A looser phase lets the start's
  // synchroniser take it a clk_core cycle later in some runs, with clock
  // insertion delays. The runs go
  // on until every tck edge from the last one before the end to the first
  // at which a run read done has been captured, which takes seven runs at
  // most. STATUS is watched in the first run.
  localparam int  CAPTURE_START  = 10;
  localparam int  CAPTURE_CYCLES = 7;
  localparam real CAPTURE_SPREAD = 0.1;
  localparam real CAPTURE_PHASE  = 0.25;

  realtime core_rise = 0;
  real     capture_phase;

  always @(posedge clk_core)
    core_rise = $realtime;

  function automatic bit capture_phase_met();
    real offset = $realtime - core_rise - capture_phase;
    return offset <= CAPTURE_PHASE && offset >= -CAPTURE_PHASE;
  endfunction

  task automatic mbist_capture_run(int run, int delay, output real lead, output int done_edge);
    logic        busy;
    logic        done;
    logic [15:0] fail_bits;
    logic [63:0] data;
    logic        unused;
    realtime     update;
    realtime     captured;
    real         phase;
    int          captures = 0;
    string       what = $sformatf("mbist_capture_end, run %0d", run);

    tap_mbist(0, busy, done, fail_bits);
    if (run == 0) begin
      for (int waited = 0; waited < 8 && $realtime - core_rise >= core_period / 3.0; waited++)
        u_jtag.step(0, 0, unused);
      capture_phase = $realtime - core_rise;
    end else begin
      for (int waited = 0; waited < 400 && !capture_phase_met(); waited++)
        u_jtag.step(0, 0, unused);
      if (!capture_phase_met())
        fail($sformatf("%s: no tck edge within %0.2f ns of the first run's phase in 400 cycles", what, CAPTURE_PHASE));
    end
    if (run == 0)
      status_watch_start(what);
    tap_mbist(1, busy, done, fail_bits);
    update = $realtime;
    phase  = update - core_rise;
    repeat (CAPTURE_START + delay - 3)
      u_jtag.step(0, 0, unused);
    do begin
      u_jtag.dr_capture(3, data, captured);
      captures++;
      if (data[2:1] !== 2'b01 && data[2:1] !== 2'b10)
        fail($sformatf("%s: capture %0d tck cycles after the start's Update-DR reads start %b busy %b done %b; from 10 cycles on busy 1 done 0 until the run ends, then busy 0 done 1 (interface, section 5.2)",
                       what, int'((captured - update) / tap_period), data[0], data[1], data[2]));
    end while (data[2] !== 1'b1 && captures < 400);
    u_jtag.step(0, 0, unused);
    if (run == 0)
      status_watch_stop();
    tap_mbist(0, busy, done, fail_bits);
    if (busy !== 1'b0 || done !== 1'b1 || fail_bits !== 16'h0)
      fail($sformatf("%s: after the run the MBIST register reads busy %b done %b fail %04h", what, busy, done,
                     fail_bits));

    lead      = (reopen_time - update) / tap_period;
    done_edge = int'((captured - update) / tap_period);
    if (data[2] !== 1'b1 || reopen_time < update) begin
      fail($sformatf("%s: done not read in %0d captures, or the ports did not open again", what, captures));
      done_edge = -1;
    end else
      $display("INFO %s: Update-DR %0.2f ns after a clk_core edge, ports open %0.2f tck cycles after it, captures from %0d cycles, done read at %0d",
               what, phase, lead, CAPTURE_START + delay, done_edge);
  endtask

  task automatic case_mbist_capture_end();
    bit  met [CAPTURE_CYCLES] = '{default: 0};
    int  delay = 0;
    int  runs  = 0;
    int  first_done;
    int  done_edge;
    real first;
    real last;
    real lead;
    tap_instruction(IR_MBIST);
    while (delay >= 0) begin
      mbist_capture_run(runs, delay, lead, done_edge);
      if (done_edge < 0)
        return;
      met[delay] = 1;
      first      = runs == 0 || lead < first ? lead : first;
      last       = runs == 0 || lead > last ? lead : last;
      first_done = runs == 0 || done_edge < first_done ? done_edge : first_done;
      runs++;

      // next edge around the end that no run has met
      delay = -1;
      for (int edge_index = int'($floor(first)); edge_index < first_done && delay < 0; edge_index++)
        if (!met[(edge_index - CAPTURE_START) % CAPTURE_CYCLES])
          delay = (edge_index - CAPTURE_START) % CAPTURE_CYCLES;
    end
    $display("INFO mbist_capture_end: %0d runs, ends %0.2f to %0.2f tck cycles after the start's Update-DR, every edge from %0d to %0d captured",
             runs, first, last, int'($floor(first)), first_done - 1);
    if (last - first > CAPTURE_SPREAD)
      fail($sformatf("mbist_capture_end: the runs end over %0.2f tck cycles, so their captures need not meet each tck edge around the end",
                     last - first));
  endtask

  task automatic test_mbist();
    logic        busy;
    logic        done;
    logic [15:0] fail_bits;
    int          polls = 0;
    logic [27:0] kept [$];
    logic [27:0] idle_dirty [$];
    int          idle_writebacks [$];
    int          writebacks_before;
    int          writebacks_after;
    int          sets [$];
    logic [27:0] first_lines [$];
    logic [27:0] second_lines [$];
    int          drain_start;

    power_on();
    memory_defaults();
    tap_check_idcode("after reset");
    tap_instruction(IR_BYPASS);
    tap_check_bypass("BYPASS");
    tap_instruction(IR_IDCODE);
    tap_check_idcode("IDCODE");
    tap_instruction(IR_MBIST);
    tap_mbist(0, busy, done, fail_bits);
    if (busy !== 1'b0 || done !== 1'b0)
      fail($sformatf("MBIST register before a start: busy %b done %b", busy, done));

    // traffic with misses held at memory and DIRTY lines
    pool_sets = '{12, 13, 200};
    pool_tags = '{40, 41, 42, 43};
    u_memory.latency_min = 10;
    u_memory.latency_max = 60;
    start_traffic(MODE_RANDOM, 0, 47);
    cycles(800);

    // DIRTY lines outside the random pool, which only the drain writes back
    for (int b = 0; b < BANKS; b++)
      for (int i = 0; i < 8; i++)
        kept.push_back(make_addr(14'h1C00, 8'h64 + i, b, i % 2));
    load_all(kept, 48, 16);
    foreach (kept[i])
      store_until_ok(48 + i % 16, i % PORTS, kept[i], fresh_data(48 + i % 16));
    writebacks_before = 0;
    for (int b = 0; b < BANKS; b++)
      writebacks_before += u_memory.writebacks_per_bank[b];

    u_memory.hold_fills = 1;
    cycles(60);
    if (u_memory.reads.size() == 0)
      fail("MBIST: no miss outstanding at the start");
    bist_expected = 1;
    tap_mbist(1, busy, done, fail_bits);
    $display("INFO MBIST started at edge %0d with %0d reads held", edge_count, u_memory.reads.size());
    fork
      begin
        cycles(300);
        u_memory.hold_fills = 0;
      end
    join_none
    do begin
      tap_mbist(1, busy, done, fail_bits);
      polls++;
    end while (done !== 1'b1 && polls < 200);
    $display("INFO MBIST done at edge %0d after %0d polls", edge_count, polls);
    if (done !== 1'b1 || busy !== 1'b0 || fail_bits !== 16'h0)
      fail($sformatf("MBIST: done %b busy %b fail %04h", done, busy, fail_bits));
    ahb_read_expect("STATUS after BIST", REG_STATUS, 32'h0000_000C, 32'h0000_000E);
    ahb_read_expect("BIST_FAIL after BIST", REG_BIST_FAIL, 32'h0);

    // traffic goes on after BIST
    for (int waited = 0; waited < 20000 && bist_stretches == 0; waited++)
      @(negedge clk_core);
    writebacks_after = 0;
    for (int b = 0; b < BANKS; b++)
      writebacks_after += u_memory.writebacks_per_bank[b];
    if (writebacks_after - writebacks_before < kept.size())
      fail($sformatf("MBIST: %0d writebacks from the start of the drain, fewer than the %0d DIRTY lines",
                     writebacks_after - writebacks_before, kept.size()));
    cycles(1000);
    stop_traffic();
    wait_quiet();
    bist_expected = 0;
    tap_mbist(0, busy, done, fail_bits);
    if (bist_stretches != 1)
      fail($sformatf("MBIST: %0d long closures of the ports, expected 1", bist_stretches));
    else if (last_long_run < BIST_MIN_CYCLES)
      fail($sformatf("MBIST: ports closed for %0d cycles, shorter than the test", last_long_run));
    $display("INFO ports closed for %0d cycles around BIST", last_long_run);

    // second run from an idle cache, so every drain walk starts at once
    for (int b = 0; b < BANKS; b++)
      for (int i = 0; i < 6; i++)
        idle_dirty.push_back(make_addr(14'h1D00, 8'h70 + i, b, i % 2));
    load_all(idle_dirty, 0, idle_dirty.size());
    foreach (idle_dirty[i])
      store_until_ok(i, i % PORTS, idle_dirty[i], fresh_data(i));

    // The BIST clear points every LRU bit at way 0, so the first line of
    // each pair takes way 0 and the second way 1. Sets D0 to DF fill one
    // whole LRU word.
    sets = '{8'h00, 8'h3E, 8'h9B, 8'hFF};
    for (int set = 8'hD0; set <= 8'hDF; set++)
      sets.push_back(set);
    foreach (sets[s])
      for (int b = 0; b < BANKS; b++) begin
        first_lines.push_back(make_addr(14'h1E00, sets[s], b, s % 2));
        second_lines.push_back(make_addr(14'h1E01, sets[s], b, (s + 1) % 2));
      end
    load_all(first_lines);
    foreach (first_lines[i])
      store_until_ok(i % THREADS, i % PORTS, first_lines[i], fresh_data(i % THREADS));
    load_all(second_lines);
    foreach (second_lines[i])
      store_until_ok(i % THREADS, (i + 1) % PORTS, second_lines[i], fresh_data(i % THREADS));
    wait_quiet();

    foreach (idle_dirty[i])
      idle_writebacks.push_back(writebacks_of(idle_dirty[i]));
    drain_start    = u_memory.writeback_order.size();
    bist_stretches = 0;
    bist_expected  = 1;
    status_watch_start("second MBIST");
    tap_mbist(1, busy, done, fail_bits);
    $display("INFO second MBIST started at edge %0d with the cache idle", edge_count);

    // done of the first run stays visible until the start reaches the core
    repeat (12)
      @(posedge tck);
    polls = 0;
    do begin
      tap_mbist(1, busy, done, fail_bits);
      polls++;
    end while (done !== 1'b1 && polls < 200);
    status_watch_stop();
    if (done !== 1'b1 || busy !== 1'b0 || fail_bits !== 16'h0)
      fail($sformatf("second MBIST: done %b busy %b fail %04h", done, busy, fail_bits));
    for (int waited = 0; waited < 20000 && bist_stretches == 0; waited++)
      @(negedge clk_core);
    if (bist_stretches != 1)
      fail($sformatf("second MBIST: %0d long closures of the ports, expected 1", bist_stretches));
    foreach (idle_dirty[i])
      if (writebacks_of(idle_dirty[i]) != idle_writebacks[i] + 1)
        fail($sformatf("second MBIST: DIRTY line %06h written back %0d times by the drain",
                       line_of(idle_dirty[i]), writebacks_of(idle_dirty[i]) - idle_writebacks[i]));
    check_drain_order("second MBIST", drain_start, first_lines, second_lines);
    bist_expected = 0;
    tap_mbist(0, busy, done, fail_bits);
    $display("INFO second MBIST done at edge %0d", edge_count);
    flush_all_and_check();

    case_mbist_capture_end();
  endtask

  // --------------------------------------------------------------------------
  // Memory BIST against faulty SRAMs
  // --------------------------------------------------------------------------

  // One March run through the TAP from a start to its done
  task automatic bist_run(string what, output logic [15:0] fail_bits);
    logic busy;
    logic done;
    int   polls = 0;
    tap_mbist(0, busy, done, fail_bits);
    tap_mbist(1, busy, done, fail_bits);

    // done of the last run stays visible until the start reaches the core
    repeat (12)
      @(posedge tck);
    do begin
      tap_mbist(1, busy, done, fail_bits);
      polls++;
    end while (done !== 1'b1 && polls < 200);
    if (done !== 1'b1 || busy !== 1'b0)
      fail($sformatf("%s: done %b busy %b after %0d polls", what, done, busy, polls));
  endtask

  // The probe bench plants two faults per run: a write data bit stuck at 1
  // in SRAM s, and an address bit stuck at 0 in SRAM s + 6 of another bank.
  // Over 16 runs every SRAM gets each fault once, and each run must raise
  // exactly those two fail bits, in the MBIST register and in BIST_FAIL.
  localparam int SRAMS         = 4 * BANKS;
  localparam int ADDRESS_SHIFT = 6;

  task automatic test_bist_faults();
    logic [15:0] fail_bits;
    logic [15:0] expected;
    string       what;
    power_on();
    if (!probes_attached) begin
      fail("bist_faults runs only in the probe bench, which plants the faults");
      return;
    end
    tap_instruction(IR_MBIST);

    for (int sram = 0; sram < SRAMS; sram++) begin
      int address_sram = (sram + ADDRESS_SHIFT) % SRAMS;
      what             = $sformatf("BIST with a data fault in bank %0d SRAM %0d and an address fault in bank %0d SRAM %0d",
                                   sram / 4, sram % 4, address_sram / 4, address_sram % 4);
      expected         = (16'(1) << sram) | (16'(1) << address_sram);
      planted_data     = sram;
      planted_address  = address_sram;
      -> fault_change;
      bist_run(what, fail_bits);
      if (fail_bits !== expected)
        fail($sformatf("%s: fail bits %04h, expected %04h", what, fail_bits, expected));
      ahb_read_expect({what, ", BIST_FAIL"}, REG_BIST_FAIL, 32'(expected));
      ahb_read_expect({what, ", STATUS"}, REG_STATUS, 32'h0000_0004, 32'h0000_000E);
    end

    planted_data    = -1;
    planted_address = -1;
    -> fault_change;
    bist_run("BIST after the faults are removed", fail_bits);
    if (fail_bits !== 16'h0)
      fail($sformatf("BIST after the faults are removed: fail bits %04h", fail_bits));
    ahb_read_expect("STATUS after a clean BIST", REG_STATUS, 32'h0000_000C, 32'h0000_000E);
    $display("INFO %0d BIST runs with faults, %0d BIST_EN changes checked at the banks' SRAM enables",
             SRAMS, bist_enable_edges);
    if (bist_enable_edges != 2 * BANKS * (SRAMS + 1))
      fail($sformatf("BIST enable rule: %0d BIST_EN changes seen, expected %0d", bist_enable_edges,
                     2 * BANKS * (SRAMS + 1)));
    load_until_ok(0, 0, make_addr(14'h2A00, 8'h10, 0, 0));
    wait_quiet();
  endtask

  // --------------------------------------------------------------------------
  // Crossing run
  // --------------------------------------------------------------------------

  // Situations on the paths across the L, counted by the probe bench. Each
  // must be reached at least once.
  localparam int    CROSSING_COVER_COUNT = 10;
  localparam string CROSSING_COVERS [CROSSING_COVER_COUNT] = '{
    "bypass with the queue empty",
    "queue head issued while a request arrives",
    "request at an empty queue in the fill hold",
    "request in the dirty-victim bubble",
    "two grants to one bank in one cycle",
    "BIST drain with crossbar registers and landing buffers busy",
    "landing buffer full",
    "no queue credit left",
    "no landing credit left",
    "no response FIFO credit left"
  };

  // Hits from every thread with engines slow to take responses fill the
  // response path back to the request queues, and a BIST start then drains
  // it. The directed cases of the dirty-victim bubble and of loads meeting a
  // fill bring requests into the issue holds.
  task automatic test_crossing();
    logic [27:0] warm [$];
    logic        busy;
    logic        done;
    logic [15:0] fail_bits;
    int          polls = 0;
    power_on();
    if (!probes_attached) begin
      fail("crossing runs only in the probe bench, which counts the situations");
      return;
    end
    memory_defaults();
    for (int b = 0; b < BANKS; b++)
      for (int i = 0; i < HOT_LINES; i++)
        warm.push_back(hot_addr(b, i, 0));
    load_all(warm);
    wait_quiet();

    rsp_ready_percent = 30;
    start_traffic(MODE_FULL);
    cycles(1500);
    tap_instruction(IR_MBIST);
    bist_expected = 1;
    tap_mbist(1, busy, done, fail_bits);
    repeat (12)
      @(posedge tck);
    do begin
      tap_mbist(1, busy, done, fail_bits);
      polls++;
    end while (done !== 1'b1 && polls < 200);
    if (done !== 1'b1 || busy !== 1'b0 || fail_bits !== 16'h0)
      fail($sformatf("crossing: BIST in traffic ended with done %b busy %b fail %04h", done, busy, fail_bits));
    cycles(300);
    stop_traffic();
    wait_quiet();
    bist_expected = 0;
    tap_mbist(0, busy, done, fail_bits);
    memory_defaults();

    case_dirty_bubble();
    case_load_meets_fill();
    flush_all_and_check();

    foreach (CROSSING_COVERS[i]) begin
      longint count = cover_count(CROSSING_COVERS[i]);
      $display("INFO cover %-62s %0d cycles", CROSSING_COVERS[i], count);
      if (count == 0)
        fail($sformatf("crossing: %s was never reached", CROSSING_COVERS[i]));
    end
  endtask

  // --------------------------------------------------------------------------
  // Replacement run
  // --------------------------------------------------------------------------

  // Each set of each bank is worked by one thread, one request at a time, so
  // its two ways and its LRU bit follow from that thread's requests alone,
  // whatever the other sets do. A request missed when its line was read from
  // memory while it was open.
  localparam int VICTIM_TAG   = 14'h2400;
  localparam int VICTIM_STEPS = 12;

  int victim_tag  [BANKS][SETS][2];
  bit victim_lru  [BANKS][SETS];
  bit victim_lost [BANKS][SETS];
  int victim_hits      = 0;
  int victim_misses    = 0;
  int victim_evictions = 0;
  int victim_refusals  = 0;

  function automatic int resident_way(int bank, int set, int tag);
    for (int way = 0; way < 2; way++)
      if (victim_tag[bank][set][way] == tag)
        return way;
    return -1;
  endfunction

  // Outcome of one response against the set's model, which it then updates
  function automatic void victim_judge(int bank, int set, int tag, logic [1:0] op, int status, bit read);
    int    way   = resident_way(bank, set, tag);
    string wrong = "";
    if (victim_lost[bank][set])
      return;

    if (op == OP_FLUSH) begin
      if (read)
        wrong = "a flush read its line";
      else if (status == ST_OK && way >= 0)
        victim_tag[bank][set][way] = -1;
      else if (status != ST_OK && status != ST_RETRY)
        wrong = "a flush was not answered OK or RETRY";
    end else if (status == ST_OK && !read) begin
      if (way < 0)
        wrong = "hit on a line that the LRU order had evicted";
      else begin
        victim_lru[bank][set] = !way[0];
        victim_hits++;
      end
    end else if (read && (op == OP_LOAD ? status == ST_OK : status == ST_RETRY)) begin
      if (way >= 0)
        wrong = "miss on a line that should be present";
      else begin
        int victim = victim_lru[bank][set];
        if (victim_tag[bank][set][victim] >= 0)
          victim_evictions++;
        victim_tag[bank][set][victim] = tag;
        victim_lru[bank][set]         = !victim[0];
        victim_misses++;
      end
    end else if (status == ST_RETRY && !read) begin
      if (way >= 0)
        wrong = "a hit was refused";
      victim_refusals++;
    end else begin
      wrong = op == OP_LOAD ? "a load was refused after its line was read" :
              "a store was answered OK after its line was read";
    end

    if (wrong != "") begin
      fail($sformatf("replacement, bank %0d set %02h tag %04h op %0d status %0d: %s (ways hold %0d and %0d, LRU way %0d)",
                     bank, set, tag, op, status, wrong, victim_tag[bank][set][0], victim_tag[bank][set][1],
                     victim_lru[bank][set]));
      victim_lost[bank][set] = 1;
    end
  endfunction

  task automatic victim_request(int thread, int bank, int set, int tag, logic [1:0] op);
    logic [27:0] addr  = make_addr(tag, set, bank, random_range(0, 1));
    logic [63:0] data  = fresh_data(thread);
    logic [7:0]  mask  = random_mask();
    int          limit = op == OP_FLUSH ? 2000 : 400;
    int          status;
    logic [63:0] rdata;
    for (int attempt = 0; attempt < limit; attempt++) begin
      int reads_before = reads_of(addr);
      issue(thread, thread % PORTS, op, addr, data, mask, status, rdata);
      victim_judge(bank, set, tag, op, status, reads_of(addr) != reads_before);
      if (status != ST_RETRY)
        return;
      cycles(random_range(0, 4));
    end
    fail($sformatf("replacement: op %0d at %07h by thread %0d refused %0d times", op, addr, thread, limit));
  endtask

  // Thread t works sets 4t to 4t+3 of every bank. The first two steps give
  // each thread a load miss and a store miss in every bank.
  task automatic victim_thread(int thread);
    for (int step = 0; step < VICTIM_STEPS; step++)
      for (int j = 0; j < 4 * BANKS; j++) begin
        int         bank = j % BANKS;
        int         set  = 4 * thread + j / BANKS;
        int         tag  = VICTIM_TAG + random_range(0, 2);
        int         pick = random_range(0, 99);
        logic [1:0] op   = pick < 65 ? OP_LOAD : pick < 92 ? OP_STORE : OP_FLUSH;

        // Half of the requests go to the line that is not present, so that
        // most steps make the set choose a victim.
        if (random_chance(50))
          for (int other = 0; other < 3; other++)
            if (resident_way(bank, set, VICTIM_TAG + other) < 0)
              tag = VICTIM_TAG + other;
        if (step < 2) begin
          tag = VICTIM_TAG + step;
          op  = step == 0 ? OP_LOAD : OP_STORE;
        end
        victim_request(thread, bank, set, tag, op);
      end
  endtask

  // Misses of several banks wait while memory refuses reads, then leave
  // round-robin: after bank b, the first bank after b that still has one.
  task automatic case_miss_order();
    for (int round = 0; round < 4; round++) begin
      int          waiting [BANKS];
      int          ids [$];
      int          first = u_memory.read_order.size();
      int          total = 0;
      int          thread = 0;
      int          status;
      logic [63:0] rdata;
      longint      sent;
      longint      answered;
      int          order [$];

      u_memory.req_ready_percent = 0;
      for (int b = 0; b < BANKS; b++) begin
        waiting[b] = round == 0 ? 2 : random_range(0, 2);
        for (int k = 0; k < waiting[b]; k++) begin
          ids.push_back(post(thread, thread % PORTS, OP_LOAD, make_addr(14'h2800 + 2 * round + k, 8'h40, b, 0)));
          thread++;
        end
        total += waiting[b];
      end
      foreach (ids[i])
        wait_accepted(ids[i]);
      cycles(40);
      u_memory.req_ready_percent = 100;
      foreach (ids[i]) begin
        wait_for(ids[i], status, rdata, sent, answered);
        if (status != ST_OK)
          fail($sformatf("miss order, round %0d: load answered %0d", round, status));
      end

      for (int i = first; i < u_memory.read_order.size(); i++)
        order.push_back(line_bank(u_memory.read_order[i]));
      if (order.size() != total) begin
        fail($sformatf("miss order, round %0d: %0d reads for %0d misses", round, order.size(), total));
        continue;
      end
      waiting[order[0]]--;
      for (int i = 1; i < order.size(); i++) begin
        int expected = -1;
        for (int step = 1; step <= BANKS && expected < 0; step++)
          if (waiting[(order[i-1] + step) % BANKS] > 0)
            expected = (order[i-1] + step) % BANKS;
        if (order[i] != expected)
          fail($sformatf("miss order, round %0d: read %0d went to bank %0d after bank %0d, expected bank %0d",
                         round, i, order[i], order[i-1], expected));
        waiting[order[i]]--;
      end
      wait_quiet();
    end
  endtask

  task automatic test_replacement();
    int remaining = THREADS;
    power_on();
    memory_defaults();
    case_miss_order();

    // a core reset clears the tags and LRU bits that the model starts from
    wait_quiet();
    #(core_period * 0.3);
    core_reset_pulse();
    wait_core_ready();
    u_memory.latency_min = 1;
    u_memory.latency_max = 6;
    for (int b = 0; b < BANKS; b++)
      for (int set = 0; set < SETS; set++) begin
        victim_tag[b][set] = '{-1, -1};
        victim_lru[b][set] = 0;
        victim_lost[b][set] = 0;
      end

    $display("INFO replacement sets from edge %0d", edge_count);
    for (int t = 0; t < THREADS; t++) begin
      automatic int thread = t;
      fork
        begin
          victim_thread(thread);
          remaining--;
        end
      join_none
    end
    while (remaining > 0)
      @(negedge clk_core);
    $display("INFO replacement sets done at edge %0d: %0d hits, %0d misses, %0d evictions, %0d refusals",
             edge_count, victim_hits, victim_misses, victim_evictions, victim_refusals);
    wait_quiet();
    flush_all_and_check();
  endtask

  // --------------------------------------------------------------------------
  // Starvation runs
  // --------------------------------------------------------------------------
  // A victim thread resends at every RETRY while other threads repeat the
  // pattern of a known weakness. The victim waits for the other threads'
  // next step before each resend, which the engines' bounded resend time
  // allows, so that the pattern keeps its order in every round.

  // Refusals of other threads that may come ahead of the victim's service
  localparam int HELD_LIMIT     = 63;

  // Refusals after which a case gives up on the victim
  localparam int STARVE_ROUNDS  = 64;

  // Cycles from an aggressor's answer to the victim's resend, so that the
  // aggressor's next miss decides first
  localparam int STARVE_GAP     = 8;
  localparam int STARVE_TIMEOUT = 400;
  localparam int STARVE_TAG     = 14'h3000;

  string       bound_misses [$];

  bit          aggressors_run      = 0;
  int          aggressors_running  = 0;
  logic [27:0] aggressor_addr      [2];
  longint      aggressor_ok_edge   [2];
  longint      aggressor_retries   [$];

  bit          flush_window        = 0;
  int          flush_answers       = 0;
  int          flushers_running    = 0;
  longint      flush_retries       [$];

  // Requests answered RETRY that were taken from edge first to before last
  function automatic int retries_since(longint edges [$], longint first, longint last);
    int total = 0;
    foreach (edges[i])
      if (edges[i] >= first && edges[i] < last)
        total++;
    return total;
  endfunction

  // Load misses in one set, each to a line that memory holds back until the
  // victim's next refusal. Every RETRY is resent at once.
  task automatic starve_aggressor(int index, int thread, int bank, int set, int tag);
    aggressors_running++;
    while (aggressors_run) begin
      logic [27:0] addr   = make_addr(tag, set, bank, 0);
      int          status = ST_RETRY;
      logic [63:0] rdata;
      longint      sent;
      longint      answered;
      u_memory.held_lines[line_of(addr)] = 1;
      aggressor_addr[index] = addr;
      while (status == ST_RETRY) begin
        int id = post(thread, thread % PORTS, OP_LOAD, addr);
        wait_for(id, status, rdata, sent, answered);
        if (status == ST_RETRY)
          aggressor_retries.push_back(sent);
      end
      if (status != ST_OK)
        fail($sformatf("W1 pattern: load of thread %0d at %07h answered %0d", thread, addr, status));
      aggressor_ok_edge[index] = edge_count;
      tag++;
    end
    aggressors_running--;
  endtask

  // W1: two threads keep both ways of one set TRANSIENT. After each refusal
  // of the victim, one of their lines is filled, and that thread misses
  // again in the set before the victim resends.
  task automatic case_starve_miss(string what, logic [1:0] op, int bank, int set);
    int          threads [2] = '{40, 41};
    int          victim      = 42;
    logic [27:0] addr        = make_addr(STARVE_TAG + 14'h200, set, bank, 0);
    logic [63:0] data        = fresh_data(victim);
    int          refused_before = 0;
    int          refused_after  = 0;
    int          passed_bound   = 0;
    int          held_at_miss   = 0;
    int          turn           = 0;
    bit          served         = 0;
    longint      cause_end      = -1;
    $display("INFO case W1 %s at edge %0d", what, edge_count);
    aggressor_retries.delete();
    u_memory.latency_min      = 1;
    u_memory.latency_max      = 1;
    u_memory.line_gap_percent = 0;
    u_memory.beat_gap_percent = 0;

    // both ways TRANSIENT
    aggressors_run = 1;
    for (int k = 0; k < 2; k++) begin
      automatic int index = k;
      aggressor_ok_edge[index] = -1;
      fork
        starve_aggressor(index, threads[index], bank, set, STARVE_TAG + 14'h100 * index);
      join_none
      cycles(12);
    end

    while (!served && refused_after < STARVE_ROUNDS) begin
      int          id;
      int          status;
      int          reads_before = reads_of(addr);
      logic [63:0] rdata;
      longint      sent;
      longint      answered;
      longint      released;
      bit          refilled;
      id = post(victim, victim % PORTS, op, addr, data, 8'hFF);
      wait_for(id, status, rdata, sent, answered);
      if (status == ST_OK) begin
        served = 1;
        continue;
      end
      if (status != ST_RETRY)
        fail($sformatf("W1 %s: victim answered %0d", what, status));

      // a store that fetched its line is answered RETRY at its replay
      if (reads_of(addr) != reads_before)
        continue;

      if (cause_end >= 0 && sent > cause_end) begin
        int held = retries_since(aggressor_retries, cause_end, answered);
        refused_after++;
        if (held < HELD_LIMIT)
          passed_bound++;
        held_at_miss = held;
      end else begin
        refused_before++;
      end

      // one aggressor's fill, then its next miss, then the resend
      released = edge_count;
      u_memory.held_lines.delete(line_of(aggressor_addr[turn]));
      refilled = 0;
      for (int waited = 0; !refilled; waited++) begin
        if (waited == STARVE_TIMEOUT) begin
          fail($sformatf("W1 %s: no fill of line %06h within %0d cycles", what,
                         line_of(aggressor_addr[turn]), STARVE_TIMEOUT));
          finish_run();
        end
        @(negedge clk_core);
        refilled = aggressor_ok_edge[turn] > released;
      end
      if (cause_end < 0)
        cause_end = aggressor_ok_edge[turn];
      turn = 1 - turn;
      cycles(STARVE_GAP);
    end

    // the pattern stops, and every request is answered
    aggressors_run = 0;
    for (int waited = 0; aggressors_running > 0; waited++) begin
      if (waited == STARVE_TIMEOUT) begin
        fail($sformatf("W1 %s: the other threads do not end", what));
        finish_run();
      end
      u_memory.held_lines.delete();
      @(negedge clk_core);
    end
    if (!served)
      load_or_store_until_ok(victim, op, addr, data);
    memory_defaults();
    wait_quiet();

    $display("INFO W1 %s: victim refused %0d before and %0d after a way of bank %0d set %02h was usable, other threads' misses refused %0d",
             what, refused_before, refused_after, bank, set, retries_since(aggressor_retries, cause_end, edge_count));
    if (passed_bound > 0)
      bound_misses.push_back($sformatf(
        "W1 %s: victim refused %0d times after a way of bank %0d set %02h was usable, %0d of them with fewer than %0d misses of other threads refused before (%0d at the last), bound 0",
        what, refused_after, bank, set, passed_bound, HELD_LIMIT, held_at_miss));
  endtask

  task automatic load_or_store_until_ok(int thread, logic [1:0] op, logic [27:0] addr, logic [63:0] data);
    if (op == OP_STORE)
      store_until_ok(thread, thread % PORTS, addr, data);
    else
      load_until_ok(thread, thread % PORTS, addr);
  endtask

  // Flushes of the victim's line, sent again at every RETRY while the window
  // is open
  task automatic starve_flusher(int thread, logic [27:0] addr);
    int          status = ST_RETRY;
    logic [63:0] rdata;
    longint      sent;
    longint      answered;
    flushers_running++;
    while (status == ST_RETRY && flush_window) begin
      int id = post(thread, thread % PORTS, OP_FLUSH, addr);
      wait_for(id, status, rdata, sent, answered);
      flush_answers++;
      if (status == ST_RETRY)
        flush_retries.push_back(sent);
    end
    flushers_running--;
  endtask

  // W3: the victim's store fetches and reserves its line and is answered
  // RETRY at replay. Two other threads flush the line before each resend.
  task automatic case_starve_flush(int bank, int set);
    int          flushers [2] = '{45, 46};
    int          victim       = 44;
    logic [27:0] addr         = make_addr(STARVE_TAG + 14'h300, set, bank, 1);
    logic [63:0] data         = fresh_data(victim);
    int          replays      = 0;
    int          refused      = 0;
    int          passed_bound = 0;
    int          held_at_miss = 0;
    bit          served       = 0;
    longint      replay_edge  = -1;
    $display("INFO case W3, bank %0d, at edge %0d", bank, edge_count);
    flush_retries.delete();
    u_memory.latency_min      = 1;
    u_memory.latency_max      = 1;
    u_memory.line_gap_percent = 0;
    u_memory.beat_gap_percent = 0;

    while (!served && refused < STARVE_ROUNDS) begin
      int          id;
      int          status;
      int          reads_before = reads_of(addr);
      logic [63:0] rdata;
      longint      sent;
      longint      answered;
      id = post(victim, victim % PORTS, OP_STORE, addr, data, 8'hFF);
      wait_for(id, status, rdata, sent, answered);
      flush_window = 0;
      if (status == ST_OK) begin
        served = 1;
        continue;
      end
      if (status != ST_RETRY)
        fail($sformatf("W3: victim's store answered %0d", status));

      // every RETRY after the first replay is a refusal
      if (replays > 0) begin
        int held = retries_since(flush_retries, replay_edge, answered);
        refused++;
        if (held < HELD_LIMIT)
          passed_bound++;
        held_at_miss = held;
      end
      if (reads_of(addr) != reads_before) begin
        replays++;
        replay_edge = edge_count;
      end

      // flushes by the other threads, and the resend after the first answer
      while (flushers_running > 0)
        @(negedge clk_core);
      flush_window  = 1;
      flush_answers = 0;
      foreach (flushers[k]) begin
        automatic int thread = flushers[k];
        fork
          starve_flusher(thread, addr);
        join_none
      end
      for (int waited = 0; flush_answers == 0; waited++) begin
        if (waited == STARVE_TIMEOUT) begin
          fail($sformatf("W3: no flush answered within %0d cycles", STARVE_TIMEOUT));
          finish_run();
        end
        @(negedge clk_core);
      end
    end

    flush_window = 0;
    if (!served)
      store_until_ok(victim, victim % PORTS, addr, data);
    while (flushers_running > 0)
      @(negedge clk_core);
    memory_defaults();
    wait_quiet();

    $display("INFO W3, bank %0d: victim's store answered RETRY at %0d replays and refused %0d times after the first, other threads' flushes refused %0d",
             bank, replays, refused, flush_retries.size());
    if (passed_bound > 0)
      bound_misses.push_back($sformatf(
        "W3: victim's store refused %0d times after its line in bank %0d set %02h was fetched and reserved, %0d of them with fewer than %0d flushes of other threads refused before (%0d at the last), bound 0",
        refused, bank, set, passed_bound, HELD_LIMIT, held_at_miss));
  endtask

  // --------------------------------------------------------------------------
  // Miss record and refused-flush cases
  // --------------------------------------------------------------------------
  // Every request goes to the bank under test from port 0, so the bank
  // probes them in the order sent. A burst is posted in one cycle: port 0
  // takes its requests at consecutive edges, and with the bank's queue empty
  // and no fill due they decide at consecutive edges. The decision edge is inside the bank, so
  // the bench judges a burst from the ports alone: the acceptance edges must
  // follow each other and every answer given at the decision must take the
  // same number of cycles, a closing flush miss of another set included.

  localparam int PROBE_PORT    = 0;
  localparam int PROBE_TAG     = 14'h2800;
  localparam int PROBE_WAIT    = 800;
  localparam int PROBE_GAP     = 12;
  localparam int MARKER_THREAD = 63;

  // Bank under test, stepped over every bank by the run
  int probe_bank = 0;

  // Rounds of the successive-record pattern before the case gives up
  localparam int SUCCESSIVE_ROUNDS = 20;

  // Refusals of the held thread allowed in that pattern
  localparam int SUCCESSIVE_BOUND  = 1;

  typedef struct {
    int          id;
    int          thread;
    logic [1:0]  op;
    logic [27:0] addr;
    logic [63:0] wdata;
    int          reads_before;
    longint      sent;
    longint      answered;
    int          status;
    bit          allocated;
    bit          joins;
  } probe_t;

  function automatic logic [27:0] marker_addr();
    return make_addr(PROBE_TAG + 14'h7FF, 8'hFC, probe_bank, 0);
  endfunction

  function automatic logic [27:0] probe_addr(int index, int set);
    return make_addr(PROBE_TAG + index, set, probe_bank, index % 2);
  endfunction

  function automatic void case_miss(string text);
    bound_misses.push_back(text);
    $display("INFO miss: %s", text);
  endfunction

  // A thread that still waits is not sent again, and the case notes it
  function automatic probe_t probe_post(int thread, logic [1:0] op, logic [27:0] addr);
    probe_t p;
    p.thread       = thread;
    p.op           = op;
    p.addr         = addr;
    p.wdata        = op == OP_STORE ? fresh_data(thread) : '0;
    p.reads_before = reads_of(addr);
    p.sent         = -1;
    p.answered     = -1;
    p.status       = -1;
    p.allocated    = 0;
    p.joins        = 0;
    p.id           = -1;
    if (open_request[thread].size() > 0)
      case_miss($sformatf("thread %0d still waits on an earlier request, so op %0d at %07h was not sent",
                          thread, op, addr));
    else
      p.id = post(thread, PROBE_PORT, op, addr, p.wdata, 8'hFF);
    return p;
  endfunction

  function automatic string probe_outcome(probe_t p);
    if (p.id < 0)
      return "not sent";
    if (p.joins && p.status < 0)
      return "joined";
    if (p.allocated)
      return "allocated";
    case (p.status)
      ST_OK:    return "OK";
      ST_RETRY: return "RETRY";
      ST_ERROR: return "ERROR";
      default:  return "no answer";
    endcase
  endfunction

  task automatic probe_collect(inout probe_t p);
    logic [63:0] rdata;
    wait_for(p.id, p.status, rdata, p.sent, p.answered);
  endtask

  // A load or store is judged once it is answered or has sent its line's
  // read, any other request once it is answered
  function automatic bit probe_read_seen(probe_t p);
    return (p.op == OP_LOAD || p.op == OP_STORE) && reads_of(p.addr) != p.reads_before;
  endfunction

  task automatic probe_judge(inout probe_t p, input string what);
    if (p.id < 0)
      return;

    // A load that joins a held chain is answered at the fill, so only its
    // acceptance is judged here
    if (p.joins) begin
      for (int waited = 0; !accept_edge.exists(p.id); waited++) begin
        if (waited == PROBE_WAIT) begin
          fail($sformatf("%s: load of thread %0d not taken within %0d cycles", what, p.thread, PROBE_WAIT));
          finish_run();
        end
        @(negedge clk_core);
      end
      p.sent = accept_edge[p.id];
      return;
    end
    for (int waited = 0; !finished_status.exists(p.id) && !probe_read_seen(p); waited++) begin
      if (waited == PROBE_WAIT) begin
        fail($sformatf("%s: thread %0d neither answered nor allocated within %0d cycles", what, p.thread,
                       PROBE_WAIT));
        finish_run();
      end
      @(negedge clk_core);
    end
    p.allocated = probe_read_seen(p);
    if (accept_edge.exists(p.id))
      p.sent = accept_edge[p.id];
    if (finished_status.exists(p.id))
      probe_collect(p);
  endtask

  // The answer of a request that allocated, once its fill is let through
  task automatic probe_finish(inout probe_t p, input string what);
    if (p.id < 0 || p.status >= 0)
      return;
    u_memory.held_lines.delete(line_of(p.addr));
    for (int waited = 0; !finished_status.exists(p.id); waited++) begin
      if (waited == PROBE_WAIT) begin
        fail($sformatf("%s: no answer for thread %0d within %0d cycles of its fill", what, p.thread, PROBE_WAIT));
        finish_run();
      end
      @(negedge clk_core);
    end
    probe_collect(p);
  endtask

  // Outcome against the expected one: "allocated", "RETRY", "OK" or "ERROR"
  function automatic void probe_expect(probe_t p, string expected, string what);
    string seen = probe_outcome(p);
    if (seen != expected)
      case_miss($sformatf("%s: thread %0d op %0d at %07h %s, expected %s", what, p.thread, p.op, p.addr, seen,
                          expected));
  endfunction

  // Load of a line that memory holds back, so its way stays TRANSIENT
  task automatic hold_transient(int thread, logic [27:0] addr, output probe_t p, input string what);
    u_memory.held_lines[line_of(addr)] = 1;
    p = probe_post(thread, OP_LOAD, addr);
    probe_judge(p, what);
    probe_expect(p, "allocated", what);
  endtask

  // The fill of a TRANSIENT way, which is usable once its load is answered
  task automatic fill_wait(inout probe_t p, input string what);
    probe_finish(p, what);
    if (p.op == OP_LOAD && p.status != ST_OK)
      case_miss($sformatf("%s: waiting load of thread %0d answered %0d at its fill", what, p.thread, p.status));
  endtask

  // Single request, judged
  task automatic probe_single(int thread, logic [1:0] op, logic [27:0] addr, output probe_t p, input string what);
    p = probe_post(thread, op, addr);
    probe_judge(p, what);
  endtask

  // Requests posted in the caller's cycle, closed by a flush miss of another
  // set, judged, and held to consecutive decisions. An allocation with a
  // DIRTY victim delays the probes after it by its bubble, so a caller can
  // judge the answer times only up to the first allocation.
  task automatic probe_burst(inout probe_t probes [$], input string what, input bit until_allocation = 0);
    probe_t marker = probe_post(MARKER_THREAD, OP_FLUSH, marker_addr());
    longint latency = -1;
    longint start   = -1;
    int     order   = 0;
    bit     timed   = 1;
    probes.push_back(marker);
    foreach (probes[i])
      probe_judge(probes[i], what);
    foreach (probes[i]) begin
      if (probes[i].id < 0)
        continue;
      if (start < 0)
        start = probes[i].sent;
      if (probes[i].sent != start + order)
        case_miss($sformatf("%s: request %0d of the burst taken at edge %0d, the first at %0d", what, i,
                            probes[i].sent, start));
      order++;
      if (until_allocation && probes[i].allocated)
        timed = 0;
      if (timed && !probes[i].allocated && probes[i].status >= 0) begin
        if (latency < 0)
          latency = probes[i].answered - probes[i].sent;
        else if (probes[i].answered - probes[i].sent != latency)
          case_miss($sformatf("%s: request %0d of the burst answered after %0d cycles, others after %0d", what, i,
                              probes[i].answered - probes[i].sent, latency));
      end
    end
    probes.delete(probes.size() - 1);
  endtask

  // Every held line let through, and the answers of these requests taken
  task automatic probe_drain(inout probe_t waiting [$], input string what);
    u_memory.held_lines.delete();
    foreach (waiting[i])
      probe_finish(waiting[i], what);
    waiting.delete();
  endtask

  // Finding F1 of the design review: recorders take the record in turn.
  // After each fill the held thread misses first, the recorder in force
  // allocates, and the next recorder finds no usable victim.
  task automatic case_record_successive();
    int          set      = 8'h05;
    int          victim   = 50;
    logic [27:0] victim_addr = probe_addr(14'h0FF, set);
    probe_t      waiting [$];
    int          pending [$];
    int          next_recorder = 1;
    int          refused = 0;
    int          rounds  = 0;
    bit          served  = 0;
    string       ending;
    probe_t      p;
    string       what = $sformatf("record_successive, bank %0d", probe_bank);
    $display("INFO case %s at edge %0d", what, edge_count);

    // both ways TRANSIENT, and the first recorder refused
    hold_transient(10, probe_addr(14'h0F0, set), p, what);
    waiting.push_back(p);
    hold_transient(11, probe_addr(14'h0F1, set), p, what);
    waiting.push_back(p);
    u_memory.held_lines[line_of(probe_addr(0, set))] = 1;
    probe_single(20, OP_LOAD, probe_addr(0, set), p, what);
    probe_expect(p, "RETRY", $sformatf("%s, first recorder", what));
    pending.push_back(0);

    while (!served && rounds < SUCCESSIVE_ROUNDS) begin
      probe_t burst [$];
      int     resent [$];
      probe_t filled = waiting.pop_front();
      rounds++;
      fill_wait(filled, what);

      // held thread, the recorders refused before, a new recorder
      u_memory.held_lines[line_of(victim_addr)] = 1;
      u_memory.held_lines[line_of(probe_addr(next_recorder, set))] = 1;
      burst.push_back(probe_post(victim, OP_LOAD, victim_addr));
      foreach (pending[i])
        burst.push_back(probe_post(20 + pending[i], OP_LOAD, probe_addr(pending[i], set)));
      burst.push_back(probe_post(20 + next_recorder, OP_LOAD, probe_addr(next_recorder, set)));
      resent = pending;
      resent.push_back(next_recorder);
      next_recorder++;
      probe_burst(burst, $sformatf("%s, round %0d", what, rounds));

      if (burst[0].allocated) begin
        served = 1;
        waiting.push_back(burst[0]);
      end else begin
        probe_expect(burst[0], "RETRY", $sformatf("%s, round %0d, held thread", what, rounds));
        refused++;
      end
      pending.delete();
      foreach (resent[i])
        if (burst[i + 1].allocated)
          waiting.push_back(burst[i + 1]);
        else
          pending.push_back(resent[i]);
      $display("INFO %s round %0d: held thread %s, %0d recorders allocated, %0d refused", what, rounds,
               probe_outcome(burst[0]), resent.size() - pending.size(), pending.size());
    end

    ending = served ? "then allocated" : "not allocated";
    $display("INFO %s: thread %0d refused %0d times in %0d rounds, %s", what, victim, refused, rounds, ending);
    if (!served || refused > SUCCESSIVE_BOUND)
      case_miss($sformatf("%s: thread %0d held by %0d successive records in bank %0d set %02h, %s, bound %0d",
                          what, victim, refused, probe_bank, set, ending, SUCCESSIVE_BOUND));

    // every line filled, then the refused threads one at a time
    probe_drain(waiting, what);
    foreach (pending[i])
      load_until_ok(20 + pending[i], PROBE_PORT, probe_addr(pending[i], set));
    if (!served)
      load_until_ok(victim, PROBE_PORT, victim_addr);
    wait_quiet();
  endtask

  // A record whose thread stays away lapses at its 63rd held miss and passes
  // to the first thread that it held. A late thread decides one cycle after
  // the lapse and is held again, and the first holder allocates one cycle
  // later, which passes the record on to the late thread. After the next
  // fill the late thread allocates while the second holder is held.
  task automatic case_record_lapse();
    int     set      = 8'h20;
    int     recorded = 30;
    int     holders [8] = '{31, 32, 33, 34, 35, 36, 37, 38};
    int     late     = 39;
    int     held     = 0;
    probe_t waiting [$];
    probe_t burst [$];
    probe_t p;
    probe_t q;
    probe_t r;
    string  what = $sformatf("record_lapse, bank %0d", probe_bank);
    $display("INFO case %s at edge %0d", what, edge_count);

    // record made, then one way usable
    hold_transient(12, probe_addr(14'h0F0, set), p, what);
    hold_transient(13, probe_addr(14'h0F1, set), q, what);
    u_memory.held_lines[line_of(probe_addr(0, set))] = 1;
    probe_single(recorded, OP_LOAD, probe_addr(0, set), r, what);
    probe_expect(r, "RETRY", $sformatf("%s, recorded thread", what));
    fill_wait(p, what);
    for (int k = 1; k <= 9; k++)
      u_memory.held_lines[line_of(probe_addr(k, set))] = 1;

    // held misses 1 to 56, in bursts of eight with one store
    for (int round = 0; round < 7; round++) begin
      burst.delete();
      foreach (holders[i])
        burst.push_back(probe_post(holders[i], i == 3 ? OP_STORE : OP_LOAD, probe_addr(1 + i, set)));
      probe_burst(burst, $sformatf("%s, burst %0d", what, round + 1));
      foreach (burst[i]) begin
        probe_expect(burst[i], "RETRY", $sformatf("%s, held miss %0d", what, held + 1));
        if (burst[i].allocated)
          waiting.push_back(burst[i]);
        else
          held++;
      end
    end

    // held misses 57 to 63, then H9 and H1
    burst.delete();
    for (int i = 1; i < 8; i++)
      burst.push_back(probe_post(holders[i], i == 3 ? OP_STORE : OP_LOAD, probe_addr(1 + i, set)));
    burst.push_back(probe_post(late, OP_LOAD, probe_addr(9, set)));
    burst.push_back(probe_post(holders[0], OP_LOAD, probe_addr(1, set)));
    probe_burst(burst, $sformatf("%s, burst 8", what));
    for (int i = 0; i < 7; i++) begin
      probe_expect(burst[i], "RETRY", $sformatf("%s, held miss %0d", what, held + 1));
      if (!burst[i].allocated)
        held++;
    end
    probe_expect(burst[7], "RETRY", $sformatf("%s, miss one decision after the lapse", what));
    probe_expect(burst[8], "allocated", $sformatf("%s, first held thread two decisions after the lapse", what));
    $display("INFO %s: %0d misses held before the lapse, then thread %0d %s and thread %0d %s", what, held, late,
             probe_outcome(burst[7]), holders[0], probe_outcome(burst[8]));
    foreach (burst[i])
      if (burst[i].allocated)
        waiting.push_back(burst[i]);

    // the record has passed from H1 to H9
    fill_wait(q, what);
    burst.delete();
    burst.push_back(probe_post(holders[1], OP_LOAD, probe_addr(2, set)));
    burst.push_back(probe_post(late, OP_LOAD, probe_addr(9, set)));
    probe_burst(burst, $sformatf("%s, after the next fill", what));
    probe_expect(burst[0], "RETRY", $sformatf("%s, other thread after H1 allocated", what));
    probe_expect(burst[1], "allocated", $sformatf("%s, H9 after H1 allocated", what));
    $display("INFO %s: after the next fill thread %0d %s and thread %0d %s", what, holders[1],
             probe_outcome(burst[0]), late, probe_outcome(burst[1]));
    foreach (burst[i])
      if (burst[i].allocated)
        waiting.push_back(burst[i]);

    // the record now names H2, which allocates first
    probe_drain(waiting, what);
    load_until_ok(holders[1], PROBE_PORT, probe_addr(2, set));
    load_until_ok(recorded, PROBE_PORT, probe_addr(0, set));
    foreach (holders[i])
      if (i == 3)
        store_until_ok(holders[i], PROBE_PORT, probe_addr(1 + i, set), fresh_data(holders[i]));
      else
        load_until_ok(holders[i], PROBE_PORT, probe_addr(1 + i, set));
    load_until_ok(late, PROBE_PORT, probe_addr(9, set));
    wait_quiet();
  endtask

  // The miss record one decision after it is freed, made or handed over.
  // F: both ways are usable, the recorded thread allocates at D and frees
  // the record, and another thread allocates the other way at D+1. M: the
  // record is made at D, a miss in the set of the earlier record allocates
  // at D+1, and a miss at D+2 does not take the record. H: the heir was
  // held, the recorded thread allocates at D and hands the record over, and
  // at D+1 the heir allocates or another thread is held.
  task automatic case_record_next_decision();
    int     first    = 8'h10;
    int     recorded = 16;
    int     other    = 17;
    int     third    = 18;
    int     fourth   = 19;
    int     stranger = 20;
    int     heir     = 21;
    probe_t waiting [$];
    probe_t burst [$];
    probe_t p;
    probe_t q;
    probe_t r;
    string  what = $sformatf("record_next_decision, bank %0d", probe_bank);
    $display("INFO case %s at edge %0d", what, edge_count);

    // F: freed at D, with both ways usable
    hold_transient(14, probe_addr(14'h0F0, first), p, what);
    hold_transient(15, probe_addr(14'h0F1, first), q, what);
    probe_single(recorded, OP_LOAD, probe_addr(0, first), r, what);
    probe_expect(r, "RETRY", $sformatf("%s F, recorded thread", what));
    fill_wait(p, what);
    fill_wait(q, what);
    for (int k = 0; k <= 2; k++)
      u_memory.held_lines[line_of(probe_addr(k, first))] = 1;
    burst.push_back(probe_post(recorded, OP_LOAD, probe_addr(0, first)));
    burst.push_back(probe_post(other, OP_LOAD, probe_addr(1, first)));
    burst.push_back(probe_post(third, OP_LOAD, probe_addr(2, first)));
    probe_burst(burst, $sformatf("%s F", what));
    probe_expect(burst[0], "allocated", $sformatf("%s F, recorded thread at D", what));
    probe_expect(burst[1], "allocated", $sformatf("%s F, other thread at D+1", what));
    probe_expect(burst[2], "RETRY", $sformatf("%s F, third thread at D+2", what));
    $display("INFO %s F: at D thread %0d %s, at D+1 thread %0d %s, at D+2 thread %0d %s", what, recorded,
             probe_outcome(burst[0]), other, probe_outcome(burst[1]), third, probe_outcome(burst[2]));
    r = burst[0];
    for (int i = 1; i < burst.size(); i++)
      if (burst[i].allocated)
        waiting.push_back(burst[i]);

    // the third thread took the record at D+2
    fill_wait(r, what);
    u_memory.held_lines[line_of(probe_addr(3, first))] = 1;
    burst.delete();
    burst.push_back(probe_post(fourth, OP_LOAD, probe_addr(3, first)));
    burst.push_back(probe_post(third, OP_LOAD, probe_addr(2, first)));
    probe_burst(burst, $sformatf("%s F, the record made at D+2", what));
    probe_expect(burst[0], "RETRY", $sformatf("%s F, fourth thread held", what));
    probe_expect(burst[1], "allocated", $sformatf("%s F, third thread", what));
    foreach (burst[i])
      if (burst[i].allocated)
        waiting.push_back(burst[i]);
    probe_drain(waiting, what);
    load_until_ok(fourth, PROBE_PORT, probe_addr(3, first));
    wait_quiet();

    // M: made at D in set 11; the record's set register still names set 10
    begin
      int set = 8'h11;
      hold_transient(14, probe_addr(14'h0F0, set), p, what);
      hold_transient(15, probe_addr(14'h0F1, set), q, what);
      u_memory.held_lines[line_of(probe_addr(0, set))] = 1;
      u_memory.held_lines[line_of(probe_addr(4, first))] = 1;
      burst.delete();
      burst.push_back(probe_post(recorded, OP_LOAD, probe_addr(0, set)));
      burst.push_back(probe_post(stranger, OP_LOAD, probe_addr(4, first)));
      burst.push_back(probe_post(other, OP_LOAD, probe_addr(1, set)));
      probe_burst(burst, $sformatf("%s M", what));
      probe_expect(burst[0], "RETRY", $sformatf("%s M, recorded thread at D", what));
      probe_expect(burst[1], "allocated", $sformatf("%s M, miss of set %02h at D+1", what, first));
      probe_expect(burst[2], "RETRY", $sformatf("%s M, other thread at D+2", what));
      $display("INFO %s M: at D thread %0d %s, at D+1 thread %0d %s in set %02h, at D+2 thread %0d %s", what,
               recorded, probe_outcome(burst[0]), stranger, probe_outcome(burst[1]), first, other,
               probe_outcome(burst[2]));
      if (burst[1].allocated)
        waiting.push_back(burst[1]);

      // the record is the recorded thread's, not the other thread's
      fill_wait(p, what);
      u_memory.held_lines[line_of(probe_addr(1, set))] = 1;
      burst.delete();
      burst.push_back(probe_post(other, OP_LOAD, probe_addr(1, set)));
      burst.push_back(probe_post(recorded, OP_LOAD, probe_addr(0, set)));
      probe_burst(burst, $sformatf("%s M, after the fill", what));
      probe_expect(burst[0], "RETRY", $sformatf("%s M, other thread after the fill", what));
      probe_expect(burst[1], "allocated", $sformatf("%s M, recorded thread after the fill", what));
      foreach (burst[i])
        if (burst[i].allocated)
          waiting.push_back(burst[i]);
      waiting.push_back(q);
      probe_drain(waiting, what);
      load_until_ok(other, PROBE_PORT, probe_addr(1, set));
      wait_quiet();
    end

    // H: handed over at D, then the heir or another thread at D+1
    for (int variant = 0; variant < 2; variant++) begin
      int    set  = 8'h13 + variant;
      string name = variant == 0 ? "H, heir at D+1" : "H, other thread at D+1";
      hold_transient(14, probe_addr(14'h0F0, set), p, what);
      hold_transient(15, probe_addr(14'h0F1, set), q, what);
      probe_single(recorded, OP_LOAD, probe_addr(0, set), r, what);
      probe_expect(r, "RETRY", $sformatf("%s %s, recorded thread", what, name));
      fill_wait(p, what);
      probe_single(heir, OP_LOAD, probe_addr(5, set), r, what);
      probe_expect(r, "RETRY", $sformatf("%s %s, first held thread", what, name));
      fill_wait(q, what);
      u_memory.held_lines[line_of(probe_addr(0, set))] = 1;
      u_memory.held_lines[line_of(probe_addr(5, set))] = 1;
      u_memory.held_lines[line_of(probe_addr(2, set))] = 1;
      burst.delete();
      burst.push_back(probe_post(recorded, OP_LOAD, probe_addr(0, set)));
      if (variant == 0) begin
        burst.push_back(probe_post(heir, OP_LOAD, probe_addr(5, set)));
        burst.push_back(probe_post(third, OP_LOAD, probe_addr(2, set)));
      end else begin
        burst.push_back(probe_post(third, OP_LOAD, probe_addr(2, set)));
        burst.push_back(probe_post(heir, OP_LOAD, probe_addr(5, set)));
      end
      probe_burst(burst, $sformatf("%s %s", what, name));
      probe_expect(burst[0], "allocated", $sformatf("%s %s, recorded thread at D", what, name));
      probe_expect(burst[1], variant == 0 ? "allocated" : "RETRY", $sformatf("%s %s, at D+1", what, name));
      probe_expect(burst[2], variant == 0 ? "RETRY" : "allocated", $sformatf("%s %s, at D+2", what, name));
      $display("INFO %s %s: at D thread %0d %s, at D+1 thread %0d %s, at D+2 thread %0d %s", what, name,
               burst[0].thread, probe_outcome(burst[0]), burst[1].thread, probe_outcome(burst[1]), burst[2].thread,
               probe_outcome(burst[2]));
      foreach (burst[i])
        if (burst[i].allocated)
          waiting.push_back(burst[i]);

      // the third thread holds the record now, and allocates first
      probe_drain(waiting, what);
      load_until_ok(third, PROBE_PORT, probe_addr(2, set));
      load_until_ok(heir, PROBE_PORT, probe_addr(5, set));
      wait_quiet();
    end
  endtask

  // Flushes of other threads refused one at a time until the count reaches
  // 63, and the next flush ends the reservation. On a CLEAN line it is
  // answered OK. On a line made DIRTY by another thread's store it starts the
  // writeback and is answered RETRY, and the next flush misses and is
  // answered OK.
  task automatic case_flush_limit();
    int     flushers [3] = '{61, 62, 57};
    int     owner    = 60;
    int     storer   = 55;
    int     refused  = 0;
    string  ending;
    probe_t burst [$];
    probe_t p;
    string  what = $sformatf("flush_limit, bank %0d", probe_bank);
    $display("INFO case %s at edge %0d", what, edge_count);

    for (int variant = 0; variant < 2; variant++) begin
      int          set  = 8'h30 + variant;
      logic [27:0] line = probe_addr(14'h040, set);
      string       name = variant == 0 ? "CLEAN" : "DIRTY";
      int          last;
      int          limit;
      refused = 0;

      // Release 2.1: the other thread's store hit raises the count too
      limit = variant == 0 ? HELD_LIMIT : HELD_LIMIT - 1;

      // the owner's store fetches and reserves the line
      probe_single(owner, OP_STORE, line, p, what);
      probe_expect(p, "allocated", $sformatf("%s %s, owner's store", what, name));
      probe_finish(p, what);
      if (p.status != ST_RETRY)
        case_miss($sformatf("%s %s: owner's store answered %0d at its replay, expected RETRY", what, name,
                            p.status));

      // DIRTY: another thread's store between two refused flushes
      if (variant == 1) begin
        burst.delete();
        burst.push_back(probe_post(flushers[0], OP_FLUSH, line));
        burst.push_back(probe_post(storer, OP_STORE, line));
        burst.push_back(probe_post(flushers[1], OP_FLUSH, line));
        probe_burst(burst, $sformatf("%s %s, store between flushes", what, name));
        probe_expect(burst[0], "RETRY", $sformatf("%s %s, flush at D", what, name));
        probe_expect(burst[1], "OK", $sformatf("%s %s, other thread's store at D+1", what, name));
        probe_expect(burst[2], "RETRY", $sformatf("%s %s, flush at D+2", what, name));
        foreach (burst[i])
          if (burst[i].op == OP_FLUSH && burst[i].status == ST_RETRY)
            refused++;
      end

      // refused flushes, one at a time
      last = refused;
      for (int k = last; k < limit; k++) begin
        probe_single(flushers[k % 3], OP_FLUSH, line, p, what);
        cycles(PROBE_GAP);
        if (p.status == ST_RETRY && writebacks_of(line) == 0 && reads_of(line) == 1)
          refused++;
        else begin
          case_miss($sformatf("%s %s: flush %0d answered %s with %0d writebacks, after %0d refused", what, name,
                              k + 1, probe_outcome(p), writebacks_of(line), refused));
          break;
        end
      end

      // the next flush ends the reservation
      probe_single(flushers[limit % 3], OP_FLUSH, line, p, what);
      cycles(PROBE_GAP);
      ending = probe_outcome(p);
      if (variant == 0) begin
        probe_expect(p, "OK", $sformatf("%s %s, flush %0d", what, name, limit + 1));
      end else begin
        probe_expect(p, "RETRY", $sformatf("%s %s, flush %0d", what, name, limit + 1));
        for (int waited = 0; writebacks_of(line) == 0 && waited < PROBE_WAIT; waited++)
          @(negedge clk_core);
        if (writebacks_of(line) != 1)
          case_miss($sformatf("%s %s: %0d writebacks after flush %0d, expected 1", what, name, writebacks_of(line),
                              limit + 1));
        probe_single(flushers[(limit + 1) % 3], OP_FLUSH, line, p, what);
        probe_expect(p, "OK", $sformatf("%s %s, flush %0d", what, name, limit + 2));
      end
      $display("INFO %s %s: %0d flushes of other threads refused, flush %0d %s, %0d writebacks", what, name,
               refused, limit + 1, ending, writebacks_of(line));
      if (refused != limit)
        case_miss($sformatf("%s %s: %0d flushes refused before the reservation ended, expected %0d", what, name,
                            refused, limit));

      // the owner's store misses, fetches the line again and is refused at
      // replay, then hits
      probe_single(owner, OP_STORE, line, p, what);
      probe_expect(p, "allocated", $sformatf("%s %s, owner's store after the reservation ended", what, name));
      probe_finish(p, what);
      probe_single(flushers[0], OP_FLUSH, line, p, what);
      probe_expect(p, "RETRY", $sformatf("%s %s, flush of the line reserved again", what, name));

      // the owner's own flush invalidates the line, so its store misses once more
      probe_single(owner, OP_FLUSH, line, p, what);
      probe_expect(p, "OK", $sformatf("%s %s, owner's flush", what, name));
      store_until_ok(owner, PROBE_PORT, line, fresh_data(owner));
      if (reads_of(line) != 3)
        case_miss($sformatf("%s %s: line read %0d times, expected 3", what, name, reads_of(line)));
      wait_quiet();
    end
  endtask

  // Flushes of one reserved line at consecutive decisions. Between two
  // flushes stand a flush, the reserved opcode (which rewrites the entry),
  // or another thread's load hit. The flush that raises the count to 63 is
  // followed at D+1 by the flush that ends the reservation and at D+2 by a
  // flush miss. Then the owner's store at D+1 after a refused flush hits and
  // ends a reservation, so the flush at D+2 writes the line back.
  task automatic case_flush_consecutive();
    int          flushers [5] = '{53, 54, 58, 59, 61};
    int          owner    = 52;
    int          reader   = 57;
    int          oddity   = 62;
    int          set      = 8'h38;
    logic [27:0] line     = probe_addr(14'h050, set);
    int          refused  = 0;
    int          loads    = 0;
    int          pattern [$];
    probe_t      burst [$];
    probe_t      p;
    string       what = $sformatf("flush_consecutive, bank %0d", probe_bank);
    $display("INFO case %s at edge %0d", what, edge_count);

    probe_single(owner, OP_STORE, line, p, what);
    probe_expect(p, "allocated", $sformatf("%s, owner's store", what));
    probe_finish(p, what);

    // bursts: 0 five flushes, 1 flush and reserved opcode, 2 flush and load
    // hit, 3 three flushes; 25 + 10 + 8 + 15 refused flushes
    pattern = '{0, 1, 2, 3, 0, 1, 2, 3, 0, 1, 2, 3, 0, 1, 2, 3, 0, 3, 1};
    foreach (pattern[n]) begin
      int expected = pattern[n] == 0 ? 5 : pattern[n] == 3 ? 3 : 2;
      int counted  = 0;
      burst.delete();
      case (pattern[n])
        0: foreach (flushers[i])
             burst.push_back(probe_post(flushers[i], OP_FLUSH, line));
        1: begin
             burst.push_back(probe_post(flushers[0], OP_FLUSH, line));
             burst.push_back(probe_post(oddity, OP_RSVD, line));
             burst.push_back(probe_post(flushers[1], OP_FLUSH, line));
           end
        2: begin
             burst.push_back(probe_post(flushers[2], OP_FLUSH, line));
             burst.push_back(probe_post(reader, OP_LOAD, line));
             burst.push_back(probe_post(flushers[3], OP_FLUSH, line));
           end
        default: for (int i = 0; i < 3; i++)
                   burst.push_back(probe_post(flushers[(n + i) % 5], OP_FLUSH, line));
      endcase
      probe_burst(burst, $sformatf("%s, burst %0d", what, n + 1));
      foreach (burst[i]) begin
        if (burst[i].op == OP_FLUSH) begin
          probe_expect(burst[i], "RETRY", $sformatf("%s, burst %0d flush %0d after %0d refused", what, n + 1, i + 1,
                                                    refused + counted));
          if (burst[i].status == ST_RETRY)
            counted++;
        end else begin
          probe_expect(burst[i], burst[i].op == OP_RSVD ? "ERROR" : "OK", $sformatf("%s, burst %0d", what, n + 1));
        end
      end
      refused += counted;

      // Release 2.1: the load hit raises the count as well. The reserved
      // opcode's raise goes by the rewrite path and is lost, because the
      // flush at the next decision takes the forwarded entry of the one before.
      if (pattern[n] == 2)
        loads++;
      if (counted != expected)
        break;
    end

    // the flush that raises the count to 63, the flush that ends the
    // reservation, then a miss
    burst.delete();
    for (int i = 0; i < 3; i++)
      burst.push_back(probe_post(flushers[i], OP_FLUSH, line));
    probe_burst(burst, $sformatf("%s, at the limit", what));
    probe_expect(burst[0], "RETRY", $sformatf("%s, flush %0d", what, refused + 1));
    probe_expect(burst[1], "OK", $sformatf("%s, flush %0d at D+1", what, refused + 2));
    probe_expect(burst[2], "OK", $sformatf("%s, flush %0d at D+2", what, refused + 3));
    if (burst[0].status == ST_RETRY)
      refused++;
    $display("INFO %s: %0d flushes refused in bursts beside %0d load hits, then flushes %s and %s", what, refused,
             loads, probe_outcome(burst[1]), probe_outcome(burst[2]));
    if (refused != HELD_LIMIT - loads)
      case_miss($sformatf("%s: %0d flushes refused in bursts beside %0d load hits before the reservation ended, expected %0d",
                          what, refused, loads, HELD_LIMIT - loads));
    store_until_ok(owner, PROBE_PORT, line, fresh_data(owner));
    wait_quiet();

    // the owner's store between two flushes
    begin
      logic [27:0] other_line = probe_addr(14'h051, set + 1);
      int          writebacks;
      probe_single(owner, OP_STORE, other_line, p, what);
      probe_expect(p, "allocated", $sformatf("%s, owner's store of the second line", what));
      probe_finish(p, what);
      writebacks = writebacks_of(other_line);
      burst.delete();
      burst.push_back(probe_post(flushers[0], OP_FLUSH, other_line));
      burst.push_back(probe_post(owner, OP_STORE, other_line));
      burst.push_back(probe_post(flushers[1], OP_FLUSH, other_line));
      probe_burst(burst, $sformatf("%s, owner's store between flushes", what));
      probe_expect(burst[0], "RETRY", $sformatf("%s, flush before the owner's store", what));
      probe_expect(burst[1], "OK", $sformatf("%s, owner's store at D+1", what));
      probe_expect(burst[2], "RETRY", $sformatf("%s, flush of the DIRTY line at D+2", what));
      for (int waited = 0; writebacks_of(other_line) == writebacks && waited < PROBE_WAIT; waited++)
        @(negedge clk_core);
      if (writebacks_of(other_line) != writebacks + 1)
        case_miss($sformatf("%s: %0d writebacks after the flush at D+2, expected 1", what,
                            writebacks_of(other_line) - writebacks));
      flush_until_ok(flushers[1], PROBE_PORT, other_line);
      wait_quiet();
    end
  endtask


  // Finding S1 of the second review: a miss refused for want of a victim in
  // the recorded set, one decision after a hand-over, names its thread. H is
  // held and named, R allocates and hands the record to H, and C is refused
  // and named. With both ways usable again, H allocates and hands the record
  // to C, E is held one decision later, and C allocates.
  task automatic case_record_refused_successor();
    int     set      = 8'h24;
    int     recorded = 24;
    int     heir     = 25;
    int     refused  = 26;
    int     other    = 27;
    probe_t waiting [$];
    probe_t burst [$];
    probe_t p;
    probe_t q;
    probe_t r;
    string  what = $sformatf("record_refused_successor, bank %0d", probe_bank);
    $display("INFO case %s at edge %0d", what, edge_count);

    // record made, then one way usable
    hold_transient(12, probe_addr(14'h0F0, set), p, what);
    hold_transient(13, probe_addr(14'h0F1, set), q, what);
    u_memory.held_lines[line_of(probe_addr(0, set))] = 1;
    probe_single(recorded, OP_LOAD, probe_addr(0, set), r, what);
    probe_expect(r, "RETRY", $sformatf("%s, recorded thread", what));
    fill_wait(p, what);

    // H held and named, R allocates, C refused for want of a victim
    u_memory.held_lines[line_of(probe_addr(5, set))] = 1;
    u_memory.held_lines[line_of(probe_addr(6, set))] = 1;
    burst.push_back(probe_post(heir, OP_LOAD, probe_addr(5, set)));
    burst.push_back(probe_post(recorded, OP_LOAD, probe_addr(0, set)));
    burst.push_back(probe_post(refused, OP_LOAD, probe_addr(6, set)));
    probe_burst(burst, $sformatf("%s, hand-over to H", what));
    probe_expect(burst[0], "RETRY", $sformatf("%s, H held at D", what));
    probe_expect(burst[1], "allocated", $sformatf("%s, R at D+1", what));
    probe_expect(burst[2], "RETRY", $sformatf("%s, C without a victim at D+2", what));
    $display("INFO %s: at D thread %0d %s, at D+1 thread %0d %s, at D+2 thread %0d %s", what, heir,
             probe_outcome(burst[0]), recorded, probe_outcome(burst[1]), refused, probe_outcome(burst[2]));
    foreach (burst[i])
      if (burst[i].allocated)
        waiting.push_back(burst[i]);
    waiting.push_back(q);
    probe_drain(waiting, what);

    // both ways usable: H allocates, E is held, C allocates
    u_memory.held_lines[line_of(probe_addr(5, set))] = 1;
    u_memory.held_lines[line_of(probe_addr(6, set))] = 1;
    u_memory.held_lines[line_of(probe_addr(7, set))] = 1;
    burst.delete();
    burst.push_back(probe_post(heir, OP_LOAD, probe_addr(5, set)));
    burst.push_back(probe_post(other, OP_LOAD, probe_addr(7, set)));
    burst.push_back(probe_post(refused, OP_LOAD, probe_addr(6, set)));
    probe_burst(burst, $sformatf("%s, hand-over to C", what));
    probe_expect(burst[0], "allocated", $sformatf("%s, H at D", what));
    probe_expect(burst[1], "RETRY", $sformatf("%s, E held at D+1", what));
    probe_expect(burst[2], "allocated", $sformatf("%s, C at D+2", what));
    $display("INFO %s: at D thread %0d %s, at D+1 thread %0d %s, at D+2 thread %0d %s", what, heir,
             probe_outcome(burst[0]), other, probe_outcome(burst[1]), refused, probe_outcome(burst[2]));
    foreach (burst[i])
      if (burst[i].allocated)
        waiting.push_back(burst[i]);

    // E was named at its hold and takes the record from C
    probe_drain(waiting, what);
    load_until_ok(other, PROBE_PORT, probe_addr(7, set));
    load_until_ok(heir, PROBE_PORT, probe_addr(5, set));
    load_until_ok(refused, PROBE_PORT, probe_addr(6, set));
    wait_quiet();
  endtask

  // Release of the record by each kind of probe of the recorded thread R.
  // R's record holds a set with one usable way, R's probe decides at D and
  // E's miss in the set at D+1. A released record with no successor is
  // freed, so E allocates. With a successor S named, the record passes to S
  // instead, E is held and S allocates. A resend of R refused for want of a
  // victim keeps the record, so once a way is usable E is held at D and R
  // allocates at D+1.
  localparam int RELEASE_KINDS = 8;

  task automatic case_record_release();
    int     recorded  = 28;
    int     other     = 29;
    int     successor = 27;
    probe_t waiting [$];
    probe_t burst [$];
    probe_t p;
    probe_t q;
    probe_t r;
    string  what = $sformatf("record_release, bank %0d", probe_bank);
    $display("INFO case %s at edge %0d", what, edge_count);

    for (int kind = 0; kind < RELEASE_KINDS; kind++) begin
      int          set       = 8'h40 + kind;
      logic [27:0] home      = probe_addr(0, set);
      logic [27:0] elsewhere = make_addr(PROBE_TAG + 14'h0E0, set + 8'h40, probe_bank, 0);
      string       name;
      string       expected;
      case (kind)
        0:       name = "load hit in the set";
        1:       name = "load that joins a chain";
        2:       name = "flush of another set";
        3:       name = "reserved opcode";
        4:       name = "load miss in another set";
        5:       name = "store hit in the set";
        6:       name = "load hit with a successor named";
        default: name = "refused miss in the set";
      endcase

      // R's record, both ways TRANSIENT
      burst.delete();
      waiting.delete();
      hold_transient(12, probe_addr(14'h0F0, set), p, what);
      hold_transient(13, probe_addr(14'h0F1, set), q, what);
      u_memory.held_lines[line_of(home)] = 1;
      probe_single(recorded, OP_LOAD, home, r, what);
      probe_expect(r, "RETRY", $sformatf("%s, %s, recorded thread", what, name));
      if (kind == 7) begin
        probe_single(recorded, OP_LOAD, home, r, what);
        probe_expect(r, "RETRY", $sformatf("%s, %s, resend without a victim", what, name));
      end

      // one way usable
      fill_wait(p, what);
      if (kind == 6) begin
        u_memory.held_lines[line_of(probe_addr(2, set))] = 1;
        probe_single(successor, OP_LOAD, probe_addr(2, set), r, what);
        probe_expect(r, "RETRY", $sformatf("%s, %s, S held and named", what, name));
      end

      // R's probe at D, E's miss at D+1
      u_memory.held_lines[line_of(probe_addr(1, set))] = 1;
      if (kind == 7)
        burst.push_back(probe_post(other, OP_LOAD, probe_addr(1, set)));
      case (kind)
        0, 6: burst.push_back(probe_post(recorded, OP_LOAD, p.addr));
        1: begin
             burst.push_back(probe_post(recorded, OP_LOAD, q.addr));
             burst[0].joins = 1;
           end
        2: burst.push_back(probe_post(recorded, OP_FLUSH, elsewhere));
        3: burst.push_back(probe_post(recorded, OP_RSVD, home));
        4: begin
             u_memory.held_lines[line_of(elsewhere)] = 1;
             burst.push_back(probe_post(recorded, OP_LOAD, elsewhere));
           end
        5: burst.push_back(probe_post(recorded, OP_STORE, p.addr));
        default: burst.push_back(probe_post(recorded, OP_LOAD, home));
      endcase
      if (kind != 7)
        burst.push_back(probe_post(other, OP_LOAD, probe_addr(1, set)));
      if (kind == 6)
        burst.push_back(probe_post(successor, OP_LOAD, probe_addr(2, set)));
      probe_burst(burst, $sformatf("%s, %s", what, name));
      case (kind)
        0, 2, 5, 6: expected = "OK";
        3:          expected = "ERROR";
        4:          expected = "allocated";
        default:    expected = "joined";
      endcase
      if (kind == 7) begin
        probe_expect(burst[0], "RETRY", $sformatf("%s, %s, E at D", what, name));
        probe_expect(burst[1], "allocated", $sformatf("%s, %s, R at D+1", what, name));
        $display("INFO %s, %s: E %s, then R %s", what, name, probe_outcome(burst[0]), probe_outcome(burst[1]));
      end else begin
        probe_expect(burst[0], expected, $sformatf("%s, %s, R at D", what, name));
        probe_expect(burst[1], kind == 6 ? "RETRY" : "allocated", $sformatf("%s, %s, E at D+1", what, name));
        if (kind == 6)
          probe_expect(burst[2], "allocated", $sformatf("%s, %s, S at D+2", what, name));
        $display("INFO %s, %s: R %s, then E %s%s", what, name, probe_outcome(burst[0]), probe_outcome(burst[1]),
                 kind == 6 ? {", then S ", probe_outcome(burst[2])} : "");
      end

      // the joined load is answered at its chain's fill, and reads no line
      if (kind == 1) begin
        probe_finish(burst[0], what);
        probe_expect(burst[0], "OK", $sformatf("%s, %s, R at its replay", what, name));
        if (reads_of(q.addr) != 1)
          case_miss($sformatf("%s, %s: line %06h read %0d times", what, name, line_of(q.addr), reads_of(q.addr)));
      end

      // every line filled, then the threads still refused
      foreach (burst[i])
        if (burst[i].allocated)
          waiting.push_back(burst[i]);
      waiting.push_back(q);
      probe_drain(waiting, what);
      if (kind >= 6)
        load_until_ok(other, PROBE_PORT, probe_addr(1, set));
      if (kind != 7)
        load_until_ok(recorded, PROBE_PORT, home);
      wait_quiet();
    end
  endtask

  // Records made in every bank, each with a successor named, are freed by
  // the clearing after a core reset and after a BIST run: in each bank two
  // other threads' misses in the recorded set then both allocate.
  task automatic record_in_every_bank(int set, string what);
    probe_t p;
    for (int bank = 0; bank < BANKS; bank++) begin
      probe_bank = bank;
      hold_transient(8 + bank, probe_addr(14'h0F0, set), p, what);
      hold_transient(12 + bank, probe_addr(14'h0F1, set), p, what);
      u_memory.held_lines[line_of(probe_addr(0, set))] = 1;
      probe_single(16 + bank, OP_LOAD, probe_addr(0, set), p, what);
      probe_expect(p, "RETRY", $sformatf("%s, bank %0d, recorded thread", what, bank));
      u_memory.held_lines[line_of(probe_addr(1, set))] = 1;
      probe_single(20 + bank, OP_LOAD, probe_addr(1, set), p, what);
      probe_expect(p, "RETRY", $sformatf("%s, bank %0d, successor without a victim", what, bank));
    end
  endtask

  task automatic record_free_in_every_bank(int set, string what);
    probe_t burst [$];
    for (int bank = 0; bank < BANKS; bank++) begin
      probe_bank = bank;
      u_memory.held_lines[line_of(probe_addr(2, set))] = 1;
      u_memory.held_lines[line_of(probe_addr(3, set))] = 1;
      burst.delete();
      burst.push_back(probe_post(24 + bank, OP_LOAD, probe_addr(2, set)));
      burst.push_back(probe_post(28 + bank, OP_LOAD, probe_addr(3, set)));
      probe_burst(burst, $sformatf("%s, bank %0d", what, bank));
      probe_expect(burst[0], "allocated", $sformatf("%s, bank %0d, first miss in the set", what, bank));
      probe_expect(burst[1], "allocated", $sformatf("%s, bank %0d, second miss in the set", what, bank));
      $display("INFO %s, bank %0d: misses of threads %0d and %0d %s and %s", what, bank, 24 + bank, 28 + bank,
               probe_outcome(burst[0]), probe_outcome(burst[1]));
      u_memory.held_lines.delete();
      foreach (burst[i])
        probe_finish(burst[i], what);
    end
    wait_quiet();
  endtask

  task automatic case_record_clearing();
    logic        busy;
    logic        done;
    logic [15:0] fail_bits;
    string       what = "record_clearing";
    $display("INFO case %s at edge %0d", what, edge_count);

    // core reset with a record in every bank
    record_in_every_bank(8'h60, {what, ", core reset"});
    #(core_period * 0.37);
    core_reset_pulse();
    u_memory.held_lines.delete();
    wait_core_ready();
    cycles(4);
    record_free_in_every_bank(8'h60, {what, ", after a core reset"});

    // BIST run with a record in every bank. The drain waits for the held
    // fills, which are let through 200 cycles after the start.
    record_in_every_bank(8'h61, {what, ", BIST"});
    tap_instruction(IR_MBIST);
    bist_expected  = 1;
    bist_stretches = 0;
    fork
      begin
        cycles(200);
        u_memory.held_lines.delete();
      end
    join_none
    bist_run({what, ", BIST"}, fail_bits);
    if (fail_bits !== 16'h0)
      fail($sformatf("%s: BIST fail bits %04h", what, fail_bits));
    for (int waited = 0; waited < 20000 && bist_stretches == 0; waited++)
      @(negedge clk_core);
    bist_expected = 0;
    tap_mbist(0, busy, done, fail_bits);
    record_free_in_every_bank(8'h61, {what, ", after BIST"});
    probe_bank = 0;
  endtask


  // A reserved line in way 1 whose refused flushes step its count from 0 to
  // 62 while a chain of 53 threads waits on a line of another set. The count
  // sits in the tail field, which every decision presents to the link
  // table's next-pointer write, so a write that does not wait for a join
  // corrupts a waiting thread's pointer. Every thread of the chain must be
  // answered OK at the fill, in the order in which it joined.
  localparam int LINK_CHAIN = 53;

  task automatic case_flush_count_links();
    int          set       = 8'h70;
    int          flushers [3] = '{53, 54, 56};
    int          owner     = 58;
    int          first     = 59;
    logic [27:0] reserved  = probe_addr(1, set);
    logic [27:0] waited    = probe_addr(14'h060, set + 1);
    int          refused   = 0;
    longint      last_edge = -1;
    probe_t      chain [$];
    probe_t      p;
    string       what = $sformatf("flush_count_links, bank %0d", probe_bank);
    $display("INFO case %s at edge %0d", what, edge_count);

    // A CLEAN line in way 0, then the owner's line reserved in way 1. No
    // earlier case touches set 70, and the clearing pointed its LRU bit at
    // way 0.
    probe_single(first, OP_LOAD, probe_addr(0, set), p, what);
    probe_expect(p, "allocated", $sformatf("%s, line of way 0", what));
    probe_finish(p, what);
    probe_single(owner, OP_STORE, reserved, p, what);
    probe_expect(p, "allocated", $sformatf("%s, owner's store", what));
    probe_finish(p, what);
    if (p.status != ST_RETRY)
      case_miss($sformatf("%s: owner's store answered %0d at its replay, expected RETRY", what, p.status));

    // the chain, held at memory
    u_memory.held_lines[line_of(waited)] = 1;
    probe_single(0, OP_LOAD, waited, p, what);
    probe_expect(p, "allocated", $sformatf("%s, chain head", what));
    chain.push_back(p);
    for (int thread = 1; thread < LINK_CHAIN; thread++) begin
      p = probe_post(thread, OP_LOAD, waited);
      p.joins = 1;
      chain.push_back(p);
    end
    foreach (chain[i])
      if (i > 0)
        probe_judge(chain[i], what);

    // refused flushes, one at a time
    for (int k = 0; k < HELD_LIMIT; k++) begin
      probe_single(flushers[k % 3], OP_FLUSH, reserved, p, what);
      if (p.status != ST_RETRY) begin
        case_miss($sformatf("%s: flush %0d answered %s, after %0d refused", what, k + 1, probe_outcome(p), refused));
        break;
      end
      refused++;
    end

    // the fill replays the chain in its order
    foreach (chain[i]) begin
      probe_finish(chain[i], what);
      if (chain[i].status != ST_OK)
        case_miss($sformatf("%s: chain thread %0d answered %s", what, chain[i].thread, probe_outcome(chain[i])));
      else if (chain[i].answered <= last_edge)
        case_miss($sformatf("%s: chain thread %0d answered at edge %0d, not after the thread before it (%0d)", what,
                            chain[i].thread, chain[i].answered, last_edge));
      last_edge = chain[i].answered;
    end
    if (reads_of(waited) != 1)
      case_miss($sformatf("%s: line %06h read %0d times for one chain", what, line_of(waited), reads_of(waited)));
    $display("INFO %s: %0d flushes refused, %0d threads of the chain answered in order up to edge %0d", what, refused,
             chain.size(), last_edge);

    // the owner's store still hits
    probe_single(owner, OP_STORE, reserved, p, what);
    probe_expect(p, "OK", $sformatf("%s, owner's store after %0d refused flushes", what, refused));
    wait_quiet();
  endtask

  // --------------------------------------------------------------------------
  // Abandoned reservations
  // --------------------------------------------------------------------------
  // The owner of a reserved line does not send its store again. Every probe
  // of another thread that writes the line's entry raises its count, and the
  // raise that finds 63 ends the reservation. Requests sent one at a time
  // decide at least three cycles apart, so each sees the entry that the one
  // before wrote and the 64th write ends the reservation. A burst decides at
  // consecutive decisions, where a refused miss's rewrite bypasses the
  // forwarding registers and raises can be lost, up to 192 writes.

  localparam int RAISE_LIMIT      = 64;
  localparam int LOST_RAISE_LIMIT = 192;
  localparam int OWNER_A          = 60;
  localparam int OWNER_B          = 61;
  localparam int HOLDER           = 59;
  localparam int STORER           = 58;
  localparam int PARKED           = 57;
  localparam int HITTER           = 53;
  localparam int PARK_SET         = 8'h9F;

  // Answer of a request that allocated, given at its replay
  function automatic void replay_expect(probe_t p, int expected, string what);
    if (p.status != expected)
      case_miss($sformatf("%s: thread %0d op %0d at %07h answered %0d at its replay, expected %0d", what, p.thread,
                          p.op, p.addr, p.status, expected));
  endfunction

  // The owner's store fetches and reserves its line, and is refused at replay
  task automatic reserve_line(int owner, logic [27:0] line, input string what);
    probe_t p;
    probe_single(owner, OP_STORE, line, p, what);
    probe_expect(p, "allocated", $sformatf("%s, owner's store", what));
    probe_finish(p, what);
    if (p.status != ST_RETRY)
      case_miss($sformatf("%s: owner's store answered %0d at its replay, expected RETRY", what, p.status));
  endtask

  // A record kept in another set for a thread that stays away, so that no
  // miss of the case makes a record or is held
  task automatic park_record(string what);
    probe_t p;
    probe_t q;
    probe_t r;
    hold_transient(55, probe_addr(14'h0F0, PARK_SET), p, what);
    hold_transient(56, probe_addr(14'h0F1, PARK_SET), q, what);
    probe_single(PARKED, OP_LOAD, probe_addr(14'h0F2, PARK_SET), r, what);
    probe_expect(r, "RETRY", $sformatf("%s, thread of the parked record", what));
    fill_wait(p, what);
    fill_wait(q, what);
  endtask

  task automatic unpark_record();
    load_until_ok(PARKED, PROBE_PORT, probe_addr(14'h0F2, PARK_SET));
    flush_until_ok(55, PROBE_PORT, probe_addr(14'h0F0, PARK_SET));
    flush_until_ok(56, PROBE_PORT, probe_addr(14'h0F1, PARK_SET));
    flush_until_ok(PARKED, PROBE_PORT, probe_addr(14'h0F2, PARK_SET));
  endtask

  // Requests sent one at a time, each once the one before is answered or has
  // allocated, until one is not refused or the list ends. A miss's line is
  // held at memory, so that the way it allocates stays TRANSIENT.
  task automatic spaced_refusals(int threads [$], logic [1:0] ops [$], logic [27:0] lines [$], int limit,
                                 output int refused, output int refused_flushes, output probe_t served,
                                 output bit found, input string what);
    refused         = 0;
    refused_flushes = 0;
    found           = 0;
    for (int k = 0; k < limit && !found; k++) begin
      int     i = k % threads.size();
      probe_t p;
      if (ops[i] != OP_FLUSH)
        u_memory.held_lines[line_of(lines[i])] = 1;
      probe_single(threads[i], ops[i], lines[i], p, what);
      served = p;
      if (probe_outcome(p) != "RETRY") begin
        found = 1;
      end else begin
        refused++;
        if (ops[i] == OP_FLUSH)
          refused_flushes++;
      end
    end
  endtask

  // Bursts in which every thread sends its request once, at consecutive
  // decisions, until a request is not refused. Only the refusals decided
  // before it are counted. Requests that allocated are kept for the drain.
  task automatic burst_refusals(int threads [$], logic [1:0] ops [$], logic [27:0] lines [$], int rounds,
                                output int refused, output int refused_flushes, output probe_t served,
                                output bit found, inout probe_t waiting [$], input string what);
    refused         = 0;
    refused_flushes = 0;
    found           = 0;
    for (int round = 0; round < rounds && !found; round++) begin
      probe_t burst [$];
      foreach (threads[i]) begin
        if (ops[i] != OP_FLUSH)
          u_memory.held_lines[line_of(lines[i])] = 1;
        burst.push_back(probe_post(threads[i], ops[i], lines[i]));
      end
      probe_burst(burst, $sformatf("%s, burst %0d", what, round + 1), 1);
      foreach (burst[i]) begin
        if (burst[i].allocated)
          waiting.push_back(burst[i]);
        if (found)
          continue;
        if (probe_outcome(burst[i]) != "RETRY") begin
          found  = 1;
          served = burst[i];
        end else begin
          refused++;
          if (burst[i].op == OP_FLUSH)
            refused_flushes++;
        end
      end
    end
  endtask

  // Load resent while refused, whose data must match
  task automatic load_expect(int thread, logic [27:0] addr, logic [63:0] expected, input string what);
    int          status = ST_RETRY;
    logic [63:0] rdata;
    for (int attempt = 0; attempt < 200 && status == ST_RETRY; attempt++) begin
      issue(thread, PROBE_PORT, OP_LOAD, addr, '0, 8'hFF, status, rdata);
      if (status == ST_RETRY)
        cycles(2);
    end
    if (status != ST_OK || rdata !== expected)
      case_miss($sformatf("%s: load of %07h answered %0d with %016h, expected OK with %016h", what, addr, status,
                          rdata, expected));
  endtask

  // The reserved line's writebacks once it has been replaced, and its data
  task automatic check_replaced(logic [27:0] line, int writebacks, logic [63:0] data, input string what);
    for (int waited = 0; writebacks_of(line) < writebacks && waited < PROBE_WAIT; waited++)
      @(negedge clk_core);
    if (writebacks_of(line) != writebacks)
      case_miss($sformatf("%s: line %06h written back %0d times, expected %0d", what, line_of(line),
                          writebacks_of(line), writebacks));
    else if (memory.read(doubleword_of(line)) !== data)
      case_miss($sformatf("%s: memory holds %016h at %07h, expected %016h", what, memory.read(doubleword_of(line)),
                          line, data));
  endtask

  // Misses of other threads alone end the reservation of a line whose
  // other way is TRANSIENT: one at a time on a CLEAN line, exactly 64
  // refusals, and in bursts on a line made DIRTY by another thread's store,
  // 64 to 192 writes with that store. The miss that then allocates replaces
  // the line, with a writeback when DIRTY.
  task automatic case_abandon_misses();
    string what = $sformatf("abandon_misses, bank %0d", probe_bank);
    $display("INFO case %s at edge %0d", what, edge_count);
    park_record(what);

    for (int variant = 0; variant < 2; variant++) begin
      int          set  = 8'h90 + variant;
      logic [27:0] line = probe_addr(14'h100, set);
      logic [63:0] data = memory.read(doubleword_of(line));
      string       name = variant == 0 ? "CLEAN, one at a time" : "DIRTY, in bursts";
      int          threads [$];
      logic [1:0]  ops [$];
      logic [27:0] lines [$];
      probe_t      waiting [$];
      probe_t      holder;
      probe_t      served;
      probe_t      p;
      int          refused;
      int          refused_flushes;
      int          writes;
      bit          found;

      // reserved line in the LRU way, the other way TRANSIENT
      reserve_line(OWNER_A, line, $sformatf("%s %s", what, name));
      if (variant == 1) begin
        probe_single(STORER, OP_STORE, line, p, what);
        probe_expect(p, "OK", $sformatf("%s %s, other thread's store hit", what, name));
        data = p.wdata;
      end
      hold_transient(HOLDER, probe_addr(14'h110, set), holder, what);

      for (int t = 0; t < (variant == 0 ? 8 : 40); t++) begin
        threads.push_back(t);
        ops.push_back(OP_LOAD);
        lines.push_back(probe_addr(14'h120 + t, set));
      end
      if (variant == 0)
        spaced_refusals(threads, ops, lines, LOST_RAISE_LIMIT + 8, refused, refused_flushes, served, found, what);
      else
        burst_refusals(threads, ops, lines, 8, refused, refused_flushes, served, found, waiting, what);
      if (found && served.allocated && variant == 0)
        waiting.push_back(served);

      // the store hit is a write of the entry too
      writes = refused + variant;
      $display("INFO %s %s: %0d misses refused, %0d writes of the reserved entry, then thread %0d %s", what, name,
               refused, writes, served.thread, found ? probe_outcome(served) : "not served");
      if (!found || !served.allocated)
        case_miss($sformatf("%s %s: no miss allocated after %0d refused", what, name, refused));
      else if (variant == 0 && writes != RAISE_LIMIT)
        case_miss($sformatf("%s %s: a miss allocated after %0d writes one at a time, expected %0d", what, name,
                            writes, RAISE_LIMIT));
      else if (writes < RAISE_LIMIT || writes > LOST_RAISE_LIMIT)
        case_miss($sformatf("%s %s: a miss allocated after %0d writes in bursts, bound %0d to %0d", what, name,
                            writes, RAISE_LIMIT, LOST_RAISE_LIMIT));
      check_replaced(line, variant, data, $sformatf("%s %s", what, name));

      waiting.push_back(holder);
      probe_drain(waiting, what);
      load_expect(STORER, line, data, $sformatf("%s %s, line read again", what, name));
      wait_quiet();
    end
    unpark_record();
    wait_quiet();
  endtask

  // Refused flushes and refused misses end the reservation together. One at
  // a time on a DIRTY line: the other thread's store, 31 flushes and 31
  // misses in turn, then the 32nd miss ends the reservation and the 33rd
  // replaces the line with its writeback. In bursts of flushes and misses in
  // turn on a CLEAN line: 63 to 192 refusals, then a flush is answered OK or
  // a miss allocates.
  task automatic case_abandon_flushes();
    string what = $sformatf("abandon_flushes, bank %0d", probe_bank);
    $display("INFO case %s at edge %0d", what, edge_count);
    park_record(what);

    for (int variant = 0; variant < 2; variant++) begin
      int          set  = 8'h92 + variant;
      logic [27:0] line = probe_addr(14'h100, set);
      logic [63:0] data = memory.read(doubleword_of(line));
      string       name = variant == 0 ? "DIRTY, one at a time" : "CLEAN, in bursts";
      int          threads [$];
      logic [1:0]  ops [$];
      logic [27:0] lines [$];
      probe_t      waiting [$];
      probe_t      holder;
      probe_t      served;
      probe_t      p;
      int          refused;
      int          refused_flushes;
      bit          found;

      reserve_line(OWNER_A, line, $sformatf("%s %s", what, name));
      if (variant == 0) begin
        probe_single(STORER, OP_STORE, line, p, what);
        probe_expect(p, "OK", $sformatf("%s %s, other thread's store hit", what, name));
        data = p.wdata;
      end
      hold_transient(HOLDER, probe_addr(14'h110, set), holder, what);

      if (variant == 0) begin
        for (int k = 0; k < 62; k++) begin
          threads.push_back(k % 2 == 0 ? 40 + (k / 2) % 12 : (k / 2) % 8);
          ops.push_back(k % 2 == 0 ? OP_FLUSH : OP_LOAD);
          lines.push_back(k % 2 == 0 ? line : probe_addr(14'h120 + (k / 2) % 8, set));
        end
        for (int k = 0; k < 2; k++) begin
          threads.push_back(31 % 8 + k);
          ops.push_back(OP_LOAD);
          lines.push_back(probe_addr(14'h120 + 31 % 8 + k, set));
        end
        spaced_refusals(threads, ops, lines, threads.size(), refused, refused_flushes, served, found, what);
      end else begin
        for (int k = 0; k < 24; k++) begin
          threads.push_back(k % 2 == 0 ? 40 + k / 2 : k / 2);
          ops.push_back(k % 2 == 0 ? OP_FLUSH : OP_LOAD);
          lines.push_back(k % 2 == 0 ? line : probe_addr(14'h120 + k / 2, set));
        end
        burst_refusals(threads, ops, lines, 12, refused, refused_flushes, served, found, waiting, what);
      end
      if (found && served.allocated && variant == 0)
        waiting.push_back(served);

      $display("INFO %s %s: %0d refused, %0d of them flushes, then thread %0d op %0d %s", what, name, refused,
               refused_flushes, served.thread, served.op, found ? probe_outcome(served) : "not served");
      if (variant == 0) begin
        if (!found || !served.allocated || refused != 63 || refused_flushes != 31)
          case_miss($sformatf("%s %s: %0d refused, %0d flushes among them, then %s, expected 63 and 31, then allocated",
                              what, name, refused, refused_flushes, found ? probe_outcome(served) : "nothing"));
      end else begin
        if (!found || !(served.allocated || served.op == OP_FLUSH && served.status == ST_OK))
          case_miss($sformatf("%s %s: nothing served after %0d refused", what, name, refused));
        else if (refused < RAISE_LIMIT - 1 || refused > LOST_RAISE_LIMIT || refused_flushes > HELD_LIMIT)
          case_miss($sformatf("%s %s: %0d refused with %0d flushes before the reservation ended, bound %0d to %0d with at most %0d flushes",
                              what, name, refused, refused_flushes, RAISE_LIMIT - 1, LOST_RAISE_LIMIT, HELD_LIMIT));
      end
      check_replaced(line, variant == 0 ? 1 : 0, data, $sformatf("%s %s", what, name));

      waiting.push_back(holder);
      probe_drain(waiting, what);
      load_expect(STORER, line, data, $sformatf("%s %s, line read again", what, name));
      wait_quiet();
    end
    unpark_record();
    wait_quiet();
  endtask

  // Both ways of a set reserved, for two owners that stay away. A load hit
  // on the LRU way's line raises its count and points the LRU bit at the
  // other line, so the misses end that reservation first, 64 of them, and
  // then the hit line's, 63 more. Each owner's store, sent at last, misses,
  // fetches its line again and is refused at replay, and the next one hits.
  task automatic case_abandon_both_ways();
    int          set    = 8'h94;
    logic [27:0] line_a = probe_addr(14'h100, set);
    logic [27:0] line_b = probe_addr(14'h101, set);
    int          owners [2] = '{OWNER_A, OWNER_B};
    int          expected [2] = '{RAISE_LIMIT, RAISE_LIMIT - 1};
    int          refused [2];
    int          refused_flushes;
    int          threads [$];
    logic [1:0]  ops [$];
    logic [27:0] lines [$];
    probe_t      waiting [$];
    probe_t      served;
    probe_t      p;
    bit          found;
    string       what = $sformatf("abandon_both_ways, bank %0d", probe_bank);
    $display("INFO case %s at edge %0d", what, edge_count);
    park_record(what);

    // A's line is the LRU way until the hit
    reserve_line(OWNER_A, line_a, what);
    reserve_line(OWNER_B, line_b, what);
    probe_single(HITTER, OP_LOAD, line_a, p, what);
    probe_expect(p, "OK", $sformatf("%s, load hit on A's line", what));

    for (int phase = 0; phase < 2; phase++) begin
      threads.delete();
      ops.delete();
      lines.delete();
      for (int t = 0; t < 8; t++) begin
        threads.push_back(8 * phase + t);
        ops.push_back(OP_LOAD);
        lines.push_back(probe_addr(14'h120 + 8 * phase + t, set));
      end
      spaced_refusals(threads, ops, lines, LOST_RAISE_LIMIT + 8, refused[phase], refused_flushes, served, found,
                      what);
      if (found && served.allocated)
        waiting.push_back(served);
      if (!found || !served.allocated || refused[phase] != expected[phase])
        case_miss($sformatf("%s: %s after %0d misses refused, expected allocated after %0d", what,
                            found ? probe_outcome(served) : "nothing served", refused[phase], expected[phase]));
    end
    $display("INFO %s: B's line replaced after %0d refused misses, then A's after %0d", what, refused[0], refused[1]);
    if (writebacks_of(line_a) != 0 || writebacks_of(line_b) != 0)
      case_miss($sformatf("%s: CLEAN lines written back %0d and %0d times", what, writebacks_of(line_a),
                          writebacks_of(line_b)));
    probe_drain(waiting, what);

    // the owners come back
    foreach (owners[i]) begin
      logic [27:0] line = i == 0 ? line_a : line_b;
      probe_single(owners[i], OP_STORE, line, p, what);
      probe_expect(p, "allocated", $sformatf("%s, owner %0d's store after its reservation ended", what, owners[i]));
      probe_finish(p, what);
      replay_expect(p, ST_RETRY, $sformatf("%s, owner %0d's store", what, owners[i]));
      probe_single(owners[i], OP_STORE, line, p, what);
      probe_expect(p, "OK", $sformatf("%s, owner %0d's store sent again", what, owners[i]));
      if (reads_of(line) != 2)
        case_miss($sformatf("%s: line %06h read %0d times, expected 2", what, line_of(line), reads_of(line)));
    end
    unpark_record();
    wait_quiet();
  endtask

  // A reserved line beside a TRANSIENT one. After a hit on the reserved line
  // the LRU bit points at the TRANSIENT way, and refused misses raise
  // nothing: 70 of them, then a flush of another thread is still refused.
  // With a load at the chain head, the fill leaves the way CLEAN and the next
  // miss allocates there, and then 62 misses end the reservation, whose count
  // the hit and the flush had raised to 2. With a store at the head the fill
  // reserves that way for a second owner, whose reservation 64 misses end
  // first.
  localparam int TRANSIENT_REFUSALS = 70;

  task automatic case_abandon_transient();
    string what = $sformatf("abandon_transient, bank %0d", probe_bank);
    $display("INFO case %s at edge %0d", what, edge_count);
    park_record(what);

    for (int variant = 0; variant < 2; variant++) begin
      int          set    = 8'h95 + variant;
      logic [27:0] line   = probe_addr(14'h100, set);
      logic [27:0] head   = probe_addr(14'h110, set);
      string       name   = variant == 0 ? "load at the head" : "store at the head";
      int          expected [2];
      int          refused;
      int          refused_flushes;
      int          threads [$];
      logic [1:0]  ops [$];
      logic [27:0] lines [$];
      probe_t      waiting [$];
      probe_t      holder;
      probe_t      served;
      probe_t      p;
      bit          found;

      reserve_line(OWNER_A, line, $sformatf("%s %s", what, name));
      u_memory.held_lines[line_of(head)] = 1;
      probe_single(HOLDER, variant == 0 ? OP_LOAD : OP_STORE, head, holder, what);
      probe_expect(holder, "allocated", $sformatf("%s %s, the TRANSIENT line", what, name));
      probe_single(HITTER, OP_LOAD, line, p, what);
      probe_expect(p, "OK", $sformatf("%s %s, load hit on the reserved line", what, name));

      // refusals while the LRU way is TRANSIENT
      for (int t = 0; t < 8; t++) begin
        threads.push_back(t);
        ops.push_back(OP_LOAD);
        lines.push_back(probe_addr(14'h120 + t, set));
      end
      spaced_refusals(threads, ops, lines, TRANSIENT_REFUSALS, refused, refused_flushes, served, found, what);
      if (found || refused != TRANSIENT_REFUSALS)
        case_miss($sformatf("%s %s: thread %0d %s after %0d misses refused with the LRU way TRANSIENT", what, name,
                            served.thread, probe_outcome(served), refused));
      probe_single(40, OP_FLUSH, line, p, what);
      probe_expect(p, "RETRY", $sformatf("%s %s, flush after %0d refusals with the LRU way TRANSIENT", what, name,
                                         refused));
      $display("INFO %s %s: %0d misses refused with the LRU way TRANSIENT, then a flush %s", what, name, refused,
               probe_outcome(p));

      // the fill, then refusals on the reserved LRU way
      probe_finish(holder, what);
      replay_expect(holder, variant == 0 ? ST_OK : ST_RETRY, $sformatf("%s %s, head of the chain", what, name));
      expected = variant == 0 ? '{0, RAISE_LIMIT - 2} : '{RAISE_LIMIT, RAISE_LIMIT - 2};
      for (int phase = 0; phase < 2; phase++) begin
        int first = phase == 0 ? 0 : 8;
        threads.delete();
        ops.delete();
        lines.delete();
        for (int t = 0; t < 8; t++) begin
          threads.push_back(first + t);
          ops.push_back(OP_LOAD);
          lines.push_back(probe_addr(14'h120 + first + t, set));
        end
        spaced_refusals(threads, ops, lines, LOST_RAISE_LIMIT + 8, refused, refused_flushes, served, found, what);
        if (found && served.allocated)
          waiting.push_back(served);
        $display("INFO %s %s: after the fill, %0d misses refused, then thread %0d %s", what, name, refused,
                 served.thread, found ? probe_outcome(served) : "not served");
        if (!found || !served.allocated || refused != expected[phase])
          case_miss($sformatf("%s %s: %s after %0d misses refused, expected allocated after %0d", what, name,
                              found ? probe_outcome(served) : "nothing served", refused, expected[phase]));
      end
      probe_drain(waiting, what);
      wait_quiet();
    end
    unpark_record();
    wait_quiet();
  endtask

  // The miss record in the set of a reserved line while its reservation
  // ends. R's refused miss makes the record, and its resends keep it while
  // the misses of other threads are refused. The 64th write ends the
  // reservation, the next miss of another thread is held, and R's resend
  // after it allocates.
  task automatic case_abandon_record();
    int          set      = 8'h97;
    int          recorded = 40;
    logic [27:0] line     = probe_addr(14'h100, set);
    int          threads [$];
    logic [1:0]  ops [$];
    logic [27:0] lines [$];
    int          refused;
    int          refused_flushes;
    probe_t      waiting [$];
    probe_t      holder;
    probe_t      served;
    bit          found;
    string       what = $sformatf("abandon_record, bank %0d", probe_bank);
    $display("INFO case %s at edge %0d", what, edge_count);

    reserve_line(OWNER_A, line, what);
    hold_transient(HOLDER, probe_addr(14'h110, set), holder, what);

    // R at writes 1, 21, 41 and 61, other threads between, a held miss at
    // 65 and R at 66
    for (int k = 0; k < 66; k++) begin
      int thread = k % 20 == 0 || k == 65 ? recorded : 41 + k % 7;
      threads.push_back(thread);
      ops.push_back(OP_LOAD);
      lines.push_back(probe_addr(14'h120 + thread, set));
    end
    spaced_refusals(threads, ops, lines, threads.size(), refused, refused_flushes, served, found, what);
    if (found && served.allocated)
      waiting.push_back(served);
    $display("INFO %s: %0d misses refused or held, then thread %0d %s", what, refused, served.thread,
             found ? probe_outcome(served) : "not served");
    if (!found || !served.allocated || served.thread != recorded || refused != RAISE_LIMIT + 1)
      case_miss($sformatf("%s: thread %0d %s after %0d misses refused or held, expected thread %0d allocated after %0d",
                          what, served.thread, found ? probe_outcome(served) : "not served", refused, recorded,
                          RAISE_LIMIT + 1));

    // every line filled, then the other threads in turn
    waiting.push_back(holder);
    probe_drain(waiting, what);
    for (int t = 41; t < 48; t++)
      load_until_ok(t, PROBE_PORT, probe_addr(14'h120 + t, set));
    wait_quiet();
  endtask

  // The owner's store against its window. 62 probes of other threads raise
  // the count at consecutive decisions from D, flushes and load hits in
  // turn, and the owner's store at D+62 hits. A reservation ended by 63
  // refused flushes and a load hit leaves the line in the cache, and the
  // owner's store hits. One ended by misses loses its line, and the owner's
  // store misses, is refused at replay with the line reserved again, and
  // the next one hits.
  localparam int WINDOW_OWNER = 62;

  task automatic case_abandon_owner();
    string what = $sformatf("abandon_owner, bank %0d", probe_bank);
    $display("INFO case %s at edge %0d", what, edge_count);

    for (int variant = 0; variant < 3; variant++) begin
      int          set  = 8'h98 + variant;
      logic [27:0] line = probe_addr(14'h100, set);
      string       name;
      int          threads [$];
      logic [1:0]  ops [$];
      logic [27:0] lines [$];
      int          refused;
      int          refused_flushes;
      probe_t      burst [$];
      probe_t      waiting [$];
      probe_t      holder;
      probe_t      served;
      probe_t      p;
      logic [63:0] data;
      bit          found;
      case (variant)
        0:       name = "store at D+62";
        1:       name = "store after an end in the cache";
        default: name = "store after an end by misses";
      endcase
      reserve_line(WINDOW_OWNER, line, $sformatf("%s %s", what, name));

      case (variant)
        0: begin
          for (int t = 0; t < WINDOW_OWNER; t++)
            burst.push_back(probe_post(t, t % 2 == 0 ? OP_FLUSH : OP_LOAD, line));
          burst.push_back(probe_post(WINDOW_OWNER, OP_STORE, line));
          probe_burst(burst, $sformatf("%s %s", what, name));
          foreach (burst[i])
            if (i < WINDOW_OWNER)
              probe_expect(burst[i], i % 2 == 0 ? "RETRY" : "OK", $sformatf("%s %s, raise at D+%0d", what, name, i));
          p = burst[WINDOW_OWNER];
          probe_expect(p, "OK", $sformatf("%s %s, owner's store at D+%0d", what, name, WINDOW_OWNER));
        end
        1: begin
          for (int t = 0; t < 12; t++) begin
            threads.push_back(40 + t);
            ops.push_back(OP_FLUSH);
            lines.push_back(line);
          end
          spaced_refusals(threads, ops, lines, HELD_LIMIT, refused, refused_flushes, served, found, what);
          if (found || refused != HELD_LIMIT)
            case_miss($sformatf("%s %s: %0d flushes refused, expected %0d", what, name, refused, HELD_LIMIT));
          probe_single(HITTER, OP_LOAD, line, p, what);
          probe_expect(p, "OK", $sformatf("%s %s, load hit at count 63", what, name));
          probe_single(WINDOW_OWNER, OP_STORE, line, p, what);
          probe_expect(p, "OK", $sformatf("%s %s, owner's store", what, name));
        end
        default: begin
          hold_transient(HOLDER, probe_addr(14'h110, set), holder, what);
          threads.push_back(40);
          ops.push_back(OP_LOAD);
          lines.push_back(probe_addr(14'h120, set));
          spaced_refusals(threads, ops, lines, LOST_RAISE_LIMIT + 8, refused, refused_flushes, served, found, what);
          if (!found || !served.allocated || refused != RAISE_LIMIT)
            case_miss($sformatf("%s %s: %s after %0d misses refused, expected allocated after %0d", what, name,
                                found ? probe_outcome(served) : "nothing served", refused, RAISE_LIMIT));
          if (found && served.allocated)
            waiting.push_back(served);
          waiting.push_back(holder);
          probe_drain(waiting, what);
          probe_single(WINDOW_OWNER, OP_STORE, line, p, what);
          probe_expect(p, "allocated", $sformatf("%s %s, owner's store", what, name));
          probe_finish(p, what);
          replay_expect(p, ST_RETRY, $sformatf("%s %s, owner's store", what, name));
          probe_single(41, OP_FLUSH, line, p, what);
          probe_expect(p, "RETRY", $sformatf("%s %s, flush of the line reserved again", what, name));
          probe_single(WINDOW_OWNER, OP_STORE, line, p, what);
          probe_expect(p, "OK", $sformatf("%s %s, owner's store sent again", what, name));
          if (reads_of(line) != 2)
            case_miss($sformatf("%s %s: line read %0d times, expected 2", what, name, reads_of(line)));
        end
      endcase
      data = p.wdata;
      $display("INFO %s %s: owner's store %s", what, name, probe_outcome(p));

      // the line is DIRTY and no longer reserved
      probe_single(42, OP_FLUSH, line, p, what);
      probe_expect(p, "RETRY", $sformatf("%s %s, flush of the owner's DIRTY line", what, name));
      check_replaced(line, 1, data, $sformatf("%s %s", what, name));
      flush_until_ok(42, PROBE_PORT, line);
      wait_quiet();
    end
  endtask

  // An empty name runs every case, each in every bank
  task automatic test_starvation(string only);
    power_on();
    memory_defaults();

    // The record and reservation cases leave each bank's record free, and
    // they run ahead of the W1 and W3 patterns, which can leave it taken.
    for (int bank = 0; bank < BANKS; bank++) begin
      probe_bank = bank;
      if (only == "" || only == "record_successive")
        case_record_successive();
      if (only == "" || only == "record_lapse")
        case_record_lapse();
      if (only == "" || only == "record_next_decision")
        case_record_next_decision();
      if (only == "" || only == "record_refused_successor")
        case_record_refused_successor();
      if (only == "" || only == "record_release")
        case_record_release();
      if (only == "" || only == "flush_limit")
        case_flush_limit();
      if (only == "" || only == "flush_consecutive")
        case_flush_consecutive();
      if (only == "" || only == "flush_count_links")
        case_flush_count_links();
      if (only == "" || only == "abandon_misses")
        case_abandon_misses();
      if (only == "" || only == "abandon_flushes")
        case_abandon_flushes();
      if (only == "" || only == "abandon_both_ways")
        case_abandon_both_ways();
      if (only == "" || only == "abandon_transient")
        case_abandon_transient();
      if (only == "" || only == "abandon_record")
        case_abandon_record();
      if (only == "" || only == "abandon_owner")
        case_abandon_owner();
      if (only == "" || only == "starve_miss") begin
        case_starve_miss($sformatf("load, bank %0d", bank), OP_LOAD, bank, 8'h3C);
        case_starve_miss($sformatf("store, bank %0d", bank), OP_STORE, bank, 8'h3D);
      end
      if (only == "" || only == "starve_flush")
        case_starve_flush(bank, 8'h5A);
    end
    probe_bank = 0;
    if (only == "" || only == "record_clearing")
      case_record_clearing();
    flush_all_and_check();
    foreach (bound_misses[i])
      fail(bound_misses[i]);
    if (bound_misses.size() > 0)
      $error("%0d checks of the starvation cases failed, the first: %s", bound_misses.size(), bound_misses[0]);
  endtask

  // --------------------------------------------------------------------------
  // Run selection and end
  // --------------------------------------------------------------------------

  string test_name = "random";
  int    seed      = 1;

  task automatic run_test();
    case (test_name)
      "full_load":    test_load(0);
      "quarter_load": test_load(1);
      "idle":         test_idle();
      "latency":      test_latency();
      "random":       test_random();
      "directed":     test_directed();
      "resets":       test_resets();
      "ahb":          test_ahb();
      "mbist":        test_mbist();
      "core_reset_read", "ahb_reset_read", "mbist_capture_end":
                      test_register_case(test_name);
      "bist_faults":  test_bist_faults();
      "crossing":     test_crossing();
      "replacement":  test_replacement();
      "starve_miss", "starve_flush", "record_successive", "record_lapse", "record_next_decision",
      "record_refused_successor", "record_release", "record_clearing", "flush_limit", "flush_consecutive",
      "flush_count_links", "abandon_misses", "abandon_flushes", "abandon_both_ways", "abandon_transient",
      "abandon_record", "abandon_owner":
                      test_starvation(test_name);
      "starvation":   test_starvation("");
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    model.step(edge_count);
    if (model.open_checks() != 0)
      fail($sformatf("%0d model checks never decided", model.open_checks()));
  endtask

  // One case of the resets or mbist run alone, from power-on
  task automatic test_register_case(string name);
    power_on();
    memory_defaults();
    case (name)
      "core_reset_read":   case_core_reset_read();
      "ahb_reset_read":    case_ahb_reset_read();
      "mbist_capture_end": case_mbist_capture_end();
      default:             ;
    endcase
  endtask

  function automatic void finish_run();
    $display("INFO %0d requests accepted, %0d answered, %0d values checked, %0d edges",
             accepted_total, answered_total, model.values_checked, edge_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("core_reset_settle_ns=%f", core_reset_settle));
    random_seed(seed);
    $display("INFO test %s, seed %0d, clk_core %0.3f ns, core reset %0d cycles", test_name, seed, core_period,
             core_reset_cycles);
    run_test();
    finish_run();
  end

  // watchdog
  initial begin
    real limit_ns;
    #1;
    limit_ns = test_name == "bist_faults" ? 1_500_000.0 : test_name == "mbist" ? 1_400_000.0 :
               test_name == "mbist_capture_end" ? 900_000.0 :
               test_name == "starvation" ? 1_500_000.0 :
               test_name == "replacement" || test_name == "resets" || test_name == "crossing" ? 400_000.0 :
               200_000.0;
    #(limit_ns);
    fail($sformatf("watchdog: the run did not end within %0.0f ns", limit_ns));
    finish_run();
  end

endmodule
