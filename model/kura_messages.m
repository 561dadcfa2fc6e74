const
  WAYS: 2;
  SLOTS: 2;
  STASH_ENTRIES: 1;
  KEYS: 6;
  RESULTS: 2;
  MAX_MOVES: 2;
  UPSETS: 0;
  UPSET_WAYS: 1;
  STREAM_DEPTH: 2;

  -- design rules, each true in the design and cleared by one bad variant
  PROBE_COMPARES_STASH: true;
  RESERVE_STASH: true;
  REPLACE_BY_MASK: true;
  WRITE_BACK_BY_MASK: true;
  REPROBE_AFTER_SCRUB: true;
  STASH_AT_MERGE: true;

type
  key_t: scalarset(KEYS);
  way_t: 0..WAYS-1;
  slot_t: 0..SLOTS-1;
  stash_t: 0..STASH_ENTRIES-1;
  result_t: 0..RESULTS-1;
  moves_t: 0..MAX_MOVES;
  budget_t: 0..UPSETS;
  count_t: 0..STREAM_DEPTH;
  position_t: 0..STREAM_DEPTH-1;
  upset_t: 0..2;
  mask_t: array[slot_t] of boolean;

  entry_t: record
    valid: boolean;
    key: key_t;
    result: result_t;
  end;

  place_t: record
    entry: entry_t;
    upset: upset_t;
    reported: boolean;
  end;

  bank_t: record
    place: array[slot_t] of place_t;
    wb_open: boolean;
    wb_mask: mask_t;
    wb_data: array[slot_t] of entry_t;
    cured: boolean;
  end;

  kind_t: enum { LOOKUP, PROBE, ENTRY_READ, ENTRY_WRITE, SCRUB_READ, WRITE_BACK };
  stash_op_t: enum { STASH_KEEP, STASH_ADD, STASH_RELEASE, STASH_REWRITE };

  bank_answer_t: record
    hit: boolean;
    hit_slot: slot_t;
    hit_result: result_t;
    free: mask_t;
    corrected: mask_t;
    bad: mask_t;
    legit: boolean;
    lost: boolean;
    entry: entry_t;
    pending: boolean;
  end;

  expect_t: record
    present: boolean;
    result: result_t;
    damaged: boolean;
  end;

  message_t: record
    kind: kind_t;
    key: key_t;
    way: way_t;
    slot: slot_t;
    bank_write: boolean;
    entry: entry_t;
    stash_op: stash_op_t;
    stash_index: stash_t;
    stash_entry: entry_t;
    write_back: array[way_t] of boolean;
    written: array[way_t] of mask_t;
    expect: expect_t;
    answer: array[way_t] of bank_answer_t;
    stash_hit: boolean;
    stash_hit_index: stash_t;
    stash_result: result_t;
  end;

  event_t: record
    kind: kind_t;
    corrected: array[way_t] of mask_t;
    bad: array[way_t] of mask_t;
    legit: array[way_t] of boolean;
    way: way_t;
    slot: slot_t;
    write_back: array[way_t] of boolean;
    written: array[way_t] of mask_t;
  end;

  log_state_t: enum { FREE, SOFT, REPLACE, HARD };

  log_entry_t: record
    state: log_state_t;
    mask: mask_t;
    flag: boolean;
  end;

  request_t: enum { INSERT, DELETE };
  phase_t: enum { IDLE, ISSUE, WAIT_PROBE, WAIT_READ, WAIT_SCRUB, STALL };
  step_t: enum { STEP_INSERT, STEP_DELETE, STEP_CHAIN, STEP_DRAIN, STEP_VICTIM, STEP_FINISH };
  status_t: enum { INSERTED, UPDATED, DELETED, NOT_FOUND, TABLE_FULL };

  ghost_op_t: enum { GHOST_KEEP, GHOST_SET, GHOST_CLEAR };

  engine_t: record
    phase: phase_t;
    request: request_t;
    key: key_t;
    result: result_t;
    was_present: boolean;
    op: message_t;
    step: step_t;
    next_step: step_t;
    ghost_op: ghost_op_t;
    status: status_t;
    item: entry_t;
    item_in_stash: boolean;
    reserved: stash_t;
    victim_way: way_t;
    victim_slot: slot_t;
    moves: moves_t;
    counter: slot_t;
    drain: stash_t;
    copy: array[stash_t] of entry_t;
  end;

  scrub_phase_t: enum { SCRUB_IDLE, READ_WAITING, WAIT_EVENTS, WB_WAITING, WAIT_WB };

  scrubber_t: record
    phase: scrub_phase_t;
    ways: array[way_t] of boolean;
  end;

  ghost_t: record
    present: boolean;
    result: result_t;
    damaged: boolean;
  end;

