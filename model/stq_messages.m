-- Store queue protocol between the core and the queue, one message per step

const
  BANKS: 2;
  ENTRIES: 2;
  CREDITS: 3;
  SEQ: 8;
  SLOTS: 2;
  PORTS: 2;
  MISPREDICTS: 1;

type
  bank_t: 0..BANKS-1;
  index_t: 0..ENTRIES-1;
  seq_t: 0..SEQ-1;
  slot_t: 0..SLOTS-1;
  count_t: 0..SLOTS;
  part_t: 0..1;
  port_t: 0..PORTS-1;
  mask_t: 1..3;
  credit_t: 0..CREDITS;
  order_t: 0..CREDITS;
  status_t: enum { WRITTEN, REPLAY_BANK, REPLAY_FULL, DROPPED };
  part_state_t: enum { P_NEW, P_OUT, P_WRITTEN, P_BANK, P_FULL, P_LATE, P_NO_CREDIT };

  entry_t: record
    valid: boolean;
    committed: boolean;
    low: boolean;
    seq: seq_t;
    mask: mask_t;
  end;

  ref_t: record
    bank: bank_t;
    index: index_t;
  end;

  tag_t: record
    bank: bank_t;
    seq: seq_t;
  end;

  store_t: record
    seq: seq_t;
    bank: bank_t;
    split: boolean;
    mask: mask_t;
    part: array [part_t] of part_state_t;
  end;

  request_t: record
    valid: boolean;
    seq: seq_t;
    bank: bank_t;
    mask: mask_t;
    low: boolean;
  end;

  response_t: record
    valid: boolean;
    status: status_t;
  end;

  pending_t: record
    valid: boolean;
    orphan: boolean;
    slot: slot_t;
    part: part_t;
  end;

var
  -- queue
  bank: array [bank_t] of array [index_t] of entry_t;
  elder: array [bank_t] of index_t;
  order: array [order_t] of ref_t;
  order_count: order_t;
  pool: credit_t;
  request: array [port_t] of request_t;
  response: array [port_t] of response_t;

  -- core
  store: array [slot_t] of store_t;
  live: count_t;
  next_seq: seq_t;
  pending: array [port_t] of pending_t;
  mispredicts: 0..MISPREDICTS;

  -- commit order as the core issued it
  history: array [order_t] of tag_t;
  history_count: order_t;

-- sequence helpers

function before(a: seq_t; b: seq_t): boolean;
begin
  return (b + SEQ - a) % SEQ >= 1 & (b + SEQ - a) % SEQ < SEQ / 2;
end;

function at_or_after(s: seq_t; f: seq_t): boolean;
begin
  return (s + SEQ - f) % SEQ < SEQ / 2;
end;

function overlap(a: mask_t; b: mask_t): boolean;
begin
  return !((a = 1 & b = 2) | (a = 2 & b = 1));
end;

function covers(e: mask_t; l: mask_t): boolean;
begin
  return e = 3 | e = l;
end;

-- Bank 0 has a single entry, so one younger store can fill it ahead of the
-- oldest one and REPLAY_FULL can block the oldest store.
function usable(b: bank_t; i: index_t): boolean;
begin
  return b != 0 | i = 0;
end;

function part_bank(s: store_t; p: part_t): bank_t;
begin
  return (s.bank + p) % BANKS;
end;

function parts(s: store_t): part_t;
begin
  if s.split then return 1; else return 0; endif;
end;

-- core side

procedure return_credit();
begin
  assert pool < CREDITS "return beyond CREDITS";
  pool := pool + 1;
end;

procedure drop_slot(i: slot_t);
begin
  for j: slot_t do
    if j >= i & j < live - 1 then
      store[j] := store[j + 1];
      for p: port_t do
        if pending[p].valid & !pending[p].orphan & pending[p].slot = j + 1 then
          pending[p].slot := j;
        endif;
      endfor;
    endif;
  endfor;
  live := live - 1;
  undefine store[live];
end;

-- A flushed part hands its credit back at once unless a request is
-- outstanding, whose response decides who owns the credit.
procedure core_flush(f: seq_t);
var keep: count_t;
begin
  keep := 0;
  for i: slot_t do
    if i < live then
      if !at_or_after(store[i].seq, f) then
        keep := i + 1;
      endif;
    endif;
  endfor;
  for i: slot_t do
    if i >= keep & i < live then
      for p: part_t do
        if p <= parts(store[i]) then
          switch store[i].part[p]
          case P_NEW, P_BANK, P_FULL:
            return_credit();
          case P_OUT:
            for q: port_t do
              if pending[q].valid & !pending[q].orphan & pending[q].slot = i & pending[q].part = p then
                pending[q].orphan := true;
                undefine pending[q].slot;
                undefine pending[q].part;
              endif;
            endfor;
          else
          endswitch;
        endif;
      endfor;
    endif;
  endfor;
  if keep > 0 then
    next_seq := (store[keep - 1].seq + 2) % SEQ;
  else
    next_seq := f;
  endif;
  for i: slot_t do
    if i >= keep & i < live then
      undefine store[i];
    endif;
  endfor;
  live := keep;
