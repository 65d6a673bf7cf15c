-- ============================================================================
-- pipeline.m : cycle model of the bank tag and data pipeline
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and switches
-- ----------------------------------------------------------------------------

const
  THREADS     : 2;
  SETS        : 2;
  TAGS        : 2;
  WAYS        : 2;
  WORDS       : 2;
  MISS_SLOTS  : 2;
  WB_SLOTS    : 2;
  READS       : 2;

  -- Data accesses are booked up to four edges after the decision.
  HORIZON     : 4;

  -- Engines use the second word only, where fills and writebacks collide.
  ENGINE_WORD : 1;

  -- Set true to send loads only, or false to send no flushes.
  LOADS_ONLY  : false;
  FLUSHES     : true;

  -- The bank's record holds 63 misses and a reservation refuses 63 flushes.
  -- Two keeps the states few and still lets both run out.
  BOUND       : 2;

  -- Each switch set false removes one rule of the bank.
  FILL_HOLD   : true;
  FORWARD     : true;
  RECORD_FOLD : true;
  SUCCESSOR   : true;

  -- Set true for release 2.1, in which every probe that writes a reserved
  -- line back raises its count, and at the bound ends the reservation.
  RAISE       : false;

  -- Release 2.1 bounds. The ending needs BOUND raises and one decision more,
  -- so an owner's store that decides within BOUND + 1 cycles of the first
  -- raise must hit, one cycle more than the bank's stated window. Raises
  -- written through the rewrite path can be lost, and at most
  -- 3 x (BOUND + 1) writes may see the line reserved.
  WINDOW      : BOUND + 1;
  ENDING      : 3 * (BOUND + 1);

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  thread_t : scalarset(THREADS);
  set_t    : scalarset(SETS);
  tag_t    : scalarset(TAGS);
  way_t    : 0..WAYS-1;
  word_t   : 0..WORDS-1;
  op_t     : enum { LOAD, STORE, FLUSH };
  state_t  : enum { INVALID, CLEAN, DIRTY, TRANSIENT };
  phase_t  : enum { IDLE, READY, BUSY };
  kind_t   : enum { PROBE, FILL };
  access_t : enum { LOAD_READ, STORE_WRITE, VICTIM_READ, FILL_WRITE };

  -- How a thread stands towards the records that held it
  standing_t : enum { NONE, NAMED, PASSED };

  entry_t : record
    state    : state_t;
    tag      : tag_t;
    reserved : boolean;
    owner    : thread_t;
    count    : 0..BOUND;
    head     : thread_t;
    tail     : thread_t;
  end;

  link_t : record
    valid : boolean;
    next  : thread_t;
    word  : word_t;
    store : boolean;
  end;

  engine_t : record
    phase           : phase_t;
    op              : op_t;
    set             : set_t;
    tag             : tag_t;
    word            : word_t;
    owns            : boolean;
    flushes_refused : 0..BOUND;
    raised          : boolean;
    elapsed         : 0..WINDOW;
    writes          : 0..ENDING;
  end;

  -- Data is tracked per word as current or stale against the last store.
  line_data_t : array [word_t] of boolean;

  -- The record matches are registered as a probe enters the tag output
  -- stage, one edge ahead of its decision.
  stage_t : record
    valid         : boolean;
    kind          : kind_t;
    thread        : thread_t;
    set           : set_t;
    tag           : tag_t;
    ways          : array [way_t] of entry_t;
    record_set    : boolean;
    record_thread : boolean;
  end;

  record_t : record
    valid           : boolean;
    set             : set_t;
    thread          : thread_t;
    count           : 0..BOUND;
    successor_valid : boolean;
    successor       : thread_t;
  end;

  forward_t : record
    valid : boolean;
    set   : set_t;
    way   : way_t;
    entry : entry_t;
  end;

  booking_t : record
    valid  : boolean;
    access : access_t;
    set    : set_t;
    tag    : tag_t;
    word   : word_t;
    value  : boolean;
    thread : thread_t;
    slot   : 0..WB_SLOTS-1;
  end;

  writeback_t : record
    set   : set_t;
    tag   : tag_t;
    data  : line_data_t;
    beats : 0..WORDS;
  end;

  read_t : record
    set  : set_t;
    tag  : tag_t;
    data : line_data_t;
  end;

  fill_t : record
    valid  : boolean;
    issued : boolean;
    set    : set_t;
    tag    : tag_t;
    data   : line_data_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  engine      : array [thread_t] of engine_t;

  tags        : array [set_t] of array [way_t] of entry_t;
  data        : array [set_t] of array [way_t] of line_data_t;
  lru         : array [set_t] of way_t;
  link        : array [thread_t] of link_t;

  tag_read    : stage_t;
  tag_out     : stage_t;
  fwd_new     : forward_t;
  fwd_old     : forward_t;
  booked      : array [1..HORIZON] of array [way_t] of booking_t;
  bubble      : boolean;
  quiet       : 0..2;

  fill_buf    : fill_t;
  replaying   : boolean;
  replay_at   : thread_t;

  miss_queue  : array [0..MISS_SLOTS-1] of read_t;
  miss_count  : 0..MISS_SLOTS;
  wb_queue    : array [0..WB_SLOTS-1] of writeback_t;
  wb_count    : 0..WB_SLOTS;

  memory      : array [set_t] of array [tag_t] of line_data_t;
  reads       : array [0..READS-1] of read_t;
  read_count  : 0..READS;

  miss_record : record_t;

  -- Property counters, which the bank does not hold
  held        : 0..BOUND;
  way_freed   : boolean;
  first_named  : boolean;
  standing    : array [thread_t] of standing_t;

