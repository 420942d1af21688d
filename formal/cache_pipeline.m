const
  KEYS: 3;
  WAYS: 2;
  SB_ENTRIES: 2;
  QUEUE: 2;
  PLAIN_KEY: 2;
  COMMON_KEY: 0;

  -- pipeline choices, each of which a counterexample rejected when false
  FLUSH_ON_TAG_WRITE: true;
  EXTRA_COMPARE: true;
  BUSY_WHILE_WAITING: true;
  FAILED_COMMAND_WRITES: true;

type
  key_t: 0..KEYS-1;
  way_t: 0..WAYS-1;
  entry_t: 0..SB_ENTRIES-1;
  index_t: 0..QUEUE-1;
  count_t: 0..QUEUE;

  kind_t: enum { LOOKUP, UPDATE, COMMAND };
  op_t: enum { OP_NONE, OP_READ, OP_WRITE };

  tag_t: record
    valid: boolean;
    key: key_t;
    dirty: boolean;
  end;

  tag_word_t: record
    way: array [way_t] of tag_t;
    lru: way_t;
  end;

  line_t: record
    key: key_t;
    current: boolean;
  end;

  -- flag is hold for a lookup and release for an update
  request_t: record
    kind: kind_t;
    key: key_t;
    flag: boolean;
    fail: boolean;
    owner: 0..1;
  end;

  stage_t: record
    valid: boolean;
    request: request_t;
    tags: tag_word_t;
    match: array [entry_t] of boolean;
  end;

  entry_rec_t: record
    valid: boolean;
    key: key_t;
    stop_sent: boolean;
    announced: boolean;
  end;

  holder_t: enum { H_NONE, H_LOOKUP, H_HELD, H_STOPPED };

  ownership_t: enum { C_NONE, C_WAIT, C_OWNED };

  program_t: enum { S_IDLE, S_OWN, S_READ, S_WRITE, S_RELEASE };

  slow_t: enum { SP_IDLE, SP_VICTIM, SP_CHECK, SP_READ, SP_TAG, SP_COMMAND };


var
  -- tag sram (the one set) and the data srams
  tags: tag_word_t;
  lines: array [way_t] of line_t;

  -- host memory holds the newest copy of a key
  memory_current: array [key_t] of boolean;

  -- write queue, one line
  write_valid: boolean;
  write_key: key_t;
  write_current: boolean;

  -- data of a WRITE that hit, written in the cycle after its tag word
  line_write_valid: boolean;
  line_write_way: way_t;

  -- request queue: entries below granted are in the pipeline
  queue: array [index_t] of request_t;
  count: count_t;
  granted: count_t;

  -- edges 1 and 2
  s1: stage_t;
  s2: stage_t;

  -- allocation committed at the last edge, for the extra compare
  last_alloc_valid: boolean;
  last_alloc_key: key_t;
  last_alloc_entry: entry_t;

  -- hold response on its way to the port
  response_valid: boolean;
  response_key: key_t;
  response_busy: boolean;
  response_entry: entry_t;
  response_owner: 0..1;

  entry: array [entry_t] of entry_rec_t;

  -- stop request register, and the entry chosen for it in the cycle before
  stop_valid: boolean;
  stop_key: key_t;
  stop_choice_valid: boolean;
  stop_choice: entry_t;

  -- slow path
  slow: slow_t;
  slow_request: request_t;
  slow_tags: tag_word_t;
  slow_victim: way_t;
  slow_fail: boolean;
  read_arrived: boolean;
  read_error: boolean;
  read_current: boolean;

  -- command
  ownership: ownership_t;
  match_valid: boolean;
  owned_key: key_t;
  owned_wide: boolean;
  command_match: array [entry_t] of boolean;
  command_pending: boolean;
  command_granted: boolean;

  -- sequencer
  program: program_t;
  program_key: key_t;
  program_wide: boolean;
  -- a single-key command from its state check to its release, which fails the check
  checked: boolean;

  -- the transfer pipeline holds the keys of slot 0, the lookup requester one of them
  holder: array [key_t] of holder_t;
  requester: holder_t;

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

