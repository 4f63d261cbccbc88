-- Lane pipeline, cycle by cycle
--
-- The rule "clock" is one rising edge of the lane: every stage reads the
-- registers as they were at the start of the cycle and writes their next
-- values. The memory, the hint and row links and the flush command are
-- asynchronous rules between edges, so any number of them (or none) can land
-- in one cycle. The bank contents are tracked as (row, version) per part, so
-- that a fill that lands before an eviction has read its victim is seen.

const
  ROWS: 3;
  WAYS: 2;
  ENTRIES: 2;
  PARTS: 2;
  QUEUE: 2;
  HINTS: 5;
  FLUSHES: 2;

  -- rules of the design; the mutation runs turn one off at a time
  FETCH_WAITS: true;
  FETCH_WAITS_FOR_READOUT: true;
  TABLE_FROM_REGISTERS: true;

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
  phase_t: enum { EVICT_READOUT, EVICT_WRITE };

  word_rec: record
    row: row_t;
    version: version_t;
  end;

  way_rec: record
    valid: boolean;
    dirty: boolean;
    tag: row_t;
    pin: count_t;
    fill: fill_t;
  end;

  read_rec: record
    state: read_t;
    row: row_t;
    version: version_t;
  end;

  entry_rec: record
    valid: boolean;
    phase: phase_t;
    way: way_t;
    row: row_t;
    version: array [part_t] of version_t;
    part: array [part_t] of write_t;
  end;

  stage_rec: record
    valid: boolean;
    way: way_t;
    row: row_t;
  end;

  table_t: array [entry_t] of entry_rec;

var
  -- tag registers and banks
  cache: array [way_t] of way_rec;
  bank: array [way_t] of array [part_t] of word_rec;
  pointer: way_t;

  -- hint queue, looked-up hints awaiting update, row data count
  queue: array [0 .. QUEUE - 1] of row_t;
  queued: 0 .. QUEUE;
  updates: array [slot_t] of stage_rec;
  pending: count_t;

  -- pipeline registers
  fetch: stage_rec;
  step: stage_rec;

  -- write-back table and AXI channels
  table: table_t;
  reads: array [way_t] of array [part_t] of read_rec;
  memory: array [row_t] of array [part_t] of version_t;
  newest: array [row_t] of array [part_t] of version_t;

  -- flush walk
  flush_request: boolean;
  flushing: boolean;
  flush_way: 0 .. WAYS;

  -- environment counts
  hints_sent: count_t;
  rows_sent: count_t;
  rows_done: count_t;
  flushes_left: 0 .. FLUSHES;

-- helpers

function holds_row(t: table_t; r: row_t): boolean;
begin
  for e: entry_t do
    if t[e].valid & t[e].row = r then
      return true;
    end;
  end;
  return false;
end;

function reading_way(t: table_t; w: way_t): boolean;
begin
  for e: entry_t do
    if t[e].valid & t[e].phase = EVICT_READOUT & t[e].way = w then
      return true;
    end;
  end;
  return false;
end;

function full(t: array [entry_t] of entry_rec): boolean;
begin
  for e: entry_t do
    if !t[e].valid then
      return false;
    end;
  end;
  return true;
end;

function empty(t: array [entry_t] of entry_rec): boolean;
begin
  for e: entry_t do
    if t[e].valid then
      return false;
    end;
  end;
  return true;
end;

function memory_current(r: row_t): boolean;
begin
  for p: part_t do
    if memory[r][p] != newest[r][p] then
      return false;
    end;
  end;
  return true;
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
  if step.valid then
    if step.way = w then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure clear_stage(var s: stage_rec);
begin
  s.valid := false;
  undefine s.way;
  undefine s.row;
end;

procedure clear_entry(e: entry_t);
begin
  table[e].valid := false;
  undefine table[e].phase;
  undefine table[e].way;
  undefine table[e].row;
  undefine table[e].version;
  undefine table[e].part;
end;

procedure clear_way(w: way_t);
begin
  cache[w].valid := false;
  cache[w].dirty := false;
  undefine cache[w].tag;
  cache[w].pin := 0;
  undefine cache[w].fill;
end;

-- eviction issue: a free entry starts reading the victim out of the banks
procedure evict(w: way_t);
var done: boolean;
begin
  done := false;
  for e: entry_t do
    if !done & !table[e].valid then
      table[e].valid := true;
      table[e].phase := EVICT_READOUT;
      table[e].way := w;
      table[e].row := cache[w].tag;
      done := true;
    end;
  end;
  assert done "eviction without a free table entry";
end;

-- a clean copy may be dropped only if memory or a write-back has its data
procedure drop_clean(w: way_t);
begin
  for p: part_t do
    assert bank[w][p].row = cache[w].tag "clean way holds another row";
    assert memory[cache[w].tag][p] = bank[w][p].version
           | holds_row(table, cache[w].tag) "clean copy dropped while memory is stale";
  end;
end;

