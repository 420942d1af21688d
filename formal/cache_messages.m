const
  KEYS: 3;
  WAYS: 2;
  SB_ENTRIES: 2;
  LOOKUP_DEPTH: 1;
  DEPTH: 1;
  PLAIN_KEY: 0;

  -- design choices, each of which a counterexample rejected when false
  STOP_AFTER_RESPONSE: true;
  RELEASE_AT_COMMIT: true;
  SERVE_FROM_WRITE_QUEUE: true;
  WRITE_PATH_BUFFERED: false;
  FAILED_COMMAND_WRITES: true;

type
  key_t: 0..KEYS-1;
  way_t: 0..WAYS-1;
  entry_t: 0..SB_ENTRIES-1;
  depth_t: 0..LOOKUP_DEPTH;

  line_t: record
    valid: boolean;
    key: key_t;
    dirty: boolean;
    current: boolean;
    fresh: boolean;
  end;

  entry_rec_t: record
    valid: boolean;
    key: key_t;
    stop_sent: boolean;
    announced: boolean;
  end;

  lookup_t: record
    key: key_t;
    hold: boolean;
    fail: boolean;
  end;

  update_t: record
    key: key_t;
    release: boolean;
    fail: boolean;
  end;

  response_t: record
    key: key_t;
    hold: boolean;
    busy: boolean;
    entry: entry_t;
  end;

  holder_t: enum { H_NONE, H_LOOKUP, H_HELD, H_STOPPED };

  op_t: enum { OP_OWN, OP_READ, OP_WRITE, OP_INVALIDATE, OP_RELEASE };

  ownership_t: enum { C_NONE, C_WAIT, C_OWNED };

  program_t: enum { S_IDLE, S_OWN, S_READ, S_WRITE, S_INVALIDATE, S_RELEASE, S_EVENT };

  fill_phase_t: enum { F_IDLE, F_VICTIM, F_READ };

  purpose_t: enum { FOR_LOOKUP, FOR_UPDATE, FOR_READ };

  write_t: record
    valid: boolean;
    key: key_t;
    current: boolean;
    command: boolean;
    fresh: boolean;
  end;

var
  -- tags and data of the one set
  way: array [way_t] of line_t;
  lru: way_t;

  -- scoreboard
  entry: array [entry_t] of entry_rec_t;

  -- host memory, and whether it holds the newest copy of each key
  memory_current: array [key_t] of boolean;

  -- write queue, one line, and the dma write path behind it
  queue: write_t;
  path: write_t;
  -- write_queued_count less write_done_count when the command's write was queued
  event_writes: 0..2;

  -- fill in progress
  fill_phase: fill_phase_t;
  fill_key: key_t;
  fill_purpose: purpose_t;
  fill_victim: way_t;
  read_pending: boolean;
  read_done: boolean;
  read_error: boolean;
  read_current: boolean;

  -- lookup port and update port
  lookup_count: depth_t;
  lookups: array [0..LOOKUP_DEPTH-1] of lookup_t;
  response_count: depth_t;
  responses: array [0..DEPTH-1] of response_t;
  update_count: depth_t;
  updates: array [0..DEPTH-1] of update_t;

  -- stop requests
  stop_count: depth_t;
  stops: array [0..DEPTH-1] of key_t;

  -- transfer pipeline that holds keys
  holder: array [key_t] of holder_t;

  -- command port, cache side
  ownership: ownership_t;
  owned_key: key_t;
  owned_wide: boolean;

  -- command port, sequencer side
  program: program_t;
  program_key: key_t;
  program_wide: boolean;
  request_valid: boolean;
  request_op: op_t;
  response_valid: boolean;
  response_error: boolean;
  response_current: boolean;

  -- from the state check of a single-key command to its event, fresh marks each copy of
  -- its key that holds the checked context or a newer one. Outside that span every fresh
  -- flag is false.
  checked: boolean;
  memory_fresh: boolean;
  read_fresh: boolean;

function slot(k: key_t): 0..1;
begin
  if k = 2 then
    return 1;
  end;
  return 0;
end;

function covers(k: key_t): boolean;
begin
  return ownership != C_NONE
       & (k = owned_key | (owned_wide & slot(k) = slot(owned_key)));
end;

function owned(k: key_t): boolean;
begin
  return ownership = C_OWNED & covers(k);
end;

function hit(k: key_t): boolean;
begin
  for w: way_t do
    if way[w].valid & way[w].key = k then
      return true;
    end;
  end;
  return false;
