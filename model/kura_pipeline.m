const
  BUCKETS: 2;
  SLOTS: 2;
  STASH_ENTRIES: 1;
  KEYS: 3;
  RESULTS: 2;
  LAST_STAGE: 10;
  BANK_STAGE: 3;
  DATA_STAGE: 5;
  COMPARE_STAGE: 8;
  MERGE_STAGE: 9;
  LOOKUPS: true;
  SCRUB: false;

  -- design rules, each cleared or moved by one bad variant
  STASH_STAGE: 8;
  WINDOW_AT_L3: true;
  ONE_OUTSTANDING: true;

  LAST_WRITE_STAGE: (STASH_STAGE > COMPARE_STAGE ? STASH_STAGE : COMPARE_STAGE);

type
  key_t: 0..KEYS-1;
  bucket_t: 0..BUCKETS-1;
  slot_t: 0..SLOTS-1;
  stash_t: 0..STASH_ENTRIES-1;
  result_t: 0..RESULTS-1;
  stage_t: 0..LAST_STAGE;
  mask_t: array[slot_t] of boolean;

  entry_t: record
    valid: boolean;
    key: key_t;
    result: result_t;
  end;

  cell_t: record
    entry: entry_t;
    upset: boolean;
  end;

  kind_t: enum { NONE, LOOKUP, ENTRY_WRITE, SCRUB_READ, WRITE_BACK };
  stash_op_t: enum { STASH_KEEP, STASH_ADD, STASH_RELEASE, STASH_REWRITE };

  expect_t: record
    present: boolean;
    result: result_t;
  end;

  op_t: record
    kind: kind_t;
    key: key_t;
    expect: expect_t;
    bank_hit: boolean;
    bank_result: result_t;
    stash_hit: boolean;
    stash_result: result_t;
    bucket: bucket_t;
    slot: slot_t;
    bank_write: boolean;
    entry: entry_t;
    stash_op: stash_op_t;
    stash_index: stash_t;
    stash_entry: entry_t;
    data: array[slot_t] of cell_t;
    pending: boolean;
  end;

  scrub_phase_t: enum { SCRUB_IDLE, READ_OUT, WB_OUT };

var
  stage: array[stage_t] of op_t;
  bank: array[bucket_t] of array[slot_t] of cell_t;
  wb_bucket: bucket_t;
  wb_mask: mask_t;
  wb_data: array[slot_t] of entry_t;
  stash: array[stash_t] of entry_t;
  reference: array[key_t] of expect_t;
  engine_op: op_t;
  scrubber: scrub_phase_t;
  read_waiting: boolean;
  write_back_waiting: boolean;
  walk: bucket_t;

-- every key hashes to bucket 0, so bucket 1 only meets scrub reads and write-backs
function home(k: key_t): bucket_t;
begin
  return 0;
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

procedure clear_op(var o: op_t);
begin
  undefine o;
  o.kind := NONE;
end;

function same(a: entry_t; b: entry_t): boolean;
begin
  if a.valid & b.valid then
    return a.key = b.key & a.result = b.result;
  else
    return a.valid = b.valid;
  endif;
end;

procedure close_window();
begin
  undefine wb_bucket;
  for s: slot_t do
    wb_mask[s] := false;
  endfor;
  undefine wb_data;
end;

function in_flight(k: kind_t; last: stage_t): boolean;
begin
  return exists i: stage_t do i <= last & stage[i].kind = k endexists;
end;

function scrub_reads(): 0..LAST_STAGE+1;
var n: 0..LAST_STAGE+1;
begin
  n := 0;
  for i: stage_t do
    if stage[i].kind = SCRUB_READ then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- stage work

procedure bank_access(var o: op_t);
begin
  switch o.kind
  case LOOKUP:
    o.bank_hit := false;
    for s: slot_t do
      if bank[home(o.key)][s].entry.valid & bank[home(o.key)][s].entry.key = o.key then
        o.bank_hit := true;
        o.bank_result := bank[home(o.key)][s].entry.result;
      endif;
    endfor;

  case ENTRY_WRITE:
    if o.bank_write then
      bank[o.bucket][o.slot].entry := o.entry;
      bank[o.bucket][o.slot].upset := false;
      if !isundefined(wb_bucket) then
        if wb_bucket = o.bucket then
          wb_mask[o.slot] := false;
        endif;
      endif;
    endif;

  case SCRUB_READ:
    o.data := bank[o.bucket];
    if WINDOW_AT_L3 then
      wb_bucket := o.bucket;
      for s: slot_t do
        wb_mask[s] := true;
      endfor;
    endif;

  case WRITE_BACK:
    for s: slot_t do
      if wb_mask[s] then
        assert !isundefined(wb_data[s].valid) "scrub write-back found a window that no corrected read had loaded";
        assert same(bank[wb_bucket][s].entry, wb_data[s]) "scrub write-back overwrote a newer entry";
        bank[wb_bucket][s].entry := wb_data[s];
        bank[wb_bucket][s].upset := false;
      endif;
    endfor;
    close_window();
    if ONE_OUTSTANDING then
      assert scrubber = WB_OUT "write-back with no write-back outstanding";
      scrubber := SCRUB_IDLE;
    endif;
    clear_op(o);

  case NONE:
  endswitch;
