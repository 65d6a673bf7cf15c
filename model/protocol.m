-- ============================================================================
-- protocol.m : message-level model of misses, fills and writebacks
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and switches
-- ----------------------------------------------------------------------------

const
  THREADS       : 3;
  LINES         : 3;
  WAYS          : 2;
  MISS_SLOTS    : 2;
  WB_SLOTS      : 2;
  READS         : 2;

  -- Engines may send another request in place of a refused load or flush.
  REPLACE       : true;

  -- The bank's miss record lapses at its 63rd held miss, and a reservation
  -- refuses 63 flushes of other threads. Two keeps the states few and still
  -- lets both run out.
  BOUND         : 2;

  -- Each switch set false brings back the fault that its rule removes.
  RAW_HOLD      : true;
  FLUSH_WAIT    : true;
  STORE_RESERVE : true;
  SUCCESSOR     : true;

  -- Set true to demand that a reservation outlive a flush from another thread.
  RESERVATION_SURVIVES_FLUSH : false;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  thread_t : scalarset(THREADS);
  line_t   : scalarset(LINES);
  way_t    : 0..WAYS-1;
  op_t     : enum { LOAD, STORE, FLUSH };
  state_t  : enum { INVALID, CLEAN, DIRTY, TRANSIENT };
  phase_t  : enum { IDLE, REQUEST, WAIT };

  -- How a thread stands towards the records that held it
  standing_t : enum { NONE, NAMED, DROPPED, PASSED };

  -- Data is tracked as current or stale against the last store answered OK.
  entry_t : record
    state    : state_t;
    line     : line_t;
    current  : boolean;
    reserved : boolean;
    owner    : thread_t;
    count    : 0..BOUND;
    head     : thread_t;
    tail     : thread_t;
  end;

  link_t : record
    valid : boolean;
    next  : thread_t;
    store : boolean;
  end;

  engine_t : record
    phase           : phase_t;
    op              : op_t;
    line            : line_t;
    owns            : boolean;
    flushes_refused : 0..BOUND;
  end;

  record_t : record
    valid           : boolean;
    thread          : thread_t;
    count           : 0..BOUND;
    successor_valid : boolean;
    successor       : thread_t;
  end;

  copy_t : record
    line    : line_t;
    current : boolean;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  engine      : array [thread_t] of engine_t;

  tags        : array [way_t] of entry_t;
  lru         : way_t;
  link        : array [thread_t] of link_t;

  miss_queue  : array [0..MISS_SLOTS-1] of line_t;
  miss_count  : 0..MISS_SLOTS;
  wb_queue    : array [0..WB_SLOTS-1] of copy_t;
  wb_count    : 0..WB_SLOTS;

  memory      : array [line_t] of boolean;
  reads       : array [0..READS-1] of copy_t;
  read_count  : 0..READS;

  miss_record : record_t;

  -- Property counters, which the bank does not hold
  held        : 0..BOUND;
  way_freed   : boolean;
  first_named  : boolean;
  stale       : boolean;
  standing    : array [thread_t] of standing_t;

-- ----------------------------------------------------------------------------
-- Functions and procedures
-- ----------------------------------------------------------------------------

function writeback_pending(l : line_t) : boolean;
begin
  for i : 0..WB_SLOTS-1 do
    if i < wb_count & wb_queue[i].line = l then
      return true;
    end;
  end;
  return false;
end;

function usable_victim(w : way_t) : boolean;
begin
  return tags[w].state != TRANSIENT & !tags[w].reserved;
end;

function victim() : way_t;
begin
  if usable_victim(lru) then
    return lru;
  end;
  return WAYS - 1 - lru;
end;

function can_allocate() : boolean;
var v : way_t;
begin
  v := victim();
  return usable_victim(v)
       & miss_count < MISS_SLOTS
       & !(tags[v].state = DIRTY & wb_count = WB_SLOTS);
end;

procedure clear_entry(w : way_t);
begin
  tags[w].state    := INVALID;
  tags[w].reserved := false;
  undefine tags[w].line;
  undefine tags[w].current;
  undefine tags[w].owner;
  undefine tags[w].count;
  undefine tags[w].head;
  undefine tags[w].tail;
end;

