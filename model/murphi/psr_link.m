-- Credit link between two clusters, cycle by cycle
--
-- One rule is one edge of the core clock, which both clusters share. The
-- sender is reduced to its B3, R and east port registers, its credit count,
-- its credit input register and its registered stall. The receiver is
-- reduced to its west port register, the bypass store of LINK_ENTRIES
-- entries with its pointers and count, the west_credit register and the
-- last-slice local rows in P0 and P1 that take the head as they leave P1.
-- A row carries a sequence number modulo SEQ_MOD in place of its tag.
--
-- Left out: the arithmetic, the stages behind P1 and ahead of B3, rows that
-- do not use the link (they are bubbles here), the CHAIN.FIRST discard, the
-- enable and the AHB side. Every other stall cause of either end is a free
-- input (hold). A lone reset lasts any number of cycles from one up, and
-- sequence numbers are dropped from then on.
--
-- CONFIG 0: both ends run. CONFIG 1: one lone core reset of the sender.
-- CONFIG 2: one lone core reset of the receiver. CONFIG 3: both ends stream
-- one row a cycle from chosen starts, for the rate check. make runs
-- CONFIG 1 with BYPASS_DEPTH 2 to stay within five minutes, and CONFIG 2
-- without the deadlock check, since a stopped link is its specified outcome.

const
  BYPASS_DEPTH: 4;
  LINK_LOOP: 6;
  LINK_ENTRIES: BYPASS_DEPTH + LINK_LOOP;
  SEQ_MOD: 4;
  CONFIG: 0;
  LEAD_MAX: LINK_ENTRIES + 2;

type
  entry_t: 0..LINK_ENTRIES - 1;
  count_t: 0..LINK_ENTRIES;
  seq_t: 0..SEQ_MOD - 1;
  credit_sum_t: 0..3 * LINK_ENTRIES;
  lead_t: -1..LEAD_MAX;
  row_t: record
    valid: boolean;
    seq: seq_t;
  end;

var
  -- sender
  s_b3: row_t;
  s_r: row_t;
  s_e: row_t;
  s_count: count_t;
  s_credit_q: boolean;
  s_stall_q: boolean;
  s_seq: seq_t;
  s_in_reset: boolean;

  -- receiver
  r_w: row_t;
  store: array [entry_t] of row_t;
  r_wptr: entry_t;
  r_rptr: entry_t;
  r_count: count_t;
  r_p0: row_t;
  r_p1: row_t;
  r_stall_q: boolean;
  r_credit_q: boolean;
  r_seq: seq_t;
  r_in_reset: boolean;

  -- flags and observers
  overflow: boolean;
  credit_error: boolean;
  reset_done: boolean;
  merged: boolean;
  s_started: boolean;
  r_started: boolean;
  since_send: lead_t;
  lead: lead_t;

procedure empty(var row: row_t);
begin
  row.valid := false;
  undefine row.seq;
end;

procedure sender_reset();
begin
  empty(s_b3);
  empty(s_r);
  empty(s_e);
  s_count := LINK_ENTRIES;
  s_credit_q := false;
  s_stall_q := true;
  s_seq := 0;
end;

procedure receiver_reset();
begin
  empty(r_w);
  for i: entry_t do
    empty(store[i]);
  end;
  r_wptr := 0;
  r_rptr := 0;
  r_count := 0;
  empty(r_p0);
  empty(r_p1);
  r_stall_q := true;
  r_credit_q := false;
  r_seq := 0;
end;

function bit(b: boolean): 0..1;
begin
  if b then return 1; else return 0; end;
end;

-- credits owned by the sender, by rows on their way and by pulses
function credit_sum(): credit_sum_t;
begin
  return s_count + bit(s_e.valid) + bit(r_w.valid) + r_count + bit(r_credit_q) + bit(s_credit_q);
end;

function checking_data(): boolean;
begin
  return !reset_done & !s_in_reset & !r_in_reset;
end;