end;

-- queue side

procedure queue_flush(f: seq_t);
begin
  for b: bank_t do
    for i: index_t do
      if bank[b][i].valid & !bank[b][i].committed & at_or_after(bank[b][i].seq, f) then
        undefine bank[b][i];
        bank[b][i].valid := false;
        pool := pool + 1;
      endif;
    endfor;
  endfor;
  for p: port_t do
    if request[p].valid & at_or_after(request[p].seq, f) then
      assert !response[p].valid "response channel busy";
      response[p].valid := true;
      response[p].status := DROPPED;
      undefine request[p];
      request[p].valid := false;
    endif;
  endfor;
end;

function free_index(b: bank_t): index_t;
begin
  for i: index_t do
    if usable(b, i) & !bank[b][i].valid then return i; endif;
  endfor;
  error "no free entry";
  return 0;
end;

function has_free(b: bank_t): boolean;
begin
  return exists i: index_t do usable(b, i) & !bank[b][i].valid end;
end;

procedure write(p: port_t);
var b: bank_t; i: index_t; other: index_t;
begin
  b := request[p].bank;
  if !has_free(b) then
    response[p].status := REPLAY_FULL;
  else
    i := free_index(b);
    other := (i + 1) % ENTRIES;
    bank[b][i].valid := true;
    bank[b][i].committed := false;
    bank[b][i].low := request[p].low;
    bank[b][i].seq := request[p].seq;
    bank[b][i].mask := request[p].mask;
    if bank[b][other].valid then
      if bank[b][other].committed | before(bank[b][other].seq, request[p].seq) then
        elder[b] := other;
      else
        elder[b] := i;
      endif;
    endif;
    response[p].status := WRITTEN;
  endif;
  response[p].valid := true;
  undefine request[p];
  request[p].valid := false;
end;

function ghost_rank(b: bank_t; i: index_t): 0..BANKS*ENTRIES+SLOTS;
begin
  for k: order_t do
    if k < order_count then
      if order[k].bank = b & order[k].index = i then return k; endif;
    endif;
  endfor;
  for s: slot_t do
    if s < live then
      if store[s].seq = bank[b][i].seq then return BANKS*ENTRIES + s; endif;
    endif;
  endfor;
  error "entry without an owner";
  return 0;
end;

-- Every comparison is on sequence differences, so we rotate them all to
-- keep next_seq at 0 and count each state once.
procedure normalize();
var d: seq_t;
begin
  d := next_seq;
  for b: bank_t do
    for i: index_t do
      if bank[b][i].valid then bank[b][i].seq := (bank[b][i].seq + SEQ - d) % SEQ; endif;
    endfor;
  endfor;
  for s: slot_t do
    if s < live then store[s].seq := (store[s].seq + SEQ - d) % SEQ; endif;
  endfor;
  for p: port_t do
    if request[p].valid then request[p].seq := (request[p].seq + SEQ - d) % SEQ; endif;
  endfor;
  for k: order_t do
    if k < history_count then history[k].seq := (history[k].seq + SEQ - d) % SEQ; endif;
  endfor;
  next_seq := 0;
end;

startstate "reset"
begin
  for b: bank_t do
    for i: index_t do
      undefine bank[b][i];
      bank[b][i].valid := false;
    endfor;
  endfor;
  undefine elder;
  undefine order;
  order_count := 0;
  pool := CREDITS;
  for p: port_t do
    undefine request[p];
    request[p].valid := false;
    undefine response[p];
    response[p].valid := false;
    undefine pending[p];
    pending[p].valid := false;
  endfor;
  undefine store;
  live := 0;
  next_seq := 0;
  mispredicts := MISPREDICTS;
  undefine history;
  history_count := 0;
end;

function split_waits(): boolean;
begin
  return live > 0 & store[0].split & store[0].part[1] = P_NO_CREDIT;
end;

-- Dispatch takes one credit. A store that crosses a doubleword takes its
-- second credit once its address is known, and while the oldest store waits
-- for that credit nothing is dispatched. Taking both at dispatch is the case
-- in which the address comes at once.
ruleset b: bank_t; split: boolean; full: boolean do
  rule "dispatch"
    live < SLOTS & pool >= 1 & !split_waits()
  ==>
  begin
    store[live].seq := next_seq;
    store[live].bank := b;
    store[live].split := split;
    store[live].mask := full ? 3 : 1;
    store[live].part[0] := P_NEW;
    if split then
      store[live].part[1] := P_LATE;
    else
      undefine store[live].part[1];
    endif;
    pool := pool - 1;
    live := live + 1;
    next_seq := (next_seq + 2) % SEQ;
    normalize();
  end;