function way_hit(t: tag_word_t; k: key_t): boolean;
begin
  for w: way_t do
    if t.way[w].valid & t.way[w].key = k then
      return true;
    end;
  end;
  return false;
end;

function hit_way(t: tag_word_t; k: key_t): way_t;
begin
  for w: way_t do
    if t.way[w].valid & t.way[w].key = k then
      return w;
    end;
  end;
  error "hit_way without a hit";
end;

function victim(t: tag_word_t): way_t;
begin
  if !t.way[0].valid then
    return 0;
  elsif !t.way[1].valid then
    return 1;
  end;
  return t.lru;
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

procedure supersede(k: key_t);
begin
  memory_current[k] := false;
  if write_valid & write_key = k then
    write_current := false;
  end;
  for w: way_t do
    if tags.way[w].valid & tags.way[w].key = k then
      lines[w].current := false;
    end;
  end;
end;

-- every single-key command here fails its state check, and one that does not write goes
-- straight to its release
procedure read_answered();
begin
  checked := !program_wide;
  if FAILED_COMMAND_WRITES | program_wide then
    program := S_WRITE;
  else
    program := S_RELEASE;
  end;
end;

procedure clear_stage(var s: stage_t);
begin
  undefine s;
  s.valid := false;
end;

procedure pop_queue();
begin
  for i: index_t do
    if i + 1 < count then
      queue[i] := queue[i + 1];
    else
      undefine queue[i];
    end;
  end;
  count := count - 1;
  granted := granted - 1;
end;

procedure push_queue(kind: kind_t; k: key_t; flag: boolean; owner: 0..1);
begin
  queue[count].kind := kind;
  queue[count].key := k;
  queue[count].flag := flag;
  queue[count].fail := false;
  queue[count].owner := owner;
  count := count + 1;
end;

procedure stop_arrives(var h: holder_t);
begin
  if h = H_HELD then
    h := H_STOPPED;
  end;
end;

procedure end_slow();
begin
  slow := SP_IDLE;
  undefine slow_request;
  undefine slow_tags;
  undefine slow_victim;
  undefine slow_fail;
end;

startstate
begin
  for w: way_t do
    undefine tags.way[w];
    tags.way[w].valid := false;
    undefine lines[w];
  end;
  tags.lru := 0;
  for k: key_t do
    memory_current[k] := true;
    holder[k] := H_NONE;
  end;
  write_valid := false;
  undefine write_key;
  undefine write_current;
  line_write_valid := false;
  undefine line_write_way;
  undefine queue;
  count := 0;
  granted := 0;
  clear_stage(s1);
  clear_stage(s2);
  last_alloc_valid := false;
  undefine last_alloc_key;
  undefine last_alloc_entry;
  response_valid := false;
  undefine response_key;
  undefine response_busy;
  undefine response_entry;
  undefine response_owner;
  for e: entry_t do
    undefine entry[e];
    entry[e].valid := false;
  end;
  stop_valid := false;
  undefine stop_key;
  stop_choice_valid := false;
  undefine stop_choice;
  slow := SP_IDLE;
  undefine slow_request;
  undefine slow_tags;
  undefine slow_victim;
  undefine slow_fail;
  read_arrived := false;
  undefine read_error;
  undefine read_current;
  ownership := C_NONE;
  match_valid := false;
  undefine owned_key;
  undefine owned_wide;
  for e: entry_t do
    command_match[e] := false;
  end;
  requester := H_NONE;
  command_pending := false;
  command_granted := false;
  program := S_IDLE;
  undefine program_key;
  undefine program_wide;
  checked := false;
end;

ruleset k: key_t do
  ruleset wide: boolean do
    rule "command start"
      program = S_IDLE & !(wide & k = 2)
    ==>
    begin
      program := S_OWN;
      program_key := k;
      program_wide := wide;
    end;
  end;
end;

-- port inputs and dma events land at a clock edge, between cycles

rule "plain lookup"
  count < QUEUE
==>
begin
  push_queue(LOOKUP, PLAIN_KEY, false, 0);