-- ----------------------------------------------------------------------------
-- Functions and procedures
-- ----------------------------------------------------------------------------

procedure clear_stage(var stage : stage_t);
begin
  undefine stage;
  stage.valid := false;
end;

procedure clear_booking(var booking : booking_t);
begin
  undefine booking;
  booking.valid := false;
end;

procedure invalid_entry(var entry : entry_t);
begin
  undefine entry;
  entry.state    := INVALID;
  entry.reserved := false;
end;

function writeback_pending(s : set_t; g : tag_t) : boolean;
begin
  for i : 0..WB_SLOTS-1 do
    if i < wb_count & wb_queue[i].set = s & wb_queue[i].tag = g then
      return true;
    end;
  end;
  return false;
end;

procedure answer_ok(t : thread_t);
begin
  standing[t] := NONE;
  undefine engine[t];
  engine[t].phase := IDLE;
  engine[t].owns  := false;
end;

procedure answer_retry(t : thread_t);
begin
  engine[t].phase := READY;
end;

procedure drop_claim(u : thread_t);
begin
  engine[u].owns := false;
  undefine engine[u].flushes_refused;
  undefine engine[u].raised;
  undefine engine[u].elapsed;
  undefine engine[u].writes;
end;

-- A flush that invalidates a line also ends its owner's claim on it.
procedure drop_claims(s : set_t; entry : entry_t);
begin
  if entry.reserved & !RAISE then
    assert engine[entry.owner].flushes_refused = BOUND "reservation ended before BOUND flushes were refused";
  end;
  for u : thread_t do
    if engine[u].owns & engine[u].set = s & engine[u].tag = entry.tag then
      drop_claim(u);
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Miss record
-- ----------------------------------------------------------------------------

-- A thread named by a record that ends without passing to it is
-- passed over.
procedure free_record();
begin
  for u : thread_t do
    if standing[u] = NAMED then
      standing[u] := PASSED;
    end;
  end;
  undefine miss_record;
  miss_record.valid := false;
  undefine held;
  undefine way_freed;
  undefine first_named;
end;

procedure make_record(s : set_t; t : thread_t);
begin
  standing[t] := NONE;
  miss_record.valid  := true;
  miss_record.set    := s;
  miss_record.thread := t;
  miss_record.count  := 0;
  miss_record.successor_valid := false;
  undefine miss_record.successor;
  held               := 0;
  way_freed          := false;
  first_named         := false;
