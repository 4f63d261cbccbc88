-- Lane cache and write-back ordering, at the level of AXI transactions
--
-- One cache set of the lane with two ways, three rows that map to it, a
-- write-back table, and read and write channels that the memory serves in any
-- order. The memory keeps a version per row and per part (weights and
-- accumulator), and every finished update makes a new version of its row.

const
  ROWS: 3;
  WAYS: 2;
  ENTRIES: 2;
  PARTS: 2;
  QUEUE: 2;
  HINTS: 5;
  FLUSHES: 2;

  -- rules of the design; the mutation runs turn one off at a time
  PIN_LIMIT: HINTS;
  FETCH_WAITS: true;
  FREE_ON_LAST_RESPONSE: true;
  FLUSH_INVALIDATES: true;

type
  row_t: scalarset(ROWS);
  way_t: 0 .. WAYS - 1;
  entry_t: scalarset(ENTRIES);
  part_t: 0 .. PARTS - 1;
  count_t: 0 .. HINTS;
  version_t: 0 .. HINTS;
  slot_t: 0 .. HINTS - 1;

  fill_t: enum { FILL_WAIT, FILL_ISSUED, FILL_DONE };
  read_t: enum { READ_IDLE, READ_REQUEST, READ_RESPONSE, READ_ARRIVED };
  write_t: enum { WRITE_REQUEST, WRITE_RESPONSE, WRITE_DONE };

  way_rec: record
    valid: boolean;
    dirty: boolean;
    tag: row_t;
    pin: count_t;
    fill: fill_t;
    version: version_t;
  end;

  -- one read of each part per way, tagged with the row it was issued for
  read_rec: record
    state: read_t;
    row: row_t;
    version: version_t;
  end;

  entry_rec: record
    valid: boolean;
    row: row_t;
    version: version_t;
    part: array [part_t] of write_t;
  end;

  update_rec: record
    way: way_t;
    row: row_t;
  end;

var
  cache: array [way_t] of way_rec;
  pointer: way_t;
  reads: array [way_t] of array [part_t] of read_rec;
  table: array [entry_t] of entry_rec;
  memory: array [row_t] of array [part_t] of version_t;
  newest: array [row_t] of version_t;

  queue: array [0 .. QUEUE - 1] of row_t;
  queued: 0 .. QUEUE;
  updates: array [slot_t] of update_rec;
  pending: count_t;

  hints_sent: count_t;
  rows_sent: count_t;
  rows_done: count_t;
  flushes_left: 0 .. FLUSHES;
  flushing: boolean;

-- helpers

function cached(r: row_t): boolean;
begin
  for w: way_t do
    if cache[w].valid & cache[w].tag = r then
      return true;
    end;
  end;
  return false;
end;

function written_back(r: row_t): boolean;
begin
  for e: entry_t do
    if table[e].valid & table[e].row = r then
      return true;
    end;
  end;
  return false;
end;

function table_full(): boolean;
begin
  for e: entry_t do
    if !table[e].valid then
      return false;
    end;
  end;
  return true;
end;

function table_empty(): boolean;
begin
  for e: entry_t do
    if table[e].valid then
      return false;
    end;
  end;
  return true;
end;

function memory_current(r: row_t): boolean;
begin
  for p: part_t do
    if memory[r][p] != newest[r] then
      return false;
    end;
  end;
  return true;
end;

procedure clear_way(w: way_t);
begin
  cache[w].valid := false;
  cache[w].dirty := false;
  undefine cache[w].tag;
  cache[w].pin := 0;
  undefine cache[w].fill;
  undefine cache[w].version;
end;

procedure clear_entry(e: entry_t);
begin
  table[e].valid := false;
  undefine table[e].row;
  undefine table[e].version;
  undefine table[e].part;
end;

-- a write-back takes a free entry and sends every part at once
procedure write_back(w: way_t);
var done: boolean;
begin
  done := false;
  for e: entry_t do
    if !done & !table[e].valid then
      table[e].valid := true;
      table[e].row := cache[w].tag;
      table[e].version := cache[w].version;
      for p: part_t do
        table[e].part[p] := WRITE_REQUEST;
      end;
      done := true;
    end;
  end;
  assert done "write-back without a free table entry";
end;

-- dropping a clean copy must leave its version in memory or on its way there
procedure drop_clean(w: way_t);
var safe: boolean;
begin
  safe := memory_current(cache[w].tag);
  for e: entry_t do
    if table[e].valid & table[e].row = cache[w].tag & table[e].version = cache[w].version then
      safe := true;
    end;
  end;
  assert safe "clean copy dropped while memory is stale";
end;

function updates_on(w: way_t): count_t;
var n: count_t;
begin
  n := 0;
  for k: slot_t do
    if k < pending then
      if updates[k].way = w then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