end;

function way_of(k: key_t): way_t;
begin
  for w: way_t do
    if way[w].valid & way[w].key = k then
      return w;
    end;
  end;
  error "way_of without a hit";
end;

function held(k: key_t): boolean;
begin
  for e: entry_t do
    if entry[e].valid & entry[e].key = k then
      return true;
    end;
  end;
  return false;
end;

function full(): boolean;
begin
  for e: entry_t do
    if !entry[e].valid then
      return false;
    end;
  end;
  return true;
end;

function free_entry(): entry_t;
begin
  for e: entry_t do
    if !entry[e].valid then
      return e;
    end;
  end;
  error "no free entry";
end;

-- a new value of k makes every other copy old
procedure supersede(k: key_t);
begin
  memory_current[k] := false;
  if queue.valid & queue.key = k then
    queue.current := false;
  end;
  if path.valid & path.key = k then
    path.current := false;
  end;
  for w: way_t do
    if way[w].valid & way[w].key = k then
      way[w].current := false;
    end;
  end;
end;

function tracked(k: key_t): boolean;
begin
  return checked & k = program_key;
end;

-- every copy that is current when the command checks the context holds what it saw
procedure start_check();
begin
  checked := true;
  memory_fresh := memory_current[program_key];
  for w: way_t do
    if way[w].valid then
      way[w].fresh := way[w].key = program_key & way[w].current;
    end;
  end;
  if queue.valid then
    queue.fresh := queue.key = program_key & queue.current;
  end;
  if path.valid then
    path.fresh := path.key = program_key & path.current;
  end;
end;

procedure end_check();
begin
  checked := false;
  memory_fresh := false;
  for w: way_t do
    if way[w].valid then
      way[w].fresh := false;
    end;
  end;
  if queue.valid then
    queue.fresh := false;
  end;
  if path.valid then
    path.fresh := false;
  end;
end;

procedure release_key(k: key_t);
begin
  for e: entry_t do
    if entry[e].valid & entry[e].key = k then
      undefine entry[e];
      entry[e].valid := false;
    end;
  end;
end;

procedure respond(k: key_t; hold: boolean; busy: boolean; e: entry_t);
begin
  assert response_count < DEPTH "response channel overflow";
  responses[response_count].key := k;
  responses[response_count].hold := hold;
  responses[response_count].busy := busy;
  responses[response_count].entry := e;
  response_count := response_count + 1;
end;

procedure pop_lookup();
begin
  for i: 0..LOOKUP_DEPTH-1 do
    if i + 1 < lookup_count then
      lookups[i] := lookups[i + 1];
    else
      undefine lookups[i];
    end;
  end;
  lookup_count := lookup_count - 1;
end;

procedure pop_update();
begin
  for i: 0..DEPTH-1 do
    if i + 1 < update_count then
      updates[i] := updates[i + 1];
    else
      undefine updates[i];
    end;
  end;
  update_count := update_count - 1;
end;

procedure command_done(fail: boolean; current: boolean);
begin
  assert !response_valid "second command response";
  response_valid := true;
  response_error := fail;
  response_current := current;
end;

procedure start_fill(k: key_t; p: purpose_t);
var v: way_t;
begin
  if !way[0].valid then
    v := 0;
  elsif !way[1].valid then
    v := 1;
  else
    v := lru;
  end;
  fill_phase := F_VICTIM;
  fill_key := k;
  fill_purpose := p;
  fill_victim := v;
end;

-- queue entry ready for the write path
procedure enqueue_write(k: key_t; current: boolean; command: boolean; fresh: boolean);
begin
  assert !queue.valid "write queue overflow";
  queue.valid := true;
  queue.key := k;
  queue.current := current;
  queue.command := command;
  queue.fresh := tracked(k) & fresh;
end;

procedure write_finished();
begin
  if (program = S_INVALIDATE | program = S_RELEASE | program = S_EVENT) & event_writes > 0 then
    event_writes := event_writes - 1;
  end;
end;

procedure finish_fill(fail: boolean);
begin
  if fail then
    if fill_purpose = FOR_LOOKUP then
      lookups[0].fail := true;
    elsif fill_purpose = FOR_UPDATE then
      updates[0].fail := true;
    else
      command_done(true, false);
    end;
  elsif fill_purpose = FOR_READ then
    command_done(false, way[way_of(fill_key)].current);
  end;
  fill_phase := F_IDLE;
  undefine fill_key;
  undefine fill_purpose;
  undefine fill_victim;