end;

-- The successor takes the record over in its set, with a count of zero.
procedure release_record();
var heir : thread_t;
begin
  if SUCCESSOR & miss_record.successor_valid then
    heir := miss_record.successor;

    -- Property counters
    for u : thread_t do
      if u = heir then
        standing[u] := NONE;
      else
        assert standing[u] != NAMED "named thread passed over at the hand-over of its record";
      end;
    end;
    held       := 0;
    way_freed  := false;
    first_named := false;

    miss_record.thread := heir;
    miss_record.count  := 0;
    miss_record.successor_valid := false;
    undefine miss_record.successor;
  else
    free_record();
  end;
end;

-- The first miss of another thread in the set that does not allocate, held
-- or refused, names its thread as the successor.
procedure note_named(t : thread_t);
begin
  if !first_named then
    first_named := true;
    standing[t] := NAMED;
  end;
end;

procedure name_successor(t : thread_t);
begin
  if SUCCESSOR & !miss_record.successor_valid then
    miss_record.successor_valid := true;
    miss_record.successor       := t;
  end;
end;

procedure hold_miss(t : thread_t);
begin
  assert standing[t] != PASSED "thread held again by a later record before it was served";
  assert held < BOUND "more than BOUND misses held by one record";
  held := held + 1;
  note_named(t);
  miss_record.count := miss_record.count + 1;
  name_successor(t);
  if miss_record.count = BOUND then
    release_record();
  end;
  answer_retry(t);
end;

function usable(entry : entry_t) : boolean;
begin
  return entry.state != TRANSIENT & !entry.reserved;
end;

procedure note_free_way();
begin
  if miss_record.valid then
    for w : way_t do
      if usable(tags[miss_record.set][w]) then
        way_freed := true;
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Reservation count of release 2.1
-- ----------------------------------------------------------------------------

-- Counts, against the owner, every decision of another thread that writes
-- the line while it sees it reserved. The counters are read as they stood
-- before the decision, because a flush that invalidates the line drops the
-- owner's claim with them.
procedure note_write(t : thread_t; entry : entry_t;
                     before : array [thread_t] of engine_t);
var owner : thread_t;
begin
  if (entry.state = CLEAN | entry.state = DIRTY) & entry.reserved & entry.owner != t then
    owner := entry.owner;
    assert before[owner].writes < ENDING "reservation seen after 3 x (BOUND+1) writes of its entry";
    if engine[owner].owns then
      engine[owner].writes := before[owner].writes + 1;
      if !before[owner].raised then
        engine[owner].raised  := true;
        engine[owner].elapsed := 0;
      end;
    end;
  end;
end;

-- A refused flush written through the write path has raised the count.
procedure raise_count(var entry : entry_t; flush_written : boolean);
begin
  if (entry.state = CLEAN | entry.state = DIRTY) & entry.reserved & !flush_written then
    if entry.count < BOUND then
      entry.count := entry.count + 1;
    else
      entry.reserved := false;
      undefine entry.owner;
      undefine entry.count;
    end;
  end;
end;

-- A store makes every other copy of its word stale.
procedure store_word(s : set_t; w : way_t; g : tag_t; d : word_t);
begin
  data[s][w][d] := true;
  memory[s][g][d] := false;
  for i : 0..WB_SLOTS-1 do
    if i < wb_count & wb_queue[i].set = s & wb_queue[i].tag = g then
      wb_queue[i].data[d] := false;
    end;
  end;
  for i : 0..READS-1 do
    if i < read_count & reads[i].set = s & reads[i].tag = g then
      reads[i].data[d] := false;
    end;
  end;
  if fill_buf.valid & fill_buf.set = s & fill_buf.tag = g then
    fill_buf.data[d] := false;
  end;
end;

-- The data SRAM of a way is single-port: one booking per way and edge.
procedure book(offset : 1..HORIZON; w : way_t; access : access_t;
               s : set_t; g : tag_t; d : word_t);