-- victim for a miss: next unpinned way from the pointer, WAYS if none
function victim(): 0 .. WAYS;
var w: way_t;
begin
  for k: way_t do
    w := (pointer + k) % WAYS;
    if cache[w].pin = 0 then
      return w;
    end;
  end;
  return WAYS;
end;

function hit_way(r: row_t): 0 .. WAYS;
begin
  for w: way_t do
    if cache[w].valid & cache[w].tag = r then
      return w;
    end;
  end;
  return WAYS;
end;

startstate
begin
  for w: way_t do
    clear_way(w);
    undefine bank[w];
    for p: part_t do
      reads[w][p].state := READ_IDLE;
      undefine reads[w][p].row;
      undefine reads[w][p].version;
    end;
  end;
  pointer := 0;
  undefine queue;
  queued := 0;
  undefine updates;
  pending := 0;
  clear_stage(fetch);
  clear_stage(step);
  for e: entry_t do
    clear_entry(e);
  end;
  for r: row_t do
    for p: part_t do
      memory[r][p] := 0;
      newest[r][p] := 0;
    end;
  end;
  flush_request := false;
  flushing := false;
  flush_way := 0;
  hints_sent := 0;
  rows_sent := 0;
  rows_done := 0;
  flushes_left := FLUSHES;
end;

-- environment, between clock edges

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

rule "flush command"
  flushes_left > 0 & !flushing & !flush_request
==>
begin
  flushes_left := flushes_left - 1;
  flush_request := true;
end;

ruleset w: way_t; p: part_t do
  rule "memory returns read data"
    reads[w][p].state = READ_REQUEST
  ==>
  begin
    assert memory[reads[w][p].row][p] = newest[reads[w][p].row][p] "read returns a stale version";
    reads[w][p].version := memory[reads[w][p].row][p];
    reads[w][p].state := READ_RESPONSE;
  end;
end;

ruleset e: entry_t; p: part_t do
  rule "memory performs write"
    table[e].valid & table[e].phase = EVICT_WRITE & table[e].part[p] = WRITE_REQUEST
  ==>
  begin
    memory[table[e].row][p] := table[e].version[p];
    table[e].part[p] := WRITE_RESPONSE;
  end;
end;

-- one lane cycle; readout says whether the banks have a free slot for an
-- eviction in this cycle