-- A flush that invalidates a line also ends its owner's claim on it.
procedure drop_claims(w : way_t);
begin
  if tags[w].reserved then
    assert engine[tags[w].owner].flushes_refused = BOUND "reservation ended before BOUND flushes were refused";
  end;
  if !RESERVATION_SURVIVES_FLUSH then
    for u : thread_t do
      if engine[u].owns & engine[u].line = tags[w].line then
        engine[u].owns := false;
        undefine engine[u].flushes_refused;
      end;
    end;
  end;
end;

-- An answer or a place on a chain ends the thread's standing. A successor
-- that dropped its held request stays marked until the record reaches it.
procedure serve(t : thread_t);
begin
  if standing[t] != DROPPED then
    standing[t] := NONE;
  end;
end;

procedure answer_ok(t : thread_t);
begin
  serve(t);
  engine[t].phase := IDLE;
  undefine engine[t].op;
  undefine engine[t].line;
end;

procedure answer_retry(t : thread_t);
begin
  engine[t].phase := REQUEST;
end;

procedure push_writeback(l : line_t; current : boolean);
begin
  assert wb_count < WB_SLOTS "writeback queue overflow";
  wb_queue[wb_count].line    := l;
  wb_queue[wb_count].current := current;
  wb_count := wb_count + 1;
end;

-- Every other copy of the line goes stale when a store is answered OK.
procedure store_hit(w : way_t; l : line_t);
begin
  tags[w].state   := DIRTY;
  tags[w].current := true;
  memory[l] := false;
  for i : 0..WB_SLOTS-1 do
    if i < wb_count & wb_queue[i].line = l then
      wb_queue[i].current := false;
    end;
  end;
  for i : 0..READS-1 do
    if i < read_count & reads[i].line = l then
      reads[i].current := false;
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
    elsif standing[u] = DROPPED then
      standing[u] := NONE;
    end;
  end;
  undefine miss_record;
  miss_record.valid := false;
  undefine held;
  undefine way_freed;
  undefine first_named;
  undefine stale;
end;

procedure make_record(t : thread_t);
begin
  standing[t] := NONE;
  miss_record.valid  := true;
  miss_record.thread := t;
  miss_record.count  := 0;
  miss_record.successor_valid := false;
  undefine miss_record.successor;
  held               := 0;
  way_freed          := false;
  first_named         := false;
  stale              := false;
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
        stale := standing[u] = DROPPED;
        standing[u] := NONE;
      else
        assert standing[u] != NAMED "named thread passed over at the hand-over of its record";
        if standing[u] = DROPPED then
          standing[u] := NONE;
        end;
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

-- A miss of another thread that could allocate is refused, and the record
-- lapses at its last held miss.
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

procedure note_free_way();
begin
  if miss_record.valid & exists w : way_t do usable_victim(w) end then
    way_freed := true;
  end;
end;

-- ----------------------------------------------------------------------------
-- Miss allocation
-- ----------------------------------------------------------------------------

procedure allocate(t : thread_t; l : line_t; store : boolean);
var victim_way : way_t;
begin
  victim_way := victim();
  if tags[victim_way].state = DIRTY then
    push_writeback(tags[victim_way].line, tags[victim_way].current);
  end;

  clear_entry(victim_way);
  tags[victim_way].state := TRANSIENT;
  tags[victim_way].line  := l;
  tags[victim_way].head  := t;
  tags[victim_way].tail  := t;
  lru := WAYS - 1 - victim_way;

  link[t].valid := true;
  link[t].store := store;
  undefine link[t].next;

  miss_queue[miss_count] := l;
  miss_count := miss_count + 1;

  serve(t);
  engine[t].phase := WAIT;
end;

-- The record is read as it stood before this probe released it.
procedure miss(t : thread_t; l : line_t; store : boolean; recorded : boolean);
var other_record : boolean;
begin
  other_record := miss_record.valid & !recorded;
  if !can_allocate() then
    if !usable_victim(victim()) then
      assert !(miss_record.valid & miss_record.thread = t & way_freed)
        "recorded thread refused for want of a victim after a way was freed";
      if !miss_record.valid then
        make_record(t);
      end;
    end;
    if other_record then
      note_named(t);
      name_successor(t);
    end;
    answer_retry(t);
  elsif miss_record.valid & !recorded then
    hold_miss(t);
  else
    allocate(t, l, store);
  end;
