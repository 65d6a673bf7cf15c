// ============================================================================
// bank_decision.sv : probe, fill and drain outcome at the tag stage
// ============================================================================

module bank_decision
  import dcache_pkg::*;
(
  input  logic        probe,
  input  logic        fill,
  input  logic        walk,
  input  logic [1:0]  op,
  input  logic [5:0]  thread,
  input  logic [13:0] tag,
  input  logic        walk_way,

  input  logic [28:0] entry0,
  input  logic [28:0] entry1,
  input  logic        tag_equal0,
  input  logic        tag_equal1,
  input  logic        lru_way,
  input  logic        thread_busy,
  input  logic        head_store0,
  input  logic        head_store1,

  input  logic        miss_credit_ok,
  input  logic        wb_credit_ok,
  input  logic        wb_idle,
  input  logic        wb_window_busy,

  input  logic        record_held,
  input  logic        record_thread,
  input  logic        record_set,
  input  logic        record_open,

  output logic        tag_write0,
  output logic        tag_write1,
  output logic        tag_rewrite0,
  output logic        tag_rewrite1,
  output logic [31:0] tag_entry,

  output logic        lru_write,
  output logic        lru_value,

  output logic        link_own_write,
  output logic        link_own_store,
  output logic        link_next_write,
  output logic [5:0]  link_next_index,

  output logic        record_make,
  output logic        record_bump,
  output logic        record_name,
  output logic        record_release,

  output logic        miss_start,
  output logic        wb_start,
  output logic [13:0] wb_tag,

  output logic        data_read,
  output logic        data_write,
  output logic        data_fill,
  output logic        data_way,
  output logic        data_word_select,

  output logic        response_now,
  output logic [1:0]  response_status,
  output logic        response_data,
  output logic        credit_return,

  output logic        fill_done,
  output logic        fill_error,
  output logic        replay_start,
  output logic [5:0]  replay_head,
  output logic [5:0]  replay_tail,
  output logic        walk_done,

  output logic        event_hit,
  output logic        event_miss,
  output logic        event_retry
);

  // Entry fields
  logic [1:0]  state0;
  logic [1:0]  state1;
  logic        flag0;
  logic        flag1;

  assign state0 = entry0[15:14];
  assign state1 = entry1[15:14];
  assign flag0  = entry0[16];
  assign flag1  = entry1[16];

  // Lookup
  logic        line_valid0;
  logic        line_valid1;
  logic        hit0;
  logic        hit1;
  logic        pending0;
  logic        pending1;
  logic        hit;
  logic        hit_way;
  logic        pending;
  logic        pending_way;
  logic [28:0] hit_entry;
  logic [28:0] pending_entry;
  logic        hit_dirty;

  assign line_valid0   = (state0 == TS_CLEAN) || (state0 == TS_DIRTY);
  assign line_valid1   = (state1 == TS_CLEAN) || (state1 == TS_DIRTY);
  assign hit0          = tag_equal0 && line_valid0;
  assign hit1          = tag_equal1 && line_valid1;
  assign pending0      = tag_equal0 && (state0 == TS_TRANSIENT);
  assign pending1      = tag_equal1 && (state1 == TS_TRANSIENT);
  assign hit           = hit0 || hit1;
  assign hit_way       = !hit0;
  assign pending       = pending0 || pending1;
  assign pending_way   = !pending0;
  assign hit_entry     = hit_way ? entry1 : entry0;
  assign pending_entry = pending_way ? entry1 : entry0;
  assign hit_dirty     = (hit_entry[15:14] == TS_DIRTY);

  // Victim
  logic        locked0;
  logic        locked1;
  logic        lru_locked;
  logic        victim_way;
  logic        victim_free;
  logic [15:0] victim_entry;
  logic        victim_dirty;
  logic        wb_free;
  logic        allocate_able;
  logic        allocate_ok;

  assign locked0      = (state0 == TS_TRANSIENT) || (line_valid0 && flag0);
  assign locked1      = (state1 == TS_TRANSIENT) || (line_valid1 && flag1);
  assign lru_locked   = lru_way ? locked1 : locked0;
  assign victim_way   = lru_locked ? !lru_way : lru_way;
  assign victim_free  = !(locked0 && locked1);
  assign victim_entry = victim_way ? entry1[15:0] : entry0[15:0];
  assign victim_dirty = (victim_entry[15:14] == TS_DIRTY);
  assign wb_free      = wb_credit_ok && !wb_window_busy;
  assign allocate_able = victim_free && miss_credit_ok && (!victim_dirty || wb_free);
  assign allocate_ok   = allocate_able && !record_held;

  // Probe outcome
  logic is_load;
  logic is_store;
  logic is_flush;
  logic probe_error;
  logic probe_busy;
  logic probe_go;
  logic load_hit;
  logic store_hit;
  logic flush_hit;
  logic flush_held;
  logic flush_clean;
  logic flush_dirty;
  logic load_join;
  logic line_miss;
  logic allocate;
  logic allocate_refused;
  logic write_refused;
  logic flush_miss;
  logic allocate_dirty;
  logic flush_ok;

  assign is_load          = (op == OP_LOAD);
  assign is_store         = (op == OP_STORE);
  assign is_flush         = (op == OP_FLUSH);
  assign probe_error      = probe && (op == OP_RSVD);
  assign probe_busy       = probe && (op != OP_RSVD) && thread_busy;
  assign probe_go         = probe && (op != OP_RSVD) && !thread_busy;
  assign load_hit         = probe_go && is_load && hit;
  assign store_hit        = probe_go && is_store && hit;
  assign flush_hit        = probe_go && is_flush && hit;
  assign flush_clean      = flush_hit && !flush_held && !hit_dirty;
  assign flush_dirty      = flush_hit && !flush_held && hit_dirty && wb_free;
  assign load_join        = probe_go && is_load && !hit && pending;
  assign line_miss        = probe_go && !is_flush && !hit && !pending;
  assign allocate         = line_miss && allocate_ok;
  assign allocate_refused = line_miss && !allocate_ok;
  assign write_refused    = probe_go && !is_load && !hit && pending;
  assign flush_miss       = probe_go && is_flush && !hit && !pending;
  assign allocate_dirty   = allocate && victim_dirty;
  assign flush_ok         = (flush_clean || flush_miss) && wb_idle;

  // Fill outcome
  logic        fill_match;
  logic        head_store;

  assign fill_match = fill && pending;
  assign fill_error = fill && !pending;
  assign head_store = pending_way ? head_store1 : head_store0;

  // Drain walk outcome
  logic [28:0] walk_entry;
  logic        walk_dirty;
  logic        walk_clean;

  assign walk_entry = walk_way ? entry1 : entry0;
  assign walk_dirty = walk && (walk_entry[15:14] == TS_DIRTY);
  assign walk_clean = walk_dirty && wb_free;
  assign walk_done  = walk && !(walk_dirty && !wb_free);

  // Tag write
  logic        hit_write;
  logic        pending_write;
  logic [28:0] store_entry;
  logic [28:0] flush_entry;
  logic [28:0] join_entry;
  logic [28:0] allocate_entry;
  logic [28:0] fill_entry;
  logic [28:0] walk_clean_entry;
  logic        owner_store;

  assign hit_write     = load_hit || store_hit || flush_clean || flush_dirty || flush_held;
  assign pending_write = load_join || fill_match;

  // A probe that changes nothing still rewrites one entry as it stands: the
  // hit way, else the waiting way, else the LRU way. The rewrite leaves the
  // forwarding registers alone, because their early tag match assumes that a
  // forwarded entry carries the deciding probe's tag.
  logic        same_write;
  logic        same_way;
  logic [28:0] same_entry;

  assign same_write = probe && !hit_write && !load_join && !allocate;
  assign same_way   = hit ? hit_way : (pending ? pending_way : lru_way);
  assign same_entry = same_way ? entry1 : entry0;

  assign tag_write0   = (hit_write && hit0) || (pending_write && pending0) || (allocate && !victim_way) || (walk_clean && !walk_way);
  assign tag_write1   = (hit_write && hit1) || (pending_write && pending1) || (allocate && victim_way) || (walk_clean && walk_way);
  assign tag_rewrite0 = same_write && !same_way;
  assign tag_rewrite1 = same_write && same_way;

  // A store by the owner of a reserved line releases the reservation
  assign owner_store = (hit_entry[22:17] == thread);

  // A flush from another thread is refused while the reservation has
  // refused fewer than 63 of them. It is written through the hit write, not
  // the rewrite, so the count reaches the forwarding registers and
  // back-to-back flushes of one line count exactly.
  logic [5:0]  flush_count;
  logic [28:0] held_entry;

  assign flush_count = hit_entry[28:23];
  assign flush_held  = flush_hit && hit_entry[16] && !owner_store && (flush_count != 6'd63);
  assign held_entry  = {flush_count + 6'd1, hit_entry[22:0]};

  assign store_entry      = {hit_entry[28:17], hit_entry[16] && !owner_store, TS_DIRTY, hit_entry[13:0]};
  assign flush_entry      = {13'h0, TS_INVALID, tag};
  assign join_entry       = {thread, pending_entry[22:0]};
  assign allocate_entry   = {thread, thread, 1'b1, TS_TRANSIENT, tag};
  assign fill_entry       = {6'h0, pending_entry[22:17], head_store, TS_CLEAN, tag};
  assign walk_clean_entry = {walk_entry[28:16], TS_CLEAN, walk_entry[13:0]};

  logic [31:0] written_entry;

  always_comb begin
    written_entry = 32'h0;
    if (same_write) begin
      written_entry[28:0] = same_entry;
    end
    if (load_hit) begin
      written_entry[28:0] = hit_entry;
    end
    if (store_hit) begin
      written_entry[28:0] = store_entry;
    end
    if (flush_clean || flush_dirty) begin
      written_entry[28:0] = flush_entry;
    end
    if (flush_held) begin
      written_entry[28:0] = held_entry;
    end
    if (load_join) begin
      written_entry[28:0] = join_entry;
    end
    if (allocate) begin
      written_entry[28:0] = allocate_entry;
    end
    if (fill_match) begin
      written_entry[28:0] = fill_entry;
    end
    if (walk_clean) begin
      written_entry[28:0] = walk_clean_entry;
    end
  end

  // Reservation count. A probe that writes a reserved line back and leaves
  // it reserved raises the line's count by one, and the raise that finds 63
  // ends the reservation, the count wrapping to zero. A refused flush has
  // raised it already. An INVALID entry never carries the flag, so the
  // state test leaves out TRANSIENT alone.
  //
  // Rewrites bypass the forwarding registers, so a younger probe of the set
  // can lose a raise. Every such write must raise, or lost raises could
  // recur without end.
  logic [5:0] written_count;
  logic       written_reserved;
  logic       flush_written;
  logic       count_raise;
  logic       count_full;

  assign written_count    = written_entry[28:23];
  assign written_reserved = written_entry[16] && (written_entry[15:14] != TS_TRANSIENT);
  assign flush_written    = is_flush && (tag_write0 || tag_write1);
  assign count_raise      = probe && written_reserved && !flush_written;
  assign count_full       = (written_count == 6'd63);

  always_comb begin
    tag_entry = written_entry;
    if (count_raise) begin
      tag_entry[28:23] = written_count + 6'd1;
    end
    if (count_raise && count_full) begin
      tag_entry[16] = 1'b0;
    end
  end

  // LRU
  assign lru_write = load_hit || store_hit || allocate;
  assign lru_value = allocate ? !victim_way : !hit_way;

  // Link table
  assign link_own_write  = load_join || allocate;
  assign link_own_store  = is_store;
  assign link_next_write = load_join;
  assign link_next_index = pending_entry[28:23];

  // Miss record: made by a miss that finds no usable victim, raised by each
  // miss of another thread that it holds, told of another thread's miss in
  // the set that is refused anyway, and released by the recorded thread's
  // next probe unless that probe is again a miss in the set that does not
  // allocate
  assign record_make    = line_miss && !victim_free && record_open;
  assign record_bump    = line_miss && allocate_able && record_held;
  assign record_name    = line_miss && !allocate_able && record_held;
  assign record_release = probe && record_thread && !(line_miss && record_set && !allocate);

  // Miss and writeback
  assign miss_start = allocate;
  assign wb_start   = allocate_dirty || flush_dirty || walk_clean;

  always_comb begin
    wb_tag = tag;
    if (allocate) begin
      wb_tag = victim_entry[13:0];
    end
    if (walk) begin
      wb_tag = walk_entry[13:0];
    end
  end

  // Data array operation
  assign data_read        = load_hit || wb_start;
  assign data_write       = store_hit || fill_match;
  assign data_fill        = fill_match;
  assign data_word_select = load_hit || store_hit;

  always_comb begin
    data_way = hit_way;
    if (allocate) begin
      data_way = victim_way;
    end
    if (fill) begin
      data_way = pending_way;
    end
    if (walk) begin
      data_way = walk_way;
    end
  end

  // Response
  assign response_now  = probe_error || probe_busy || load_hit || store_hit || flush_hit || allocate_refused || write_refused || flush_miss;
  assign response_data = load_hit;
  assign credit_return = probe && !response_now;

  always_comb begin
    response_status = ST_RETRY;
    if (load_hit || store_hit || flush_ok) begin
      response_status = ST_OK;
    end
    if (probe_error) begin
      response_status = ST_ERROR;
    end
  end

  // Fill and replay
  assign replay_start = fill_match && pending_entry[16];
  assign replay_head  = pending_entry[22:17];
  assign replay_tail  = pending_entry[28:23];
  assign fill_done    = fill && !replay_start;

  // Events
  assign event_hit   = load_hit || store_hit;
  assign event_miss  = load_join || allocate;
  assign event_retry = response_now && (response_status == ST_RETRY);

endmodule