-- Sequence numbers mean nothing once one end has been reset alone, so
-- they are dropped to keep the state space small.
procedure forget_data();
begin
  undefine s_b3.seq;
  undefine s_r.seq;
  undefine s_e.seq;
  undefine s_seq;
  undefine r_w.seq;
  for i: entry_t do
    undefine store[i].seq;
  end;
  undefine r_p0.seq;
  undefine r_p1.seq;
  undefine r_seq;
end;

startstate "reset together"
begin
  sender_reset();
  receiver_reset();
  s_stall_q := false;
  r_stall_q := false;
  s_in_reset := false;
  r_in_reset := false;
  overflow := false;
  credit_error := false;
  reset_done := false;
  merged := false;
  s_started := false;
  r_started := false;
  since_send := -1;
  lead := -1;
end;

ruleset s_new: boolean; s_hold: boolean; l_new: boolean; r_hold: boolean; rst: boolean do
rule "edge"
  -- a lone reset only in configurations 1 and 2, once, for any length
  (rst -> ((CONFIG = 1 | CONFIG = 2) & !reset_done)) &
  -- streaming: no holds, and a side that has started never pauses
  (CONFIG = 3 -> (!s_hold & !r_hold & (s_started -> s_new) & (r_started -> l_new)))
==>
var
  s_advance: boolean;
  s_send: boolean;
  s_credit_in: boolean;
  s_count_next: count_t;
  s_next_r: row_t;
  s_credit_stall: boolean;
  r_advance: boolean;
  r_read: boolean;
  r_write: boolean;
  r_count_next: count_t;
  r_next_p1: row_t;
  r_nbr_stall: boolean;
  east_out: row_t;
  credit_out: boolean;
begin
  -- wires between the clusters, as they are before this edge
  east_out := s_e;
  credit_out := r_credit_q;
  merged := false;

  -- sender
  if s_in_reset then
    sender_reset();
  else
    s_advance := !s_stall_q;
    s_send := s_advance & s_r.valid;
    s_credit_in := s_credit_q;
    assert !(s_send & s_count = 0) "row sent with no credit";

    if s_credit_in & !s_send & s_count = LINK_ENTRIES then
      -- the pulse is ignored and sets CREDIT
      assert CONFIG = 1 "credit pulse at a full count";
      credit_error := true;
      s_count_next := s_count;
    else
      s_count_next := s_count + bit(s_credit_in) - bit(s_send);
    end;

    if s_stall_q then
      s_next_r := s_r;
    else
      s_next_r := s_b3;
    end;
    s_credit_stall := s_next_r.valid & s_count_next = 0;

    if s_advance then
      if s_r.valid then
        s_e := s_r;
      else
        empty(s_e);
      end;
      s_r := s_b3;
      if s_new then
        s_b3.valid := true;
        if checking_data() then
          s_b3.seq := s_seq;
          s_seq := (s_seq + 1) % SEQ_MOD;
        end;
        s_started := CONFIG = 3;
      else
        empty(s_b3);
      end;
    else
      empty(s_e);
    end;

    s_count := s_count_next;
    s_stall_q := s_credit_stall | s_hold;
    s_credit_q := credit_out;

    if CONFIG = 3 & lead >= 0 & lead <= BYPASS_DEPTH then
      assert !s_credit_stall "sender short of credits with a lead within BYPASS_DEPTH";
    end;
    if CONFIG = 3 & s_send & since_send < 0 then
      since_send := 0;
    end;
  end;

  -- receiver
  if r_in_reset then
    -- rows that arrive in reset are discarded and return no credit
    receiver_reset();
  else
    r_advance := !r_stall_q;
    r_read := r_advance & r_p1.valid;
    r_write := r_w.valid;

    if r_read then
      assert r_count > 0 "row leaves P1 with no west row in the store";
      assert store[r_rptr].valid "head entry holds no row";
      if checking_data() then
        assert store[r_rptr].seq = r_p1.seq "row merged with another row's west data";
      end;
      empty(store[r_rptr]);
      r_rptr := (r_rptr + 1) % LINK_ENTRIES;
      merged := true;
    end;

    if r_write then
      if r_count < LINK_ENTRIES | r_read then
        assert !store[r_wptr].valid "entry written while it holds an unread row";
        store[r_wptr] := r_w;
        r_wptr := (r_wptr + 1) % LINK_ENTRIES;
      else
        assert CONFIG = 1 "west row at a full store";
        overflow := true;
        r_write := false;
      end;
    end;
    r_count_next := r_count + bit(r_write) - bit(r_read);

    if r_stall_q then
      r_next_p1 := r_p1;
    else
      r_next_p1 := r_p0;
    end;
    r_nbr_stall := r_next_p1.valid & r_count_next = 0;

    if r_advance then
      r_p1 := r_p0;
      if l_new then
        r_p0.valid := true;
        if checking_data() then
          r_p0.seq := r_seq;
          r_seq := (r_seq + 1) % SEQ_MOD;
        end;
        if CONFIG = 3 & !r_started then
          r_started := true;
          if since_send >= 0 then
            lead := since_send - 1;
          end;
        end;
      else
        empty(r_p0);
      end;
    end;

    if CONFIG = 3 & lead >= 0 & lead <= BYPASS_DEPTH then
      assert !r_nbr_stall "receiver waits for a west row that was sent in time";
    end;

    r_count := r_count_next;
    r_stall_q := r_nbr_stall | r_hold;
    r_credit_q := r_read;
  end;

  -- the west port register takes the sender's east port register
  if r_in_reset | !east_out.valid then
    empty(r_w);
  else
    r_w := east_out;
  end;

  -- lead observer for the rate check
  if since_send >= 0 & since_send < LEAD_MAX & !r_started then
    since_send := since_send + 1;
  end;

  -- reset input for the next cycle
  if CONFIG = 1 then
    if rst then
      s_in_reset := true;
    elsif s_in_reset then
      s_in_reset := false;
      reset_done := true;
    end;
  end;
  if CONFIG = 2 then
    if rst then
      r_in_reset := true;
    elsif r_in_reset then
      r_in_reset := false;
      reset_done := true;
    end;
  end;
  if !checking_data() then
    forget_data();
  end;