var
  bank: array[way_t] of bank_t;
  stash: array[stash_t] of entry_t;
  stream: array[position_t] of message_t;
  count: count_t;
  taken: count_t;
  log_queue: event_t;
  log_queue_full: boolean;
  log: array[way_t] of log_entry_t;
  engine: engine_t;
  scrubber: scrubber_t;
  ghost: array[key_t] of ghost_t;
  budget: budget_t;

function copies(k: key_t; usable: boolean): 0..WAYS*SLOTS+STASH_ENTRIES;
var n: 0..WAYS*SLOTS+STASH_ENTRIES;
begin
  n := 0;
  for w: way_t do
    for s: slot_t do
      if bank[w].place[s].entry.valid & bank[w].place[s].entry.key = k
         & (!usable | bank[w].place[s].upset < 2) then
        n := n + 1;
      endif;
    endfor;
  endfor;
  for i: stash_t do
    if stash[i].valid & stash[i].key = k then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function found_result(k: key_t): result_t;
var r: result_t;
begin
  undefine r;
  for w: way_t do
    for s: slot_t do
      if bank[w].place[s].entry.valid & bank[w].place[s].entry.key = k & bank[w].place[s].upset < 2 then
        r := bank[w].place[s].entry.result;
      endif;
    endfor;
  endfor;
  for i: stash_t do
    if stash[i].valid & stash[i].key = k then
      r := stash[i].result;
    endif;
  endfor;
  return r;
end;

procedure clear_entry(var e: entry_t);
begin
  e.valid := false;
  undefine e.key;
  undefine e.result;
end;

procedure set_entry(var e: entry_t; k: key_t; r: result_t);
begin
  e.valid := true;
  e.key := k;
  e.result := r;
end;

procedure clear_message(var m: message_t);
begin
  undefine m;
  for w: way_t do
    m.write_back[w] := false;
  endfor;
  m.bank_write := false;
  m.stash_op := STASH_KEEP;
end;

-- bank side

procedure rewrite(w: way_t; s: slot_t; e: entry_t);
begin
  bank[w].place[s].entry := e;
  bank[w].place[s].upset := 0;
  if bank[w].place[s].reported then
    bank[w].place[s].reported := false;
    if forall t: slot_t do !bank[w].place[t].reported endforall then
      bank[w].cured := true;
    endif;
  endif;
end;

procedure read_bucket(w: way_t; var a: bank_answer_t; k: key_t; compare: boolean);
begin
  a.hit := false;
  a.lost := false;
  for s: slot_t do
    a.free[s] := false;
    a.corrected[s] := false;
    a.bad[s] := false;
    if bank[w].place[s].upset = 2 then
      a.bad[s] := true;
      if compare & bank[w].place[s].entry.valid & bank[w].place[s].entry.key = k then
        a.lost := true;
      endif;
    else
      a.corrected[s] := bank[w].place[s].upset = 1;
      if !bank[w].place[s].entry.valid then
        a.free[s] := true;
      elsif compare & bank[w].place[s].entry.key = k then
        a.hit := true;
        a.hit_slot := s;
        a.hit_result := bank[w].place[s].entry.result;
      endif;
    endif;
  endfor;
  if !a.hit then
    undefine a.hit_slot;
    undefine a.hit_result;
  endif;

  -- corrections seen after every reported slot was rewritten may make the bucket hard
  a.legit := bank[w].cured;
  for s: slot_t do
    if a.corrected[s] then
      bank[w].place[s].reported := true;
    endif;
  endfor;
