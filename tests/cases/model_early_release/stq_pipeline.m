-- Store queue pipeline of one bank, one clock edge per step
-- Deliberate fault for the model check: the release hold is one cycle short (T+3), so a load taken in T+2 reads a stale word.

const
  ENTRIES: 2;
  CREDITS: 2;
  SEQ: 8;
  SLOTS: 2;
  PORTS: 2;
  OUTBUF: 3;
  HOLD: 3;
  GUARD: 3;
  NONE: SEQ;

type
  index_t: 0..ENTRIES-1;
  seq_t: 0..SEQ-1;
  token_t: 0..SEQ;
  slot_t: 0..SLOTS-1;
  count_t: 0..SLOTS;
  port_t: 0..PORTS-1;
  credit_t: 0..CREDITS;
  timer_t: 0..HOLD;
  status_t: enum { WRITTEN, REPLAY_BANK, REPLAY_FULL, DROPPED };
  core_state_t: enum { C_NEW, C_OUT, C_WRITTEN };
  stage_t: 0..5;

  entry_t: record
    valid: boolean;
    committed: boolean;
    draining: boolean;
    drained: boolean;
    kill: boolean;
    seq: seq_t;
    timer: timer_t;
    generation: boolean;
  end;

  write_t: record
    valid: boolean;
    orphan: boolean;
    seq: seq_t;
  end;

  response_t: record
    valid: boolean;
    orphan: boolean;
    seq: seq_t;
    status: status_t;
  end;

  match_t: record
    valid: boolean;
    index: index_t;
  end;

  seq_reg_t: record
    valid: boolean;
    seq: seq_t;
  end;

  buffer_t: record
    index: index_t;
    token: token_t;
  end;

  store_t: record
    seq: seq_t;
    state: core_state_t;
    wrote: boolean;
  end;

  history_t: record
    token: token_t;
    drained: boolean;
    age: 0..3;
  end;

  load_t: record
    stage: stage_t;
    squashed: boolean;
    seq: seq_t;
    expected: token_t;
    from_l1: token_t;
    hits: array [index_t] of boolean;
    generation: array [index_t] of boolean;
    select: match_t;
    data: token_t;
  end;

var
  -- bank
  entry: array [index_t] of entry_t;
  word: array [index_t] of token_t;
  elder: index_t;

  -- store ports
  write_stage: array [port_t] of write_t;
  response: array [port_t] of response_t;

  -- commit and flush registers
  commit_seq: array [slot_t] of seq_reg_t;
  commit_match: array [slot_t] of match_t;
  flush: seq_reg_t;

  -- drain
  order: array [index_t] of index_t;
  order_count: 0..ENTRIES;
  read_stage: match_t;
  read_token: token_t;
  outbuf: array [0..OUTBUF-1] of buffer_t;
  outbuf_count: 0..OUTBUF;

  -- credits
  pool: credit_t;
  released: credit_t;
  disp_credits: credit_t;

  -- load search
  load: load_t;

  -- core
  store: array [slot_t] of store_t;
  live: count_t;
  next_seq: seq_t;
  took: boolean;

  -- commit order and the L1
  history: array [index_t] of history_t;
  history_count: 0..ENTRIES;
  l1: token_t;

function before(a: seq_t; b: seq_t): boolean;
begin
  return (b + SEQ - a) % SEQ >= 1 & (b + SEQ - a) % SEQ < SEQ / 2;
end;

function at_or_after(s: seq_t; f: seq_t): boolean;
begin
  return (s + SEQ - f) % SEQ < SEQ / 2;
end;

function is_free(i: index_t): boolean;
begin
  return !entry[i].valid & entry[i].timer = 0;
end;

function slot_of(s: seq_t): 0..SLOTS;
begin
  for i: slot_t do
    if i < live then
      if store[i].seq = s then return i; endif;
    endif;
  endfor;
  return SLOTS;
end;

function held_by_core(): credit_t;
var n: 0..SLOTS+2*PORTS;
begin
  n := 0;
  for i: slot_t do
    if i < live then
      if store[i].state != C_WRITTEN & !store[i].wrote then n := n + 1; endif;
    endif;
  endfor;
  for p: port_t do
    if write_stage[p].valid & write_stage[p].orphan then n := n + 1; endif;
    if response[p].valid & response[p].orphan & response[p].status != WRITTEN then n := n + 1; endif;
  endfor;
  return n;