end;

procedure load_buffer(var o: op_t);
begin
  if o.kind = SCRUB_READ then
    o.pending := exists s: slot_t do o.data[s].upset endexists;
    if o.pending then
      if !WINDOW_AT_L3 then
        wb_bucket := o.bucket;
        for s: slot_t do
          wb_mask[s] := true;
        endfor;
      endif;
      for s: slot_t do
        wb_data[s] := o.data[s].entry;
      endfor;
    elsif WINDOW_AT_L3 then
      close_window();
    endif;
    undefine o.data;
  endif;
end;

procedure stash_compare(var o: op_t);
begin
  if o.kind = LOOKUP then
    o.stash_hit := false;
    for i: stash_t do
      if stash[i].valid & stash[i].key = o.key then
        o.stash_hit := true;
        o.stash_result := stash[i].result;
      endif;
    endfor;
  elsif o.kind = SCRUB_READ then
    if o.pending then
      write_back_waiting := true;
      if ONE_OUTSTANDING then
        scrubber := WB_OUT;
      endif;
    elsif ONE_OUTSTANDING then
      scrubber := SCRUB_IDLE;
    endif;
    clear_op(o);
  endif;
end;

procedure stash_change(var o: op_t);
begin
  if o.kind = ENTRY_WRITE then
    switch o.stash_op
    case STASH_ADD, STASH_REWRITE:
      stash[o.stash_index] := o.stash_entry;
    case STASH_RELEASE:
      clear_entry(stash[o.stash_index]);
    case STASH_KEEP:
    endswitch;
  endif;
end;

procedure merge(var o: op_t);
begin
  if o.kind = LOOKUP then
    if o.bank_hit & o.stash_hit then
      assert o.bank_result = o.stash_result "lookup hit two copies with different results";
    endif;
    if o.stash_hit then
      o.bank_hit := true;
      o.bank_result := o.stash_result;
    endif;
    undefine o.stash_hit;
    undefine o.stash_result;
  endif;
end;

procedure result_out(o: op_t);
begin
  if o.kind = LOOKUP then
    if o.expect.present then
      assert o.bank_hit "lookup missed a present key";
      assert o.bank_result = o.expect.result "lookup saw a write of a later slot or missed one of an earlier slot";
    else
      assert !o.bank_hit "lookup found a key that is absent in its slot";
    endif;
  endif;
end;

-- one clock edge

procedure clock(lookup: boolean; k: key_t);
var o: op_t;
begin
  for i := LAST_STAGE to 1 by -1 do
    stage[i] := stage[i - 1];
  endfor;

  result_out(stage[LAST_STAGE]);
  clear_op(stage[LAST_STAGE]);
  merge(stage[MERGE_STAGE]);
  stash_compare(stage[COMPARE_STAGE]);
  stash_change(stage[STASH_STAGE]);
  if stage[LAST_WRITE_STAGE].kind = ENTRY_WRITE then
    clear_op(stage[LAST_WRITE_STAGE]);
  endif;
  load_buffer(stage[DATA_STAGE]);
  bank_access(stage[BANK_STAGE]);

  -- slot entering L0, lookup first, then write-back, engine, scrub read
  clear_op(o);
  if lookup then
    o.kind := LOOKUP;
    o.key := k;
    o.expect := reference[k];
  elsif write_back_waiting then
    o.kind := WRITE_BACK;
    write_back_waiting := false;
  elsif engine_op.kind != NONE then
    o := engine_op;
    clear_op(engine_op);
    if o.bank_write then
      if o.entry.valid then
        reference[o.entry.key].present := true;
        reference[o.entry.key].result := o.entry.result;
      else
        reference[o.key].present := false;
        undefine reference[o.key].result;
      endif;
    endif;
    if o.stash_op = STASH_REWRITE then
      reference[o.stash_entry.key].result := o.stash_entry.result;
    endif;
    if o.stash_op = STASH_RELEASE & !o.bank_write then
      reference[stash[o.stash_index].key].present := false;
      undefine reference[stash[o.stash_index].key].result;
    endif;
  elsif read_waiting then
    o.kind := SCRUB_READ;
    o.bucket := walk;
    walk := (walk + 1) % BUCKETS;
    read_waiting := false;
    if ONE_OUTSTANDING then
      scrubber := READ_OUT;
    endif;
  endif;
  stage[0] := o;
end;

ruleset k: key_t do
  rule "lookup slot"
    LOOKUPS & !in_flight(LOOKUP, LAST_STAGE)
  ==>
  begin
    clock(true, k);
  end;