end;

ruleset s: slot_t do
  rule "address"
    s < live & store[s].split & store[s].part[1] = P_LATE
  ==>
  begin
    if pool >= 1 then
      store[s].part[1] := P_NEW;
      pool := pool - 1;
    else
      store[s].part[1] := P_NO_CREDIT;
    endif;
  end;

  rule "split credit"
    s < live & store[s].split & store[s].part[1] = P_NO_CREDIT & pool >= 1
  ==>
  begin
    store[s].part[1] := P_NEW;
    pool := pool - 1;
  end;
end;

ruleset s: slot_t; p: part_t; q: port_t do
  rule "present"
    s < live & !pending[q].valid
    & p <= parts(store[s])
    & (store[s].part[p] = P_NEW | store[s].part[p] = P_BANK | store[s].part[p] = P_FULL)
    & !(store[s].split & store[s].part[1] = P_LATE)
  ==>
  begin
    store[s].part[p] := P_OUT;
    pending[q].valid := true;
    pending[q].orphan := false;
    pending[q].slot := s;
    pending[q].part := p;
    request[q].valid := true;
    request[q].seq := store[s].seq;
    request[q].bank := part_bank(store[s], p);
    request[q].mask := store[s].mask;
    request[q].low := p = 0;
  end;
end;

ruleset q: port_t do
  rule "response"
    response[q].valid
  ==>
  var s: slot_t; p: part_t;
  begin
    assert pending[q].valid "response without a request";
    if pending[q].orphan then
      if response[q].status != WRITTEN then
        return_credit();
      endif;
    else
      s := pending[q].slot;
      p := pending[q].part;
      assert store[s].part[p] = P_OUT "response to a part not outstanding";
      switch response[q].status
      case WRITTEN: store[s].part[p] := P_WRITTEN;
      case REPLAY_BANK: store[s].part[p] := P_BANK;
      case REPLAY_FULL: store[s].part[p] := P_FULL;
      case DROPPED: error "live store dropped";
      endswitch;
    endif;
    undefine pending[q];
    pending[q].valid := false;
    undefine response[q];
    response[q].valid := false;
  end;
end;

-- one port alone, or both ports in one write cycle
ruleset q: port_t do
  rule "write one"
    request[q].valid & !response[q].valid
  ==>
  begin
    write(q);
  end;
end;

rule "write both"
  request[0].valid & request[1].valid & !response[0].valid & !response[1].valid
==>
var loser: port_t;
begin
  if request[0].bank = request[1].bank then
    if before(request[1].seq, request[0].seq) then loser := 0; else loser := 1; endif;
    write((loser + 1) % PORTS);
    undefine request[loser];
    request[loser].valid := false;
    response[loser].valid := true;
    response[loser].status := REPLAY_BANK;
  else
    write(0);
    write(1);
  endif;
end;

-- commit the oldest store once every part is WRITTEN
rule "commit"
  live > 0
  & store[0].part[0] = P_WRITTEN
  & (!store[0].split | store[0].part[1] = P_WRITTEN)
==>
var matched: 0..BANKS*ENTRIES;
begin
  matched := 0;
  for low: boolean do
    for b: bank_t do
      for i: index_t do
        if bank[b][i].valid & !bank[b][i].committed & bank[b][i].seq = store[0].seq
           & bank[b][i].low = !low then
          bank[b][i].committed := true;
          order[order_count].bank := b;
          order[order_count].index := i;
          order_count := order_count + 1;
          matched := matched + 1;
        endif;
      endfor;
    endfor;
  endfor;
  for p: part_t do
    if p <= parts(store[0]) then
      history[history_count].bank := part_bank(store[0], p);
      history[history_count].seq := store[0].seq;
      history_count := history_count + 1;
    endif;
  endfor;
  assert matched = parts(store[0]) + 1 "commit matched the wrong number of entries";
  drop_slot(0);
end;

rule "drain"
  order_count > 0
==>
var b: bank_t; i: index_t;
begin
  b := order[0].bank;
  i := order[0].index;
  assert bank[b][i].valid & bank[b][i].committed "drained entry not committed";
  assert history[0].bank = b & history[0].seq = bank[b][i].seq "drain out of program order";
  for k: order_t do
    if k + 1 < order_count then
      order[k] := order[k + 1];
      history[k] := history[k + 1];
    endif;
  endfor;
  order_count := order_count - 1;
  history_count := history_count - 1;
  undefine order[order_count];
  undefine history[history_count];
  undefine bank[b][i];
  bank[b][i].valid := false;
  pool := pool + 1;