end;

function entries_used(): credit_t;
var n: credit_t;
begin
  n := 0;
  for i: index_t do
    if entry[i].valid then n := n + 1; endif;
  endfor;
  return n;
end;

-- work the queue finishes on its own, without the core
function queue_busy(): boolean;
begin
  return order_count > 0 | outbuf_count > 0 | read_stage.valid | load.stage != 0
    | released > 0 | pool != disp_credits | flush.valid
    | (exists p: port_t do write_stage[p].valid | response[p].valid end)
    | (exists c: slot_t do commit_seq[c].valid | commit_match[c].valid end)
    | (exists e: index_t do entry[e].timer > 0 | entry[e].kill | (entry[e].valid & entry[e].committed) end);
end;

function committable(c: slot_t): boolean;
begin
  if store[c].state = C_WRITTEN then return true; endif;
  for p: port_t do
    if response[p].valid & !response[p].orphan & response[p].status = WRITTEN
       & response[p].seq = store[c].seq then
      return true;
    endif;
  endfor;
  return false;
end;

-- youngest store a load of seq s must see, from the core's own records
function expected_for(s: seq_t): token_t;
var best: 0..SLOTS;
begin
  best := SLOTS;
  for i: slot_t do
    if i < live then
      if store[i].wrote & before(store[i].seq, s) then best := i; endif;
    endif;
  endfor;
  if best < SLOTS then return store[best].seq; endif;
  if history_count > 0 then return history[history_count - 1].token; endif;
  return l1;
end;

-- Every comparison is on sequence differences, so we rotate them all
-- (data tokens too, which are store seqs) to keep next_seq at 0.
function rotate(t: token_t; d: seq_t): token_t;
begin
  if t = NONE then return NONE; endif;
  return (t + SEQ - d) % SEQ;
end;

procedure normalize();
var d: seq_t;
begin
  d := next_seq;
  for e: index_t do
    if entry[e].valid then entry[e].seq := rotate(entry[e].seq, d); endif;
    word[e] := rotate(word[e], d);
  endfor;
  for p: port_t do
    if write_stage[p].valid then write_stage[p].seq := rotate(write_stage[p].seq, d); endif;
    if response[p].valid then response[p].seq := rotate(response[p].seq, d); endif;
  endfor;
  for c: slot_t do
    if commit_seq[c].valid then commit_seq[c].seq := rotate(commit_seq[c].seq, d); endif;
  endfor;
  if flush.valid then flush.seq := rotate(flush.seq, d); endif;
  if read_stage.valid then read_token := rotate(read_token, d); endif;
  for k: 0..OUTBUF-1 do
    if k < outbuf_count then outbuf[k].token := rotate(outbuf[k].token, d); endif;
  endfor;
  if load.stage != 0 then
    load.seq := rotate(load.seq, d);
    load.from_l1 := rotate(load.from_l1, d);
    if load.stage >= 2 then load.expected := rotate(load.expected, d); endif;
    if load.stage = 5 then
      if load.select.valid then load.data := rotate(load.data, d); endif;
    endif;
  endif;
  for i: slot_t do
    if i < live then store[i].seq := rotate(store[i].seq, d); endif;
  endfor;
  for h: index_t do
    if h < history_count then history[h].token := rotate(history[h].token, d); endif;
  endfor;
  l1 := rotate(l1, d);
  next_seq := 0;
end;