ruleset readout: boolean do
  rule "clock"
    true
  ==>
  var old: table_t;
      view: table_t;
      fetch_free: boolean;
      w: 0 .. WAYS;
      r: row_t;
      complete: boolean;
  begin
    old := table;

    -- write responses: an entry is freed by the last of its responses
    for e: entry_t do
      if table[e].valid & table[e].phase = EVICT_WRITE then
        complete := true;
        for p: part_t do
          if table[e].part[p] = WRITE_RESPONSE then
            table[e].part[p] := WRITE_DONE;
          end;
          if table[e].part[p] != WRITE_DONE then
            complete := false;
          end;
        end;
        if complete then
          clear_entry(e);
        end;
      end;
    end;

    -- the stages below see the table either as registered or after this
    -- cycle's responses
    if TABLE_FROM_REGISTERS then
      view := old;
    else
      view := table;
    end;

    -- read data into the banks; the fill has priority and is never held off
    for v: way_t do
      for p: part_t do
        if reads[v][p].state = READ_RESPONSE then
          if !(cache[v].valid & cache[v].fill = FILL_ISSUED & cache[v].tag = reads[v][p].row) then
            error "read data for a way that is not filling";
          end;
          bank[v][p].row := reads[v][p].row;
          bank[v][p].version := reads[v][p].version;
          reads[v][p].state := READ_ARRIVED;
        end;
      end;
      complete := true;
      for p: part_t do
        if reads[v][p].state != READ_ARRIVED then
          complete := false;
        end;
      end;
      if complete then
        cache[v].fill := FILL_DONE;
        for p: part_t do
          reads[v][p].state := READ_IDLE;
          undefine reads[v][p].row;
          undefine reads[v][p].version;
        end;
      end;
    end;

    -- eviction readout, in a bank slot that the fill and the update leave
    if readout then
      for e: entry_t do
        if old[e].valid & old[e].phase = EVICT_READOUT then
          for p: part_t do
            if bank[old[e].way][p].row != old[e].row then
              error "eviction reads a row other than its victim";
            end;
            table[e].version[p] := bank[old[e].way][p].version;
            table[e].part[p] := WRITE_REQUEST;
          end;
          table[e].phase := EVICT_WRITE;
          undefine table[e].way;
        end;
      end;
    end;

    -- update: weights of the row in the step register, then unpin
    if step.valid then
      if !(cache[step.way].valid & cache[step.way].tag = step.row
           & bank[step.way][0].row = step.row) then
        error "update of a way that does not hold its row";
      end;
      assert bank[step.way][0].version = newest[step.row][0] "update of stale weights";
      newest[step.row][0] := newest[step.row][0] + 1;
      bank[step.way][0].version := newest[step.row][0];
      cache[step.way].dirty := true;
      cache[step.way].pin := cache[step.way].pin - 1;
      rows_done := rows_done + 1;
      clear_stage(step);
    end;

    -- step: accumulator of the oldest hint once its row data and fill are in;
    -- it overlaps the update of the previous row
    if pending > 0 & rows_done + (step.valid ? 1 : 0) < rows_sent then
      if cache[updates[0].way].valid & cache[updates[0].way].fill = FILL_DONE then
        if !(cache[updates[0].way].tag = updates[0].row
             & bank[updates[0].way][1].row = updates[0].row) then
          error "step on a way that does not hold its row";
        end;
        assert bank[updates[0].way][1].version = newest[updates[0].row][1] "step on a stale accumulator";
        newest[updates[0].row][1] := newest[updates[0].row][1] + 1;
        bank[updates[0].way][1].version := newest[updates[0].row][1];
        step := updates[0];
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
    end;

    -- fetch issue: held while the table holds the row, or while the way is
    -- still being read out by its eviction
    fetch_free := !fetch.valid;
    if fetch.valid then
      if !(FETCH_WAITS & holds_row(view, fetch.row))
         & !(FETCH_WAITS_FOR_READOUT & reading_way(old, fetch.way)) then
        assert memory_current(fetch.row) "fetch issued while memory is stale";
        cache[fetch.way].fill := FILL_ISSUED;
        for p: part_t do
          assert reads[fetch.way][p].state = READ_IDLE "read issued over a read in flight";
          reads[fetch.way][p].state := READ_REQUEST;
          reads[fetch.way][p].row := fetch.row;
        end;
        clear_stage(fetch);
      end;
    end;

    -- tag lookup of the head hint: hit, or allocate with victim select, and
    -- the pin count, all in this cycle; a miss needs the fetch register
    -- (as registered) and, for a dirty victim, a free table entry
    if queued > 0 & !flushing then
      r := queue[0];
      w := hit_way(r);
      if w = WAYS then
        w := victim();
        if w != WAYS then
          if !fetch_free | (cache[w].valid & cache[w].dirty & full(view)) then
            w := WAYS;
          end;
        end;
        if w != WAYS then
          if cache[w].valid then
            if cache[w].dirty then
              evict(w);
            else
              drop_clean(w);
            end;
          end;
          clear_way(w);
          cache[w].valid := true;
          cache[w].tag := r;
          cache[w].fill := FILL_WAIT;
          pointer := (w + 1) % WAYS;
          fetch.valid := true;
          fetch.way := w;
          fetch.row := r;
        end;
      end;
      if w != WAYS then
        cache[w].pin := cache[w].pin + 1;
        updates[pending].valid := true;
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
    end;

    -- flush walk: one way a cycle, waiting on a pinned way; done once every
    -- way is invalid and the table is empty
    if flushing then
      if flush_way < WAYS then
        w := flush_way;
        if !cache[w].valid then
          flush_way := flush_way + 1;
        elsif cache[w].pin = 0 & !(cache[w].dirty & full(view)) then
          assert cache[w].fill = FILL_DONE "unpinned way still filling";
          if cache[w].dirty then
            evict(w);
          else
            drop_clean(w);
          end;
          clear_way(w);
          flush_way := flush_way + 1;
        end;
      elsif empty(old) then
        flushing := false;
        flush_way := 0;
      end;
    end;
    if flush_request then
      flush_request := false;
      flushing := true;
      flush_way := 0;
    end;
  end;
end;

-- properties

invariant "ownership: a row is held by at most one way"
  forall i: way_t do forall j: way_t do
    (i != j & cache[i].valid & cache[j].valid) -> cache[i].tag != cache[j].tag
  end end;

invariant "ownership: pin count equals the updates outstanding on the way"
  forall w: way_t do cache[w].pin = updates_on(w) end;

invariant "order: no read of a row while a write-back of it is outstanding"
  forall w: way_t do forall p: part_t do
    reads[w][p].state != READ_IDLE -> !holds_row(table, reads[w][p].row)
  end end;

invariant "order: at most one write-back of a row is outstanding"
  forall i: entry_t do forall j: entry_t do
    (i != j & table[i].valid & table[j].valid) -> table[i].row != table[j].row
  end end;

invariant "data: a filled copy is the newest version"
  forall w: way_t do forall p: part_t do
    (cache[w].valid & cache[w].fill = FILL_DONE)
    -> (bank[w][p].row = cache[w].tag & bank[w][p].version = newest[cache[w].tag][p])
  end end;

invariant "data: a row without a filled copy has its newest version in memory or in a write-back"
  forall r: row_t do forall p: part_t do
    (forall w: way_t do !(cache[w].valid & cache[w].tag = r & cache[w].fill = FILL_DONE) end)
    -> (memory[r][p] = newest[r][p]
        | exists e: entry_t do
            table[e].valid & table[e].row = r
            & (table[e].phase = EVICT_READOUT | table[e].version[p] = newest[r][p])
          end)
  end end;

liveness "every hint is served and every flush completes"
  hints_sent = HINTS & queued = 0 & pending = 0 & !step.valid & rows_done = HINTS
  & !flushing & !flush_request & empty(table);