end;

startstate
begin
  for w: way_t do
    undefine way[w];
    way[w].valid := false;
  end;
  lru := 0;
  for e: entry_t do
    undefine entry[e];
    entry[e].valid := false;
  end;
  for k: key_t do
    memory_current[k] := true;
    holder[k] := H_NONE;
  end;
  undefine queue;
  queue.valid := false;
  undefine path;
  path.valid := false;
  undefine event_writes;
  fill_phase := F_IDLE;
  undefine fill_key;
  undefine fill_purpose;
  undefine fill_victim;
  read_pending := false;
  read_done := false;
  undefine read_error;
  undefine read_current;
  lookup_count := 0;
  undefine lookups;
  response_count := 0;
  undefine responses;
  update_count := 0;
  undefine updates;
  stop_count := 0;
  undefine stops;
  ownership := C_NONE;
  undefine owned_key;
  undefine owned_wide;
  program := S_IDLE;
  undefine program_key;
  undefine program_wide;
  request_valid := false;
  undefine request_op;
  response_valid := false;
  undefine response_error;
  undefine response_current;
  checked := false;
  memory_fresh := false;
  undefine read_fresh;
end;

-- requesters

rule "plain lookup"
  lookup_count < LOOKUP_DEPTH
==>
begin
  lookups[lookup_count].key := PLAIN_KEY;
  lookups[lookup_count].hold := false;
  lookups[lookup_count].fail := false;
  lookup_count := lookup_count + 1;
end;

ruleset k: key_t do
  rule "hold lookup"
    lookup_count < LOOKUP_DEPTH & holder[k] = H_NONE
    & !exists j: key_t do holder[j] = H_LOOKUP end
  ==>
  begin
    lookups[lookup_count].key := k;
    lookups[lookup_count].hold := true;
    lookups[lookup_count].fail := false;
    lookup_count := lookup_count + 1;
    holder[k] := H_LOOKUP;
  end;

  -- the holder releases only when asked
  ruleset release: boolean do
    rule "update"
      update_count < DEPTH & (holder[k] = H_HELD | holder[k] = H_STOPPED)
      & (!release | holder[k] = H_STOPPED)
    ==>
    begin
      updates[update_count].key := k;
      updates[update_count].release := release;
      updates[update_count].fail := false;
      update_count := update_count + 1;
      if release then
        holder[k] := H_NONE;
      end;
    end;
  end;
end;

rule "response"
  response_count > 0
==>
var r: response_t;
begin
  r := responses[0];
  for i: 0..DEPTH-1 do
    if i + 1 < response_count then
      responses[i] := responses[i + 1];
    else
      undefine responses[i];
    end;
  end;
  response_count := response_count - 1;
  if r.hold then
    assert holder[r.key] = H_LOOKUP "hold response without a hold lookup";
    if r.busy then
      holder[r.key] := H_NONE;
    else
      holder[r.key] := H_HELD;
      assert entry[r.entry].valid & entry[r.entry].key = r.key "hold response for a lost entry";
      entry[r.entry].announced := true;
    end;
  end;
end;

-- a stop for a key that is not held is one whose release crossed it
rule "stop received"
  stop_count > 0
==>
var k: key_t;
begin
  k := stops[0];
  for i: 0..DEPTH-1 do
    if i + 1 < stop_count then
      stops[i] := stops[i + 1];
    else
      undefine stops[i];
    end;
  end;
  stop_count := stop_count - 1;
  if holder[k] = H_HELD then
    holder[k] := H_STOPPED;
  end;
end;

-- sequencer

ruleset k: key_t do
  ruleset wide: boolean do
    rule "command start"
      program = S_IDLE & !(wide & k = 2)
    ==>
    begin
      program := S_OWN;
      program_key := k;
      program_wide := wide;
      request_valid := true;
      request_op := OP_OWN;
    end;
  end;
end;

rule "command response"
  response_valid