startstate "reset"
begin
  for i: index_t do
    undefine entry[i];
    entry[i].valid := false;
    entry[i].kill := false;
    entry[i].drained := false;
    entry[i].timer := 0;
    entry[i].generation := false;
    word[i] := NONE;
  endfor;
  undefine elder;
  for p: port_t do
    undefine write_stage[p];
    write_stage[p].valid := false;
    undefine response[p];
    response[p].valid := false;
  endfor;
  for c: slot_t do
    undefine commit_seq[c];
    commit_seq[c].valid := false;
    undefine commit_match[c];
    commit_match[c].valid := false;
  endfor;
  undefine flush;
  flush.valid := false;
  undefine order;
  order_count := 0;
  undefine read_stage;
  read_stage.valid := false;
  undefine read_token;
  undefine outbuf;
  outbuf_count := 0;
  pool := CREDITS;
  released := 0;
  disp_credits := CREDITS;
  undefine load;
  load.stage := 0;
  undefine store;
  live := 0;
  next_seq := 0;
  took := false;
  undefine history;
  history_count := 0;
  l1 := NONE;
end;

-- Inputs of one cycle:
--   present0/1  0 none, else 1 + slot presented on that store port
--   position    0 no load, else 1 + number of live stores older than the load
--   commits     stores committed this cycle, oldest first
--   flush_at    0 none, else 1 + slot whose seq is flushed
ruleset present0: 0..SLOTS; present1: 0..SLOTS; position: 0..SLOTS+1;
        commits: 0..2; flush_at: 0..SLOTS; dr_ready: boolean; dispatch: boolean do
rule "cycle"
  (present0 = 0 | (present0 <= live & store[present0 - 1].state = C_NEW))
  & (present1 = 0 | (present1 <= live & store[present1 - 1].state = C_NEW))
  & (present0 = 0 | present0 != present1)
  & (present0 = 0 | present0 > commits)
  & (present1 = 0 | present1 > commits)
  & (position = 0 | (load.stage = 0 & position <= live + 1 & position > commits))
  & commits <= live
  & (forall c: slot_t do c < commits -> committable(c) end)
  & (forall c: slot_t do
       (c < commits & load.stage != 0) -> (load.squashed | !before(load.seq, store[c].seq))
     end)
  & (flush_at = 0 | (flush_at <= live & commits < flush_at))
  & (!dispatch | (live < SLOTS & disp_credits - (took ? 1 : 0) >= 1))
==>
var
  next_entry: array [index_t] of entry_t;
  next_word: array [index_t] of token_t;
  next_elder: index_t;
  status: array [port_t] of status_t;
  free: 0..ENTRIES;
  written: array [index_t] of boolean;
  match: array [slot_t] of match_t;
  freed: credit_t;
  returned: 0..SLOTS+2*PORTS;
  leave: boolean;
  head: 0..ENTRIES;
  slot: 0..SLOTS;
  f: seq_t;
  keep: count_t;
  next_write: array [port_t] of write_t;
  next_response: array [port_t] of response_t;
  best: 0..ENTRIES;
  value: token_t;
  taken: boolean;
  idle: boolean;
  busy: boolean;
  entry_before: array [index_t] of entry_t;
  order_before: 0..ENTRIES;
  outbuf_before: 0..OUTBUF;
  load_before: stage_t;
  pool_before: credit_t;
  released_before: credit_t;
  disp_before: credit_t;
  flush_before: seq_reg_t;
  write_before: array [port_t] of write_t;
  response_before: array [port_t] of response_t;
  commit_before: array [slot_t] of seq_reg_t;
  match_before: array [slot_t] of match_t;
  read_before: match_t;