end;

procedure bank_take(w: way_t);
var k: key_t;
begin
  alias m: stream[taken] do
  alias a: m.answer[w] do
  alias b: bank[w] do
    undefine k;
    switch m.kind
    case LOOKUP, PROBE:
      read_bucket(w, a, m.key, true);

    case ENTRY_READ:
      if m.way = w then
        read_bucket(w, a, k, false);
        for s: slot_t do
          if s != m.slot then
            a.corrected[s] := false;
            a.bad[s] := false;
          endif;
        endfor;
        undefine a.free;
        a.entry := b.place[m.slot].entry;
      endif;

    case ENTRY_WRITE:
      if m.bank_write & m.way = w then
        rewrite(w, m.slot, m.entry);
        if b.wb_open then
          b.wb_mask[m.slot] := false;
        endif;
      endif;

    case SCRUB_READ:
      if b.wb_open then
        error "scrub read reached a bank with a write-back pending";
      endif;
      read_bucket(w, a, k, false);
      undefine a.free;
      a.pending := exists s: slot_t do a.corrected[s] endexists;
      if a.pending then
        b.wb_open := true;
        for s: slot_t do
          b.wb_mask[s] := !a.bad[s];
          if a.bad[s] then
            undefine b.wb_data[s];
          else
            b.wb_data[s] := b.place[s].entry;
          endif;
        endfor;
      endif;

    case WRITE_BACK:
      if m.write_back[w] then
        if !b.wb_open then
          error "write-back reached a bank with no write-back pending";
        endif;
        for s: slot_t do
          if b.wb_mask[s] then
            rewrite(w, s, b.wb_data[s]);
          endif;
        endfor;
        m.written[w] := b.wb_mask;
        b.wb_open := false;
        undefine b.wb_mask;
        undefine b.wb_data;
      endif;
    endswitch;
  endalias;
  endalias;
  endalias;
end;

-- stash

procedure stash_change(m: message_t);
begin
  switch m.stash_op
  case STASH_ADD, STASH_REWRITE:
    stash[m.stash_index] := m.stash_entry;
  case STASH_RELEASE:
    clear_entry(stash[m.stash_index]);
  case STASH_KEEP:
  endswitch;
end;

-- error log

procedure log_move(w: way_t; next: log_state_t; legit: boolean);
var now: log_state_t;
begin
  now := log[w].state;
  if next != now then
    assert (now = FREE & next = SOFT) | (now = SOFT & next = REPLACE) | (now = REPLACE & next = HARD)
      "error log left the order soft, replace, hard";
    assert next != HARD | legit
      "bucket went hard though no corrected slot had been rewritten since its correction";
    log[w].state := next;
  endif;
end;

procedure log_apply(e: event_t);
begin
  for w: way_t do
    if e.kind = ENTRY_WRITE then
      if e.way = w & log[w].state != FREE then
        log[w].mask[e.slot] := false;
        if log[w].state = SOFT then
          if !REPLACE_BY_MASK | forall s: slot_t do !log[w].mask[s] endforall then
            log_move(w, REPLACE, false);
          endif;
        endif;
      endif;
    elsif e.kind = WRITE_BACK then
      if e.write_back[w] & log[w].state != FREE then
        if WRITE_BACK_BY_MASK then
          for s: slot_t do
            if e.written[w][s] then
              log[w].mask[s] := false;
            endif;
          endfor;
          if log[w].state = SOFT & forall s: slot_t do !log[w].mask[s] endforall then
            log_move(w, REPLACE, false);
          endif;
        else
          log_move(w, (log[w].state = SOFT ? REPLACE : log[w].state), false);
          for s: slot_t do
            log[w].mask[s] := false;
          endfor;
        endif;
      endif;
    else
      if exists s: slot_t do e.corrected[w][s] | e.bad[w][s] endexists then
        if log[w].state = FREE then
          log_move(w, SOFT, false);
          for s: slot_t do
            log[w].mask[s] := false;
          endfor;
          log[w].flag := false;
        elsif log[w].state = REPLACE & exists s: slot_t do e.corrected[w][s] endexists then
          log_move(w, HARD, e.legit[w]);
        endif;
        for s: slot_t do
          if e.corrected[w][s] | e.bad[w][s] then
            log[w].mask[s] := true;
          endif;
          if e.bad[w][s] then
            log[w].flag := true;
          endif;
        endfor;
      endif;
    endif;
  endfor;