begin
  assert !booked[offset][w].valid "two accesses to one data SRAM at one edge";
  booked[offset][w].valid  := true;
  booked[offset][w].access := access;
  booked[offset][w].set    := s;
  booked[offset][w].tag    := g;
  booked[offset][w].word   := d;
end;

-- ----------------------------------------------------------------------------
-- Data SRAM access at this edge
-- ----------------------------------------------------------------------------

procedure data_access(w : way_t; booking : booking_t);
var s : set_t;
    d : word_t;
begin
  s := booking.set;
  d := booking.word;
  switch booking.access
  case LOAD_READ:
    assert data[s][w][d] "load hit returned stale data";
    answer_ok(booking.thread);
  case STORE_WRITE:
    store_word(s, w, booking.tag, d);
    answer_ok(booking.thread);
  case VICTIM_READ:
    wb_queue[booking.slot].data[d] := data[s][w][d];
    wb_queue[booking.slot].beats   := wb_queue[booking.slot].beats + 1;
    undefine data[s][w][d];
  case FILL_WRITE:
    data[s][w][d] := booking.value;
  end;
end;

-- ----------------------------------------------------------------------------
-- Decision of a probe at edge 5
-- ----------------------------------------------------------------------------

procedure decide_probe(stage : stage_t; var view : array [way_t] of entry_t;
                       var written : way_t; var changed : boolean;
                       var two_reads : boolean);
var
  t           : thread_t;
  s           : set_t;
  g           : tag_t;
  d           : word_t;
  hit         : boolean;
  w           : way_t;
  victim      : way_t;
  slot        : 0..WB_SLOTS-1;
  allocate_ok : boolean;
  recorded    : boolean;
  was_free    : boolean;
  owner       : thread_t;