==>
begin
  assert program != S_IDLE & program != S_EVENT & !request_valid "unexpected command response";
  response_valid := false;
  switch program
  case S_OWN:
    program := S_READ;
    request_op := OP_READ;
    request_valid := true;
  case S_READ:
    if !response_error then
      assert response_current "READ returned an old context";
      if !program_wide then
        start_check();
      end;
    end;
    -- every single-key command here fails its state check, and one that does not write
    -- goes straight to its release
    if FAILED_COMMAND_WRITES | program_wide then
      program := S_WRITE;
      request_op := OP_WRITE;
    else
      event_writes := 0;
      program := S_RELEASE;
      request_op := OP_RELEASE;
    end;
    request_valid := true;
  case S_WRITE:
    event_writes := 0;
    if queue.valid then
      event_writes := event_writes + 1;
    end;
    if program_wide then
      program := S_INVALIDATE;
      request_op := OP_INVALIDATE;
    else
      program := S_RELEASE;
      request_op := OP_RELEASE;
    end;
    request_valid := true;
  case S_INVALIDATE:
    program := S_RELEASE;
    request_op := OP_RELEASE;
    request_valid := true;
  case S_RELEASE:
    program := S_EVENT;
  end;
  undefine response_error;
  undefine response_current;
end;

rule "command event"
  program = S_EVENT & event_writes = 0
==>
begin
  assert !(queue.valid & queue.command) & !(path.valid & path.command)
    "event before its write was accepted";
  assert !checked | memory_fresh "event while memory is older than the checked context";
  end_check();
  program := S_IDLE;
  undefine program_key;
  undefine program_wide;
  undefine request_op;
end;

-- cache: command port

rule "cache OWN"
  request_valid & request_op = OP_OWN
==>
begin
  request_valid := false;
  ownership := C_WAIT;
  owned_key := program_key;
  owned_wide := program_wide;
end;

ruleset e: entry_t do
  rule "cache stop request"
    ownership = C_WAIT & entry[e].valid & covers(entry[e].key) & !entry[e].stop_sent
    & (entry[e].announced | !STOP_AFTER_RESPONSE) & stop_count < DEPTH
  ==>
  begin
    stops[stop_count] := entry[e].key;
    stop_count := stop_count + 1;
    entry[e].stop_sent := true;
  end;
end;

rule "cache owns"
  ownership = C_WAIT & !exists e: entry_t do entry[e].valid & covers(entry[e].key) end
==>
begin
  ownership := C_OWNED;
  command_done(false, false);
end;

rule "cache READ"
  request_valid & request_op = OP_READ & fill_phase = F_IDLE
==>
begin
  assert owned(program_key) "READ of a key not owned";
  request_valid := false;
  if hit(program_key) then
    command_done(false, way[way_of(program_key)].current);
  else
    start_fill(program_key, FOR_READ);
  end;
end;

rule "cache WRITE"
  request_valid & request_op = OP_WRITE & fill_phase = F_IDLE & !queue.valid
==>
var w: way_t;
begin
  assert owned(program_key) "WRITE of a key not owned";
  request_valid := false;
  supersede(program_key);
  if hit(program_key) then
    w := way_of(program_key);
    way[w].dirty := false;
    way[w].current := true;
    way[w].fresh := tracked(program_key);
  end;
  enqueue_write(program_key, true, true, true);
  command_done(false, false);
end;

rule "cache INVALIDATE"
  request_valid & request_op = OP_INVALIDATE & fill_phase = F_IDLE
==>
begin
  request_valid := false;
  for w: way_t do
    if way[w].valid & covers(way[w].key) then
      -- the dropped line's value is given up, the queue or memory is the context
      if queue.valid & queue.key = way[w].key then
        queue.current := true;
      elsif path.valid & path.key = way[w].key then
        path.current := true;
      else
        memory_current[way[w].key] := true;
      end;
      undefine way[w];
      way[w].valid := false;
    end;
  end;
  command_done(false, false);
end;

rule "cache RELEASE"
  request_valid & request_op = OP_RELEASE
==>
begin
  assert ownership = C_OWNED "RELEASE without ownership";
  request_valid := false;
  ownership := C_NONE;
  undefine owned_key;
  undefine owned_wide;
  command_done(false, false);
end;

-- cache: lookup port

-- a lookup is taken only when its response has room
rule "cache lookup"
  lookup_count > 0 & response_count < DEPTH & fill_phase = F_IDLE & !owned(lookups[0].key)
==>
var l: lookup_t;
var e: entry_t;
begin
  l := lookups[0];
  if l.hold & (full() | held(l.key) | covers(l.key)) then
    pop_lookup();
    respond(l.key, true, true, 0);
  elsif l.fail then
    pop_lookup();
    respond(l.key, l.hold, true, 0);
  elsif hit(l.key) then
    assert way[way_of(l.key)].current "lookup returned an old context";
    pop_lookup();
    e := 0;
    if l.hold then
      e := free_entry();
      entry[e].valid := true;
      entry[e].key := l.key;
      entry[e].stop_sent := false;
      entry[e].announced := false;
    end;
    respond(l.key, l.hold, false, e);
  else
    start_fill(l.key, FOR_LOOKUP);
  end;