startstate
begin
  for w: way_t do
    clear_way(w);
    for p: part_t do
      reads[w][p].state := READ_IDLE;
      undefine reads[w][p].row;
      undefine reads[w][p].version;
    end;
  end;
  pointer := 0;
  for e: entry_t do
    clear_entry(e);
  end;
  for r: row_t do
    newest[r] := 0;
    for p: part_t do
      memory[r][p] := 0;
    end;
  end;
  undefine queue;
  queued := 0;
  undefine updates;
  pending := 0;
  hints_sent := 0;
  rows_sent := 0;
  rows_done := 0;
  flushes_left := FLUSHES;
  flushing := false;
end;

-- environment: hints, row data in hint order, flush requests

ruleset r: row_t do
  rule "hint arrives"
    hints_sent < HINTS & queued < QUEUE
  ==>
  begin
    queue[queued] := r;
    queued := queued + 1;
    hints_sent := hints_sent + 1;
  end;
end;

rule "row data arrives"
  rows_sent < hints_sent
==>
begin
  rows_sent := rows_sent + 1;
end;

rule "flush request"
  flushes_left > 0 & !flushing
==>
begin
  flushes_left := flushes_left - 1;
  flushing := true;
end;

-- tag lookup of the hint at the head of the queue

-- way for the head hint: the hit way, else the next unpinned way from the
-- pointer; WAYS when the hint must wait
function choose_way(r: row_t): 0 .. WAYS;
var w: way_t;
begin
  for i: way_t do
    if cache[i].valid & cache[i].tag = r then
      return i;
    end;
  end;
  for k: way_t do
    w := (pointer + k) % WAYS;
    if cache[w].pin = 0 then
      if cache[w].valid & cache[w].dirty & table_full() then
        return WAYS;
      end;
      return w;
    end;
  end;
  return WAYS;
end;

rule "lookup"
  queued > 0 & !flushing & choose_way(queue[0]) != WAYS
==>
var r: row_t;
    w: way_t;
begin
  r := queue[0];
  w := choose_way(r);
  if !(cache[w].valid & cache[w].tag = r) then
    if cache[w].valid then
      if cache[w].dirty then
        write_back(w);
      else
        drop_clean(w);
      end;
    end;
    clear_way(w);
    cache[w].valid := true;
    cache[w].tag := r;
    cache[w].fill := FILL_WAIT;
    pointer := (w + 1) % WAYS;
  end;
  if cache[w].pin < PIN_LIMIT then
    cache[w].pin := cache[w].pin + 1;
  end;

  updates[pending].way := w;
  updates[pending].row := r;
  pending := pending + 1;

  for i: 0 .. QUEUE - 2 do
    if i + 1 < queued then
      queue[i] := queue[i + 1];
    else
      undefine queue[i];
    end;
  end;
  undefine queue[QUEUE - 1];
  queued := queued - 1;
end;

-- fetch issue, held while the table holds a write-back of the same row

ruleset w: way_t do
  rule "fetch issue"
    cache[w].valid & cache[w].fill = FILL_WAIT
    & !(FETCH_WAITS & written_back(cache[w].tag))
  ==>
  begin
    assert memory_current(cache[w].tag) "fetch issued while memory is stale";
    cache[w].fill := FILL_ISSUED;
    for p: part_t do
      assert reads[w][p].state = READ_IDLE "read issued over a read in flight";
      reads[w][p].state := READ_REQUEST;
      reads[w][p].row := cache[w].tag;
    end;
  end;
end;

-- memory and channels, any order

ruleset w: way_t; p: part_t do
  rule "memory serves read"
    reads[w][p].state = READ_REQUEST
  ==>
  begin
    assert memory[reads[w][p].row][p] = newest[reads[w][p].row] "read returns a stale version";
    reads[w][p].version := memory[reads[w][p].row][p];
    reads[w][p].state := READ_RESPONSE;
  end;

  rule "read data arrives"
    reads[w][p].state = READ_RESPONSE
  ==>
  var complete: boolean;
  begin
    if !(cache[w].valid & cache[w].fill = FILL_ISSUED & cache[w].tag = reads[w][p].row) then
      error "read data for a way that is not filling";
    end;
    reads[w][p].state := READ_ARRIVED;
    complete := true;
    for q: part_t do
      if reads[w][q].state != READ_ARRIVED then
        complete := false;
      end;
    end;
    if complete then
      cache[w].fill := FILL_DONE;
      cache[w].version := reads[w][0].version;
      for q: part_t do
        assert reads[w][q].version = cache[w].version "fill parts of different versions";
        reads[w][q].state := READ_IDLE;
        undefine reads[w][q].row;
        undefine reads[w][q].version;
      end;
    end;
  end;
end;