end;

-- ----------------------------------------------------------------------------
-- Probe
-- ----------------------------------------------------------------------------

procedure probe(t : thread_t);
var
  l        : line_t;
  hit      : boolean;
  w        : way_t;
  recorded : boolean;
begin
  l   := engine[t].line;
  hit := false;
  for i : way_t do
    if tags[i].state != INVALID & tags[i].line = l then
      hit := true;
      w   := i;
    end;
  end;

  recorded := miss_record.valid & miss_record.thread = t;
  if recorded then
    stale := false;
  end;

  -- Every outcome of the recorded thread but a refused miss releases the
  -- record.
  if recorded
   & (link[t].valid | engine[t].op = FLUSH | hit | can_allocate()) then
    release_record();
  end;

  if link[t].valid then
    answer_retry(t);
    return;
  end;

  -- A store refused at replay must find its reserved line on the resend.
  if engine[t].owns then
    assert hit & tags[w].state != TRANSIENT "reserved line lost before its owner resent the store";
    engine[t].owns := false;
    undefine engine[t].flushes_refused;
  end;

  switch engine[t].op

  case LOAD:
    if hit & tags[w].state = TRANSIENT then
      link[tags[w].tail].next := t;
      tags[w].tail  := t;
      link[t].valid := true;
      link[t].store := false;
      undefine link[t].next;
      serve(t);
      engine[t].phase := WAIT;
    elsif hit then
      assert tags[w].current "load hit returned stale data";
      lru := WAYS - 1 - w;
      answer_ok(t);
    else
      miss(t, l, false, recorded);
    end;

  case STORE:
    if hit & tags[w].state = TRANSIENT then
      answer_retry(t);
    elsif hit then
      store_hit(w, l);
      if tags[w].reserved & tags[w].owner = t then
        tags[w].reserved := false;
        undefine tags[w].owner;
        undefine tags[w].count;
      end;
      answer_ok(t);
    else
      miss(t, l, true, recorded);
    end;

  case FLUSH:
    if hit & tags[w].state = TRANSIENT then
      answer_retry(t);
    elsif hit & tags[w].reserved & tags[w].owner != t & tags[w].count < BOUND then
      assert engine[tags[w].owner].flushes_refused < BOUND "more than BOUND flushes refused by one reservation";
      engine[tags[w].owner].flushes_refused := engine[tags[w].owner].flushes_refused + 1;
      tags[w].count := tags[w].count + 1;
      answer_retry(t);
    elsif hit & tags[w].state = DIRTY then
      if wb_count = WB_SLOTS then
        answer_retry(t);
      else
        push_writeback(l, tags[w].current);
        drop_claims(w);
        clear_entry(w);
        if FLUSH_WAIT then
          answer_retry(t);
        else
          assert memory[l] "flush answered OK before memory held the line";
          answer_ok(t);
        end;
      end;
    else
      if hit then
        drop_claims(w);
        clear_entry(w);
      end;
      if FLUSH_WAIT & wb_count > 0 then
        answer_retry(t);
      else
        assert memory[l] "flush answered OK before memory held the line";
        answer_ok(t);
      end;
    end;

  end;
end;

-- ----------------------------------------------------------------------------
-- Fill and replay
-- ----------------------------------------------------------------------------

procedure fill(l : line_t; current : boolean);
var
  found : boolean;
  w     : way_t;
  t     : thread_t;
  done  : boolean;
  next  : thread_t;
