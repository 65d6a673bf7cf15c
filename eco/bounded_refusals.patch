diff --git a/design.json b/design.json
index dd7b430..619fe92 100644
--- a/design.json
+++ b/design.json
@@ -16,6 +16,7 @@
     "rtl/bank/bank_fill_buffer.sv",
     "rtl/bank/bank_link_table.sv",
     "rtl/bank/bank_lru.sv",
+    "rtl/bank/bank_miss_record.sv",
     "rtl/bank/bank_replay.sv",
     "rtl/bank/bank_request_queue.sv",
     "rtl/bank/bank_response_fifo.sv",
@@ -105,7 +106,8 @@
       "+test=resets",
       "+test=ahb",
       "+test=mbist",
-      "+test=replacement"
+      "+test=replacement",
+      "+test=starvation"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/designs/dcache_bank.json b/designs/dcache_bank.json
index e4e66bc..a7e8d8e 100644
--- a/designs/dcache_bank.json
+++ b/designs/dcache_bank.json
@@ -16,6 +16,7 @@
     "rtl/bank/bank_fill_buffer.sv",
     "rtl/bank/bank_link_table.sv",
     "rtl/bank/bank_lru.sv",
+    "rtl/bank/bank_miss_record.sv",
     "rtl/bank/bank_replay.sv",
     "rtl/bank/bank_request_queue.sv",
     "rtl/bank/bank_response_fifo.sv",
@@ -84,7 +85,8 @@
       "+test=resets",
       "+test=ahb",
       "+test=mbist",
-      "+test=replacement"
+      "+test=replacement",
+      "+test=starvation"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/rtl/bank/bank_decision.sv b/rtl/bank/bank_decision.sv
index d3c4af3..624821e 100644
--- a/rtl/bank/bank_decision.sv
+++ b/rtl/bank/bank_decision.sv
@@ -27,6 +27,11 @@ module bank_decision
   input  logic        wb_idle,
   input  logic        wb_window_busy,
 
+  input  logic        record_held,
+  input  logic        record_thread,
+  input  logic        record_set,
+  input  logic        record_open,
+
   output logic        tag_write0,
   output logic        tag_write1,
   output logic        tag_rewrite0,
@@ -41,6 +46,11 @@ module bank_decision
   output logic        link_next_write,
   output logic [5:0]  link_next_index,
 
+  output logic        record_make,
+  output logic        record_bump,
+  output logic        record_name,
+  output logic        record_release,
+
   output logic        miss_start,
   output logic        wb_start,
   output logic [13:0] wb_tag,
@@ -117,6 +127,7 @@ module bank_decision
   logic [15:0] victim_entry;
   logic        victim_dirty;
   logic        wb_free;
+  logic        allocate_able;
   logic        allocate_ok;
 
   assign locked0      = (state0 == TS_TRANSIENT) || (line_valid0 && flag0);
@@ -127,7 +138,8 @@ module bank_decision
   assign victim_entry = victim_way ? entry1[15:0] : entry0[15:0];
   assign victim_dirty = (victim_entry[15:14] == TS_DIRTY);
   assign wb_free      = wb_credit_ok && !wb_window_busy;
-  assign allocate_ok  = victim_free && miss_credit_ok && (!victim_dirty || wb_free);
+  assign allocate_able = victim_free && miss_credit_ok && (!victim_dirty || wb_free);
+  assign allocate_ok   = allocate_able && !record_held;
 
   // Probe outcome
   logic is_load;
@@ -139,6 +151,7 @@ module bank_decision
   logic load_hit;
   logic store_hit;
   logic flush_hit;
+  logic flush_held;
   logic flush_clean;
   logic flush_dirty;
   logic load_join;
@@ -159,8 +172,8 @@ module bank_decision
   assign load_hit         = probe_go && is_load && hit;
   assign store_hit        = probe_go && is_store && hit;
   assign flush_hit        = probe_go && is_flush && hit;
