-- Merge pipeline P0 to E, cycle by cycle
--
-- One rule is one edge of clk. The thirteen stages move in lockstep under
-- the registered stall, which is computed for the rows that will stand in
-- P1 and R in the next cycle. The tables are the arrival counter, the
-- bypass store (tags, pointers, count), the head index that a row takes
-- into P1, the west port register, the west_credit register, the SRAM
-- words and the SRAM read data, and the east credit count with its input
-- register. A row is known by its {row, slice}, and an SRAM word holds the
-- slice that wrote it last.
--
-- Left out: the arithmetic and the data, resets, the enable and the
-- configuration capture, CHAIN.FIRST, tag errors (every tag is right), the
-- AHB side and the counters. One slot is modelled with ROWS rows and SLICES
-- slices. The store has STORE_ENTRIES entries and the east count starts at
-- EAST_CREDITS, both fewer than LINK_ENTRIES, since the link model covers
-- their sizing. The upstream sender is free to send within its credits and
-- gets each credit back one cycle after west_credit, and the downstream
-- receiver returns east credits at any later time. Five rows give an SRAM
-- read and write of one word at one edge, so ROWS is 6.

const
  ROWS: 6;
  SLICES: 3;
  STORE_ENTRIES: 3;
  EAST_CREDITS: 2;
  STAGES: 13;

  -- stage numbers
  P0: 0;
  P1: 1;
  A2: 6;
  A3: 7;
  B3: 10;
  R: 11;

type
  stage_t: 0..STAGES - 1;
  row_t: 0..ROWS - 1;
  slice_t: 0..SLICES - 1;
  entry_t: 0..STORE_ENTRIES - 1;
  store_count_t: 0..STORE_ENTRIES;
  east_count_t: 0..EAST_CREDITS;
  merge_t: record
    valid: boolean;
    row: row_t;
    slice: slice_t;
    index: entry_t;  -- store head for the row, in P1 only
  end;
  tag_t: record
    valid: boolean;
    row: row_t;
  end;
  read_t: record
    valid: boolean;
    row: row_t;
    slice: slice_t;  -- slice that last wrote the word read
  end;

var
  pipe: array [stage_t] of merge_t;
  stall_q: boolean;
  next_row: row_t;
  next_slice: slice_t;

  -- west side
  west: tag_t;
  store: array [entry_t] of tag_t;
  wptr: entry_t;
  rptr: entry_t;
  store_count: store_count_t;
  west_credit_q: boolean;
  upstream_credits: store_count_t;
  upstream_row: row_t;

  -- SRAM
  words: array [row_t] of read_t;
  sram_q: read_t;

  -- east side
  east_count: east_count_t;
  east_credit_q: boolean;
  downstream_owed: east_count_t;

  -- order of rows entering E
  out_row: row_t;
  out_slice: slice_t;
  moved: boolean;

procedure empty_merge(var m: merge_t);
begin
  m.valid := false;
  undefine m.row;
  undefine m.slice;
  undefine m.index;
end;

procedure empty_tag(var t: tag_t);
begin
  t.valid := false;
  undefine t.row;
end;

function bit(b: boolean): 0..1;
begin
  if b then return 1; else return 0; end;
end;

function is_first(m: merge_t): boolean;
begin
  return m.valid & m.slice = 0;
end;

function is_last(m: merge_t): boolean;
begin
  return m.valid & m.slice = SLICES - 1;
end;

startstate "after reset"
begin
  for s: stage_t do
    empty_merge(pipe[s]);
  end;
  stall_q := false;
  next_row := 0;
  next_slice := 0;
  empty_tag(west);
  for i: entry_t do
    empty_tag(store[i]);
  end;
  wptr := 0;
  rptr := 0;
  store_count := 0;
  west_credit_q := false;
  upstream_credits := STORE_ENTRIES;
  upstream_row := 0;
  for w: row_t do
    words[w].valid := false;
    undefine words[w].row;
    undefine words[w].slice;
  end;
  sram_q.valid := false;
  undefine sram_q.row;
  undefine sram_q.slice;
  east_count := EAST_CREDITS;
  east_credit_q := false;
  downstream_owed := 0;
  out_row := 0;
  out_slice := 0;
  moved := false;
end;

ruleset loc_valid: boolean; west_send: boolean; credit_back: boolean do
rule "edge"
  (west_send -> upstream_credits > 0) & (credit_back -> downstream_owed > 0)
==>
var
  advance: boolean;
  reading: boolean;
  writing: boolean;
  sending: boolean;
  write_word: boolean;
  store_next: store_count_t;
  east_next: east_count_t;
  next_p1: merge_t;
  next_r: merge_t;
  read_stage: stage_t;
  read_data: read_t;
  stall_d: boolean;
