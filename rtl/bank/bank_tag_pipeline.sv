// ============================================================================
// bank_tag_pipeline.sv : issue, tag read, forwarding and decision stages
// ============================================================================

module bank_tag_pipeline
  import dcache_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        request_valid,
  input  logic        queue_valid,
  input  logic [2:0]  queue_port,
  input  logic [5:0]  queue_thread,
  input  logic [1:0]  queue_op,
  input  logic [13:0] queue_tag,
  input  logic [7:0]  queue_set,
  input  logic        queue_word,
  input  logic [7:0]  queue_mask,
  input  logic [63:0] queue_wdata,
  output logic        probe_issue,
  output logic        probe_issued,
  output logic        bypass_open,

  input  logic        fill_pending,
  input  logic        fill_busy,
  input  logic [21:0] fill_line,
  output logic        fill_issue,
  input  logic        walk_request,
  input  logic [8:0]  walk_index,

  input  logic        clearing,
  input  logic [7:0]  clear_set,
  input  logic        bist_active,
  input  logic        bist_capture,
  input  logic        response_credit,

  output logic        tag_read_enable,
  output logic [7:0]  tag_read_set,
  input  logic [31:0] tag_read_data0,
  input  logic [31:0] tag_read_data1,
  output logic [31:0] tag_out0,
  output logic [31:0] tag_out1,
  output logic        tag_write0,
  output logic        tag_write1,
  output logic [7:0]  tag_write_set,
  output logic [31:0] tag_write_data,

  output logic [7:0]  lookup_set,
  input  logic        lru_way,
  output logic [5:0]  lookup_thread,
  input  logic        thread_busy,
  output logic [5:0]  head_thread0,
  output logic [5:0]  head_thread1,
  input  logic        head_store0,
  input  logic        head_store1,

  output logic [2:0]  stage_port,
  output logic [5:0]  stage_thread,
  output logic [7:0]  stage_set,
  output logic        stage_word,
  output logic [7:0]  stage_mask,
  output logic [63:0] stage_wdata,

  output logic        lru_write,
  output logic        lru_value,
  output logic        link_own_write,
  output logic        link_own_store,
  output logic        link_next_write,
  output logic [5:0]  link_next_index,
  output logic        data_read,
  output logic        data_write,
  output logic        data_fill,
  output logic        data_way,
  output logic        data_word,
  output logic        writeback_now,
  output logic        response_now,
  output logic [1:0]  response_status,
  output logic        response_data,
  output logic        credit_return,
  output logic        fill_done,
  output logic        replay_start,
  output logic [5:0]  replay_head,
  output logic [5:0]  replay_tail,
  output logic        walk_done,

  input  logic        miss_credit,
  input  logic        wb_credit,
  output logic        wb_credit_ok,
  output logic        credits_home,

  input  logic        replay_retry,
  output logic        miss_valid,
  output logic [21:0] miss_line,
  output logic        wb_start,
  output logic [21:0] wb_line,
  output logic        evt_hit,
  output logic        evt_miss,
  output logic        evt_retry,
  output logic        evt_wb,
  output logic        evt_fill_error,
  output logic        busy
);

  localparam int MISS_WIDTH = $clog2(MISS_SLOTS + 1);
  localparam int WB_WIDTH   = $clog2(WB_SLOTS + 1);

  // ==========================================================================
  // Issue (edge 3)
  // ==========================================================================

  logic        p1_probe;
  logic        p1_fill;
  logic        p1_walk;
  logic        p1_any;
  logic        p2_probe;
  logic        p2_fill;
  logic        p2_walk;
  logic        p2_any;
  logic        bubble;
  logic        bubble_late;
  logic        issue_block;
  logic        probe_allowed;
  logic        walk_issue;
  logic        issue_any;
  logic        stage1_enable;

  assign p1_any = p1_probe || p1_fill || p1_walk;
  assign p2_any = p2_probe || p2_fill || p2_walk;

  // A fill reads its tags only after two cycles without issue, so every older
  // probe has decided and a dirty bubble it raised delays the fill
  // A walk step goes ahead of a request that would bypass the queue; the
  // request is then queued and issued from there
  assign issue_block   = bubble || clearing || bist_active;
  assign probe_allowed = !fill_busy && response_credit && !p1_walk && !p2_walk && !issue_block;
  assign bypass_open   = probe_allowed && !walk_request;
  assign probe_issue   = (probe_allowed && queue_valid) || (bypass_open && request_valid);
  assign fill_issue    = fill_pending && !p1_any && !p2_any && !issue_block;
  assign walk_issue    = walk_request && !queue_valid && !fill_busy && !p1_any && !p2_any && !issue_block;
  assign issue_any     = probe_issue || fill_issue || walk_issue;

  // request_valid holds the incoming wr0_valid, which crosses the L, so it
  // reaches only the tag read enable and the ungated p1_probe. The address
  // select and the stage-1 gate come from bank registers.
  assign tag_read_enable = issue_any;
  assign stage1_enable   = probe_allowed || fill_issue || walk_issue;

  always_comb begin
    tag_read_set = queue_set;
    if (walk_issue) begin
      tag_read_set = walk_index[8:1];
    end
    if (fill_issue) begin
      tag_read_set = fill_line[7:0];
    end
  end

  // Stage 1 registers
  logic        p1_clk;
  logic [2:0]  p1_port;
  logic [5:0]  p1_thread;
  logic [1:0]  p1_op;
  logic [13:0] p1_tag;
  logic [7:0]  p1_set;
  logic        p1_word;
  logic        p1_way;
  logic [7:0]  p1_mask;
  logic [63:0] p1_wdata;

  clock_gate u_p1_gate (
    .clk     (clk),
    .enable  (stage1_enable),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (p1_clk)
  );

  always_ff @(posedge p1_clk) begin
    p1_port   <= queue_port;
    p1_thread <= queue_thread;
    p1_op     <= queue_op;
    p1_tag    <= fill_issue ? fill_line[21:8] : queue_tag;
    p1_set    <= tag_read_set;
    p1_word   <= queue_word;
    p1_way    <= walk_index[0];
    p1_mask   <= queue_mask;
    p1_wdata  <= queue_wdata;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_probe <= 1'b0;
      p1_fill  <= 1'b0;
      p1_walk  <= 1'b0;
    end else begin
      p1_probe <= probe_issue;
      p1_fill  <= fill_issue;
      p1_walk  <= walk_issue;
    end
  end

  // Registered issue strobe, returned to the corner as the queue credit
  assign probe_issued = p1_probe;

  // ==========================================================================
  // Tag output registers and stage 2 (edge 4)
  // ==========================================================================

  logic        p2_clk;
  logic        tag_out_clk;
  logic [13:0] p2_tag;
  logic [1:0]  p2_op;
  logic        p2_way;
  logic        busy_thread;
  logic        lru_victim;
  logic        same_set;
  logic        match_f1;
  logic        match_f2;
  logic        equal_f1;
  logic        equal_f2;
  logic        f1_we;
  logic [7:0]  f1_set;
  logic        f1_way;
  logic [28:0] f1_entry;
  logic        f2_we;
  logic        f2_way;
  logic [28:0] f2_entry;

  // Nothing but these registers sits behind the tag SRAM outputs
  clock_gate u_tag_out_gate (
    .clk     (clk),
    .enable  (p1_any || bist_capture),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (tag_out_clk)
  );

  always_ff @(posedge tag_out_clk) begin
    tag_out0 <= tag_read_data0;
    tag_out1 <= tag_read_data1;
  end

  clock_gate u_p2_gate (
    .clk     (clk),
    .enable  (p1_any),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (p2_clk)
  );

  // Set and tag matches against the two forwarded entries, the LRU bit and the
  // thread's link are taken here, a cycle ahead of the decision. The entry
  // written at the next edge carries the tag of the probe now deciding, and
  // its LRU and link updates are folded in.
  always_ff @(posedge p2_clk) begin
    stage_port   <= p1_port;
    stage_thread <= p1_thread;
    p2_op        <= p1_op;
    p2_tag       <= p1_tag;
    stage_set    <= p1_set;
    stage_word   <= p1_word;
    p2_way       <= p1_way;
    stage_mask   <= p1_mask;
    stage_wdata  <= p1_wdata;
    match_f1     <= same_set;
    match_f2     <= (p1_set == f1_set);
    equal_f1     <= (p1_tag == p2_tag);
    equal_f2     <= (p1_tag == f1_entry[13:0]);
    busy_thread  <= thread_busy || (link_own_write && (p1_thread == stage_thread));
    lru_victim   <= (lru_write && same_set) ? lru_value : lru_way;
  end

  assign same_set      = (p1_set == stage_set);
  assign lookup_set    = p1_set;
  assign lookup_thread = p1_thread;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p2_probe <= 1'b0;
      p2_fill  <= 1'b0;
      p2_walk  <= 1'b0;
    end else begin
      p2_probe <= p1_probe;
      p2_fill  <= p1_fill;
      p2_walk  <= p1_walk;
    end
  end

  // ==========================================================================
  // Decision (edge 5)
  // ==========================================================================

  logic        select_f1_way0;
  logic        select_f1_way1;
  logic        select_f2_way0;
  logic        select_f2_way1;
  logic [28:0] entry0;
  logic [28:0] entry1;
  logic        tag_equal0;
  logic        tag_equal1;

  assign select_f1_way0 = match_f1 && f1_we && !f1_way;
  assign select_f1_way1 = match_f1 && f1_we && f1_way;
  assign select_f2_way0 = match_f2 && f2_we && !f2_way;
  assign select_f2_way1 = match_f2 && f2_we && f2_way;

  always_comb begin
    entry0     = tag_out0[28:0];
    tag_equal0 = (tag_out0[13:0] == p2_tag);
    if (select_f2_way0) begin
      entry0     = f2_entry;
      tag_equal0 = equal_f2;
    end
    if (select_f1_way0) begin
      entry0     = f1_entry;
      tag_equal0 = equal_f1;
    end
  end

  always_comb begin
    entry1     = tag_out1[28:0];
    tag_equal1 = (tag_out1[13:0] == p2_tag);
    if (select_f2_way1) begin
      entry1     = f2_entry;
      tag_equal1 = equal_f2;
    end
    if (select_f1_way1) begin
      entry1     = f1_entry;
      tag_equal1 = equal_f1;
    end
  end

  assign head_thread0 = entry0[22:17];
  assign head_thread1 = entry1[22:17];

  // Credits
  logic [MISS_WIDTH-1:0] miss_credits;
  logic [WB_WIDTH-1:0]   wb_credits;
  logic                  miss_credit_ok;
  logic                  wb_idle;

  assign miss_credit_ok = (miss_credits != '0);
  assign wb_credit_ok   = (wb_credits != '0);
  assign wb_idle        = (wb_credits == WB_WIDTH'(WB_SLOTS));
  assign credits_home   = wb_idle && (miss_credits == MISS_WIDTH'(MISS_SLOTS));

  logic        decision_write0;
  logic        decision_write1;
  logic        decision_rewrite0;
  logic        decision_rewrite1;
  logic [31:0] decision_entry;
  logic        decision_miss;
  logic [13:0] decision_wb_tag;
  logic        decision_word_select;
  logic        decision_fill_error;
  logic        decision_hit;
  logic        decision_miss_event;
  logic        decision_retry;
  logic        record_held;
  logic        record_thread;
  logic        record_set;
  logic        record_open;
  logic        record_make;
  logic        record_bump;
  logic        record_name;
  logic        record_release;

  bank_decision u_decision (
    .probe            (p2_probe),
    .fill             (p2_fill),
    .walk             (p2_walk),
    .op               (p2_op),
    .thread           (stage_thread),
    .tag              (p2_tag),
    .walk_way         (p2_way),
    .entry0           (entry0),
    .entry1           (entry1),
    .tag_equal0       (tag_equal0),
    .tag_equal1       (tag_equal1),
    .lru_way          (lru_victim),
    .thread_busy      (busy_thread),
    .head_store0      (head_store0),
    .head_store1      (head_store1),
    .miss_credit_ok   (miss_credit_ok),
    .wb_credit_ok     (wb_credit_ok),
    .wb_idle          (wb_idle),
    .wb_window_busy   (bubble || bubble_late),
    .record_held      (record_held),
    .record_thread    (record_thread),
    .record_set       (record_set),
    .record_open      (record_open),
    .tag_write0       (decision_write0),
    .tag_write1       (decision_write1),
    .tag_rewrite0     (decision_rewrite0),
    .tag_rewrite1     (decision_rewrite1),
    .tag_entry        (decision_entry),
    .lru_write        (lru_write),
    .lru_value        (lru_value),
    .link_own_write   (link_own_write),
    .link_own_store   (link_own_store),
    .link_next_write  (link_next_write),
    .link_next_index  (link_next_index),
    .record_make      (record_make),
    .record_bump      (record_bump),
    .record_name      (record_name),
    .record_release   (record_release),
    .miss_start       (decision_miss),
    .wb_start         (writeback_now),
    .wb_tag           (decision_wb_tag),
    .data_read        (data_read),
    .data_write       (data_write),
    .data_fill        (data_fill),
    .data_way         (data_way),
    .data_word_select (decision_word_select),
    .response_now     (response_now),
    .response_status  (response_status),
    .response_data    (response_data),
    .credit_return    (credit_return),
    .fill_done        (fill_done),
    .fill_error       (decision_fill_error),
    .replay_start     (replay_start),
    .replay_head      (replay_head),
    .replay_tail      (replay_tail),
    .walk_done        (walk_done),
    .event_hit        (decision_hit),
    .event_miss       (decision_miss_event),
    .event_retry      (decision_retry)
  );

  assign data_word = decision_word_select && stage_word;

  // Miss record, matched against the probe entering this stage
  bank_miss_record u_record (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .clearing        (clearing),
    .advance         (p1_any),
    .next_set        (p1_set),
    .next_thread     (p1_thread),
    .stage_set       (stage_set),
    .stage_thread    (stage_thread),
    .make            (record_make),
    .bump            (record_bump),
    .name            (record_name),
    .release_record  (record_release),
    .held            (record_held),
    .recorded_thread (record_thread),
    .recorded_set    (record_set),
    .open            (record_open)
  );

  // Tag write port; the clear walker owns it while the arrays are cleared
  assign tag_write0     = clearing || decision_write0 || decision_rewrite0;
  assign tag_write1     = clearing || decision_write1 || decision_rewrite1;
  assign tag_write_set  = clearing ? clear_set : stage_set;
  assign tag_write_data = clearing ? 32'h0 : decision_entry;

  // ==========================================================================
  // Forwarding registers
  // ==========================================================================

  logic f1_clk;
  logic f2_clk;

  clock_gate u_f1_gate (
    .clk     (clk),
    .enable  (p2_any),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (f1_clk)
  );

  always_ff @(posedge f1_clk) begin
    f1_set   <= stage_set;
    f1_way   <= decision_write1;
    f1_entry <= decision_entry[28:0];
  end

  clock_gate u_f2_gate (
    .clk     (clk),
    .enable  (f1_we),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (f2_clk)
  );

  always_ff @(posedge f2_clk) begin
    f2_way   <= f1_way;
    f2_entry <= f1_entry;
  end

  // ==========================================================================
  // Credits, bubble and registered outputs
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f1_we          <= 1'b0;
      f2_we          <= 1'b0;
      bubble         <= 1'b0;
      bubble_late    <= 1'b0;
      miss_credits   <= MISS_WIDTH'(MISS_SLOTS);
      wb_credits     <= WB_WIDTH'(WB_SLOTS);
      miss_valid     <= 1'b0;
      wb_start       <= 1'b0;
      evt_hit        <= 1'b0;
      evt_miss       <= 1'b0;
      evt_retry      <= 1'b0;
      evt_wb         <= 1'b0;
      evt_fill_error <= 1'b0;
    end else begin
      f1_we          <= decision_write0 || decision_write1;
      f2_we          <= f1_we;
      bubble         <= writeback_now;
      bubble_late    <= bubble;
      miss_credits   <= miss_credits - MISS_WIDTH'(decision_miss) + MISS_WIDTH'(miss_credit);
      wb_credits     <= wb_credits - WB_WIDTH'(writeback_now) + WB_WIDTH'(wb_credit);
      miss_valid     <= decision_miss;
      wb_start       <= writeback_now;
      evt_hit        <= decision_hit;
      evt_miss       <= decision_miss_event;
      evt_retry      <= decision_retry || replay_retry;
      evt_wb         <= writeback_now;
      evt_fill_error <= decision_fill_error;
    end
  end

  logic line_clk;

  clock_gate u_line_gate (
    .clk     (clk),
    .enable  (p2_any),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .gclk    (line_clk)
  );

  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      miss_line <= '0;
      wb_line   <= '0;
    end else begin
      miss_line <= {p2_tag, stage_set};
      wb_line   <= {decision_wb_tag, stage_set};
    end
  end

  assign busy = p1_any || p2_any || f1_we || f2_we || bubble || bubble_late || miss_valid || wb_start
             || evt_hit || evt_miss || evt_retry || evt_wb || evt_fill_error;

  // ==========================================================================
  // Checks
  // ==========================================================================

  issue_check : assert property (@(posedge clk) disable iff (!rst_n) $onehot0({probe_issue, fill_issue, walk_issue}));

  stage1_check : assert property (@(posedge clk) disable iff (!rst_n) issue_any |-> stage1_enable);

  credit_check : assert property (@(posedge clk) disable iff (!rst_n)
                                  (miss_credits <= MISS_WIDTH'(MISS_SLOTS)) && (wb_credits <= WB_WIDTH'(WB_SLOTS)));

  hit_check : assert property (@(posedge clk) disable iff (!rst_n)
                               p2_any |-> !(tag_equal0 && tag_equal1 && (entry0[15:14] != TS_INVALID) && (entry1[15:14] != TS_INVALID)));

  tag_port_check : assert property (@(posedge clk) disable iff (!rst_n) clearing |-> !p2_any);

endmodule