end;

rule "requester hold lookup"
  count < QUEUE & requester = H_NONE
==>
begin
  push_queue(LOOKUP, COMMON_KEY, true, 1);
  requester := H_LOOKUP;
end;

rule "requester release"
  count < QUEUE & requester = H_STOPPED
==>
begin
  push_queue(UPDATE, COMMON_KEY, true, 1);
  requester := H_NONE;
end;

ruleset k: key_t do
  rule "pipeline hold lookup"
    count < QUEUE & k != PLAIN_KEY & holder[k] = H_NONE
    & !exists j: key_t do holder[j] = H_LOOKUP end
  ==>
  begin
    push_queue(LOOKUP, k, true, 0);
    holder[k] := H_LOOKUP;
  end;

  -- the pipeline releases only when asked
  ruleset release: boolean do
    rule "pipeline update"
      count < QUEUE & (holder[k] = H_HELD | holder[k] = H_STOPPED)
      & (!release | holder[k] = H_STOPPED)
    ==>
    begin
      push_queue(UPDATE, k, release, 0);
      if release then
        holder[k] := H_NONE;
      end;
    end;
  end;
end;

ruleset fail: boolean do
  rule "fill data"
    slow = SP_READ & !read_arrived
  ==>
  begin
    read_arrived := true;
    read_error := fail;
  end;
end;

rule "write beats accepted"
  write_valid
==>
begin
  memory_current[write_key] := write_current;
  write_valid := false;
  undefine write_key;
  undefine write_current;
end;