ruleset e: entry_t; p: part_t do
  rule "memory serves write"
    table[e].valid & table[e].part[p] = WRITE_REQUEST
  ==>
  begin
    memory[table[e].row][p] := table[e].version;
    table[e].part[p] := WRITE_RESPONSE;
  end;

  rule "write response arrives"
    table[e].valid & table[e].part[p] = WRITE_RESPONSE
  ==>
  var complete: boolean;
  begin
    table[e].part[p] := WRITE_DONE;
    complete := true;
    for q: part_t do
      if table[e].part[q] != WRITE_DONE then
        complete := false;
      end;
    end;
    if complete | !FREE_ON_LAST_RESPONSE then
      clear_entry(e);
    end;
  end;
end;

-- update of the oldest looked-up hint, once its row data and fill are in

-- a way that lost its row lets the update fire, so that the error is seen
function update_ready(): boolean;
var w: way_t;
begin
  if pending = 0 | rows_done = rows_sent then
    return false;
  end;
  w := updates[0].way;
  if !cache[w].valid then
    return true;
  end;
  if cache[w].tag != updates[0].row then
    return true;
  end;
  return cache[w].fill = FILL_DONE;
end;

rule "update"
  update_ready()
==>
var w: way_t;
    r: row_t;
begin
  w := updates[0].way;
  r := updates[0].row;
  if !(cache[w].valid & cache[w].tag = r) then
    error "update of a way that does not hold its row";
  end;
  assert cache[w].version = newest[r] "update of a stale copy";
  newest[r] := newest[r] + 1;
  cache[w].version := newest[r];
  cache[w].dirty := true;
  if cache[w].pin > 0 then
    cache[w].pin := cache[w].pin - 1;
  end;
  rows_done := rows_done + 1;

  for i: 0 .. HINTS - 2 do
    if i + 1 < pending then
      updates[i] := updates[i + 1];
    else
      undefine updates[i];
    end;
  end;
  undefine updates[HINTS - 1];
  pending := pending - 1;
end;

-- flush: every unpinned way is written back if dirty, then invalidated

ruleset w: way_t do
  rule "flush way"
    flushing & cache[w].valid & cache[w].pin = 0
    & (FLUSH_INVALIDATES | cache[w].dirty)
    & !(cache[w].dirty & table_full())
  ==>
  begin
    assert cache[w].fill = FILL_DONE "unpinned way still filling";
    if cache[w].dirty then
      write_back(w);
    else
      drop_clean(w);
    end;
    if FLUSH_INVALIDATES then
      clear_way(w);
    else
      cache[w].dirty := false;
    end;
  end;
end;

-- with FLUSH_INVALIDATES off, the flush of the first plan: dirty rows are
-- written back and kept, and hints resume without waiting for the responses
function flush_complete(): boolean;
begin
  for w: way_t do
    if FLUSH_INVALIDATES & cache[w].valid then
      return false;
    end;
    if cache[w].valid & (cache[w].pin > 0 | cache[w].dirty) then
      return false;
    end;
  end;
  return !FLUSH_INVALIDATES | table_empty();
end;

rule "flush done"
  flushing & flush_complete()
==>
begin
  flushing := false;
end;

-- end of the bounded run, so that a finished run is not a deadlock
rule "idle"
  hints_sent = HINTS & queued = 0 & pending = 0 & rows_done = hints_sent
  & flushes_left = 0 & !flushing & table_empty()
  & forall w: way_t do !cache[w].valid | cache[w].fill = FILL_DONE end
==>
begin
end;

-- properties

invariant "ownership: a row is held by at most one way"
  forall i: way_t do forall j: way_t do
    (i != j & cache[i].valid & cache[j].valid) -> cache[i].tag != cache[j].tag
  end end;

invariant "ownership: pin count equals the updates outstanding on the way"
  PIN_LIMIT = HINTS -> forall w: way_t do cache[w].pin = updates_on(w) end;

invariant "order: no read of a row while a write-back of it is outstanding"
  forall w: way_t do forall p: part_t do
    reads[w][p].state != READ_IDLE -> !written_back(reads[w][p].row)
  end end;

invariant "order: at most one write-back of a row is outstanding"
  forall i: entry_t do forall j: entry_t do
    (i != j & table[i].valid & table[j].valid) -> table[i].row != table[j].row
  end end;

invariant "data: a filled copy is the newest version"
  forall w: way_t do
    (cache[w].valid & cache[w].fill = FILL_DONE) -> cache[w].version = newest[cache[w].tag]
  end;

invariant "data: a row without a filled copy has its newest version in memory or in a write-back"
  forall r: row_t do
    (forall w: way_t do !(cache[w].valid & cache[w].tag = r & cache[w].fill = FILL_DONE) end)
    -> (memory_current(r)
        | exists e: entry_t do table[e].valid & table[e].row = r & table[e].version = newest[r] end)
  end;

liveness "every hint is served and every flush completes"
  hints_sent = HINTS & queued = 0 & pending = 0 & rows_done = HINTS
  & !flushing & table_empty();