end;

-- cache: update port

rule "cache update"
  update_count > 0 & fill_phase = F_IDLE & !owned(updates[0].key)
==>
var u: update_t;
var w: way_t;
var c: boolean;
begin
  u := updates[0];
  if u.fail | hit(u.key) then
    if !u.fail then
      -- bytes 0 to 15 merge into the line, the rest is as current as the line was
      w := way_of(u.key);
      c := way[w].current;
      supersede(u.key);
      way[w].current := c;
      way[w].dirty := true;
    end;
    pop_update();
    if u.release then
      assert held(u.key) "release of a key that is not held";
      release_key(u.key);
    end;
  else
    -- with an early release the command may own the key before the data lands
    if u.release & !RELEASE_AT_COMMIT then
      release_key(u.key);
      updates[0].release := false;
    end;
    start_fill(u.key, FOR_UPDATE);
  end;
end;

-- cache: fill, eviction and write-back

rule "fill victim"
  fill_phase = F_VICTIM
  & !(way[fill_victim].valid & way[fill_victim].dirty & queue.valid)
==>
var v: way_t;
begin
  v := fill_victim;
  if way[v].valid & way[v].dirty then
    enqueue_write(way[v].key, way[v].current, false, way[v].fresh);
  end;
  undefine way[v];
  way[v].valid := false;
  if SERVE_FROM_WRITE_QUEUE & queue.valid & queue.key = fill_key then
    way[v].valid := true;
    way[v].key := fill_key;
    way[v].dirty := false;
    way[v].current := queue.current;
    way[v].fresh := tracked(fill_key) & queue.fresh;
    lru := 1 - v;
    finish_fill(false);
  else
    fill_phase := F_READ;
    read_pending := true;
  end;
end;

ruleset fail: boolean do
  rule "memory read"
    read_pending
  ==>
  begin
    read_pending := false;
    read_done := true;
    read_error := fail;
    if !fail then
      read_current := memory_current[fill_key];
      read_fresh := tracked(fill_key) & memory_fresh;
      assert read_current "refetch read memory older than a queued write";
    end;
  end;
end;

rule "fill data"
  read_done
==>
var v: way_t;
begin
  v := fill_victim;
  read_done := false;
  if read_error then
    finish_fill(true);
  else
    way[v].valid := true;
    way[v].key := fill_key;
    way[v].dirty := false;
    way[v].current := read_current;
    way[v].fresh := read_fresh;
    lru := 1 - v;
    finish_fill(false);
  end;
  undefine read_error;
  undefine read_current;
  undefine read_fresh;
end;

-- the cache counts a write done when its last beat leaves the queue
rule "write beats accepted"
  queue.valid & !path.valid
==>
begin
  if WRITE_PATH_BUFFERED then
    path := queue;
  else
    memory_current[queue.key] := queue.current;
    if tracked(queue.key) then
      memory_fresh := queue.fresh;
    end;
  end;
  undefine queue;
  queue.valid := false;
  write_finished();
end;

rule "write path to memory"
  path.valid
==>
begin
  memory_current[path.key] := path.current;
  if tracked(path.key) then
    memory_fresh := path.fresh;
  end;
  undefine path;
  path.valid := false;
end;

-- properties

invariant "a key is held at most once"
  forall a: entry_t do forall b: entry_t do
    (a != b & entry[a].valid & entry[b].valid) -> entry[a].key != entry[b].key
  end end;

invariant "an owned key is never held"
  forall e: entry_t do
    entry[e].valid -> !owned(entry[e].key)
  end;

invariant "a granted hold is recorded"
  forall k: key_t do
    (holder[k] = H_HELD | holder[k] = H_STOPPED) -> held(k)
  end;

invariant "no update of an owned key is in flight"
  forall i: 0..DEPTH-1 do
    i < update_count -> !owned(updates[i].key)
  end;

invariant "a line holds one key"
  way[0].valid & way[1].valid -> way[0].key != way[1].key;

-- the holder releases when asked, so every command can finish
liveness "command completes"
  program = S_IDLE;

liveness "lookups drain"
  lookup_count = 0 & response_count = 0;