end;

-- engine

procedure engine_issue(m: message_t; after: step_t; g: ghost_op_t);
begin
  engine.op := m;
  engine.next_step := after;
  engine.ghost_op := g;
  engine.phase := ISSUE;
end;

procedure engine_probe(k: key_t; step: step_t);
var m: message_t;
begin
  clear_message(m);
  m.kind := PROBE;
  m.key := k;
  engine.step := step;
  engine_issue(m, step, GHOST_KEEP);
end;

procedure engine_write(w: way_t; s: slot_t; e: entry_t; after: step_t; g: ghost_op_t);
var m: message_t;
begin
  clear_message(m);
  m.kind := ENTRY_WRITE;
  m.bank_write := true;
  m.way := w;
  m.slot := s;
  m.entry := e;
  engine_issue(m, after, g);
end;

procedure engine_finish(s: status_t);
begin
  if isundefined(engine.was_present) then
  elsif engine.was_present then
    assert (engine.request = INSERT & s = UPDATED) | (engine.request = DELETE & s = DELETED)
      "request on a present key gave the wrong status";
  else
    assert s != UPDATED & s != DELETED "request on an absent key found it";
  endif;
  engine.phase := IDLE;
  undefine engine.request;
  undefine engine.key;
  undefine engine.result;
  undefine engine.was_present;
  undefine engine.op;
  undefine engine.step;
  undefine engine.next_step;
  undefine engine.ghost_op;
  undefine engine.item;
  undefine engine.item_in_stash;
  undefine engine.reserved;
  undefine engine.victim_way;
  undefine engine.victim_slot;
  undefine engine.moves;
  undefine engine.drain;
  undefine engine.status;
end;

function free_way(m: message_t): way_t;
var found: way_t;
begin
  undefine found;
  for w: way_t do
    if isundefined(found) & exists s: slot_t do m.answer[w].free[s] | m.answer[w].bad[s] endexists then
      found := w;
    endif;
  endfor;
  return found;
end;

function free_slot(m: message_t; w: way_t): slot_t;
var found: slot_t;
begin
  undefine found;
  for s: slot_t do
    if isundefined(found) & (m.answer[w].free[s] | m.answer[w].bad[s]) then
      found := s;
    endif;
  endfor;
  return found;
end;

function has_free(m: message_t): boolean;
begin
  return exists w: way_t do exists s: slot_t do m.answer[w].free[s] | m.answer[w].bad[s] endexists endexists;
end;

function free_stash(): stash_t;
var found: stash_t;
begin
  undefine found;
  for i: stash_t do
    if isundefined(found) & !stash[i].valid & !engine.copy[i].valid then
      found := i;
    endif;
  endfor;
  return found;
end;

function stash_available(): boolean;
begin
  return exists i: stash_t do !stash[i].valid & !engine.copy[i].valid endexists;
end;

procedure read_victim();
var m: message_t;
begin
  engine.victim_slot := engine.counter;
  engine.counter := (engine.counter + 1) % SLOTS;
  clear_message(m);
  m.kind := ENTRY_READ;
  m.way := engine.victim_way;
  m.slot := engine.victim_slot;
  engine.step := STEP_VICTIM;
  engine_issue(m, STEP_VICTIM, GHOST_KEEP);
end;

procedure drain_from(first: stash_t; skip_first: boolean);
var next: stash_t;
begin
  undefine next;
  for i: stash_t do
    if isundefined(next) & engine.copy[i].valid & (i > first | (i = first & !skip_first)) then
      next := i;
    endif;
  endfor;
  if isundefined(next) then
    engine_finish(engine.status);
  else
    engine.drain := next;
    engine_probe(engine.copy[next].key, STEP_DRAIN);
  endif;
end;

