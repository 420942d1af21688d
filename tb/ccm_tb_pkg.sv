package ccm_tb_pkg;

  // the block's default scoreboard size; the bench never overrides it
  localparam int SB_ENTRIES = 16;

  // cycles within which a release or a reset may not yet be seen by a check
  localparam int SLACK = 8;

  // a release takes effect once its update is in the line, after a refill when the line
  // has gone; with no later answer to show it, the bench takes it as done this much later
  localparam int RELEASE_BOUND = 256;

  localparam logic [63:0] RING_LOW = 64'h0000_0002_0000_0000;
  localparam logic [63:0] RING_HIGH = 64'h0000_0003_0000_0000;

  localparam int DMA_RANDOM = 0;
  localparam int DMA_FAST = 1;
  localparam int DMA_STALE = 2;

  localparam int GATE_OPEN = 0;
  localparam int GATE_REQUEST = 1;
  localparam int GATE_BEATS = 2;
  localparam int GATE_LAST_BEAT = 3;
  localparam int GATE_ALL = 4;

  // activity, printed with the verdict
  int lookups_accepted = 0;
  int busy_answers = 0;
  int holds_granted = 0;
  int updates_accepted = 0;
  int stops_seen = 0;
  int reads_accepted = 0;
  int writes_done = 0;

  // failures and time
  int unsigned failures = 0;
  longint cycle = 0;
  bit verbose = 0;

  // the last note of the script, named in failed event checks
  string script_case = "";

  function automatic void fail(string message);
    if (failures >= 60)
      return;
    failures++;
    $display("BENCH FAIL at %0t, cycle %0d: %s", $realtime, cycle, message);
    if (failures == 60) begin
      $display("BENCH FAIL stopped after %0d failed checks", failures);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("note at %0t, cycle %0d: %s", $realtime, cycle, message);
  endfunction

  // host memory, one entry per 16-byte word
  logic [127:0] memory [logic [59:0]];
  bit mapped [logic [51:0]];
  bit read_error [logic [59:0]];
  bit retired [logic [59:0]];

  function automatic void host_write(logic [63:0] address, logic [127:0] data);
    memory[address[63:4]] = data;
    mapped[address[63:12]] = 1;
    if (retired.exists(address[63:4]))
      retired.delete(address[63:4]);
  endfunction

  function automatic logic [127:0] host_read(logic [63:0] address);
    if (memory.exists(address[63:4]))
      return memory[address[63:4]];
    return '0;
  endfunction

  function automatic bit is_mapped(logic [63:0] address);
    return mapped.exists(address[63:12]);
  endfunction

  function automatic bit is_ring(logic [63:0] address);
    return address >= RING_LOW && address < RING_HIGH;
  endfunction

  // expected memory
  logic [127:0] expected [logic [59:0]];
  logic [3:0] expected_mask [logic [59:0]];

  function automatic void expect_word(logic [63:0] address, logic [127:0] data, logic [3:0] mask);
    expected[address[63:4]] = data;
    expected_mask[address[63:4]] = mask;
  endfunction

  function automatic void mask_word(logic [63:0] address, logic [3:0] mask);
    if (expected_mask.exists(address[63:4]))
      expected_mask[address[63:4]] = mask;
  endfunction

  function automatic bit dwords_equal(logic [127:0] left, logic [127:0] right, logic [3:0] mask);
    for (int index = 0; index < 4; index++)
      if (mask[index] && left[32 * index +: 32] !== right[32 * index +: 32])
        return 0;
    return 1;
  endfunction

  // a wrong word is reported again only when it or its expected value changes, so that one
  // missed context write does not fail every later event
  logic [255:0] reported [logic [59:0]];

  function automatic int check_memory(string where);
    int mismatches = 0;
    foreach (expected[word]) begin
      logic [127:0] found = memory.exists(word) ? memory[word] : '0;
      if (!dwords_equal(found, expected[word], expected_mask[word])) begin
        bit repeated = reported.exists(word) && reported[word] === {found, expected[word]};
        if (mismatches < 4 && !repeated) begin
          fail($sformatf("%s: memory at %h is %h, expected %h (dword mask %b)", where,
                         {word, 4'h0}, found, expected[word], expected_mask[word]));
          reported[word] = {found, expected[word]};
        end
        mismatches++;
      end else if (reported.exists(word)) begin
        reported.delete(word);
      end
    end
    return mismatches;
  endfunction

  // slots
  logic [63:0] slot_base [0:255];
  bit slot_valid [0:255];
  int open_commands [0:255];
  int open_base_commands [0:255];

  // last cycle at which a command, or one that sets or clears the base, was open on a slot
  longint window_seen [0:255];
  longint base_window_seen [0:255];

  function automatic int key_slot(int key);
    return (key >> 5) + 1;
  endfunction

  function automatic int key_dci(int key);
    return key & 31;
  endfunction

  function automatic int make_key(int slot, int dci);
    return ((slot - 1) << 5) | dci;
  endfunction

  function automatic logic [63:0] context_address(int key);
    return slot_base[key_slot(key)] + 64'(32 * key_dci(key));
  endfunction

  function automatic int key_of_address(logic [63:0] address);
    for (int slot = 1; slot <= 64; slot++)
      if (slot_valid[slot] && address >= slot_base[slot] && address < slot_base[slot] + 1024)
        return make_key(slot, int'((address - slot_base[slot]) >> 5));
    return -1;
  endfunction

  function automatic bit context_has_error(int key);
    logic [63:0] address = context_address(key);
    return read_error.exists(address[63:4]) || read_error.exists(address[63:4] + 1);
  endfunction

  // context prediction: expected memory, overlaid by updates not yet written through
  logic [255:0] overlay [int];
  bit traffic_key [int];

  function automatic logic [255:0] memory_context(int key);
    logic [63:0] address = context_address(key);
    logic [255:0] value = '0;
    if (expected.exists(address[63:4]))
      value[127:0] = expected[address[63:4]];
    if (expected.exists(address[63:4] + 1))
      value[255:128] = expected[address[63:4] + 1];
    return value;
  endfunction

  function automatic logic [255:0] predict(int key);
    if (overlay.exists(key))
      return overlay[key];
    return memory_context(key);
  endfunction

  function automatic void predict_update(int key, logic [127:0] data);
    logic [255:0] value = predict(key);
    value[127:0] = data;
    overlay[key] = value;
  endfunction

  // a command wrote a context word: known dwords replace the prediction
  function automatic void predict_written(int key, int word, logic [127:0] data, logic [3:0] mask);
    logic [255:0] value;
    if (!overlay.exists(key))
      return;
    value = overlay[key];
    for (int index = 0; index < 4; index++)
      if (mask[index])
        value[128 * word + 32 * index +: 32] = data[32 * index +: 32];
    overlay[key] = value;
  endfunction

  function automatic void drop_slot_overlays(int slot);
    for (int dci = 0; dci < 32; dci++)
      if (overlay.exists(make_key(slot, dci)))
        overlay.delete(make_key(slot, dci));
  endfunction

  // lookup responses that may show a command's result, checked at its event
  typedef struct {
    int key;
    logic [255:0] data;
    longint accepted;
  } deferred_t;

  deferred_t deferred [$];

  function automatic void resolve_deferred(bit final_check);
    deferred_t keep [$];
    foreach (deferred[index]) begin
      deferred_t entry = deferred[index];
      if (predict(entry.key) === entry.data)
        continue;
      if (!final_check && open_commands[key_slot(entry.key)] > 0) begin
        keep.push_back(entry);
        continue;
      end
      fail($sformatf("lookup of key %h accepted at cycle %0d returned %h, expected %h",
                     entry.key, entry.accepted, entry.data, predict(entry.key)));
    end
    deferred = keep;
  endfunction

  // armed command completion events
  class armed_event;
    logic [127:0] data;
    int slot;
    int kind;
    int dci;
    longint armed_at;
    bit base_change;
    logic [63:0] base;
    logic [63:0] expect_address [$];
    logic [127:0] expect_data [$];
    logic [3:0] expect_mask [$];
    int expect_key [$];
  endclass

  armed_event armed [$];
  int events_received = 0;

  // commands that completed lately, for the stop rule
  typedef struct {
    int slot;
    int kind;
    int dci;
    longint armed_at;
    longint done_at;
  } command_t;

  command_t finished [$];

  function automatic bit owns_key(int kind, int slot, int dci, int key);
    if (slot != key_slot(key))
      return 0;
    if (kind inside {10, 11, 12, 13, 17})
      return 1;
    return kind inside {14, 15, 16} && dci == key_dci(key);
  endfunction

  // earliest arming of a command that can be waiting on the key at this cycle, or -1
  function automatic longint waiting_command(int key);
    longint earliest = -1;
    foreach (armed[index])
      if (owns_key(armed[index].kind, armed[index].slot, armed[index].dci, key)
          && (earliest < 0 || armed[index].armed_at < earliest))
        earliest = armed[index].armed_at;
    foreach (finished[index])
      if (finished[index].done_at >= cycle - SLACK
          && owns_key(finished[index].kind, finished[index].slot, finished[index].dci, key)
          && (earliest < 0 || finished[index].armed_at < earliest))
        earliest = finished[index].armed_at;
    return earliest;
  endfunction

  // holds recorded by the bench's transfer pipeline; a release counts from its handshake
  // and is known to be in effect once a later lookup of its key returned data
  typedef struct {
    int key;
    longint granted;
    longint released;
    longint settled;
    logic [255:0] data;
  } hold_t;

  hold_t holds [$];

  function automatic longint settle_bound(hold_t entry);
    if (entry.settled >= 0)
      return entry.settled;
    return entry.released + RELEASE_BOUND;
  endfunction

  function automatic void settle_releases(int key, longint accepted, longint at);
    foreach (holds[index])
      if (holds[index].key == key && holds[index].released >= 0
          && holds[index].released < accepted
          && (holds[index].settled < 0 || holds[index].settled > at))
        holds[index].settled = at;
  endfunction

  // a command that owned the key saw every earlier release in effect
  function automatic void settle_by_command(int kind, int slot, int dci, longint armed_at);
    foreach (holds[index])
      if (holds[index].released >= 0 && holds[index].released < armed_at
          && owns_key(kind, slot, dci, holds[index].key)
          && (holds[index].settled < 0 || holds[index].settled > cycle))
        holds[index].settled = cycle;
  endfunction

  function automatic int holds_at(longint at);
    int count = 0;
    foreach (holds[index])
      if (holds[index].granted < at && (holds[index].released < 0 || holds[index].released >= at))
        count++;
    return count;
  endfunction

  // held from before the lookup until its answer
  function automatic bit held_throughout(int key, longint from, longint to);
    foreach (holds[index])
      if (holds[index].key == key && holds[index].granted < from
          && (holds[index].released < 0 || holds[index].released >= to))
        return 1;
    return 0;
  endfunction

  // possibly still in effect when a lookup handed over at from and answered at to was decided
  function automatic bit possibly_held(hold_t entry, longint from, longint to);
    return entry.granted < to && (entry.released < 0 || settle_bound(entry) >= from);
  endfunction

  function automatic bit held_during(int key, longint from, longint to);
    foreach (holds[index])
      if (holds[index].key == key && possibly_held(holds[index], from, to))
        return 1;
    return 0;
  endfunction

  function automatic int holds_throughout(longint from, longint to);
    int count = 0;
    foreach (holds[index])
      if (holds[index].granted < from && (holds[index].released < 0 || holds[index].released >= to))
        count++;
    return count;
  endfunction

  function automatic int holds_during(longint from, longint to);
    int count = 0;
    foreach (holds[index])
      if (possibly_held(holds[index], from, to))
        count++;
    return count;
  endfunction

  // the latest hold of a key, or -1
  function automatic int last_hold(int key);
    int found = -1;
    foreach (holds[index])
      if (holds[index].key == key && (found < 0 || holds[index].granted >= holds[found].granted))
        found = index;
    return found;
  endfunction

  function automatic void hold_granted(int key, longint at, logic [255:0] data);
    hold_t entry;
    entry.key = key;
    entry.granted = at;
    entry.released = -1;
    entry.settled = -1;
    entry.data = data;
    holds.push_back(entry);
  endfunction

  function automatic bit hold_released(int key, longint at);
    foreach (holds[index])
      if (holds[index].key == key && holds[index].released < 0) begin
        holds[index].released = at;
        return 1;
      end
    return 0;
  endfunction

  // the latest hold of every key stays, for the stop rule
  function automatic void prune_holds();
    hold_t keep [$];
    bit latest [int];
    if (cycle % 64 != 0)
      return;
    for (int index = holds.size() - 1; index >= 0; index--) begin
      if (holds[index].released < 0 || settle_bound(holds[index]) > cycle - 200
          || !latest.exists(holds[index].key))
        keep.push_front(holds[index]);
      latest[holds[index].key] = 1;
    end
    holds = keep;
    while (finished.size() > 0 && finished[0].done_at < cycle - 200)
      void'(finished.pop_front());
  endfunction

  function automatic int active_holds();
    int count = 0;
    foreach (holds[index])
      if (holds[index].released < 0)
        count++;
    return count;
  endfunction

  // dma model controls
  int dma_mode = DMA_RANDOM;
  bit race_armed = 0;
  logic [63:0] race_address = '0;
  int race_latency = 0;
  int race_next_latency = -1;
  bit race_fired = 0;
  bit race_done = 0;
  bit race_next = 0;
  bit race_hold_first = 0;
  bit race_offered = 0;
  longint race_accept_at = -1;
  longint race_accepted_at = -1;
  bit watch_armed = 0;
  logic [63:0] watch_address = '0;
  bit ring_reads_forbidden = 0;
  int ring_reads = 0;
  bit mid_burst = 0;
  logic [63:0] pending_writes [$];
  int write_gate = GATE_OPEN;
  bit slow_armed = 0;
  logic [63:0] slow_address = '0;
  int slow_latency = 0;
  longint slow_fired = -1;

  // transfer pipeline requests
  typedef struct {
    int id;
    int key;
    bit hold;
    bit scripted;
    bit expect_busy;
    logic [255:0] expect_data;
    longint not_before;
    int after_update;
    int after_cycles;
  } lookup_t;

  typedef struct {
    int id;
    int key;
    bit releasing;
    logic [127:0] data;
    longint not_before;
  } update_t;

  typedef struct {
    bit scripted;
    bit storm;
    logic [127:0] release_data;
    int delay;
    bit lookup_first;
    bit has_release;
    bit stop_seen;
    longint release_at;
    int wait_lookup;
    bit queued;
    longint next_progress;
  } holder_t;

  lookup_t lookup_queue [$];
  update_t update_queue [$];
  holder_t holders [int];
  int next_id = 1;

  bit lookup_done [int];
  bit lookup_busy [int];
  logic [255:0] lookup_data [int];
  longint lookup_accepted [int];
  longint lookup_taken [int];
  longint lookup_answered [int];
  longint lookup_latency [int];
  longint update_accepted [int];
  int in_flight = 0;

  int traffic_profile = -1;
  int storm_key = -1;
  bit response_always_ready = 0;
  bit response_blocked = 0;
  bit stop_always_ready = 0;
  bit lookup_gaps = 1;

  // a holder that drops a stop arriving before its hold response, as stale
  bit stale_stops = 0;
  longint stale_stop_cycles [$];

  // storm holders that keep their hold until they are stopped
  bit storm_keeps = 0;
  longint last_stop [int];

  function automatic int queue_lookup(int key, bit hold, longint not_before = 0,
                                      int after_update = 0, int after_cycles = 0);
    lookup_t request;
    request.id = next_id;
    next_id++;
    request.key = key;
    request.hold = hold;
    request.scripted = 0;
    request.expect_busy = 0;
    request.expect_data = '0;
    request.not_before = not_before;
    request.after_update = after_update;
    request.after_cycles = after_cycles;
    lookup_queue.push_back(request);
    return request.id;
  endfunction

  function automatic int queue_scripted_lookup(int key, bit hold, bit busy, logic [255:0] data);
    lookup_t request;
    request.id = next_id;
    next_id++;
    request.key = key;
    request.hold = hold;
    request.scripted = 1;
    request.expect_busy = busy;
    request.expect_data = data;
    request.not_before = 0;
    request.after_update = 0;
    request.after_cycles = 0;
    lookup_queue.push_back(request);
    return request.id;
  endfunction

  function automatic int queue_update(int key, bit releasing, logic [127:0] data,
                                      longint not_before = 0);
    update_t request;
    request.id = next_id;
    next_id++;
    request.key = key;
    request.releasing = releasing;
    request.data = data;
    request.not_before = not_before;
    update_queue.push_back(request);
    return request.id;
  endfunction

  function automatic holder_t new_holder(bit scripted, bit storm);
    holder_t holder;
    holder.scripted = scripted;
    holder.storm = storm;
    holder.release_data = '0;
    holder.delay = 0;
    holder.lookup_first = 0;
    holder.has_release = 0;
    holder.stop_seen = 0;
    holder.release_at = -1;
    holder.wait_lookup = 0;
    holder.queued = 0;
    holder.next_progress = -1;
    return holder;
  endfunction

  // command completion events
  bit event_stall = 0;
  int window_events = 0;
  longint window_first = 0;
  longint window_last = 0;
  int window_count = 0;

  // the block's ports are under test only once reset has acted
  bit checking = 0;
  bit core_in_reset = 0;
  bit bist_running = 0;
  longint bist_open_cycles [$];
  string bist_open_ports [$];

  // ports judged by the functional rules or by those of test mode, and a wrong edge
  // expectation (+test_rule_fault) that shows the latter failing
  bit core_functional = 1;
  bit register_functional = 1;
  bit test_rule_fault = 0;

endpackage