begin
  two_reads := false;
  changed   := false;
  t := stage.thread;
  s := stage.set;
  g := stage.tag;
  d := engine[t].word;
  hit := false;
  for i : way_t do
    if view[i].state != INVALID & view[i].tag = g then
      hit := true;
      w   := i;
    end;
  end;
  if hit then
    written := w;
  else
    written := lru[s];
  end;

  assert stage.record_set = (miss_record.valid & miss_record.set = s)
       & stage.record_thread = (miss_record.valid & miss_record.thread = t)
       "record match registered before the record changed";

  -- Victim
  victim := lru[s];
  if !usable(view[victim]) then
    victim := WAYS - 1 - victim;
  end;
  allocate_ok := usable(view[victim])
               & miss_count < MISS_SLOTS
               & !(view[victim].state = DIRTY & wb_count = WB_SLOTS);

  -- Every outcome of the recorded thread but a refused miss in the recorded
  -- set releases the record.
  was_free := !miss_record.valid;
  recorded := stage.record_thread;
  if recorded & !(stage.record_set & !link[t].valid & engine[t].op != FLUSH & !hit & !allocate_ok) then
    release_record();
  end;

  if link[t].valid then
    answer_retry(t);
    return;
  end;

  -- A store refused at replay must find its reserved line on the resend.
  -- In release 2.1 that holds within the window that begins at the first
  -- raise, and until BOUND + 1 writes of other threads have seen the line
  -- reserved.
  if engine[t].owns then
    if !RAISE then
      assert hit & view[w].state != TRANSIENT "reserved line lost before its owner resent the store";
    else
      if !engine[t].raised | engine[t].elapsed < WINDOW then
        assert hit & view[w].state != TRANSIENT "reserved line lost within the window of its first raise";
      end;
      if engine[t].writes <= BOUND then
        assert hit & view[w].state != TRANSIENT "reserved line lost before BOUND + 1 writes of its entry";
      end;
    end;
    drop_claim(t);
  end;

  -- Hits and chain joins
  if hit & view[w].state = TRANSIENT then
    if engine[t].op = LOAD then
      link[view[w].tail].next := t;
      view[w].tail  := t;
      link[t].valid := true;
      link[t].store := false;
      link[t].word  := d;
      undefine link[t].next;
      standing[t] := NONE;
      changed := true;
    else
      answer_retry(t);
    end;
    return;
  end;

  if hit then
    switch engine[t].op
    case LOAD:
      lru[s] := WAYS - 1 - w;
      book(1, w, LOAD_READ, s, g, d);
      booked[1][w].thread := t;
      changed := true;
      return;
    case STORE:
      view[w].state := DIRTY;
      if view[w].reserved & view[w].owner = t then
        view[w].reserved := false;
        undefine view[w].owner;
        undefine view[w].count;
      end;
      book(1, w, STORE_WRITE, s, g, d);
      booked[1][w].thread := t;
      changed := true;
      return;
    case FLUSH:
      -- A reservation holds against the flushes of other threads, and the
      -- raised count is forwarded, so that back-to-back flushes count.
      if view[w].reserved & view[w].owner != t & view[w].count < BOUND then
        owner := view[w].owner;
        assert engine[owner].flushes_refused < BOUND "more than BOUND flushes refused by one reservation";
        engine[owner].flushes_refused := engine[owner].flushes_refused + 1;
        changed := true;
        view[w].count := view[w].count + 1;
        answer_retry(t);
        return;
      elsif view[w].state = CLEAN then
        drop_claims(s, view[w]);
        invalid_entry(view[w]);
        undefine data[s][w];
        changed := true;
        if wb_count = 0 then
          assert memory[s][g][0] & memory[s][g][1] "flush answered OK before memory held the line";
          answer_ok(t);
        else
          answer_retry(t);
        end;
        return;
      elsif wb_count = WB_SLOTS then
        answer_retry(t);
        return;
      else
        slot := wb_count;
        wb_queue[slot].set   := s;
        wb_queue[slot].tag   := g;
        wb_queue[slot].beats := 0;
        wb_count := wb_count + 1;
        book(1, w, VICTIM_READ, s, g, 0);
        booked[1][w].slot := slot;
        book(HORIZON, w, VICTIM_READ, s, g, 1);
        booked[HORIZON][w].slot := slot;
        drop_claims(s, view[w]);
        invalid_entry(view[w]);
        changed := true;
        answer_retry(t);
        two_reads := true;
        return;
      end;
    end;
  end;

  -- Misses
  if engine[t].op = FLUSH then
    if wb_count = 0 then
      assert memory[s][g][0] & memory[s][g][1] "flush answered OK before memory held the line";
      answer_ok(t);
    else
      answer_retry(t);
    end;
    return;
  end;

  if !allocate_ok then
    if !usable(view[victim]) then
      assert !(miss_record.valid & miss_record.thread = t & miss_record.set = s & way_freed)
        "recorded thread refused for want of a victim after a way was freed";
      -- A record freed by this decision is not taken again by its own
      -- thread's miss in another set until that miss is resent.
      if was_free then
        make_record(s, t);
      end;
    end;
    if stage.record_set & !recorded then
      note_named(t);
      name_successor(t);
    end;
    answer_retry(t);
    return;
  end;

  if stage.record_set & !recorded then
    hold_miss(t);
    return;
  end;

  written := victim;
  changed := true;

  if view[victim].state = DIRTY then
    slot := wb_count;
    wb_queue[slot].set   := s;
    wb_queue[slot].tag   := view[victim].tag;
    wb_queue[slot].beats := 0;
    wb_count := wb_count + 1;
    book(1, victim, VICTIM_READ, s, view[victim].tag, 0);
    booked[1][victim].slot := slot;
    book(HORIZON, victim, VICTIM_READ, s, view[victim].tag, 1);
    booked[HORIZON][victim].slot := slot;
    two_reads := true;
  end;

  if view[victim].state = CLEAN then
    undefine data[s][victim];
  end;
  invalid_entry(view[victim]);
  view[victim].state := TRANSIENT;
  view[victim].tag   := g;
  view[victim].head  := t;
  view[victim].tail  := t;
  lru[s] := WAYS - 1 - victim;

  link[t].valid := true;
  link[t].store := engine[t].op = STORE;
  link[t].word  := d;
  undefine link[t].next;
  standing[t] := NONE;

  miss_queue[miss_count].set  := s;
  miss_queue[miss_count].tag  := g;
  miss_count := miss_count + 1;
