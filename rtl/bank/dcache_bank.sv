// ============================================================================
// dcache_bank.sv : one 8 KB two-way bank of the data cache
// ============================================================================

module dcache_bank
  import dcache_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,

  input  logic        wake,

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

  output logic        issue,

  output logic        rsp_valid,
  output logic [2:0]  rsp_port,
  output logic [5:0]  rsp_thread,
  output logic [1:0]  rsp_status,
  output logic [63:0] rsp_rdata,
  input  logic        rsp_credit,

  output logic        miss_valid,
  output logic [21:0] miss_line,
  input  logic        miss_credit,

  output logic        wb_start,
  output logic [21:0] wb_line,
  output logic        wb_valid,
  output logic [63:0] wb_data,
  output logic        wb_last,
  input  logic        wb_credit,

  input  logic        fill_valid,
  input  logic [21:0] fill_line,
  input  logic [63:0] fill_data,
  input  logic        fill_last,
  output logic        fill_ready,

  input  logic        drain,
  output logic        drained,
  output logic        ready,

  input  logic        bist_en,
  input  logic [8:0]  bist_addr,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic        bist_pattern,
  input  logic        bist_compare,
  input  logic        bist_clear,
  output logic [3:0]  bist_fail,

  output logic        evt_hit,
  output logic        evt_miss,
  output logic        evt_retry,
  output logic        evt_wb,
  output logic        evt_fill_error
);

  // Scan chains are stitched in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_scan;
  /* verilator lint_on UNUSEDSIGNAL */

  assign unused_scan = scan_in[0] ^ scan_in[1];
  assign scan_out    = 2'b00;

  // ==========================================================================
  // Reset stage
  // ==========================================================================

  // The synchronised core reset is released by a register of this bank, so
  // no release path crosses the L. The checks read the result synchronously.
  /* verilator lint_off SYNCASYNCNET */
  logic bank_rst_n;
  /* verilator lint_on SYNCASYNCNET */

  reset_stage u_reset_stage (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .rst_stage_n (bank_rst_n)
  );

  // ==========================================================================
  // Root clock gate
  // ==========================================================================

  logic clk_bank;
  logic root_enable;
  logic queue_valid;
  logic pipe_busy;
  logic data_busy;
  logic responses_busy;
  logic fill_busy;
  logic replay_busy;
  logic drain_busy;
  logic bist_busy;
  logic clearing;
  logic bist_active;
  logic credits_home;
  logic fill_held;
  logic drain_held;

  // Inputs that must be seen while the gate is shut are registered on the
  // free-running clock first; only wake enters the enable directly.
  always_ff @(posedge clk or negedge bank_rst_n) begin
    if (!bank_rst_n) begin
      fill_held  <= 1'b0;
      drain_held <= 1'b0;
    end else begin
      fill_held  <= fill_valid;
      drain_held <= drain;
    end
  end

  // wake covers a request in a port buffer or in the crossbar register, so
  // the gate is open at the edge where wr0 and wr1 are taken (wake_check).
  // Credits still owed to the bank (miss, writeback, landing) keep it open
  // for their return. The drain holds it open through BIST.
  assign root_enable = wake || fill_held || drain_held || !credits_home || queue_valid || pipe_busy || data_busy
                    || responses_busy || fill_busy || replay_busy || drain_busy || bist_busy || clearing || bist_active;

  clock_gate u_root_gate (
    .clk     (clk),
    .enable  (root_enable),
    .scan_en (scan_en),
    .rst_n   (bank_rst_n),
    .gclk    (clk_bank)
  );

  // ==========================================================================
  // Request queue and bypass (edge 3)
  // ==========================================================================

  logic        probe_issue;
  logic        probe_issued;
  logic        bypass_open;
  logic        request_valid;
  logic [2:0]  queue_port;
  logic [5:0]  queue_thread;
  logic [1:0]  queue_op;
  logic [13:0] queue_tag;
  logic [7:0]  queue_set;
  logic        queue_word;
  logic [7:0]  queue_mask;
  logic [63:0] queue_wdata;

  assign issue = probe_issued;

  bank_request_queue u_queue (
    .clk         (clk_bank),
    .rst_n       (bank_rst_n),
    .scan_en     (scan_en),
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
    .issue       (probe_issue),
    .bypass_open (bypass_open),
    .head_valid  (queue_valid),
    .next_valid  (request_valid),
    .next_port   (queue_port),
    .next_thread (queue_thread),
    .next_op     (queue_op),
    .next_tag    (queue_tag),
    .next_set    (queue_set),
    .next_word   (queue_word),
    .next_mask   (queue_mask),
    .next_wdata  (queue_wdata)
  );

  // ==========================================================================
  // Tag arrays and tag pipeline (edges 3 to 5)
  // ==========================================================================

  logic        fill_pending;
  logic [21:0] fill_buffer_line;
  logic        fill_issue;
  logic        walk_request;
  logic [8:0]  walk_index;
  logic [7:0]  clear_set;
  logic        clear_tables;
  logic        response_credit;
  logic        tag_read_enable;
  logic [7:0]  tag_read_set;
  logic [31:0] tag_read_data0;
  logic [31:0] tag_read_data1;
  logic [31:0] tag_out0;
  logic [31:0] tag_out1;
  logic        tag_write0;
  logic        tag_write1;
  logic [7:0]  tag_write_set;
  logic [31:0] tag_write_data;
  logic        lru_way;
  logic [7:0]  lookup_set;
  logic [5:0]  lookup_thread;
  logic        thread_busy;
  logic [5:0]  head_thread0;
  logic [5:0]  head_thread1;
  logic        head_store0;
  logic        head_store1;
  logic [2:0]  stage_port;
  logic [5:0]  stage_thread;
  logic [7:0]  stage_set;
  logic        stage_word;
  logic [7:0]  stage_mask;
  logic [63:0] stage_wdata;
  logic        lru_write;
  logic        lru_value;
  logic        link_own_write;
  logic        link_own_store;
  logic        link_next_write;
  logic [5:0]  link_next_index;
  logic        data_read;
  logic        data_write;
  logic        data_fill;
  logic        data_way;
  logic        data_word;
  logic        writeback_now;
  logic        response_now;
  logic [1:0]  response_status;
  logic        response_data;
  logic        credit_return;
  logic        decision_fill_done;
  logic        replay_start;
  logic [5:0]  replay_head;
  logic [5:0]  replay_tail;
  logic        walk_done;
  logic        wb_credit_ok;
  logic        replay_retry;
  logic        bist_capture;
  logic        bist_tag_men;
  logic        bist_data_men;

  // The SRAM output registers follow the arrays through the whole test, so
  // their gates need no strobe from the top
  assign bist_capture = bist_active;

  bank_tag_pipeline u_tag_pipe (
    .clk             (clk_bank),
    .rst_n           (bank_rst_n),
    .scan_en         (scan_en),
    .request_valid   (request_valid),
    .queue_valid     (queue_valid),
    .queue_port      (queue_port),
    .queue_thread    (queue_thread),
    .queue_op        (queue_op),
    .queue_tag       (queue_tag),
    .queue_set       (queue_set),
    .queue_word      (queue_word),
    .queue_mask      (queue_mask),
    .queue_wdata     (queue_wdata),
    .probe_issue     (probe_issue),
    .probe_issued    (probe_issued),
    .bypass_open     (bypass_open),
    .fill_pending    (fill_pending),
    .fill_busy       (fill_busy),
    .fill_line       (fill_buffer_line),
    .fill_issue      (fill_issue),
    .walk_request    (walk_request),
    .walk_index      (walk_index),
    .clearing        (clearing),
    .clear_set       (clear_set),
    .bist_active     (bist_active),
    .bist_capture    (bist_capture),
    .response_credit (response_credit),
    .tag_read_enable (tag_read_enable),
    .tag_read_set    (tag_read_set),
    .tag_read_data0  (tag_read_data0),
    .tag_read_data1  (tag_read_data1),
    .tag_out0        (tag_out0),
    .tag_out1        (tag_out1),
    .tag_write0      (tag_write0),
    .tag_write1      (tag_write1),
    .tag_write_set   (tag_write_set),
    .tag_write_data  (tag_write_data),
    .lookup_set      (lookup_set),
    .lru_way         (lru_way),
    .lookup_thread   (lookup_thread),
    .thread_busy     (thread_busy),
    .head_thread0    (head_thread0),
    .head_thread1    (head_thread1),
    .head_store0     (head_store0),
    .head_store1     (head_store1),
    .stage_port      (stage_port),
    .stage_thread    (stage_thread),
    .stage_set       (stage_set),
    .stage_word      (stage_word),
    .stage_mask      (stage_mask),
    .stage_wdata     (stage_wdata),
    .lru_write       (lru_write),
    .lru_value       (lru_value),
    .link_own_write  (link_own_write),
    .link_own_store  (link_own_store),
    .link_next_write (link_next_write),
    .link_next_index (link_next_index),
    .data_read       (data_read),
    .data_write      (data_write),
    .data_fill       (data_fill),
    .data_way        (data_way),
    .data_word       (data_word),
    .writeback_now   (writeback_now),
    .response_now    (response_now),
    .response_status (response_status),
    .response_data   (response_data),
    .credit_return   (credit_return),
    .fill_done       (decision_fill_done),
    .replay_start    (replay_start),
    .replay_head     (replay_head),
    .replay_tail     (replay_tail),
    .walk_done       (walk_done),
    .miss_credit     (miss_credit),
    .wb_credit       (wb_credit),
    .wb_credit_ok    (wb_credit_ok),
    .credits_home    (credits_home),
    .replay_retry    (replay_retry),
    .miss_valid      (miss_valid),
    .miss_line       (miss_line),
    .wb_start        (wb_start),
    .wb_line         (wb_line),
    .evt_hit         (evt_hit),
    .evt_miss        (evt_miss),
    .evt_retry       (evt_retry),
    .evt_wb          (evt_wb),
    .evt_fill_error  (evt_fill_error),
    .busy            (pipe_busy)
  );

  tag_sram u_tag0 (
    .clk          (clk_bank),
    .read_enable  (tag_read_enable),
    .read_addr    (tag_read_set),
    .read_data    (tag_read_data0),
    .write_enable (tag_write0),
    .write_addr   (tag_write_set),
    .write_data   (tag_write_data),
    .bist_en      (bist_en),
    .bist_men     (bist_tag_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr[7:0]),
    .bist_data    ({32{bist_pattern}})
  );

  tag_sram u_tag1 (
    .clk          (clk_bank),
    .read_enable  (tag_read_enable),
    .read_addr    (tag_read_set),
    .read_data    (tag_read_data1),
    .write_enable (tag_write1),
    .write_addr   (tag_write_set),
    .write_data   (tag_write_data),
    .bist_en      (bist_en),
    .bist_men     (bist_tag_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr[7:0]),
    .bist_data    ({32{bist_pattern}})
  );

  // ==========================================================================
  // LRU and link table (written at edge 5)
  // ==========================================================================

  logic       replay_step;
  logic [5:0] replay_current;
  logic [5:0] link_next;
  logic [2:0] link_port;
  logic       link_word;
  logic       link_store;
  logic       links_valid;

  bank_lru u_lru (
    .clk         (clk_bank),
    .scan_en     (scan_en),
    .clear       (clear_tables),
    .read_set    (lookup_set),
    .write_set   (stage_set),
    .way         (lru_way),
    .write       (lru_write),
    .value       (lru_value)
  );

  bank_link_table u_links (
    .clk           (clk_bank),
    .rst_n         (bank_rst_n),
    .scan_en       (scan_en),
    .clear         (clear_tables),
    .own_write     (link_own_write),
    .own_thread    (stage_thread),
    .own_port      (stage_port),
    .own_word      (stage_word),
    .own_store     (link_own_store),
    .next_write    (link_next_write),
    .next_index    (link_next_index),
    .next_thread   (stage_thread),
    .free          (replay_step),
    .free_index    (replay_current),
    .lookup_thread (lookup_thread),
    .thread_busy   (thread_busy),
    .head_thread0  (head_thread0),
    .head_thread1  (head_thread1),
    .head_store0   (head_store0),
    .head_store1   (head_store1),
    .replay_next   (link_next),
    .replay_port   (link_port),
    .replay_word   (link_word),
    .replay_store  (link_store),
    .any_valid     (links_valid)
  );

  // ==========================================================================
  // Data arrays and data path (edges 6 to 8)
  // ==========================================================================

  logic [63:0] fill_word0;
  logic [63:0] fill_word1;
  logic        replay_valid;
  logic [2:0]  replay_port;
  logic [5:0]  replay_thread;
  logic [1:0]  replay_status;
  logic [63:0] replay_rdata;
  logic        sram_enable0;
  logic        sram_enable1;
  logic        sram_write;
  logic        sram_read;
  logic [8:0]  sram_addr;
  logic [63:0] sram_wdata;
  logic [63:0] sram_mask;
  logic [63:0] sram_rdata0;
  logic [63:0] sram_rdata1;
  logic [63:0] data_out0;
  logic [63:0] data_out1;
  logic        fifo_write;
  logic [2:0]  fifo_port;
  logic [5:0]  fifo_thread;
  logic [1:0]  fifo_status;
  logic [63:0] fifo_rdata;

  bank_data_path u_data_path (
    .clk                 (clk_bank),
    .rst_n               (bank_rst_n),
    .scan_en             (scan_en),
    .data_read           (data_read),
    .data_write          (data_write),
    .data_fill           (data_fill),
    .data_way            (data_way),
    .data_word           (data_word),
    .writeback_now       (writeback_now),
    .response_now        (response_now),
    .response_status     (response_status),
    .response_data       (response_data),
    .stage_port          (stage_port),
    .stage_thread        (stage_thread),
    .stage_set           (stage_set),
    .stage_mask          (stage_mask),
    .stage_wdata         (stage_wdata),
    .fill_word0          (fill_word0),
    .fill_word1          (fill_word1),
    .replay_valid        (replay_valid),
    .replay_port         (replay_port),
    .replay_thread       (replay_thread),
    .replay_status       (replay_status),
    .replay_rdata        (replay_rdata),
    .sram_enable0        (sram_enable0),
    .sram_enable1        (sram_enable1),
    .sram_write          (sram_write),
    .sram_read           (sram_read),
    .sram_addr           (sram_addr),
    .sram_wdata          (sram_wdata),
    .sram_mask           (sram_mask),
    .sram_rdata0         (sram_rdata0),
    .sram_rdata1         (sram_rdata1),
    .bist_capture        (bist_capture),
    .data_out0           (data_out0),
    .data_out1           (data_out1),
    .response_valid      (fifo_write),
    .response_port       (fifo_port),
    .response_thread     (fifo_thread),
    .response_status_out (fifo_status),
    .response_rdata      (fifo_rdata),
    .wb_valid            (wb_valid),
    .wb_data             (wb_data),
    .wb_last             (wb_last),
    .busy                (data_busy)
  );

  data_sram u_data0 (
    .clk        (clk_bank),
    .enable     (sram_enable0),
    .write      (sram_write),
    .read       (sram_read),
    .addr       (sram_addr),
    .write_data (sram_wdata),
    .write_mask (sram_mask),
    .read_data  (sram_rdata0),
    .bist_en    (bist_en),
    .bist_men   (bist_data_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_data  ({64{bist_pattern}})
  );

  data_sram u_data1 (
    .clk        (clk_bank),
    .enable     (sram_enable1),
    .write      (sram_write),
    .read       (sram_read),
    .addr       (sram_addr),
    .write_data (sram_wdata),
    .write_mask (sram_mask),
    .read_data  (sram_rdata1),
    .bist_en    (bist_en),
    .bist_men   (bist_data_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_data  ({64{bist_pattern}})
  );

  // ==========================================================================
  // Response FIFO and landing credits
  // ==========================================================================

  logic responses_idle;

  bank_response_fifo #(
    .DEPTH (RSP_DEPTH)
  ) u_responses (
    .clk              (clk_bank),
    .rst_n            (bank_rst_n),
    .scan_en          (scan_en),
    .write            (fifo_write),
    .write_port       (fifo_port),
    .write_thread     (fifo_thread),
    .write_status     (fifo_status),
    .write_rdata      (fifo_rdata),
    .reserve          (probe_issue || replay_step),
    .release_credit   (credit_return),
    .credit_available (response_credit),
    .rsp_valid        (rsp_valid),
    .rsp_port         (rsp_port),
    .rsp_thread       (rsp_thread),
    .rsp_status       (rsp_status),
    .rsp_rdata        (rsp_rdata),
    .rsp_credit       (rsp_credit),
    .busy             (responses_busy),
    .idle             (responses_idle)
  );

  // ==========================================================================
  // Fill buffer and replay
  // ==========================================================================

  logic replay_done;

  bank_fill_buffer u_fill (
    .clk        (clk_bank),
    .rst_n      (bank_rst_n),
    .scan_en    (scan_en),
    .fill_valid (fill_valid),
    .fill_line  (fill_line),
    .fill_data  (fill_data),
    .fill_last  (fill_last),
    .fill_ready (fill_ready),
    .issue      (fill_issue),
    .done       (decision_fill_done || replay_done),
    .pending    (fill_pending),
    .busy       (fill_busy),
    .line       (fill_buffer_line),
    .word0      (fill_word0),
    .word1      (fill_word1)
  );

  bank_replay u_replay (
    .clk              (clk_bank),
    .rst_n            (bank_rst_n),
    .scan_en          (scan_en),
    .start            (replay_start),
    .start_head       (replay_head),
    .start_tail       (replay_tail),
    .credit_available (response_credit),
    .step             (replay_step),
    .done             (replay_done),
    .retry            (replay_retry),
    .current          (replay_current),
    .link_next        (link_next),
    .link_port        (link_port),
    .link_word        (link_word),
    .link_store       (link_store),
    .fill_word0       (fill_word0),
    .fill_word1       (fill_word1),
    .response_valid   (replay_valid),
    .response_port    (replay_port),
    .response_thread  (replay_thread),
    .response_status  (replay_status),
    .response_rdata   (replay_rdata),
    .busy             (replay_busy)
  );

  // ==========================================================================
  // Drain, clear and BIST
  // ==========================================================================

  logic bank_idle;

  assign bank_idle = !queue_valid && !pipe_busy && !data_busy && !fill_busy && !replay_busy && !links_valid;

  bank_drain_walker u_drain (
    .clk             (clk_bank),
    .rst_n           (bank_rst_n),
    .drain           (drain),
    .bank_idle       (bank_idle),
    .wb_credit_ok    (wb_credit_ok),
    .credits_home    (credits_home),
    .responses_empty (responses_idle),
    .walk_done       (walk_done),
    .walk_request    (walk_request),
    .walk_index      (walk_index),
    .drained         (drained),
    .busy            (drain_busy)
  );

  bank_clear_walker u_clear (
    .clk          (clk_bank),
    .rst_n        (bank_rst_n),
    .bist_en      (bist_en),
    .bist_active  (bist_active),
    .clearing     (clearing),
    .clear_set    (clear_set),
    .clear_tables (clear_tables),
    .ready        (ready)
  );

  bank_bist_collar u_bist (
    .clk          (clk_bank),
    .rst_n        (bank_rst_n),
    .bist_active  (bist_active),
    .bist_upper   (bist_addr[8]),
    .bist_men     (bist_men),
    .bist_ren     (bist_ren),
    .bist_pattern (bist_pattern),
    .bist_compare (bist_compare),
    .bist_clear   (bist_clear),
    .tag_men      (bist_tag_men),
    .data_men     (bist_data_men),
    .tag_out0     (tag_out0),
    .tag_out1     (tag_out1),
    .data_out0    (data_out0),
    .data_out1    (data_out1),
    .bist_fail    (bist_fail),
    .busy         (bist_busy)
  );

  // Checks
  wake_check : assert property (@(posedge clk) disable iff (!bank_rst_n) (wr0_valid || wr1_valid) |-> wake);

  landing_wake_check : assert property (@(posedge clk) disable iff (!bank_rst_n) rsp_credit |-> root_enable);

  credit_wake_check : assert property (@(posedge clk) disable iff (!bank_rst_n) (miss_credit || wb_credit) |-> root_enable);

  fill_wake_check : assert property (@(posedge clk) disable iff (!bank_rst_n) fill_ready |-> root_enable);

  bist_wake_check : assert property (@(posedge clk) disable iff (!bank_rst_n) (bist_en || bist_clear || bist_compare) |-> root_enable);

endmodule
