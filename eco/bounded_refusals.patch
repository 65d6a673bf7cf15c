diff --git a/rtl/bank/bank_decision.sv b/rtl/bank/bank_decision.sv
index d3c4af3..490603c 100644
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
@@ -41,6 +46,10 @@ module bank_decision
   output logic        link_next_write,
   output logic [5:0]  link_next_index,
 
+  output logic        record_make,
+  output logic        record_bump,
+  output logic        record_release,
+
   output logic        miss_start,
   output logic        wb_start,
   output logic [13:0] wb_tag,
@@ -117,6 +126,7 @@ module bank_decision
   logic [15:0] victim_entry;
   logic        victim_dirty;
   logic        wb_free;
+  logic        allocate_able;
   logic        allocate_ok;
 
   assign locked0      = (state0 == TS_TRANSIENT) || (line_valid0 && flag0);
@@ -127,7 +137,8 @@ module bank_decision
   assign victim_entry = victim_way ? entry1[15:0] : entry0[15:0];
   assign victim_dirty = (victim_entry[15:14] == TS_DIRTY);
   assign wb_free      = wb_credit_ok && !wb_window_busy;
-  assign allocate_ok  = victim_free && miss_credit_ok && (!victim_dirty || wb_free);
+  assign allocate_able = victim_free && miss_credit_ok && (!victim_dirty || wb_free);
+  assign allocate_ok   = allocate_able && !record_held;
 
   // Probe outcome
   logic is_load;
@@ -139,6 +150,7 @@ module bank_decision
   logic load_hit;
   logic store_hit;
   logic flush_hit;
+  logic flush_held;
   logic flush_clean;
   logic flush_dirty;
   logic load_join;
@@ -159,8 +171,8 @@ module bank_decision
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
@@ -199,7 +211,7 @@ module bank_decision
   logic [28:0] walk_clean_entry;
   logic        owner_store;
 
-  assign hit_write     = load_hit || store_hit || flush_clean || flush_dirty;
+  assign hit_write     = load_hit || store_hit || flush_clean || flush_dirty || flush_held;
   assign pending_write = load_join || fill_match;
 
   // A probe that changes nothing still rewrites one entry as it stands: the
@@ -222,6 +234,17 @@ module bank_decision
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
@@ -243,6 +266,9 @@ module bank_decision
     if (flush_clean || flush_dirty) begin
       tag_entry[28:0] = flush_entry;
     end
+    if (flush_held) begin
+      tag_entry[28:0] = held_entry;
+    end
     if (load_join) begin
       tag_entry[28:0] = join_entry;
     end
@@ -267,6 +293,14 @@ module bank_decision
   assign link_next_write = load_join;
   assign link_next_index = pending_entry[28:23];
 
+  // Miss record: made by a miss that finds no usable victim, raised by each
+  // miss of another thread that it holds, released by the recorded thread's
+  // next probe unless that probe is again a miss in the set that does not
+  // allocate
+  assign record_make    = line_miss && !victim_free && record_open;
+  assign record_bump    = line_miss && allocate_able && record_held;
+  assign record_release = probe && record_thread && !(line_miss && record_set && !allocate);
+
   // Miss and writeback
   assign miss_start = allocate;
   assign wb_start   = allocate_dirty || flush_dirty || walk_clean;
diff --git a/rtl/bank/bank_miss_record.sv b/rtl/bank/bank_miss_record.sv
new file mode 100644
index 0000000..8993740
--- /dev/null
+++ b/rtl/bank/bank_miss_record.sv
@@ -0,0 +1,140 @@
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
+  // Record, with the first thread that it held as its successor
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
+    .enable  (make || bump || release_record || clearing),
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
+      end else if (bump) begin
+        count <= count + 6'd1;
+        if (!successor_valid) begin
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
+  update_check : assert property (@(posedge clk) disable iff (!rst_n) $onehot0({make, bump, release_record}));
+
+endmodule
diff --git a/rtl/bank/bank_tag_pipeline.sv b/rtl/bank/bank_tag_pipeline.sv
index 7078bf8..5834d0e 100644
--- a/rtl/bank/bank_tag_pipeline.sv
+++ b/rtl/bank/bank_tag_pipeline.sv
@@ -358,6 +358,13 @@ module bank_tag_pipeline
   logic        decision_hit;
   logic        decision_miss_event;
   logic        decision_retry;
+  logic        record_held;
+  logic        record_thread;
+  logic        record_set;
+  logic        record_open;
+  logic        record_make;
+  logic        record_bump;
+  logic        record_release;
 
   bank_decision u_decision (
     .probe            (p2_probe),
@@ -379,6 +386,10 @@ module bank_tag_pipeline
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
@@ -390,6 +401,9 @@ module bank_tag_pipeline
     .link_own_store   (link_own_store),
     .link_next_write  (link_next_write),
     .link_next_index  (link_next_index),
+    .record_make      (record_make),
+    .record_bump      (record_bump),
+    .record_release   (record_release),
     .miss_start       (decision_miss),
     .wb_start         (writeback_now),
     .wb_tag           (decision_wb_tag),
@@ -415,6 +429,26 @@ module bank_tag_pipeline
 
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