end;

-- ----------------------------------------------------------------------------
-- Decision of a fill at edge 5
-- ----------------------------------------------------------------------------

procedure decide_fill(stage : stage_t; var view : array [way_t] of entry_t;
                      var written : way_t);
var
  found : boolean;
  w     : way_t;
  head  : thread_t;
begin
  found := false;
  for i : way_t do
    if view[i].state = TRANSIENT & view[i].tag = stage.tag then
      found := true;
      w     := i;
    end;
  end;
  if !found then
    error "fill matches no TRANSIENT way";
  end;
  written := w;

  head := view[w].head;
  invalid_entry(view[w]);
  view[w].state := CLEAN;
  view[w].tag   := stage.tag;
  if link[head].store then
    view[w].reserved := true;
    view[w].owner    := head;
    view[w].count    := 0;
  end;

  for d : word_t do
    book(d + 1, w, FILL_WRITE, stage.set, stage.tag, d);
    booked[d + 1][w].value := fill_buf.data[d];
  end;

  replaying := true;
  replay_at := head;
end;

-- ----------------------------------------------------------------------------
-- Replay of one chained thread
-- ----------------------------------------------------------------------------

procedure replay_step();
var
  t    : thread_t;
  last : boolean;
  next : thread_t;
begin
  t := replay_at;
  assert link[t].valid "chain reaches a free link entry";
  if link[t].store then
    engine[t].owns    := true;
    engine[t].flushes_refused := 0;
    if RAISE then
      engine[t].raised := false;
      engine[t].writes := 0;
    end;
    answer_retry(t);
  else
    assert fill_buf.data[link[t].word] "replayed load returned stale data";
    answer_ok(t);
  end;

  last := isundefined(link[t].next);
  if !last then
    next := link[t].next;
  end;
  undefine link[t];
  link[t].valid := false;

  if last then
    replaying := false;
    undefine replay_at;
    undefine fill_buf;
    fill_buf.valid := false;
  else
    replay_at := next;
  end;
end;

-- ----------------------------------------------------------------------------
-- Issue control
-- ----------------------------------------------------------------------------

-- A fill in the tag stages or in replay holds every issue.
function issue_blocked() : boolean;
begin
  return bubble
       | (tag_read.valid & tag_read.kind = FILL)
       | (tag_out.valid & tag_out.kind = FILL)
       | replaying;
end;

function fill_waiting() : boolean;
begin
  return fill_buf.valid & !fill_buf.issued;
end;

function probe_may_issue() : boolean;
begin
  return !issue_blocked() & !fill_waiting();
end;

-- ----------------------------------------------------------------------------
-- Clock edge
-- ----------------------------------------------------------------------------

procedure clock_edge(probe : boolean; t : thread_t);
var
  fill_now  : boolean;
  probe_now : boolean;
  view      : array [way_t] of entry_t;
  written   : way_t;
  changed   : boolean;
  two_reads : boolean;
  issued    : stage_t;
  write     : forward_t;
  before    : record_t;
  seen      : record_t;
  op        : op_t;
  viewed    : array [way_t] of entry_t;
  owners    : array [thread_t] of engine_t;