procedure place_item(m: message_t; after: step_t);
var w: way_t;
var s: slot_t;
var g: ghost_op_t;
begin
  w := free_way(m);
  s := free_slot(m, w);
  g := (engine.item_in_stash ? GHOST_KEEP : GHOST_SET);
  engine_write(w, s, engine.item, after, g);
  if engine.item_in_stash then
    engine.op.stash_op := STASH_RELEASE;
    engine.op.stash_index := engine.reserved;
    clear_entry(engine.copy[engine.reserved]);
  endif;
end;

procedure engine_answer(m: message_t);
var e: entry_t;
var hit_way: way_t;
begin
  if engine.phase = WAIT_READ then
    if m.kind != ENTRY_READ then
      error "engine waiting for an entry read got another answer";
    endif;
  elsif engine.phase = WAIT_PROBE then
    if m.kind != PROBE then
      error "engine waiting for a probe got another answer";
    endif;
  else
    error "engine got an answer it was not waiting for";
  endif;

  undefine hit_way;
  if m.kind = PROBE then
    for w: way_t do
      if m.answer[w].hit then
        hit_way := w;
      endif;
    endfor;
  endif;

  -- a write-back still to come may restore an entry that this probe found uncorrectable
  if REPROBE_AFTER_SCRUB & (engine.step = STEP_INSERT | engine.step = STEP_DELETE)
     & isundefined(hit_way) & !m.stash_hit
     & (scrubber.phase = WAIT_EVENTS | scrubber.phase = WB_WAITING | scrubber.phase = WAIT_WB)
     & exists w: way_t do exists s: slot_t do m.answer[w].bad[s] endexists endexists then
    engine.phase := WAIT_SCRUB;
    return;
  endif;

  switch engine.step
  case STEP_INSERT:
    if !isundefined(hit_way) then
      set_entry(e, engine.key, engine.result);
      engine_write(hit_way, m.answer[hit_way].hit_slot, e, STEP_FINISH, GHOST_SET);
      engine.status := UPDATED;
    elsif m.stash_hit then
      set_entry(e, engine.key, engine.result);
      clear_message(engine.op);
      engine.op.kind := ENTRY_WRITE;
      engine.op.stash_op := STASH_REWRITE;
      engine.op.stash_index := m.stash_hit_index;
      engine.op.stash_entry := e;
      engine.copy[m.stash_hit_index] := e;
      engine_issue(engine.op, STEP_FINISH, GHOST_SET);
      engine.status := UPDATED;
    else
      set_entry(engine.item, engine.key, engine.result);
      engine.item_in_stash := false;
      if has_free(m) then
        place_item(m, STEP_FINISH);
        engine.status := INSERTED;
      elsif RESERVE_STASH & !stash_available() then
        engine_finish(TABLE_FULL);
      else
        if RESERVE_STASH then
          engine.reserved := free_stash();
        endif;
        engine.victim_way := 0;
        engine.moves := 0;
        read_victim();
      endif;
    endif;

  case STEP_VICTIM:
    e := m.answer[engine.victim_way].entry;
    if m.answer[engine.victim_way].bad[engine.victim_slot] | !e.valid then
      engine_write(engine.victim_way, engine.victim_slot, engine.item, STEP_FINISH,
                   (engine.item_in_stash ? GHOST_KEEP : GHOST_SET));
      if engine.item_in_stash then
        engine.op.stash_op := STASH_RELEASE;
        engine.op.stash_index := engine.reserved;
        clear_entry(engine.copy[engine.reserved]);
      endif;
      engine.status := INSERTED;
    else
      if !RESERVE_STASH & !engine.item_in_stash then
        if !stash_available() then
          -- nothing can free a stash entry while this request holds the engine
          engine.phase := STALL;
          return;
        endif;
        engine.reserved := free_stash();
      endif;
      engine_write(engine.victim_way, engine.victim_slot, engine.item, STEP_CHAIN,
                   (engine.item_in_stash ? GHOST_KEEP : GHOST_SET));
      engine.op.stash_op := (engine.item_in_stash ? STASH_REWRITE : STASH_ADD);
      engine.op.stash_index := engine.reserved;
      engine.op.stash_entry := e;
      engine.copy[engine.reserved] := e;
      engine.item := e;
      engine.item_in_stash := true;
      engine.victim_way := (engine.victim_way + 1) % WAYS;
      engine.moves := engine.moves + 1;
    endif;

  case STEP_CHAIN:
    assert isundefined(hit_way) "key held in the table and the stash at once";
    if has_free(m) then
      place_item(m, STEP_FINISH);
      engine.status := INSERTED;
    elsif engine.moves = MAX_MOVES then
      engine_finish(INSERTED);
    else
      read_victim();
    endif;

  case STEP_DELETE:
    clear_entry(e);
    if !isundefined(hit_way) then
      engine_write(hit_way, m.answer[hit_way].hit_slot, e, STEP_DRAIN, GHOST_CLEAR);
      engine.status := DELETED;
    elsif m.stash_hit then
      clear_message(engine.op);
      engine.op.kind := ENTRY_WRITE;
      engine.op.stash_op := STASH_RELEASE;
      engine.op.stash_index := m.stash_hit_index;
      clear_entry(engine.copy[m.stash_hit_index]);
      engine_issue(engine.op, STEP_DRAIN, GHOST_CLEAR);
      engine.status := DELETED;
    else
      engine_finish(NOT_FOUND);
    endif;

  case STEP_DRAIN:
    assert isundefined(hit_way) "stash key also held in the table";
    if has_free(m) then
      engine.item := engine.copy[engine.drain];
      engine.item_in_stash := true;
      engine.reserved := engine.drain;
      place_item(m, STEP_DRAIN);
      undefine engine.item;
      undefine engine.item_in_stash;
      undefine engine.reserved;
    else
      drain_from(engine.drain, true);
    endif;

  else
    error "engine answer in an unknown step";
  endswitch;