-- one core clock cycle
rule "cycle"
  true
  ==>
  var r: request_t;
  var w: way_t;
  var e: entry_t;
  var held: boolean;
  var commit: boolean;
  var flush: boolean;
  var tag_write: boolean;
  var new_tags: tag_word_t;
  var next_match: array [entry_t] of boolean;
  var next_command_match: array [entry_t] of boolean;
  var alloc_valid: boolean;
  var alloc_key: key_t;
  var alloc_entry: entry_t;
  var release_valid: boolean;
  var release_entry: entry_t;
  var waiting: boolean;

  var c: boolean;
  var line_write_now: boolean;
  var line_write_now_way: way_t;
  var next_choice_valid: boolean;
  var next_choice: entry_t;
  begin
    -- entry for a stop request, chosen from the registered match
    next_choice_valid := false;
    undefine next_choice;
    for f: entry_t do
      if !next_choice_valid & command_match[f] & entry[f].valid & entry[f].announced & !entry[f].stop_sent then
        next_choice_valid := true;
        next_choice := f;
      end;
    end;
    line_write_now := line_write_valid;
    if line_write_valid then
      line_write_now_way := line_write_way;
    else
      undefine line_write_now_way;
    end;
    line_write_valid := false;
    undefine line_write_way;
    commit := false;
    flush := false;
    tag_write := false;
    alloc_valid := false;
    release_valid := false;
    undefine alloc_key;
    undefine alloc_entry;
    undefine release_entry;
    new_tags := tags;

    -- registered matches, from the scoreboard as it stands at this edge
    for f: entry_t do
      if s1.valid then
        next_match[f] := entry[f].valid & entry[f].key = s1.request.key;
      else
        next_match[f] := false;
      end;
      next_command_match[f] := entry[f].valid & covers(entry[f].key);
    end;

    -- stop request taken by the holder
    if stop_valid then
      stop_arrives(holder[stop_key]);
      if stop_key = COMMON_KEY then
        stop_arrives(requester);
      end;
      stop_valid := false;
      undefine stop_key;
    end;

    -- hold response handed to the holder
    if response_valid then
      if response_owner = 0 then
        assert holder[response_key] = H_LOOKUP "hold response without a hold lookup";
        if response_busy then
          holder[response_key] := H_NONE;
        else
          holder[response_key] := H_HELD;
        end;
      else
        assert requester = H_LOOKUP "hold response without a hold lookup";
        if response_busy then
          requester := H_NONE;
        else
          requester := H_HELD;
        end;
      end;
      if !response_busy then
        assert entry[response_entry].valid & entry[response_entry].key = response_key
          "hold response for a lost entry";
        entry[response_entry].announced := true;
      end;
      response_valid := false;
      undefine response_key;
      undefine response_busy;
      undefine response_entry;
      undefine response_owner;
    end;

    -- edge 2 to 3: ways compared, commit or flush
    if s2.valid then
      assert !line_write_now "op at edge 3 beside the line write of a WRITE";
      r := s2.request;
      if r.kind = COMMAND & program = S_READ & way_hit(s2.tags, r.key) then
        -- a READ that hits is answered from the lane registers
        w := hit_way(s2.tags, r.key);
        assert lines[w].key = r.key & lines[w].current "READ returned an old context";
        command_pending := false;
        command_granted := false;
        read_answered();
      elsif r.kind = COMMAND & program = S_WRITE & !write_valid then
        -- a WRITE queues its line and, on a hit, rewrites the tag word clean;
        -- the data follows in the next cycle
        supersede(r.key);
        write_valid := true;
        write_key := r.key;
        write_current := true;
        if way_hit(s2.tags, r.key) then
          w := hit_way(s2.tags, r.key);
          line_write_valid := true;
          line_write_way := w;
          tag_write := true;
          new_tags := s2.tags;
          new_tags.way[w].dirty := false;
          new_tags.lru := 1 - w;
          flush := true;
        end;
        command_pending := false;
        command_granted := false;
        program := S_RELEASE;
      elsif r.kind = COMMAND then
        slow := SP_COMMAND;
        slow_request := r;
        slow_tags := s2.tags;
        flush := true;
        command_granted := false;
      elsif r.kind = LOOKUP then
        held := false;
        for f: entry_t do
          if s2.match[f] & entry[f].valid then
            held := true;
          end;
        end;
        if EXTRA_COMPARE & last_alloc_valid & last_alloc_key = r.key then
          held := true;
        end;
        if r.flag & (full() | held | covers(r.key) & (BUSY_WHILE_WAITING | owned(r.key))) then
          commit := true;
          response_valid := true;
          response_key := r.key;
          response_busy := true;
          response_entry := 0;
          response_owner := r.owner;
        elsif r.fail then
          commit := true;
          if r.flag then
            response_valid := true;
            response_key := r.key;
            response_busy := true;
            response_entry := 0;
            response_owner := r.owner;
          end;
        elsif way_hit(s2.tags, r.key) then
          w := hit_way(s2.tags, r.key);
          assert lines[w].key = r.key "lookup returned another key's context";
          assert lines[w].current "lookup returned an old context";
          commit := true;
          if r.flag then
            assert !full() "allocation with a full scoreboard";
            e := free_entry();
            alloc_valid := true;
            alloc_key := r.key;
            alloc_entry := e;
            response_valid := true;
            response_key := r.key;
            response_busy := false;
            response_entry := e;
            response_owner := r.owner;
          end;
        else
          slow := SP_VICTIM;
          slow_request := r;
          slow_tags := s2.tags;
          slow_victim := victim(s2.tags);
          slow_fail := false;
          flush := true;
        end;
      else
        if r.fail | way_hit(s2.tags, r.key) then
          commit := true;
          if !r.fail then
            w := hit_way(s2.tags, r.key);
            assert lines[w].key = r.key "update merged into another key's context";
            assert !(checked & r.key = program_key) "update landed between a command's check and its release";
            c := lines[w].current;
            supersede(r.key);
            lines[w].current := c;
            if !s2.tags.way[w].dirty then
              -- setting the dirty bit writes the tag word at edge 3
              tag_write := true;
              new_tags := s2.tags;
              new_tags.way[w].dirty := true;
              new_tags.lru := 1 - w;
              flush := FLUSH_ON_TAG_WRITE;
            end;
          end;
          if r.flag then
            for f: entry_t do
              if s2.match[f] & entry[f].valid then
                release_valid := true;
                release_entry := f;
              end;
            end;
            if EXTRA_COMPARE & last_alloc_valid & last_alloc_key = r.key then
              release_valid := true;
              release_entry := last_alloc_entry;
            end;
          end;
        else
          slow := SP_VICTIM;
          slow_request := r;
          slow_tags := s2.tags;
          slow_victim := victim(s2.tags);
          slow_fail := false;
          flush := true;
        end;
      end;
      if commit then
        assert granted > 0 "commit of an op that is not the oldest";
        pop_queue();
      end;
    end;

    -- line write of a WRITE from the cycle before
    if line_write_now then
      lines[line_write_now_way].current := true;
    end;

    -- scoreboard writes at edge 3
    if alloc_valid then
      entry[alloc_entry].valid := true;
      entry[alloc_entry].key := alloc_key;
      entry[alloc_entry].stop_sent := false;
      entry[alloc_entry].announced := false;
    end;
    if release_valid then
      undefine entry[release_entry];
      entry[release_entry].valid := false;
    end;
    last_alloc_valid := alloc_valid;
    if alloc_valid then
      last_alloc_key := alloc_key;
      last_alloc_entry := alloc_entry;
    else
      undefine last_alloc_key;
      undefine last_alloc_entry;
    end;

    -- flush: younger ops leave the pipeline and are granted again later
    if flush then
      if s1.valid & s1.request.kind = COMMAND then
        command_granted := false;
      end;
      clear_stage(s1);
      granted := 0;
    end;
    if tag_write then
      tags := new_tags;
    end;

    -- edge 1 to 2
    if s1.valid then
      s2 := s1;
      for f: entry_t do
        s2.match[f] := next_match[f];
      end;
      clear_stage(s1);
    else
      clear_stage(s2);
    end;

    -- slow path, one step per cycle
    switch slow
    case SP_VICTIM:
      if !(slow_tags.way[slow_victim].valid & slow_tags.way[slow_victim].dirty & write_valid) then
        if slow_tags.way[slow_victim].valid & slow_tags.way[slow_victim].dirty then
          assert lines[slow_victim].key = slow_tags.way[slow_victim].key "write-back of another key's line";
          write_valid := true;
          write_key := lines[slow_victim].key;
          write_current := lines[slow_victim].current;
        end;
        slow := SP_CHECK;
      end;
    case SP_CHECK:
      if write_valid & write_key = slow_request.key then
        lines[slow_victim].key := slow_request.key;
        lines[slow_victim].current := write_current;
        slow := SP_TAG;
      else
        assert memory_current[slow_request.key] "refetch read memory older than a queued write";
        read_current := memory_current[slow_request.key];
        slow := SP_READ;
      end;
    case SP_READ:
      if read_arrived then
        if read_error then
          slow_fail := true;
        else
          lines[slow_victim].key := slow_request.key;
          lines[slow_victim].current := read_current;
        end;
        read_arrived := false;
        undefine read_error;
        undefine read_current;
        slow := SP_TAG;
      end;
    case SP_TAG:
      if slow_fail then
        undefine tags.way[slow_victim];
        tags.way[slow_victim].valid := false;
        if slow_request.kind != COMMAND then
          assert count > 0 "failed fill with no op to answer";
          queue[0].fail := true;
        end;
      else
        tags.way[slow_victim].valid := true;
        tags.way[slow_victim].key := slow_request.key;
        tags.way[slow_victim].dirty := false;
        tags.lru := 1 - slow_victim;
      end;
      if slow_request.kind = COMMAND then
        if !slow_fail then
          w := slow_victim;
          assert lines[w].key = program_key & lines[w].current "READ returned an old context";
          read_answered();
        else
          program := S_WRITE;
        end;
        command_pending := false;
      end;
      end_slow();
    case SP_COMMAND:
      if program = S_READ then
        if way_hit(slow_tags, slow_request.key) then
          w := hit_way(slow_tags, slow_request.key);
          assert lines[w].key = slow_request.key & lines[w].current "READ returned an old context";
          command_pending := false;
          read_answered();
          end_slow();
        else
          slow_victim := victim(slow_tags);
          slow_fail := false;
          slow := SP_VICTIM;
        end;
      elsif !write_valid then
        -- WRITE: the line becomes the command's data, clean, with a write-through
        supersede(slow_request.key);
        write_valid := true;
        write_key := slow_request.key;
        write_current := true;
        if way_hit(slow_tags, slow_request.key) then
          w := hit_way(slow_tags, slow_request.key);
          lines[w].current := true;
          tags.way[w].dirty := false;
          tags.lru := 1 - w;
        end;
        command_pending := false;
        program := S_RELEASE;
        end_slow();
      end;
    else
    end;

    -- arbitration for edge 1, from registered state only
    if slow = SP_IDLE & !flush & !tag_write & !s1.valid then
      if command_pending & !command_granted & !(program = S_WRITE & write_valid) then
        s1.valid := true;
        s1.request.kind := COMMAND;
        s1.request.key := program_key;
        s1.request.flag := false;
        s1.request.fail := false;
        s1.request.owner := 0;
        s1.tags := tags;
        for f: entry_t do
          s1.match[f] := false;
        end;
        command_granted := true;
      elsif granted < count then
        if !owned(queue[granted].key) then
          s1.valid := true;
          s1.request := queue[granted];
          s1.tags := tags;
          for f: entry_t do
            s1.match[f] := false;
          end;
          granted := granted + 1;
        end;
      end;
    end;

    -- command ownership, from the match registered in the cycle before
    if ownership = C_WAIT then
      if match_valid then
        waiting := false;
        for f: entry_t do
          if command_match[f] then
            waiting := true;
          end;
        end;
        if !waiting then
          ownership := C_OWNED;
          program := S_READ;
          command_pending := true;
        end;
      end;
      match_valid := true;
    end;
    for f: entry_t do
      command_match[f] := next_command_match[f];
    end;

    -- one stop request for each held key, never for one being released:
    -- the entry chosen in the cycle before is given up if it has gone
    if ownership = C_WAIT & !stop_valid & stop_choice_valid then
      if entry[stop_choice].valid & entry[stop_choice].announced & !entry[stop_choice].stop_sent
         & covers(entry[stop_choice].key) then
        stop_valid := true;
        stop_key := entry[stop_choice].key;
        entry[stop_choice].stop_sent := true;
      end;
    end;
    stop_choice_valid := next_choice_valid;
    if next_choice_valid then
      stop_choice := next_choice;
    else
      undefine stop_choice;
    end;

    -- sequencer steps that need no cache access
    if program = S_OWN & ownership = C_NONE then
      ownership := C_WAIT;
      owned_key := program_key;
      owned_wide := program_wide;
      match_valid := false;
    elsif program = S_RELEASE then
      assert !checked | memory_current[program_key]
             | (write_valid & write_key = program_key & write_current)
        "release while memory and the write queue are older than the checked context";
      checked := false;
      ownership := C_NONE;
      match_valid := false;
      undefine owned_key;
      undefine owned_wide;
      for f: entry_t do
        command_match[f] := false;
      end;
      program := S_IDLE;
      undefine program_key;
      undefine program_wide;
    elsif program = S_WRITE & !command_pending then
      command_pending := true;
    end;
  end;

invariant "a key is held at most once"
  forall a: entry_t do forall b: entry_t do
    (a != b & entry[a].valid & entry[b].valid) -> entry[a].key != entry[b].key
  end end;

invariant "an owned key is never held"
  forall e: entry_t do
    entry[e].valid -> !owned(entry[e].key)
  end;

invariant "a line holds one key"
  (tags.way[0].valid & tags.way[1].valid) -> tags.way[0].key != tags.way[1].key;

-- the slow path refills its victim's data before it rewrites the tag
invariant "a valid way holds its key's data"
  forall w: way_t do
    (tags.way[w].valid & (slow = SP_IDLE | slow = SP_COMMAND | w != slow_victim))
      -> lines[w].key = tags.way[w].key
  end;

liveness "command completes"
  program = S_IDLE;

liveness "queue drains"
  count = 0;