begin
  -- Window counters of release 2.1
  if RAISE then
    for u : thread_t do
      if engine[u].owns & engine[u].raised & engine[u].elapsed < WINDOW then
        engine[u].elapsed := engine[u].elapsed + 1;
      end;
    end;
  end;

  -- A waiting fill needs two edges without probe issue, so that every older
  -- probe has decided and its dirty bubble delays the fill.
  fill_now  := fill_waiting() & !issue_blocked() & (!FILL_HOLD | quiet = 2);
  probe_now := probe & probe_may_issue();

  -- Data SRAMs
  for w : way_t do
    if booked[1][w].valid then
      data_access(w, booked[1][w]);
    end;
  end;
  for k : 1..HORIZON-1 do
    booked[k] := booked[k + 1];
  end;
  for w : way_t do
    clear_booking(booked[HORIZON][w]);
  end;

  -- Replay
  if replaying then
    replay_step();
  end;

  -- Decision with forwarding
  before    := miss_record;
  changed   := false;
  two_reads := false;
  undefine write;
  write.valid := false;
  if tag_out.valid then
    view := tag_out.ways;
    if FORWARD then
      if fwd_old.valid & fwd_old.set = tag_out.set then
        view[fwd_old.way] := fwd_old.entry;
      end;
      if fwd_new.valid & fwd_new.set = tag_out.set then
        view[fwd_new.way] := fwd_new.entry;
      end;
    end;
    if tag_out.kind = PROBE then
      op     := engine[tag_out.thread].op;
      viewed := view;
      owners := engine;
      decide_probe(tag_out, view, written, changed, two_reads);
      if RAISE then
        note_write(tag_out.thread, viewed[written], owners);
        raise_count(view[written], op = FLUSH & changed);
      end;
    else
      decide_fill(tag_out, view, written);
      changed := true;
    end;
    write.valid := true;
    write.set   := tag_out.set;
    write.way   := written;
    write.entry := view[written];
  end;

  -- Tag read, before this edge's tag write
  clear_stage(issued);
  if fill_now then
    issued.valid := true;
    issued.kind  := FILL;
    issued.set   := fill_buf.set;
    issued.tag   := fill_buf.tag;
    issued.ways  := tags[fill_buf.set];
    fill_buf.issued := true;
  elsif probe_now then
    issued.valid  := true;
    issued.kind   := PROBE;
    issued.thread := t;
    issued.set    := engine[t].set;
    issued.tag    := engine[t].tag;
    issued.ways   := tags[engine[t].set];
    engine[t].phase := BUSY;
  end;

  -- The next probe's record matches take in this decision's update.
  if RECORD_FOLD then
    seen := miss_record;
  else
    seen := before;
  end;
  if tag_read.valid & tag_read.kind = PROBE then
    tag_read.record_set    := seen.valid & seen.set = tag_read.set;
    tag_read.record_thread := seen.valid & seen.thread = tag_read.thread;
  end;

  -- Tag write and pipeline registers. A probe that changes nothing rewrites
  -- its entry as it stands, and that write is not forwarded.
  if write.valid then
    tags[write.set][write.way] := write.entry;
  end;
  fwd_old := fwd_new;
  if changed then
    fwd_new := write;
  else
    undefine fwd_new;
    fwd_new.valid := false;
  end;
  tag_out := tag_read;
  tag_read := issued;
  bubble := two_reads;
  if probe_now then
    quiet := 0;
  elsif quiet < 2 then
    quiet := quiet + 1;
  end;

  note_free_way();
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  for t : thread_t do
    undefine engine[t];
    engine[t].phase := IDLE;
    engine[t].owns  := false;
    undefine link[t];
    link[t].valid := false;
    standing[t] := NONE;
  end;
  for s : set_t do
    for w : way_t do
      invalid_entry(tags[s][w]);
      undefine data[s][w];
    end;
    lru[s] := 0;
    for g : tag_t do
      for d : word_t do
        memory[s][g][d] := true;
      end;
    end;
  end;

  clear_stage(tag_read);
  clear_stage(tag_out);
  undefine fwd_new;
  fwd_new.valid := false;
  undefine fwd_old;
  fwd_old.valid := false;
  for k : 1..HORIZON do
    for w : way_t do
      clear_booking(booked[k][w]);
    end;
  end;
  bubble := false;
  quiet  := 2;

  undefine fill_buf;
  fill_buf.valid := false;
  replaying := false;
  undefine replay_at;

  undefine miss_queue;
  miss_count := 0;
  undefine wb_queue;
  wb_count := 0;
  undefine reads;
  read_count := 0;

  free_record();