end;

procedure engine_taken();
var kind: kind_t;
var after: step_t;
begin
  if engine.ghost_op = GHOST_SET then
    ghost[engine.key].present := true;
    ghost[engine.key].result := engine.result;
    ghost[engine.key].damaged := false;
  elsif engine.ghost_op = GHOST_CLEAR then
    ghost[engine.key].present := false;
    undefine ghost[engine.key].result;
    ghost[engine.key].damaged := false;
  endif;
  kind := engine.op.kind;
  after := engine.next_step;
  undefine engine.ghost_op;
  undefine engine.op;
  undefine engine.next_step;

  switch kind
  case PROBE:
    engine.phase := WAIT_PROBE;
  case ENTRY_READ:
    engine.phase := WAIT_READ;
  else
    switch after
    case STEP_FINISH:
      engine_finish(engine.status);
    case STEP_CHAIN:
      engine_probe(engine.item.key, STEP_CHAIN);
    case STEP_DRAIN:
      if engine.request = DELETE & isundefined(engine.drain) then
        drain_from(0, false);
      else
        drain_from(engine.drain, true);
      endif;
    else
      error "engine write with an unknown continuation";
    endswitch;
  endswitch;
end;

-- merge at L8 and L9

procedure check_lookup(m: message_t);
var hits: 0..WAYS+1;
var result: result_t;
var error_seen: boolean;
var lost: boolean;
begin
  hits := 0;
  undefine result;
  error_seen := false;
  lost := false;
  for w: way_t do
    if m.answer[w].hit then
      if hits > 0 then
        assert result = m.answer[w].hit_result "lookup hit two copies with different results";
      endif;
      hits := hits + 1;
      result := m.answer[w].hit_result;
    endif;
    error_seen := error_seen | exists s: slot_t do m.answer[w].bad[s] endexists;
    lost := lost | m.answer[w].lost;
  endfor;
  if m.stash_hit then
    if hits > 0 then
      assert result = m.stash_result "lookup hit the table and the stash with different results";
    endif;
    hits := hits + 1;
    result := m.stash_result;
  endif;

  if m.expect.present then
    if hits = 0 then
      assert (lost & error_seen) | m.expect.damaged "present key missed by a lookup";
    else
      assert result = m.expect.result "lookup returned a stale or future result";
    endif;
  else
    assert hits = 0 "absent key found by a lookup";
  endif;