end;

rule "idle slot"
  true
==>
begin
  clock(false, 0);
end;

-- scrubber

rule "scrub read request"
  SCRUB & !read_waiting
  & (ONE_OUTSTANDING -> scrubber = SCRUB_IDLE)
  & (!ONE_OUTSTANDING -> scrub_reads() < 2)
==>
begin
  read_waiting := true;
  if ONE_OUTSTANDING then
    scrubber := READ_OUT;
  endif;
end;

-- upsets

ruleset b: bucket_t; s: slot_t do
  rule "upset"
    SCRUB & !bank[b][s].upset
  ==>
  begin
    bank[b][s].upset := true;
  end;
end;

-- engine, one write at a time with a probe round trip between writes

function engine_free(): boolean;
begin
  return engine_op.kind = NONE & !in_flight(ENTRY_WRITE, COMPARE_STAGE);
end;

function held(k: key_t): boolean;
begin
  return (exists s: slot_t do bank[home(k)][s].entry.valid & bank[home(k)][s].entry.key = k endexists)
       | (exists i: stash_t do stash[i].valid & stash[i].key = k endexists);
end;

procedure engine_write(b: bucket_t; s: slot_t; e: entry_t);
begin
  clear_op(engine_op);
  engine_op.kind := ENTRY_WRITE;
  engine_op.bank_write := true;
  engine_op.bucket := b;
  engine_op.slot := s;
  engine_op.entry := e;
  engine_op.stash_op := STASH_KEEP;
end;

ruleset k: key_t; s: slot_t; r: result_t do
  rule "insert into a free slot"
    engine_free() & !held(k) & !bank[home(k)][s].entry.valid
  ==>
  var e: entry_t;
  begin
    set_entry(e, k, r);
    engine_write(home(k), s, e);
  end;

  rule "insert over a victim"
    engine_free() & !held(k) & bank[home(k)][s].entry.valid & !stash[0].valid
  ==>
  var e: entry_t;
  begin
    set_entry(e, k, r);
    engine_write(home(k), s, e);
    engine_op.stash_op := STASH_ADD;
    engine_op.stash_index := 0;
    engine_op.stash_entry := bank[home(k)][s].entry;
  end;
end;

ruleset b: bucket_t; s: slot_t do
  rule "rewrite in place"
    engine_free() & bank[b][s].entry.valid
  ==>
  var e: entry_t;
  begin
    e := bank[b][s].entry;
    e.result := (e.result + 1) % RESULTS;
    engine_write(b, s, e);
  end;

  rule "delete"
    engine_free() & bank[b][s].entry.valid
  ==>
  var e: entry_t;
  begin
    clear_entry(e);
    engine_write(b, s, e);
    engine_op.key := bank[b][s].entry.key;
  end;

  rule "drain the stash"
    engine_free() & stash[0].valid & b = home(stash[0].key) & !bank[b][s].entry.valid
  ==>
  begin
    engine_write(b, s, stash[0]);
    engine_op.stash_op := STASH_RELEASE;
    engine_op.stash_index := 0;
  end;

  rule "move the stash item over a victim"
    engine_free() & stash[0].valid & b = home(stash[0].key) & bank[b][s].entry.valid
  ==>
  begin
    engine_write(b, s, stash[0]);
    engine_op.stash_op := STASH_REWRITE;
    engine_op.stash_index := 0;
    engine_op.stash_entry := bank[b][s].entry;
  end;
end;

rule "rewrite in the stash"
  engine_free() & stash[0].valid
==>
begin
  clear_op(engine_op);
  engine_op.kind := ENTRY_WRITE;
  engine_op.bank_write := false;
  engine_op.stash_op := STASH_REWRITE;
  engine_op.stash_index := 0;
  engine_op.stash_entry := stash[0];
  engine_op.stash_entry.result := (stash[0].result + 1) % RESULTS;
end;

rule "delete from the stash"
  engine_free() & stash[0].valid
==>
begin
  clear_op(engine_op);
  engine_op.kind := ENTRY_WRITE;
  engine_op.bank_write := false;
  engine_op.stash_op := STASH_RELEASE;
  engine_op.stash_index := 0;
end;

startstate "after the reset sweep"
begin
  for i: stage_t do
    clear_op(stage[i]);
  endfor;
  for b: bucket_t do
    for s: slot_t do
      clear_entry(bank[b][s].entry);
      bank[b][s].upset := false;
    endfor;
  endfor;
  close_window();
  for i: stash_t do
    clear_entry(stash[i]);
  endfor;
  for k: key_t do
    reference[k].present := false;
    undefine reference[k].result;
  endfor;
  clear_op(engine_op);
  scrubber := SCRUB_IDLE;
  read_waiting := false;
  write_back_waiting := false;
  walk := 0;
end;

invariant "one scrub read outstanding"
  ONE_OUTSTANDING -> scrub_reads() <= 1;