end;
end;

-- credits are neither made nor lost while both ends run
invariant "credits conserved"
  (CONFIG = 0 | CONFIG = 3 | !(reset_done | s_in_reset | r_in_reset)) -> credit_sum() = LINK_ENTRIES;

-- after a lone sender reset the link holds extra credits, never fewer
invariant "sender reset gives no credit loss"
  CONFIG = 1 -> credit_sum() >= LINK_ENTRIES;

-- after a lone receiver reset credits can only be lost
invariant "receiver reset gives no extra credit"
  CONFIG = 2 -> (credit_sum() <= LINK_ENTRIES & !overflow & !credit_error);

invariant "store count matches its entries"
  r_count = (r_wptr - r_rptr + LINK_ENTRIES) % LINK_ENTRIES
            + (r_count = LINK_ENTRIES & r_wptr = r_rptr ? LINK_ENTRIES : 0);

-- a merge stays reachable from every state, except after a receiver reset,
-- whose specified outcome includes a link that stops
liveness "a row can always merge"
  CONFIG = 2 | merged;

liveness "extra credits are burnt off after a sender reset"
  CONFIG != 1 | credit_sum() = LINK_ENTRIES;

cover "sender reset overflows the store"
  CONFIG != 1 | overflow;

cover "sender reset gives a credit error"
  CONFIG != 1 | credit_error;

cover "receiver reset loses every credit"
  CONFIG != 2 | (reset_done & credit_sum() = 0);

cover "stream starts within BYPASS_DEPTH"
  CONFIG != 3 | lead = BYPASS_DEPTH;

-- the rate check is not vacuous: one more row of lead runs out of credits
cover "stream with a longer lead waits for credits"
  CONFIG != 3 | (lead = BYPASS_DEPTH + 1 & s_stall_q);