end;

procedure merge();
var m: message_t;
var e: event_t;
begin
  m := stream[0];
  for i: position_t do
    if i + 1 < count then
      stream[i] := stream[i + 1];
    endif;
  endfor;
  undefine stream[count - 1];
  count := count - 1;
  taken := taken - 1;

  -- stash compare and change
  m.stash_hit := false;
  if m.kind = LOOKUP | (m.kind = PROBE & PROBE_COMPARES_STASH) then
    for i: stash_t do
      if stash[i].valid & stash[i].key = m.key then
        m.stash_hit := true;
        m.stash_hit_index := i;
        m.stash_result := stash[i].result;
      endif;
    endfor;
  endif;
  if STASH_AT_MERGE then
    stash_change(m);
  endif;

  -- events to the log
  undefine e;
  e.kind := m.kind;
  for w: way_t do
    e.write_back[w] := m.write_back[w];
    if m.write_back[w] then
      e.written[w] := m.written[w];
    endif;
    if m.kind = LOOKUP | m.kind = PROBE | m.kind = ENTRY_READ | m.kind = SCRUB_READ then
      if m.kind = ENTRY_READ & m.way != w then
        for s: slot_t do
          e.corrected[w][s] := false;
          e.bad[w][s] := false;
        endfor;
        e.legit[w] := false;
      else
        e.corrected[w] := m.answer[w].corrected;
        e.bad[w] := m.answer[w].bad;
        e.legit[w] := m.answer[w].legit;
      endif;
    endif;
  endfor;
  if m.kind = ENTRY_WRITE then
    if m.bank_write then
      e.way := m.way;
      e.slot := m.slot;
    else
      e.kind := LOOKUP;
      for w: way_t do
        for s: slot_t do
          e.corrected[w][s] := false;
          e.bad[w][s] := false;
        endfor;
        e.legit[w] := false;
      endfor;
    endif;
  endif;
  log_queue := e;
  log_queue_full := true;

  -- answers
  switch m.kind
  case LOOKUP:
    check_lookup(m);
  case PROBE, ENTRY_READ:
    engine_answer(m);
  case SCRUB_READ:
    if scrubber.phase != WAIT_EVENTS then
      error "scrub events with no scrub read outstanding";
    endif;
    if exists w: way_t do m.answer[w].pending endexists then
      for w: way_t do
        scrubber.ways[w] := m.answer[w].pending;
      endfor;
      scrubber.phase := WB_WAITING;
    else
      scrubber.phase := SCRUB_IDLE;
    endif;
  case WRITE_BACK:
    if scrubber.phase != WAIT_WB then
      error "write-back passed with none outstanding";
    endif;
    scrubber.phase := SCRUB_IDLE;
    undefine scrubber.ways;
  case ENTRY_WRITE:
  endswitch;
end;

procedure append(m: message_t);
begin
  stream[count] := m;
  count := count + 1;
  if !STASH_AT_MERGE then
    stash_change(m);
  endif;
end;

startstate "reset"
begin
  for w: way_t do
    for s: slot_t do
      clear_entry(bank[w].place[s].entry);
      bank[w].place[s].upset := 0;
      bank[w].place[s].reported := false;
    endfor;
    bank[w].wb_open := false;
    undefine bank[w].wb_mask;
    undefine bank[w].wb_data;
    bank[w].cured := false;
    log[w].state := FREE;
    undefine log[w].mask;
    undefine log[w].flag;
  endfor;
  for i: stash_t do
    clear_entry(stash[i]);
  endfor;
  undefine stream;
  count := 0;
  taken := 0;
  undefine log_queue;
  log_queue_full := false;
  undefine engine;
  engine.phase := IDLE;
  engine.counter := 0;
  for i: stash_t do
    clear_entry(engine.copy[i]);
  endfor;
  scrubber.phase := SCRUB_IDLE;
  undefine scrubber.ways;
  for k: key_t do
    ghost[k].present := false;
    undefine ghost[k].result;
    ghost[k].damaged := false;
  endfor;
  budget := UPSETS;