begin
  advance := !stall_q;

  -- bypass store: the head is read as its row leaves P1, and the west
  -- port register is written, at the same edge if need be
  reading := advance & is_last(pipe[P1]);
  if reading then
    -- the tile reads the entry whose index came into P1 with the row
    assert store_count > 0 "row leaves P1 with no west row";
    assert pipe[P1].index = rptr "row in P1 holds a stale head index";
    assert store[pipe[P1].index].valid "head entry holds no row";
    assert store[pipe[P1].index].row = pipe[P1].row "row merged with another row's west data";
    empty_tag(store[rptr]);
  end;
  writing := west.valid;
  if writing then
    assert store_count < STORE_ENTRIES | reading "west row at a full store";
    assert !store[wptr].valid "entry written while it holds an unread row";
    store[wptr] := west;
    wptr := (wptr + 1) % STORE_ENTRIES;
  end;
  store_next := store_count + bit(writing) - bit(reading);

  -- east credit count
  sending := advance & is_last(pipe[R]);
  assert !(sending & east_count = 0) "row sent east with no credit";
  assert !(east_credit_q & !sending & east_count = EAST_CREDITS) "credit pulse at a full count";
  east_next := east_count + bit(east_credit_q) - bit(sending);

  -- stall for the rows that will stand in P1 and R next cycle
  if stall_q then
    next_p1 := pipe[P1];
    next_r := pipe[R];
  else
    next_p1 := pipe[P0];
    next_r := pipe[B3];
  end;
  stall_d := (is_last(next_p1) & store_next = 0) | (is_last(next_r) & east_next = 0);

  -- SRAM read: the A2 row while advancing, the A3 row while stalled
  if stall_q then
    read_stage := A3;
  else
    read_stage := A2;
  end;
  if pipe[read_stage].valid & !is_first(pipe[read_stage]) then
    read_data := words[pipe[read_stage].row];
  else
    read_data.valid := false;
    undefine read_data.row;
    undefine read_data.slice;
  end;

  -- SRAM write from R, on advancing edges only
  write_word := advance & pipe[R].valid & !is_last(pipe[R]);
  if write_word & pipe[read_stage].valid & !is_first(pipe[read_stage]) then
    assert pipe[read_stage].row != pipe[R].row "SRAM read and write of one word at one edge";
  end;

  -- each row fires one event at E, east or write-back, in order
  if sending | write_word then
    assert pipe[R].row = out_row & pipe[R].slice = out_slice "row lost or repeated";
    if out_row = ROWS - 1 then
      out_row := 0;
      out_slice := (out_slice + 1) % SLICES;
    else
      out_row := out_row + 1;
    end;
  end;

  if advance then
    if write_word then
      words[pipe[R].row].valid := true;
      words[pipe[R].row].row := pipe[R].row;
      words[pipe[R].row].slice := pipe[R].slice;
    end;

    -- B1 registers the running sum read at the edge before
    if pipe[A3].valid & !is_first(pipe[A3]) then
      assert sram_q.valid "running sum read before it was written";
      assert sram_q.row = pipe[A3].row "running sum of another word";
      assert sram_q.slice + 1 = pipe[A3].slice "running sum read is not the last one written";
    end;

    -- shift, E down to P1, and the head index for the row entering P1:
    -- the read pointer, plus one if the row leaving P1 takes the head
    for s := STAGES - 1 to 1 by -1 do
      pipe[s] := pipe[s - 1];
    end;
    undefine pipe[P1 + 1].index;
    if pipe[P1].valid then
      pipe[P1].index := (rptr + bit(reading)) % STORE_ENTRIES;
    end;

    -- P0 takes a local row, and the arrival counter gives row and slice
    if loc_valid then
      pipe[P0].valid := true;
      pipe[P0].row := next_row;
      pipe[P0].slice := next_slice;
      if next_row = ROWS - 1 then
        next_row := 0;
        next_slice := (next_slice + 1) % SLICES;
      else
        next_row := next_row + 1;
      end;
    else
      empty_merge(pipe[P0]);
    end;
  end;
  sram_q := read_data;
  if reading then
    rptr := (rptr + 1) % STORE_ENTRIES;
  end;

  -- upstream sender: one west row within its credits, in last-slice order
  upstream_credits := upstream_credits + bit(west_credit_q);
  if west_send then
    west.valid := true;
    west.row := upstream_row;
    upstream_row := (upstream_row + 1) % ROWS;
    upstream_credits := upstream_credits - 1;
  else
    empty_tag(west);
  end;
  west_credit_q := reading;

  -- downstream receiver: owes one credit for each row sent
  east_count := east_next;
  east_credit_q := credit_back;
  downstream_owed := downstream_owed + bit(sending) - bit(credit_back);

  store_count := store_next;
  stall_q := stall_d;
  moved := sending | write_word;
end;
end;

invariant "west credits conserved"
  upstream_credits + bit(west.valid) + store_count + bit(west_credit_q) = STORE_ENTRIES;

invariant "east credits conserved"
  east_count + bit(east_credit_q) + downstream_owed = EAST_CREDITS;

-- a row can always reach E again, so nothing deadlocks
liveness "rows keep leaving"
  moved;

cover "stall with a row in A3 that reads SRAM"
  stall_q & pipe[A3].valid & !is_first(pipe[A3]);

cover "stall for a west row"
  stall_q & is_last(pipe[P1]) & store_count = 0;

cover "stall for an east credit"
  stall_q & is_last(pipe[R]) & east_count = 0;