-  assign flush_clean      = flush_hit && !hit_dirty;
-  assign flush_dirty      = flush_hit && hit_dirty && wb_free;
+  assign flush_clean      = flush_hit && !flush_held && !hit_dirty;
+  assign flush_dirty      = flush_hit && !flush_held && hit_dirty && wb_free;
   assign load_join        = probe_go && is_load && !hit && pending;
   assign line_miss        = probe_go && !is_flush && !hit && !pending;
   assign allocate         = line_miss && allocate_ok;
@@ -199,7 +212,7 @@ module bank_decision
   logic [28:0] walk_clean_entry;
   logic        owner_store;
 
-  assign hit_write     = load_hit || store_hit || flush_clean || flush_dirty;
+  assign hit_write     = load_hit || store_hit || flush_clean || flush_dirty || flush_held;
   assign pending_write = load_join || fill_match;
 
   // A probe that changes nothing still rewrites one entry as it stands: the
@@ -222,6 +235,17 @@ module bank_decision
   // A store by the owner of a reserved line releases the reservation
   assign owner_store = (hit_entry[22:17] == thread);
 
+  // A flush from another thread is refused while the reservation has
+  // refused fewer than 63 of them. It is written through the hit write, not
+  // the rewrite, so the count reaches the forwarding registers and
+  // back-to-back flushes of one line count exactly.
+  logic [5:0]  flush_count;
+  logic [28:0] held_entry;
+
+  assign flush_count = hit_entry[28:23];
+  assign flush_held  = flush_hit && hit_entry[16] && !owner_store && (flush_count != 6'd63);
+  assign held_entry  = {flush_count + 6'd1, hit_entry[22:0]};
+
   assign store_entry      = {hit_entry[28:17], hit_entry[16] && !owner_store, TS_DIRTY, hit_entry[13:0]};
   assign flush_entry      = {13'h0, TS_INVALID, tag};
   assign join_entry       = {thread, pending_entry[22:0]};
@@ -243,6 +267,9 @@ module bank_decision
     if (flush_clean || flush_dirty) begin
       tag_entry[28:0] = flush_entry;
     end
+    if (flush_held) begin
+      tag_entry[28:0] = held_entry;
+    end
     if (load_join) begin
       tag_entry[28:0] = join_entry;
     end
@@ -267,6 +294,16 @@ module bank_decision
   assign link_next_write = load_join;
   assign link_next_index = pending_entry[28:23];
 
+  // Miss record: made by a miss that finds no usable victim, raised by each
+  // miss of another thread that it holds, told of another thread's miss in
+  // the set that is refused anyway, and released by the recorded thread's
+  // next probe unless that probe is again a miss in the set that does not
+  // allocate
+  assign record_make    = line_miss && !victim_free && record_open;
+  assign record_bump    = line_miss && allocate_able && record_held;
+  assign record_name    = line_miss && !allocate_able && record_held;
+  assign record_release = probe && record_thread && !(line_miss && record_set && !allocate);
+
   // Miss and writeback
   assign miss_start = allocate;
   assign wb_start   = allocate_dirty || flush_dirty || walk_clean;
diff --git a/rtl/bank/bank_miss_record.sv b/rtl/bank/bank_miss_record.sv
new file mode 100644
index 0000000..79ff525
--- /dev/null
+++ b/rtl/bank/bank_miss_record.sv
@@ -0,0 +1,144 @@
+// ============================================================================
+// bank_miss_record.sv : the bank's record of one refused miss
+// ============================================================================
+
+module bank_miss_record (
+  input  logic       clk,
+  input  logic       rst_n,
+  input  logic       scan_en,
+  input  logic       clearing,
+
+  // Probe entering the decision stage
+  input  logic       advance,
+  input  logic [7:0] next_set,
+  input  logic [5:0] next_thread,
+
+  // Probe deciding now
+  input  logic [7:0] stage_set,
+  input  logic [5:0] stage_thread,
+  input  logic       make,
+  input  logic       bump,
+  input  logic       name,
+  input  logic       release_record,
+
+  // Matches of the deciding probe, registered a cycle ahead
+  output logic       held,
+  output logic       recorded_thread,
+  output logic       recorded_set,
+  output logic       open
+);
+
+  localparam logic [5:0] LAST_HOLD = 6'd62;
+
+  // Record, with the first other thread whose miss in the set it kept from
+  // allocating, held or refused, as its successor
+  logic       record_clk;
+  logic       valid;
+  logic [7:0] set;
+  logic [5:0] thread;
+  logic [5:0] count;
+  logic       successor_valid;
+  logic [5:0] successor;
+  logic       lapse;
+  logic       hand_over;
+  logic [5:0] heir;
+  logic       valid_next;
+
+  // A freed or lapsing record passes to its successor in the same set. The
+  // first hold names the successor, so a lapse always has one; the held
+  // thread itself stands in should it be missing.
+  assign lapse     = bump && (count == LAST_HOLD);
+  assign hand_over = release_record || lapse;
+  assign heir      = successor_valid ? successor : stage_thread;
+
+  always_comb begin
+    valid_next = valid;
+    if (release_record && !successor_valid) begin
+      valid_next = 1'b0;
+    end
+    if (make) begin
+      valid_next = 1'b1;
+    end
+    if (clearing) begin
+      valid_next = 1'b0;
+    end
+  end
+
+  clock_gate u_record_gate (
+    .clk     (clk),
+    .enable  (make || bump || name || release_record || clearing),
+    .scan_en (scan_en),
+    .rst_n   (rst_n),
+    .gclk    (record_clk)
+  );
+
+  always_ff @(posedge record_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      valid           <= 1'b0;
+      set             <= '0;
+      thread          <= '0;
+      count           <= '0;
+      successor_valid <= 1'b0;
+      successor       <= '0;
+    end else begin
+      valid <= valid_next;
+      if (make) begin
+        set             <= stage_set;
+        thread          <= stage_thread;
+        count           <= '0;
+        successor_valid <= 1'b0;
+      end else if (hand_over) begin
+        thread          <= heir;
+        count           <= '0;
+        successor_valid <= 1'b0;
+      end else begin
+        if (bump) begin
+          count <= count + 6'd1;
+        end
+        if ((bump || name) && !successor_valid) begin
+          successor_valid <= 1'b1;
+          successor       <= stage_thread;
+        end
+      end
+    end
+  end
+
+  // Matches for the next probe, with the deciding probe's update folded in
+  logic match_clk;
+  logic match_valid;
+  logic match_set;
+  logic match_thread;
+
+  clock_gate u_match_gate (
+    .clk     (clk),
+    .enable  (advance),
+    .scan_en (scan_en),
+    .rst_n   (rst_n),
+    .gclk    (match_clk)
+  );
+
+  always_ff @(posedge match_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      match_valid  <= 1'b0;
+      match_set    <= 1'b0;
+      match_thread <= 1'b0;
+    end else begin
+      match_valid  <= valid_next;
+      match_set    <= make ? (next_set == stage_set) : (next_set == set);
+      match_thread <= make ? (next_thread == stage_thread) : hand_over ? (next_thread == heir) : (next_thread == thread);
+    end
+  end
+
+  assign held            = match_valid && match_set && !match_thread;
+  assign recorded_thread = match_valid && match_thread;
+  assign recorded_set    = match_set;
+  assign open            = !match_valid;
+
+  // Checks
+  make_check : assert property (@(posedge clk) disable iff (!rst_n) make |-> !valid);
+
+  count_check : assert property (@(posedge clk) disable iff (!rst_n) valid |-> (count <= LAST_HOLD));
+
+  update_check : assert property (@(posedge clk) disable iff (!rst_n) $onehot0({make, bump, name, release_record}));
+
+endmodule
diff --git a/rtl/bank/bank_tag_pipeline.sv b/rtl/bank/bank_tag_pipeline.sv
index 7078bf8..a7d6791 100644
--- a/rtl/bank/bank_tag_pipeline.sv
+++ b/rtl/bank/bank_tag_pipeline.sv
@@ -358,6 +358,14 @@ module bank_tag_pipeline
   logic        decision_hit;
   logic        decision_miss_event;
   logic        decision_retry;
+  logic        record_held;
+  logic        record_thread;
+  logic        record_set;
+  logic        record_open;
+  logic        record_make;
+  logic        record_bump;
+  logic        record_name;
+  logic        record_release;
 
   bank_decision u_decision (
     .probe            (p2_probe),
@@ -379,6 +387,10 @@ module bank_tag_pipeline
     .wb_credit_ok     (wb_credit_ok),
     .wb_idle          (wb_idle),
     .wb_window_busy   (bubble || bubble_late),
+    .record_held      (record_held),
+    .record_thread    (record_thread),
+    .record_set       (record_set),
+    .record_open      (record_open),
     .tag_write0       (decision_write0),
     .tag_write1       (decision_write1),
     .tag_rewrite0     (decision_rewrite0),
@@ -390,6 +402,10 @@ module bank_tag_pipeline
     .link_own_store   (link_own_store),
     .link_next_write  (link_next_write),
     .link_next_index  (link_next_index),
+    .record_make      (record_make),
+    .record_bump      (record_bump),
+    .record_name      (record_name),
+    .record_release   (record_release),
     .miss_start       (decision_miss),
     .wb_start         (writeback_now),
     .wb_tag           (decision_wb_tag),
@@ -415,6 +431,27 @@ module bank_tag_pipeline
 
   assign data_word = decision_word_select && stage_word;
 
+  // Miss record, matched against the probe entering this stage
+  bank_miss_record u_record (
+    .clk             (clk),
+    .rst_n           (rst_n),
+    .scan_en         (scan_en),
+    .clearing        (clearing),
+    .advance         (p1_any),
+    .next_set        (p1_set),
+    .next_thread     (p1_thread),
+    .stage_set       (stage_set),
+    .stage_thread    (stage_thread),
+    .make            (record_make),
+    .bump            (record_bump),
+    .name            (record_name),
+    .release_record  (record_release),
+    .held            (record_held),
+    .recorded_thread (record_thread),
+    .recorded_set    (record_set),
+    .open            (record_open)
+  );
+
   // Tag write port; the clear walker owns it while the arrays are cleared
   assign tag_write0     = clearing || decision_write0 || decision_rewrite0;
   assign tag_write1     = clearing || decision_write1 || decision_rewrite1;
diff --git a/tb/dcache_tb.sv b/tb/dcache_tb.sv
index 5a84217..632635f 100644
--- a/tb/dcache_tb.sv
+++ b/tb/dcache_tb.sv
@@ -2858,6 +2858,308 @@ module dcache_tb;
     flush_all_and_check();
   endtask
 
+  // --------------------------------------------------------------------------
+  // Starvation runs
+  // --------------------------------------------------------------------------
+  // A victim thread resends at every RETRY while other threads repeat the
+  // pattern of a known weakness. The victim waits for the other threads'
+  // next step before each resend, which the engines' bounded resend time
+  // allows, so that the pattern keeps its order in every round.
+
+  // Refusals of other threads that may come ahead of the victim's service
+  localparam int HELD_LIMIT     = 63;
+
+  // Refusals after which a case gives up on the victim
+  localparam int STARVE_ROUNDS  = 64;
+
+  // Cycles from an aggressor's answer to the victim's resend, so that the
+  // aggressor's next miss decides first
+  localparam int STARVE_GAP     = 8;
+  localparam int STARVE_TIMEOUT = 400;
+  localparam int STARVE_TAG     = 14'h3000;
+
+  string       bound_misses [$];
+
+  bit          aggressors_run      = 0;
+  int          aggressors_running  = 0;
+  logic [27:0] aggressor_addr      [2];
+  longint      aggressor_ok_edge   [2];
+  longint      aggressor_retries   [$];
+
+  bit          flush_window        = 0;
+  int          flush_answers       = 0;
+  int          flushers_running    = 0;
+  longint      flush_retries       [$];
+
+  // Requests answered RETRY that were taken from edge first to before last
+  function automatic int retries_since(longint edges [$], longint first, longint last);
+    int total = 0;
+    foreach (edges[i])
+      if (edges[i] >= first && edges[i] < last)
+        total++;
+    return total;
+  endfunction
+
+  // Load misses in one set, each to a line that memory holds back until the
+  // victim's next refusal. Every RETRY is resent at once.
+  task automatic starve_aggressor(int index, int thread, int bank, int set, int tag);
+    aggressors_running++;
+    while (aggressors_run) begin
+      logic [27:0] addr   = make_addr(tag, set, bank, 0);
+      int          status = ST_RETRY;
+      logic [63:0] rdata;
+      longint      sent;
+      longint      answered;
+      u_memory.held_lines[line_of(addr)] = 1;
+      aggressor_addr[index] = addr;
+      while (status == ST_RETRY) begin
+        int id = post(thread, thread % PORTS, OP_LOAD, addr);
+        wait_for(id, status, rdata, sent, answered);
+        if (status == ST_RETRY)
+          aggressor_retries.push_back(sent);
+      end
+      if (status != ST_OK)
+        fail($sformatf("W1 pattern: load of thread %0d at %07h answered %0d", thread, addr, status));
+      aggressor_ok_edge[index] = edge_count;
+      tag++;
+    end
+    aggressors_running--;
+  endtask
+
+  // W1: two threads keep both ways of one set TRANSIENT. After each refusal
+  // of the victim, one of their lines is filled, and that thread misses
+  // again in the set before the victim resends.
+  task automatic case_starve_miss(string what, logic [1:0] op, int bank, int set);
+    int          threads [2] = '{40, 41};
+    int          victim      = 42;
+    logic [27:0] addr        = make_addr(STARVE_TAG + 14'h200, set, bank, 0);
+    logic [63:0] data        = fresh_data(victim);
+    int          refused_before = 0;
+    int          refused_after  = 0;
+    int          passed_bound   = 0;
+    int          held_at_miss   = 0;
+    int          turn           = 0;
+    bit          served         = 0;
+    longint      cause_end      = -1;
+    $display("INFO case W1 %s at edge %0d", what, edge_count);
+    aggressor_retries.delete();
+    u_memory.latency_min      = 1;
+    u_memory.latency_max      = 1;
+    u_memory.line_gap_percent = 0;
+    u_memory.beat_gap_percent = 0;
+
+    // both ways TRANSIENT
+    aggressors_run = 1;
+    for (int k = 0; k < 2; k++) begin
+      automatic int index = k;
+      aggressor_ok_edge[index] = -1;
+      fork
+        starve_aggressor(index, threads[index], bank, set, STARVE_TAG + 14'h100 * index);
+      join_none
+      cycles(12);
+    end
+
+    while (!served && refused_after < STARVE_ROUNDS) begin
+      int          id;
+      int          status;
+      int          reads_before = reads_of(addr);
+      logic [63:0] rdata;
+      longint      sent;
+      longint      answered;
+      longint      released;
+      bit          refilled;
+      id = post(victim, victim % PORTS, op, addr, data, 8'hFF);
+      wait_for(id, status, rdata, sent, answered);
+      if (status == ST_OK) begin
+        served = 1;
+        continue;
+      end
+      if (status != ST_RETRY)
+        fail($sformatf("W1 %s: victim answered %0d", what, status));
+
+      // a store that fetched its line is answered RETRY at its replay
+      if (reads_of(addr) != reads_before)
+        continue;
+
+      if (cause_end >= 0 && sent > cause_end) begin
+        int held = retries_since(aggressor_retries, cause_end, answered);
+        refused_after++;
+        if (held < HELD_LIMIT)
+          passed_bound++;
+        held_at_miss = held;
+      end else begin
+        refused_before++;
+      end
+
+      // one aggressor's fill, then its next miss, then the resend
+      released = edge_count;
+      u_memory.held_lines.delete(line_of(aggressor_addr[turn]));
+      refilled = 0;
+      for (int waited = 0; !refilled; waited++) begin
+        if (waited == STARVE_TIMEOUT) begin
+          fail($sformatf("W1 %s: no fill of line %06h within %0d cycles", what,
+                         line_of(aggressor_addr[turn]), STARVE_TIMEOUT));
+          finish_run();
+        end
+        @(negedge clk_core);
+        refilled = aggressor_ok_edge[turn] > released;
+      end
+      if (cause_end < 0)
+        cause_end = aggressor_ok_edge[turn];
+      turn = 1 - turn;
+      cycles(STARVE_GAP);
+    end
+
+    // the pattern stops, and every request is answered
+    aggressors_run = 0;
+    for (int waited = 0; aggressors_running > 0; waited++) begin
+      if (waited == STARVE_TIMEOUT) begin
+        fail($sformatf("W1 %s: the other threads do not end", what));
+        finish_run();
+      end
+      u_memory.held_lines.delete();
+      @(negedge clk_core);
+    end
+    if (!served)
+      load_or_store_until_ok(victim, op, addr, data);
+    memory_defaults();
+    wait_quiet();
+
+    $display("INFO W1 %s: victim refused %0d before and %0d after a way of bank %0d set %02h was usable, other threads' misses refused %0d",
+             what, refused_before, refused_after, bank, set, retries_since(aggressor_retries, cause_end, edge_count));
+    if (passed_bound > 0)
+      bound_misses.push_back($sformatf(
+        "W1 %s: victim refused %0d times after a way of bank %0d set %02h was usable, %0d of them with fewer than %0d misses of other threads refused before (%0d at the last), bound 0",
+        what, refused_after, bank, set, passed_bound, HELD_LIMIT, held_at_miss));
+  endtask
+
+  task automatic load_or_store_until_ok(int thread, logic [1:0] op, logic [27:0] addr, logic [63:0] data);
+    if (op == OP_STORE)
+      store_until_ok(thread, thread % PORTS, addr, data);
+    else
+      load_until_ok(thread, thread % PORTS, addr);
+  endtask
+
+  // Flushes of the victim's line, sent again at every RETRY while the window
+  // is open
+  task automatic starve_flusher(int thread, logic [27:0] addr);
+    int          status = ST_RETRY;
+    logic [63:0] rdata;
+    longint      sent;
+    longint      answered;
+    flushers_running++;
+    while (status == ST_RETRY && flush_window) begin
+      int id = post(thread, thread % PORTS, OP_FLUSH, addr);
+      wait_for(id, status, rdata, sent, answered);
+      flush_answers++;
+      if (status == ST_RETRY)
+        flush_retries.push_back(sent);
+    end
+    flushers_running--;
+  endtask
+
+  // W3: the victim's store fetches and reserves its line and is answered
+  // RETRY at replay. Two other threads flush the line before each resend.
+  task automatic case_starve_flush(int bank, int set);
+    int          flushers [2] = '{45, 46};
+    int          victim       = 44;
+    logic [27:0] addr         = make_addr(STARVE_TAG + 14'h300, set, bank, 1);
+    logic [63:0] data         = fresh_data(victim);
+    int          replays      = 0;
+    int          refused      = 0;
+    int          passed_bound = 0;
+    int          held_at_miss = 0;
+    bit          served       = 0;
+    longint      replay_edge  = -1;
+    $display("INFO case W3 at edge %0d", edge_count);
+    flush_retries.delete();
+    u_memory.latency_min      = 1;
+    u_memory.latency_max      = 1;
+    u_memory.line_gap_percent = 0;
+    u_memory.beat_gap_percent = 0;
+
+    while (!served && refused < STARVE_ROUNDS) begin
+      int          id;
+      int          status;
+      int          reads_before = reads_of(addr);
+      logic [63:0] rdata;
+      longint      sent;
+      longint      answered;
+      id = post(victim, victim % PORTS, OP_STORE, addr, data, 8'hFF);
+      wait_for(id, status, rdata, sent, answered);
+      flush_window = 0;
+      if (status == ST_OK) begin
+        served = 1;
+        continue;
+      end
+      if (status != ST_RETRY)
+        fail($sformatf("W3: victim's store answered %0d", status));
+
+      // every RETRY after the first replay is a refusal
+      if (replays > 0) begin
+        int held = retries_since(flush_retries, replay_edge, answered);
+        refused++;
+        if (held < HELD_LIMIT)
+          passed_bound++;
+        held_at_miss = held;
+      end
+      if (reads_of(addr) != reads_before) begin
+        replays++;
+        replay_edge = edge_count;
+      end
+
+      // flushes by the other threads, and the resend after the first answer
+      while (flushers_running > 0)
+        @(negedge clk_core);
+      flush_window  = 1;
+      flush_answers = 0;
+      foreach (flushers[k]) begin
+        automatic int thread = flushers[k];
+        fork
+          starve_flusher(thread, addr);
+        join_none
+      end
+      for (int waited = 0; flush_answers == 0; waited++) begin
+        if (waited == STARVE_TIMEOUT) begin
+          fail($sformatf("W3: no flush answered within %0d cycles", STARVE_TIMEOUT));
+          finish_run();
+        end
+        @(negedge clk_core);
+      end
+    end
+
+    flush_window = 0;
+    if (!served)
+      store_until_ok(victim, victim % PORTS, addr, data);
+    while (flushers_running > 0)
+      @(negedge clk_core);
+    memory_defaults();
+    wait_quiet();
+
+    $display("INFO W3: victim's store answered RETRY at %0d replays and refused %0d times after the first, other threads' flushes refused %0d",
+             replays, refused, flush_retries.size());
+    if (passed_bound > 0)
+      bound_misses.push_back($sformatf(
+        "W3: victim's store refused %0d times after its line in bank %0d set %02h was fetched and reserved, %0d of them with fewer than %0d flushes of other threads refused before (%0d at the last), bound 0",
+        refused, bank, set, passed_bound, HELD_LIMIT, held_at_miss));
+  endtask
+
+  task automatic test_starvation(bit with_miss, bit with_flush);
+    power_on();
+    memory_defaults();
+    if (with_miss) begin
+      case_starve_miss("load", OP_LOAD, 2, 8'h3C);
+      case_starve_miss("store", OP_STORE, 2, 8'h3D);
+    end
+    if (with_flush)
+      case_starve_flush(1, 8'h5A);
+    flush_all_and_check();
+    foreach (bound_misses[i])
+      fail(bound_misses[i]);
+    if (bound_misses.size() > 0)
+      $error("%0d of the cases passed their refusal bound, the first: %s", bound_misses.size(), bound_misses[0]);
+  endtask
+
   // --------------------------------------------------------------------------
   // Run selection and end
   // --------------------------------------------------------------------------
@@ -2879,6 +3181,9 @@ module dcache_tb;
       "bist_faults":  test_bist_faults();
       "crossing":     test_crossing();
       "replacement":  test_replacement();
+      "starve_miss":  test_starvation(1, 0);
+      "starve_flush": test_starvation(0, 1);
+      "starvation":   test_starvation(1, 1);
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
     model.step(edge_count);