end;

-- ----------------------------------------------------------------------------
-- Engines and bank clock
-- ----------------------------------------------------------------------------

-- A request is issued in the cycle its engine sends it, which covers every
-- arrival time because the clock may also tick with nothing offered.
ruleset t : thread_t; o : op_t; s : set_t; g : tag_t; d : ENGINE_WORD..ENGINE_WORD do
  rule "clock edge issuing a new request"
    engine[t].phase = IDLE & probe_may_issue() & (o = LOAD | !LOADS_ONLY)
    & (o != FLUSH | FLUSHES)
  ==>
  begin
    engine[t].op   := o;
    engine[t].set  := s;
    engine[t].tag  := g;
    engine[t].word := d;
    clock_edge(true, t);
  end;
end;

ruleset t : thread_t do
  rule "clock edge issuing a resent request"
    engine[t].phase = READY & probe_may_issue()
  ==>
  begin
    clock_edge(true, t);
  end;

  -- The thread argument is unused when nothing is offered.
  rule "clock edge"
    true
  ==>
  begin
    clock_edge(false, t);
  end;
end;

-- ----------------------------------------------------------------------------
-- Memory
-- ----------------------------------------------------------------------------

rule "memory accepts a read"
  miss_count > 0 & !writeback_pending(miss_queue[0].set, miss_queue[0].tag)
==>
begin
  assert read_count < READS "more reads than TRANSIENT ways";
  reads[read_count].set  := miss_queue[0].set;
  reads[read_count].tag  := miss_queue[0].tag;
  reads[read_count].data := memory[miss_queue[0].set][miss_queue[0].tag];
  read_count := read_count + 1;

  for i : 0..MISS_SLOTS-2 do
    if i + 1 < miss_count then
      miss_queue[i] := miss_queue[i + 1];
    else
      undefine miss_queue[i];
    end;
  end;
  undefine miss_queue[MISS_SLOTS - 1];
  miss_count := miss_count - 1;
end;

rule "memory accepts a writeback"
  wb_count > 0 & wb_queue[0].beats = WORDS
==>
begin
  memory[wb_queue[0].set][wb_queue[0].tag] := wb_queue[0].data;
  for i : 0..WB_SLOTS-2 do
    if i + 1 < wb_count then
      wb_queue[i] := wb_queue[i + 1];
    else
      undefine wb_queue[i];
    end;
  end;
  undefine wb_queue[WB_SLOTS - 1];
  wb_count := wb_count - 1;

  -- Victim reads still to come follow their queue entry.
  for k : 1..HORIZON do
    for w : way_t do
      if booked[k][w].valid & booked[k][w].access = VICTIM_READ then
        booked[k][w].slot := booked[k][w].slot - 1;
      end;
    end;
  end;
end;

-- Fills come back in any order.
ruleset r : 0..READS-1 do
  rule "memory returns a fill"
    r < read_count & !fill_buf.valid
  ==>
  begin
    fill_buf.valid  := true;
    fill_buf.issued := false;
    fill_buf.set    := reads[r].set;
    fill_buf.tag    := reads[r].tag;
    fill_buf.data   := reads[r].data;
    for i : 0..READS-2 do
      if i >= r & i + 1 < read_count then
        reads[i] := reads[i + 1];
      elsif i >= r then
        undefine reads[i];
      end;
    end;
    undefine reads[READS - 1];
    read_count := read_count - 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "one copy of a line in a set"
  forall s : set_t do
    !(tags[s][0].state != INVALID & tags[s][1].state != INVALID
      & tags[s][0].tag = tags[s][1].tag)
  end;

invariant "chained threads are busy"
  forall t : thread_t do
    link[t].valid -> engine[t].phase = BUSY
  end;

invariant "miss record outlives the recorded miss"
  miss_record.valid
  -> engine[miss_record.thread].phase != IDLE & !link[miss_record.thread].valid;

liveness "every request is answered"
  forall t : thread_t do
    engine[t].phase = IDLE
  end;