begin
  found := false;
  for i : way_t do
    if tags[i].state = TRANSIENT & tags[i].line = l then
      found := true;
      w     := i;
    end;
  end;
  if !found then
    error "fill matches no TRANSIENT way";
  end;

  t := tags[w].head;
  tags[w].state   := CLEAN;
  tags[w].current := current;
  if STORE_RESERVE & link[t].store then
    tags[w].reserved := true;
    tags[w].owner    := t;
    tags[w].count    := 0;
  end;
  undefine tags[w].head;
  undefine tags[w].tail;

  done := false;
  for step : 1..THREADS do
    if !done then
      assert link[t].valid "chain reaches a free link entry";
      if link[t].store then
        engine[t].owns    := true;
        engine[t].flushes_refused := 0;
        answer_retry(t);
      else
        assert current "replayed load returned stale data";
        answer_ok(t);
      end;
      done := isundefined(link[t].next);
      if !done then
        next := link[t].next;
      end;
      link[t].valid := false;
      link[t].store := false;
      undefine link[t].next;
      if !done then
        t := next;
      end;
    end;
  end;
  assert done "chain longer than the thread count";
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  for t : thread_t do
    engine[t].phase := IDLE;
    engine[t].owns  := false;
    undefine engine[t].op;
    undefine engine[t].line;
    undefine engine[t].flushes_refused;
    link[t].valid := false;
    link[t].store := false;
    undefine link[t].next;
    standing[t] := NONE;
  end;
  for w : way_t do
    clear_entry(w);
  end;
  lru := 0;
  for l : line_t do
    memory[l] := true;
  end;
  undefine miss_queue;
  miss_count := 0;
  undefine wb_queue;
  wb_count := 0;
  undefine reads;
  read_count := 0;
  free_record();
end;

-- ----------------------------------------------------------------------------
-- Engines
-- ----------------------------------------------------------------------------

ruleset t : thread_t; o : op_t; l : line_t do
  rule "engine sends a request"
    engine[t].phase = IDLE
  ==>
  begin
    engine[t].phase := REQUEST;
    engine[t].op    := o;
    engine[t].line  := l;
  end;
end;

-- The bounds rely on engines that resend a refused miss, but the bank must
-- stay correct when one does not. An engine may therefore send another
-- request in place of a refused load or flush.
ruleset t : thread_t; o : op_t; l : line_t do
  rule "engine replaces a refused request"
    REPLACE & engine[t].phase = REQUEST & engine[t].op != STORE
  ==>
  begin
    engine[t].op   := o;
    engine[t].line := l;
    if standing[t] = NAMED then
      standing[t] := DROPPED;
    elsif standing[t] = PASSED then
      standing[t] := NONE;
    end;
  end;
end;

-- Requests of different threads reach the bank in any order.
ruleset t : thread_t do
  rule "bank probes a request"
    engine[t].phase = REQUEST
  ==>
  begin
    probe(t);
    note_free_way();
  end;
end;

-- ----------------------------------------------------------------------------
-- Memory
-- ----------------------------------------------------------------------------

rule "memory accepts a read"
  miss_count > 0 & (!RAW_HOLD | !writeback_pending(miss_queue[0]))
==>
begin
  assert !writeback_pending(miss_queue[0]) "read of a line passed its pending writeback";
  assert read_count < READS "more reads than TRANSIENT ways";
  reads[read_count].line    := miss_queue[0];
  reads[read_count].current := memory[miss_queue[0]];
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
  wb_count > 0
==>
begin
  memory[wb_queue[0].line] := wb_queue[0].current;
  for i : 0..WB_SLOTS-2 do
    if i + 1 < wb_count then
      wb_queue[i] := wb_queue[i + 1];
    else
      undefine wb_queue[i];
    end;
  end;
  undefine wb_queue[WB_SLOTS - 1];
  wb_count := wb_count - 1;
end;

-- Fills come back in any order.
ruleset r : 0..READS-1 do
  rule "memory returns a fill"
    r < read_count
  ==>
  var copy : copy_t;
  begin
    copy := reads[r];
    for i : 0..READS-2 do
      if i >= r & i + 1 < read_count then
        reads[i] := reads[i + 1];
      elsif i >= r then
        undefine reads[i];
      end;
    end;
    undefine reads[READS - 1];
    read_count := read_count - 1;
    fill(copy.line, copy.current);
    note_free_way();
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "one copy of a line in the set"
  !(tags[0].state != INVALID & tags[1].state != INVALID & tags[0].line = tags[1].line);

invariant "clean lines hold current data"
  forall w : way_t do
    tags[w].state = CLEAN -> tags[w].current
  end;

invariant "waiting threads hold a link entry"
  forall t : thread_t do
    (engine[t].phase = WAIT) = link[t].valid
  end;

-- A successor that dropped its held request still takes the record, which
-- then waits for that thread's next probe.
invariant "miss record outlives the recorded miss"
  miss_record.valid -> engine[miss_record.thread].phase = REQUEST | stale;

liveness "every request is answered"
  forall t : thread_t do
    engine[t].phase = IDLE
  end;