end;

-- A mispredict flushes from any live store. One per path is enough for the
-- credit cases and leaves the queue to empty without this way out.
ruleset s: slot_t do
  rule "mispredict"
    s < live & mispredicts > 0
  ==>
  var f: seq_t;
  begin
    f := store[s].seq;
    mispredicts := mispredicts - 1;
    queue_flush(f);
    core_flush(f);
    normalize();
  end;
end;

-- the core's way out of REPLAY_FULL
rule "flush younger"
  live > 1
  & (store[0].part[0] = P_FULL | (store[0].split & store[0].part[1] = P_FULL))
==>
var f: seq_t;
begin
  f := (store[0].seq + 1) % SEQ;
  queue_flush(f);
  core_flush(f);
  normalize();
end;

-- The credits that the oldest store waits for can all be held by younger
-- stores, which never commit before it. The core then flushes them.
rule "flush for split credit"
  live > 1 & split_waits() & pool = 0
==>
var f: seq_t;
begin
  f := (store[0].seq + 1) % SEQ;
  queue_flush(f);
  core_flush(f);
  normalize();
end;

-- a load after k of the live stores, checked against program order
ruleset b: bank_t; m: mask_t; k: count_t do
  rule "load"
    k <= live
  ==>
  var lseq: seq_t; best: 0..ENTRIES; ghost: 0..ENTRIES; rank: 0..BANKS*ENTRIES+SLOTS; top: 0..BANKS*ENTRIES+SLOTS;
  begin
    lseq := (next_seq + SEQ - 1 - 2 * (live - k)) % SEQ;
    best := ENTRIES;
    ghost := ENTRIES;
    top := 0;
    for i: index_t do
      if bank[b][i].valid & overlap(bank[b][i].mask, m) then
        if bank[b][i].committed | before(bank[b][i].seq, lseq) then
          if best = ENTRIES then
            best := i;
          elsif elder[b] = best then
            best := i;
          endif;
        endif;
        rank := ghost_rank(b, i);
        if rank < BANKS * ENTRIES + k then
          if ghost = ENTRIES | rank > top then
            ghost := i;
            top := rank;
          endif;
        endif;
      endif;
    endfor;
    assert best = ghost "load selected the wrong store";
  end;
end;

function held_by_core(): credit_t;
var n: 0..2*CREDITS;
begin
  n := 0;
  for s: slot_t do
    if s < live then
      for p: part_t do
        if p <= parts(store[s]) & store[s].part[p] != P_WRITTEN & store[s].part[p] != P_LATE
           & store[s].part[p] != P_NO_CREDIT then
          n := n + 1;
        endif;
      endfor;
    endif;
  endfor;
  for q: port_t do
    if pending[q].valid & response[q].valid then
      if !pending[q].orphan & response[q].status = WRITTEN then n := n - 1; endif;
      if pending[q].orphan & response[q].status != WRITTEN then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

function entries_used(): credit_t;
var n: credit_t;
begin
  n := 0;
  for b: bank_t do
    for i: index_t do
      if bank[b][i].valid then n := n + 1; endif;
    endfor;
  endfor;
  return n;
end;

function owners(b: bank_t; i: index_t): 0..2*SLOTS;
var n: 0..2*SLOTS;
begin
  n := 0;
  for s: slot_t do
    if s < live then
      for p: part_t do
        if p <= parts(store[s]) then
          if part_bank(store[s], p) = b & store[s].seq = bank[b][i].seq
             & (store[s].part[p] = P_WRITTEN | store[s].part[p] = P_OUT) then
            n := n + 1;
          endif;
        endif;
      endfor;
    endif;
  endfor;
  return n;
end;

function entries_of(s: slot_t; p: part_t): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for i: index_t do
    if bank[part_bank(store[s], p)][i].valid & !bank[part_bank(store[s], p)][i].committed
       & bank[part_bank(store[s], p)][i].seq = store[s].seq then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

invariant "credits conserved"
  pool + entries_used() + held_by_core() = CREDITS;

invariant "entry owned by one store part"
  forall b: bank_t do forall i: index_t do
    (bank[b][i].valid & !bank[b][i].committed) -> owners(b, i) = 1
  end end;

invariant "written part owns one entry"
  forall s: slot_t do forall p: part_t do
    (s < live & p <= parts(store[s])) ->
      (store[s].part[p] = P_WRITTEN -> entries_of(s, p) = 1)
  end end;

liveness "queue empties"
  live = 0 & order_count = 0 & pool = CREDITS
  & forall q: port_t do !pending[q].valid end;