begin
  idle := present0 = 0 & present1 = 0 & position = 0 & commits = 0 & flush_at = 0
          & dr_ready & !dispatch;
  busy := queue_busy();
  entry_before := entry;
  order_before := order_count;
  outbuf_before := outbuf_count;
  load_before := load.stage;
  pool_before := pool;
  released_before := released;
  disp_before := disp_credits;
  flush_before := flush;
  write_before := write_stage;
  response_before := response;
  commit_before := commit_seq;
  match_before := commit_match;
  read_before := read_stage;

  next_entry := entry;
  next_word := word;
  if isundefined(elder) then undefine next_elder; else next_elder := elder; endif;
  freed := 0;
  returned := 0;
  for e: index_t do written[e] := false; endfor;

  -- write stage: drop, bank conflict, full, write
  for p: port_t do
    if write_stage[p].valid then
      if flush.valid & at_or_after(write_stage[p].seq, flush.seq) then
        status[p] := DROPPED;
      else
        status[p] := WRITTEN;
      endif;
    endif;
  endfor;
  for p: port_t do
    if write_stage[p].valid & write_stage[1 - p].valid then
      if status[p] = WRITTEN & status[1 - p] != DROPPED
         & (before(write_stage[1 - p].seq, write_stage[p].seq)
            | (write_stage[1 - p].seq = write_stage[p].seq & p = 1)) then
        status[p] := REPLAY_BANK;
      endif;
    endif;
  endfor;
  for p: port_t do
    undefine next_response[p];
    next_response[p].valid := false;
    if write_stage[p].valid then
      if status[p] = WRITTEN then
        free := ENTRIES;
        for e: index_t do
          if free = ENTRIES & is_free(e) then free := e; endif;
        endfor;
        if free = ENTRIES then
          status[p] := REPLAY_FULL;
        else
          next_entry[free].valid := true;
          next_entry[free].committed := false;
          next_entry[free].draining := false;
          next_entry[free].drained := false;
          next_entry[free].kill := false;
          next_entry[free].seq := write_stage[p].seq;
          next_entry[free].timer := 0;
          next_entry[free].generation := !entry[free].generation;
          written[free] := true;
          next_word[free] := write_stage[p].seq;
          if entry[1 - free].valid then
            if entry[1 - free].committed | before(entry[1 - free].seq, write_stage[p].seq) then
              next_elder := 1 - free;
            else
              next_elder := free;
            endif;
          endif;
          if !write_stage[p].orphan then
            store[slot_of(write_stage[p].seq)].wrote := true;
          endif;
        endif;
      endif;
      next_response[p].valid := true;
      next_response[p].orphan := write_stage[p].orphan;
      next_response[p].seq := write_stage[p].seq;
      next_response[p].status := status[p];
    endif;
  endfor;

  -- load search, one stage per cycle
  taken := false;
  switch load.stage
  case 2:
    for e: index_t do
      load.hits[e] := entry[e].valid & (entry[e].committed | before(entry[e].seq, load.seq));
      load.generation[e] := entry[e].generation;
    endfor;
    load.stage := 3;
  case 3:
    best := ENTRIES;
    for e: index_t do
      if load.hits[e] then
        if best = ENTRIES then
          best := e;
        elsif elder = best then
          best := e;
        endif;
      endif;
    endfor;
    if best = ENTRIES then
      load.select.valid := false;
      undefine load.select.index;
    else
      load.select.valid := true;
      load.select.index := best;
      assert load.generation[best] = entry[best].generation "selected entry reallocated";
    endif;
    undefine load.hits;
    load.stage := 4;
  case 4:
    if load.select.valid then
      assert !written[load.select.index] "load reads a word written at the same edge";
      assert load.generation[load.select.index] = entry[load.select.index].generation
        "selected entry reallocated before the read";
      load.data := word[load.select.index];
    endif;
    undefine load.generation;
    load.stage := 5;
  case 5:
    if load.select.valid then value := load.data; else value := load.from_l1; endif;
    assert load.squashed | value = load.expected "load returned the wrong store";
    undefine load;
    load.stage := 0;
  else
  endswitch;

  -- commit: last cycle's match commits and enters the drain order
  for c: slot_t do
    if commit_match[c].valid then
      next_entry[commit_match[c].index].committed := true;
      order[order_count] := commit_match[c].index;
      order_count := order_count + 1;
    endif;
  endfor;
  for c: slot_t do
    undefine match[c];
    match[c].valid := false;
    if commit_seq[c].valid then
      for e: index_t do
        if entry[e].valid & !entry[e].committed & entry[e].seq = commit_seq[c].seq then
          assert !match[c].valid "commit matched two entries";
          match[c].valid := true;
          match[c].index := e;
        endif;
      endfor;
      assert match[c].valid "commit matched no entry";
    endif;
  endfor;

  -- flush: remove last cycle's marks, mark anew
  for e: index_t do
    if entry[e].kill then
      undefine next_entry[e];
      next_entry[e].valid := false;
      next_entry[e].kill := false;
      next_entry[e].drained := false;
      next_entry[e].timer := GUARD;
      next_entry[e].generation := entry[e].generation;
      freed := freed + 1;
    elsif flush.valid & entry[e].valid & !entry[e].committed & at_or_after(entry[e].seq, flush.seq)
          & !(exists c: slot_t do match[c].valid & match[c].index = e end) then
      next_entry[e].kill := true;
    endif;
  endfor;
  commit_match := match;

  -- drain: transfer, output buffer, pop
  leave := dr_ready & outbuf_count > 0;
  if leave then
    head := ENTRIES;
    for h: index_t do
      if head = ENTRIES & h < history_count then
        if !history[h].drained then head := h; endif;
      endif;
    endfor;
    assert head < ENTRIES & history[head].token = outbuf[0].token "drain out of commit order";
    history[head].drained := true;
    history[head].age := 0;
    assert entry[outbuf[0].index].valid & entry[outbuf[0].index].draining "drained entry lost";
    next_entry[outbuf[0].index].drained := true;
    next_entry[outbuf[0].index].timer := HOLD;
    for k: 0..OUTBUF-2 do
      outbuf[k] := outbuf[k + 1];
    endfor;
    outbuf_count := outbuf_count - 1;
    undefine outbuf[outbuf_count];
  endif;
  if read_stage.valid then
    assert outbuf_count < OUTBUF "drain output buffer overflow";
    outbuf[outbuf_count].index := read_stage.index;
    outbuf[outbuf_count].token := read_token;
    outbuf_count := outbuf_count + 1;
    undefine read_stage;
    read_stage.valid := false;
    undefine read_token;
  endif;
  if order_count > 0 & outbuf_count + (leave ? 1 : 0) < OUTBUF then
    read_stage.valid := true;
    read_stage.index := order[0];
    read_token := word[order[0]];
    next_entry[order[0]].draining := true;
    for k: index_t do
      if k + 1 < order_count then order[k] := order[k + 1]; endif;
    endfor;
    order_count := order_count - 1;
    undefine order[order_count];
  endif;

  -- release hold and reuse guard
  for e: index_t do
    if entry[e].valid & entry[e].drained then
      if entry[e].timer = 1 then
        undefine next_entry[e];
        next_entry[e].valid := false;
        next_entry[e].kill := false;
        next_entry[e].drained := false;
        next_entry[e].timer := GUARD;
        next_entry[e].generation := entry[e].generation;
        freed := freed + 1;
      else
        next_entry[e].timer := entry[e].timer - 1;
      endif;
    elsif !entry[e].valid & entry[e].timer > 0 & !written[e] then
      next_entry[e].timer := entry[e].timer - 1;
    endif;
  endfor;

  entry := next_entry;
  word := next_word;
  if isundefined(next_elder) then undefine elder; else elder := next_elder; endif;

  -- L1 shows a drained store to loads taken three cycles after its transfer
  for h: index_t do
    if h < history_count then
      if history[h].drained & !(leave & history[h].age = 0) then
        history[h].age := history[h].age + 1;
      endif;
    endif;
  endfor;
  while history_count > 0 & history[0].drained & history[0].age = 3 do
    l1 := history[0].token;
    for k: index_t do
      if k + 1 < history_count then history[k] := history[k + 1]; endif;
    endfor;
    history_count := history_count - 1;
    undefine history[history_count];
  endwhile;

  -- core: responses
  for p: port_t do
    if response[p].valid then
      if response[p].orphan then
        if response[p].status != WRITTEN then returned := returned + 1; endif;
      else
        slot := slot_of(response[p].seq);
        assert slot < SLOTS & store[slot].state = C_OUT "response to no outstanding store";
        switch response[p].status
        case WRITTEN: store[slot].state := C_WRITTEN;
        case REPLAY_BANK, REPLAY_FULL: store[slot].state := C_NEW;
        case DROPPED: error "live store dropped";
        endswitch;
      endif;
    endif;
  endfor;

  -- core: presents
  for p: port_t do
    undefine next_write[p];
    next_write[p].valid := false;
  endfor;
  if present0 > 0 then
    store[present0 - 1].state := C_OUT;
    next_write[0].valid := true;
    next_write[0].orphan := false;
    next_write[0].seq := store[present0 - 1].seq;
  endif;
  if present1 > 0 then
    store[present1 - 1].state := C_OUT;
    next_write[1].valid := true;
    next_write[1].orphan := false;
    next_write[1].seq := store[present1 - 1].seq;
  endif;

  -- core: load issue
  if position > 0 then
    taken := true;
    if position - 1 < live then
      load.seq := (store[position - 1].seq + SEQ - 1) % SEQ;
    else
      load.seq := (next_seq + SEQ - 1) % SEQ;
    endif;
    load.squashed := false;
    load.from_l1 := l1;
    load.stage := 1;
  endif;

  -- core: commits, oldest first
  for c: slot_t do
    undefine commit_seq[c];
    commit_seq[c].valid := false;
    if c < commits then
      commit_seq[c].valid := true;
      commit_seq[c].seq := store[c].seq;
      history[history_count].token := store[c].seq;
      history[history_count].drained := false;
      undefine history[history_count].age;
      history_count := history_count + 1;
      if store[c].state = C_OUT then store[c].state := C_WRITTEN; endif;
    endif;
  endfor;

  -- core: flush; a store with a request outstanding waits for its response
  undefine flush;
  flush.valid := false;
  if flush_at > 0 then
    f := store[flush_at - 1].seq;
    flush.valid := true;
    flush.seq := f;
    keep := flush_at - 1;
    for i: slot_t do
      if i >= keep & i < live then
        if store[i].state = C_NEW then returned := returned + 1; endif;
      endif;
    endfor;
    for p: port_t do
      if next_write[p].valid & at_or_after(next_write[p].seq, f) then next_write[p].orphan := true; endif;
      if next_response[p].valid & at_or_after(next_response[p].seq, f) then next_response[p].orphan := true; endif;
    endfor;
    if load.stage != 0 & at_or_after(load.seq, f) then load.squashed := true; endif;
    for i: slot_t do
      if i >= keep & i < live then undefine store[i]; endif;
    endfor;
    live := keep;
    next_seq := f;
  endif;
  for c: slot_t do
    if c < commits then
      for k: slot_t do
        if k + 1 < live then store[k] := store[k + 1]; endif;
      endfor;
      live := live - 1;
      undefine store[live];
    endif;
  endfor;
  write_stage := next_write;
  response := next_response;

  -- core: dispatch
  if dispatch then
    store[live].seq := next_seq;
    store[live].state := C_NEW;
    store[live].wrote := false;
    live := live + 1;
    next_seq := (next_seq + 2) % SEQ;
  endif;

  -- credits
  assert pool + returned + released >= (dispatch ? 1 : 0) "credit take beyond the pool";
  assert pool + returned + released - (dispatch ? 1 : 0) <= CREDITS "credit return beyond CREDITS";
  disp_credits := pool;
  pool := pool + returned + released - (dispatch ? 1 : 0);
  released := freed;
  took := dispatch;

  -- a load taken last cycle learns what it must see
  if load.stage = 1 & !taken then
    load.expected := expected_for(load.seq);
    load.stage := 2;
  endif;

  -- an idle cycle must move the queue while it has work of its own
  assert !(idle & busy) | entry != entry_before | order_count != order_before
    | outbuf_count != outbuf_before | load.stage != load_before | pool != pool_before
    | released != released_before | disp_credits != disp_before
    | flush != flush_before | write_stage != write_before | response != response_before
    | commit_seq != commit_before | commit_match != match_before | read_stage != read_before
    "queue frozen with work pending";

  normalize();
end;
end;

invariant "credits conserved"
  pool + released + entries_used() + held_by_core() = CREDITS;

invariant "entry owned by one live store"
  forall e: index_t do
    (entry[e].valid & !entry[e].committed & !entry[e].kill
     & !(flush.valid & at_or_after(entry[e].seq, flush.seq))
     & !(exists c: slot_t do
           (commit_seq[c].valid & commit_seq[c].seq = entry[e].seq)
           | (commit_match[c].valid & commit_match[c].index = e)
         end)) ->
      (exists i: slot_t do i < live & store[i].seq = entry[e].seq & store[i].wrote end)
  end;