end;

-- update requests

ruleset k: key_t; r: result_t do
  rule "insert request"
    engine.phase = IDLE
  ==>
  begin
    engine.request := INSERT;
    engine.key := k;
    engine.result := r;
    if ghost[k].damaged then
      undefine engine.was_present;
    else
      engine.was_present := ghost[k].present;
    endif;
    engine_probe(k, STEP_INSERT);
  end;
end;

ruleset k: key_t do
  rule "delete request"
    engine.phase = IDLE
  ==>
  begin
    engine.request := DELETE;
    engine.key := k;
    undefine engine.result;
    if ghost[k].damaged then
      undefine engine.was_present;
    else
      engine.was_present := ghost[k].present;
    endif;
    undefine engine.drain;
    engine_probe(k, STEP_DELETE);
  end;
end;

-- lookups, at most one in flight

ruleset k: key_t do
  rule "lookup"
    count < STREAM_DEPTH & !exists i: position_t do i < count & stream[i].kind = LOOKUP endexists
  ==>
  var m: message_t;
  begin
    clear_message(m);
    m.kind := LOOKUP;
    m.key := k;
    m.expect.present := ghost[k].present;
    if ghost[k].present then
      m.expect.result := ghost[k].result;
      m.expect.damaged := ghost[k].damaged;
    endif;
    append(m);
  end;
end;

-- maintenance slot, write-back first, then engine, then scrub read

rule "maintenance slot"
  count < STREAM_DEPTH
  & (scrubber.phase = WB_WAITING | engine.phase = ISSUE | scrubber.phase = READ_WAITING)
==>
var m: message_t;
begin
  clear_message(m);
  if scrubber.phase = WB_WAITING then
    m.kind := WRITE_BACK;
    m.write_back := scrubber.ways;
    scrubber.phase := WAIT_WB;
    append(m);
  elsif engine.phase = ISSUE then
    append(engine.op);
    engine_taken();
  else
    m.kind := SCRUB_READ;
    scrubber.phase := WAIT_EVENTS;
    append(m);
  endif;
end;

rule "probe again after the scrubber"
  engine.phase = WAIT_SCRUB & (scrubber.phase = SCRUB_IDLE | scrubber.phase = READ_WAITING)
==>
begin
  engine_probe(engine.key, engine.step);
end;

rule "scrub read request"
  UPSETS > 0 & scrubber.phase = SCRUB_IDLE
==>
begin
  scrubber.phase := READ_WAITING;
end;

rule "banks take a slot"
  taken < count
==>
begin
  for w: way_t do
    bank_take(w);
  endfor;
  taken := taken + 1;
end;

rule "merge"
  taken > 0 & !log_queue_full
==>
begin
  merge();
end;

rule "error log"
  log_queue_full
==>
begin
  log_apply(log_queue);
  undefine log_queue;
  log_queue_full := false;
end;

-- upsets

ruleset w: way_t; s: slot_t do
  rule "upset"
    w < UPSET_WAYS & budget > 0 & bank[w].place[s].upset < 2
  ==>
  begin
    budget := budget - 1;
    bank[w].place[s].upset := bank[w].place[s].upset + 1;
    if bank[w].place[s].upset = 2 & bank[w].place[s].entry.valid then
      ghost[bank[w].place[s].entry.key].damaged := true;
      if engine.phase != IDLE then
        if engine.key = bank[w].place[s].entry.key then
          undefine engine.was_present;
        endif;
      endif;
    endif;
  end;
end;

-- properties

invariant "a key is held in at most one place"
  count = 0 -> forall k: key_t do copies(k, true) <= 1 endforall;

invariant "a present key is held with its result"
  count = 0 -> forall k: key_t do
    (ghost[k].present & !ghost[k].damaged) -> (copies(k, true) = 1 & found_result(k) = ghost[k].result)
  endforall;

invariant "an absent key is not held"
  count = 0 -> forall k: key_t do !ghost[k].present -> copies(k, true) = 0 endforall;

liveness "the engine finishes every request"
  engine.phase = IDLE;
