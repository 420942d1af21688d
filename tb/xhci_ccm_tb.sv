module xhci_ccm_tb;

  // the 1.3 ns offset of reg_clk keeps its edges off core_clk's, also where the simulator
  // sets no precision of its own
  timeunit 1ns;
  timeprecision 1ps;

  import ccm_tb_pkg::*;

  // script operations, as written by tests/gen_cases.py
  localparam int OP_MEM = 1;
  localparam int OP_REG_WRITE = 2;
  localparam int OP_REG_READ = 3;
  localparam int OP_EVENT = 4;
  localparam int OP_EXPECT = 5;
  localparam int OP_MASK = 6;
  localparam int OP_WAIT = 7;
  localparam int OP_ERROR = 8;
  localparam int OP_UPDATE = 9;
  localparam int OP_LOOKUP = 10;
  localparam int OP_LOOKUP_HIGH = 11;
  localparam int OP_RELEASE = 12;
  localparam int OP_DELAY = 13;
  localparam int OP_HOOK = 14;
  localparam int OP_TRAFFIC = 15;
  localparam int OP_END = 16;
  localparam int OP_NOTE = 17;
  localparam int OP_FILL = 18;

  localparam int HOOK_DMA_MODE = 1;
  localparam int HOOK_INPUT_WATCH = 2;
  localparam int HOOK_DOORBELL_RACE = 3;
  localparam int HOOK_TRAFFIC_START = 4;
  localparam int HOOK_TRAFFIC_STOP = 5;
  localparam int HOOK_NO_RING_READS = 6;
  localparam int HOOK_SET_CONFLICT = 7;
  localparam int HOOK_BOTH_WAYS_HELD = 8;
  localparam int HOOK_SCOREBOARD_FULL = 9;
  localparam int HOOK_HOLD_STORM = 10;
  localparam int HOOK_UPDATE_LOOKUP = 11;
  localparam int HOOK_HIT_WINDOW = 12;
  localparam int HOOK_COMMAND_WINDOW = 13;
  localparam int HOOK_CORE_RESET = 14;
  localparam int HOOK_REG_RESET = 15;
  localparam int HOOK_MBIST = 16;
  localparam int HOOK_EVENT_STALL = 17;
  localparam int HOOK_EVICT_SLOT = 18;
  localparam int HOOK_STOP_BEFORE_RESPONSE = 19;
  localparam int HOOK_RELEASE_BY_UPDATE_MISS = 20;
  localparam int HOOK_REFETCH_BEHIND_WRITE_BACK = 21;
  localparam int HOOK_WRITE_DONE_AT_DMA_PORT = 22;
  localparam int HOOK_DIRTY_BIT_THEN_MISS = 23;
  localparam int HOOK_HOLD_SAME_KEY = 24;
  localparam int HOOK_HOLD_DURING_OWN_CHECK = 25;
  localparam int HOOK_CAPTURE = 26;
  localparam int HOOK_SHIFT = 27;
  localparam int HOOK_ACCESS_RESET = 28;
  localparam int HOOK_DIRTY_PAIR = 29;
  localparam int HOOK_QUEUE_BEHIND_OWNER = 30;
  localparam int HOOK_WRITE_GATE = 31;
  localparam int HOOK_SLOW_READ = 32;

  localparam logic [5:0] REG_DOORBELL = 6'h04;
  localparam logic [5:0] REG_STATUS = 6'h05;
  localparam logic [5:0] REG_MBIST = 6'h06;
  localparam logic [5:0] REG_BW_BUDGET = 6'h07;
  localparam logic [5:0] REG_RESET_STATUS = 6'h08;

  localparam int SCRIPT_WORDS = 8192;

  // targets of the specification
  localparam real LOOKUP_INTERVAL_LIMIT = 1.0;
  localparam int LOOKUP_LATENCY_LIMIT = 6;
  localparam real COMMAND_INTERVAL_LIMIT = 16.0;

  logic         core_clk;
  logic         core_rst_n;
  logic         reg_clk;
  logic         reg_rst_n;
  logic         test_clk;
  logic         test_mode;
  logic         scan_en;
  logic [23:0]  scan_in;
  logic [23:0]  scan_out;
  logic [2:0]   scan_phase;

  logic         dma_rd_req_valid;
  logic         dma_rd_req_ready;
  logic [63:0]  dma_rd_req_addr;
  logic [1:0]   dma_rd_req_len;
  logic         dma_rd_valid;
  logic         dma_rd_ready;
  logic [127:0] dma_rd_data;
  logic         dma_rd_error;
  logic         dma_wr_req_valid;
  logic         dma_wr_req_ready;
  logic [63:0]  dma_wr_req_addr;
  logic [1:0]   dma_wr_req_len;
  logic         dma_wr_valid;
  logic         dma_wr_ready;
  logic [127:0] dma_wr_data;
  logic         ctx_lkp_valid;
  logic         ctx_lkp_ready;
  logic [10:0]  ctx_lkp_key;
  logic         ctx_lkp_hold;
  logic         ctx_rsp_valid;
  logic         ctx_rsp_ready;
  logic [255:0] ctx_rsp_data;
  logic         ctx_rsp_busy;
  logic         ctx_stop_valid;
  logic         ctx_stop_ready;
  logic [10:0]  ctx_stop_key;
  logic         ctx_upd_valid;
  logic         ctx_upd_ready;
  logic [10:0]  ctx_upd_key;
  logic         ctx_upd_release;
  logic [127:0] ctx_upd_data;
  logic         evt_valid;
  logic         evt_ready;
  logic [127:0] evt_data;
  logic         reg_req;
  logic         reg_ack;
  logic         reg_write;
  logic [5:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic [31:0]  reg_rdata;

  real core_period = 8.0;
  bit race_busy = 0;
  bit test_clock_on = 0;
  string test_name;
  logic [255:0] script [SCRIPT_WORDS];

  real hit_interval = -1.0;
  int hit_latency = -1;
  int hit_lookups = 0;
  int storm_grants = 0;
  int storm_stops = 0;

  // clocks
  initial begin
    core_clk = 0;
    forever #(core_period / 2.0 * 1ns) core_clk = ~core_clk;
  end

  initial begin
    reg_clk = 0;
    #1.3ns;
    forever #5ns reg_clk = ~reg_clk;
  end

  initial begin
    test_clk = 0;
    forever begin
      #5ns;
      if (test_clock_on)
        test_clk = ~test_clk;
      else
        test_clk = 0;
    end
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  xhci_ccm dut (
    .core_clk,
    .core_rst_n,
    .reg_clk,
    .reg_rst_n,
    .dma_rd_req_valid,
    .dma_rd_req_ready,
    .dma_rd_req_addr,
    .dma_rd_req_len,
    .dma_rd_valid,
    .dma_rd_ready,
    .dma_rd_data,
    .dma_rd_error,
    .dma_wr_req_valid,
    .dma_wr_req_ready,
    .dma_wr_req_addr,
    .dma_wr_req_len,
    .dma_wr_valid,
    .dma_wr_ready,
    .dma_wr_data,
    .ctx_lkp_valid,
    .ctx_lkp_ready,
    .ctx_lkp_key,
    .ctx_lkp_hold,
    .ctx_rsp_valid,
    .ctx_rsp_ready,
    .ctx_rsp_data,
    .ctx_rsp_busy,
    .ctx_stop_valid,
    .ctx_stop_ready,
    .ctx_stop_key,
    .ctx_upd_valid,
    .ctx_upd_ready,
    .ctx_upd_key,
    .ctx_upd_release,
    .ctx_upd_data,
    .evt_valid,
    .evt_ready,
    .evt_data,
    .reg_req,
    .reg_ack,
    .reg_write,
    .reg_addr,
    .reg_wdata,
    .reg_rdata,
    .test_clk,
    .test_mode,
    .scan_en,
    .scan_in,
    .scan_out,
    .scan_phase
  );

  ccm_tb_host host (.*);

  ccm_tb_registers registers (.*);

  ccm_tb_pipeline pipeline (.*);

  ccm_tb_checker events (.*);

  ccm_tb_faults faults (.*);

  ccm_tb_shift_power shift_power (.*);

  ccm_tb_capture_reset capture_reset (.*);

  // transfer rules of every outgoing channel
  ccm_tb_stable #(66, "dma_rd_req") dma_rd_req_stable (
    core_clk, core_rst_n, dma_rd_req_valid, dma_rd_req_ready, {dma_rd_req_addr, dma_rd_req_len});
  ccm_tb_stable #(66, "dma_wr_req") dma_wr_req_stable (
    core_clk, core_rst_n, dma_wr_req_valid, dma_wr_req_ready, {dma_wr_req_addr, dma_wr_req_len});
  ccm_tb_stable #(128, "dma_wr") dma_wr_stable (
    core_clk, core_rst_n, dma_wr_valid, dma_wr_ready, dma_wr_data);
  ccm_tb_stable #(257, "ctx_rsp") ctx_rsp_stable (
    core_clk, core_rst_n, ctx_rsp_valid, ctx_rsp_ready, {ctx_rsp_busy, ctx_rsp_data});
  ccm_tb_stable #(11, "ctx_stop") ctx_stop_stable (
    core_clk, core_rst_n, ctx_stop_valid, ctx_stop_ready, ctx_stop_key);
  ccm_tb_stable #(128, "evt") evt_stable (
    core_clk, core_rst_n, evt_valid, evt_ready, evt_data);

  always @(posedge core_clk)
    if (checking && core_rst_n && core_functional)
      if ($isunknown({dma_rd_ready, ctx_lkp_ready, ctx_upd_ready}))
        fail("a ready output is unknown");

  // waits

  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_lookup(int id, int limit = 4000);
    int waited = 0;
    while (!lookup_done.exists(id)) begin
      @(posedge core_clk);
      waited++;
      if (waited == limit) begin
        fail($sformatf("lookup %0d not answered in %0d cycles", id, limit));
        return;
      end
    end
  endtask

  task automatic wait_update(int id, int limit = 4000);
    int waited = 0;
    while (!update_accepted.exists(id)) begin
      @(posedge core_clk);
      waited++;
      if (waited == limit) begin
        fail($sformatf("update %0d not accepted in %0d cycles", id, limit));
        return;
      end
    end
  endtask

  task automatic lookup(int key, bit hold, output bit busy, output logic [255:0] data);
    int id = queue_lookup(key, hold);
    wait_lookup(id);
    busy = lookup_done.exists(id) ? lookup_busy[id] : 1;
    data = lookup_done.exists(id) ? lookup_data[id] : '0;
  endtask

  task automatic drain(int limit = 20000);
    int waited = 0;
    while (lookup_queue.size() > 0 || update_queue.size() > 0 || in_flight > 0) begin
      @(posedge core_clk);
      waited++;
      if (waited == limit) begin
        fail($sformatf("transfer pipeline did not drain: %0d lookups, %0d updates, %0d in flight",
                       lookup_queue.size(), update_queue.size(), in_flight));
        return;
      end
    end
  endtask

  task automatic release_all();
    int waited = 0;
    foreach (holders[key])
      if (!holders[key].scripted && holders[key].release_at < 0)
        holders[key].release_at = cycle;
    forever begin
      int pending = 0;
      foreach (holders[key])
        if (!holders[key].scripted)
          pending++;
      if (pending == 0)
        break;
      @(posedge core_clk);
      waited++;
      if (waited == 20000) begin
        fail($sformatf("%0d holds were never released", pending));
        break;
      end
    end
    drain();
  endtask

  task automatic wait_events();
    int seen = events_received;
    int quiet = 0;
    while (armed.size() > 0) begin
      @(posedge core_clk);
      if (events_received != seen) begin
        seen = events_received;
        quiet = 0;
      end else begin
        quiet++;
      end
      if (quiet == 40000) begin
        fail($sformatf("%0d events missing; next expected %h (command type %0d, slot %0d)",
                       armed.size(), armed[0].data, armed[0].kind, armed[0].slot));
        foreach (armed[index]) begin
          open_commands[armed[index].slot]--;
          if (armed[index].kind inside {9, 10, 11})
            open_base_commands[armed[index].slot]--;
        end
        armed.delete();
      end
    end
    while (race_busy)
      @(posedge core_clk);
    if (storm_key >= 0) begin
      if (storm_keeps)
        note({$sformatf("hold_during_own_check: key %h, %0d holds granted ", storm_key,
                        holds_granted - storm_grants),
              $sformatf("and %0d stop requests while its command ran", stops_seen - storm_stops)});
      storm_key = -1;
      drain();
      release_all();
      storm_keeps = 0;
    end
  endtask

  function automatic logic [127:0] progress(int key);
    logic [127:0] data = predict(key)[127:0];
    data[95:64] = ($urandom() & 32'hFFFF_FFF0) | {31'b0, data[64]};
    data[127:96] = $urandom();
    return data;
  endfunction

  // registers

  task automatic read_expect(logic [5:0] index, logic [31:0] expected_value, logic [31:0] mask,
                             bit poll, string what);
    logic [31:0] value;
    int tries = 0;
    forever begin
      registers.read_register(index, value);
      if ((value & mask) == (expected_value & mask))
        return;
      tries++;
      if (!poll || tries == 600) begin
        fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, index, value,
                       expected_value, mask));
        return;
      end
      cycles(20);
    end
  endtask

  // hooks

  // slots whose keys share sets with slot 3 in the ownership case
  int neighbours [3] = '{11, 19, 27};

  // Bench timing of the doorbell path. The block takes reg_req at the reg_clk edge after
  // the one that raises it, and the ring fetcher sees the doorbell DOORBELL_EDGES core edges
  // after the first core edge that follows.
  localparam int DOORBELL_EDGES = 4;
  localparam real REGISTER_PERIOD = 10.0;

  realtime last_register_edge = 0;
  bit doorbell_watch = 0;
  bit doorbell_aiming = 0;
  bit doorbell_taken = 0;
  longint doorbell_first_edge = -1;

  always @(posedge reg_clk) begin
    last_register_edge = $realtime;
    if (doorbell_watch && reg_req === 1'b1)
      doorbell_taken = 1;
  end

  always @(posedge core_clk)
    if (doorbell_watch && doorbell_taken && doorbell_first_edge < 0)
      doorbell_first_edge = cycle;

  // edge at which a doorbell write started at edge start reaches the ring fetcher, seen
  // from the current edge
  function automatic longint doorbell_edge(longint start);
    realtime start_time = $realtime + real'(start - cycle) * core_period;
    realtime raised = last_register_edge
                      + REGISTER_PERIOD * ($floor((start_time - last_register_edge) / REGISTER_PERIOD) + 1);
    realtime taken = raised + REGISTER_PERIOD;
    return cycle + longint'($floor((taken - $realtime) / core_period)) + 1 + DOORBELL_EDGES;
  endfunction

  // The race read is held at the port and taken so that the doorbell reaches the fetcher
  // in cycle target of the read. The doorbell write can then start before the TRB that
  // it announces is written, which the rule for a doorbell during an outstanding read
  // allows, since a fresh read follows.
  task automatic aim_doorbell(int target);
    longint start;
    while (registers.busy)
      @(posedge core_clk);
    start = cycle;
    while (doorbell_edge(start) - target < cycle + 2)
      start++;
    race_accept_at = doorbell_edge(start) - target;
    while (cycle < start)
      @(posedge core_clk);
    doorbell_taken = 0;
    doorbell_first_edge = -1;
    doorbell_watch = 1;
    registers.write_register(REG_DOORBELL, 1);
    doorbell_watch = 0;
    if (doorbell_first_edge + DOORBELL_EDGES - race_accepted_at != target)
      fail($sformatf("doorbell aimed at cycle %0d of a ring read came in cycle %0d", target,
                     doorbell_first_edge + DOORBELL_EDGES - race_accepted_at));
    doorbell_aiming = 0;
  endtask

  // Prefetch form of the race. The event port is shut before the race, so the commands
  // ahead of the raced block stay in the fetcher, which raises its prefetch only once the
  // port opens again, PREFETCH_LEAD cycles before the doorbell reaches the fetcher plus the
  // race's delay. The fetcher counts a read as issued when the DMA arbiter takes it, one
  // cycle before the request is offered at the port.
  localparam int PREFETCH_LEAD = 8;

  longint prefetch_offered_at = -1;
  bit prefetch_offered_early = 0;
  int prefetch_races = 0;
  int prefetch_reached = 0;

  // the raced read is told apart by its address, since the DMA model may mark it taken
  // before or after this block runs at the same edge
  always @(posedge core_clk)
    if (race_busy && race_fired && prefetch_offered_at < 0 && dma_rd_req_valid === 1'b1
        && is_ring(dma_rd_req_addr) && dma_rd_req_addr[63:6] != race_address[63:6]) begin
      prefetch_offered_at = cycle;
      prefetch_offered_early = !race_done;
    end

  function automatic bit ring_read_open();
    if (dma_rd_req_valid === 1'b1 && is_ring(dma_rd_req_addr))
      return 1;
    foreach (host.reads[index])
      if (host.reads[index].ring)
        return 1;
    return 0;
  endfunction

  // one doorbell per ring read: in each cycle of a read from the first on, or around the
  // fetcher's request of the read that follows it (a prefetch)
  task automatic doorbell_race(int parameter_value, logic [63:0] address, int count, inout int pc);
    logic [255:0] captured [$];
    bit prefetch = parameter_value[16];
    bit last = parameter_value[17];
    int delay = parameter_value & 16'hFFFF;
    while (race_busy)
      @(posedge core_clk);
    for (int index = 0; index < count; index++)
      captured.push_back(script[pc + index]);
    pc += count;
    race_busy = 1;
    race_address = address;
    race_latency = prefetch ? 200 : 29;
    race_next_latency = prefetch ? 40 : -1;
    race_hold_first = !prefetch;
    race_offered = 0;
    race_accept_at = -1;
    race_accepted_at = -1;
    race_fired = 0;
    race_done = 0;
    race_next = 0;
    race_armed = 1;
    prefetch_offered_at = -1;
    event_stall = prefetch;
    fork
      begin
        int waited = 0;
        if (!prefetch) begin
          while (!race_offered && waited < 5000) begin
            @(posedge core_clk);
            waited++;
          end
          doorbell_aiming = race_offered;
          if (race_offered)
            fork
              aim_doorbell(delay + 1);
            join_none
        end
        while (!race_fired && waited < 5000) begin
          @(posedge core_clk);
          waited++;
        end
        if (!race_fired) begin
          fail($sformatf("no ring read of %h", address));
          race_armed = 0;
          race_hold_first = 0;
        end
        foreach (captured[index]) begin
          logic [63:0] word_address = captured[index][191:128];
          host_write(word_address, captured[index][127:0]);
          expect_word(word_address, captured[index][127:0], 4'hF);
        end

        if (prefetch) begin
          longint start;
          longint arrival;
          longint opening;
          while (registers.busy)
            @(posedge core_clk);
          start = cycle;
          arrival = doorbell_edge(start);
          opening = arrival + delay - PREFETCH_LEAD;
          fork
            begin
              while (cycle < opening)
                @(posedge core_clk);
              event_stall = 0;
            end
          join_none
          doorbell_taken = 0;
          doorbell_first_edge = -1;
          doorbell_watch = 1;
          registers.write_register(REG_DOORBELL, 1);
          doorbell_watch = 0;
          if (doorbell_first_edge + DOORBELL_EDGES != arrival)
            fail($sformatf("doorbell aimed at cycle %0d reached the fetcher in cycle %0d", arrival,
                           doorbell_first_edge + DOORBELL_EDGES));
          waited = 0;
          while (prefetch_offered_at < 0 && waited < 400) begin
            @(posedge core_clk);
            waited++;
          end
          prefetch_races++;
          if (prefetch_offered_at < 0)
            fail($sformatf("no prefetch behind the ring read of %h", address));
          else if (prefetch_offered_early && prefetch_offered_at - 1 > arrival)
            prefetch_reached++;
          if (verbose)
            note({$sformatf("doorbell race %0d with a prefetch: event port opened at %0d, ", delay,
                            opening),
                  $sformatf("doorbell at %0d, prefetch taken at %0d%s", arrival,
                            prefetch_offered_at - 1,
                            pick(prefetch_offered_early, "", " after the raced read returned"))});
        end else begin
          while (doorbell_aiming)
            @(posedge core_clk);
        end

        // the next doorbell of the script would restart a stopped ring, so the events of
        // this race must arrive before it
        waited = 0;
        while (armed.size() > 0 && waited < 2000) begin
          @(posedge core_clk);
          waited++;
        end
        if (armed.size() > 0)
          fail($sformatf("ring stopped after a doorbell race at %h (%s, cycle %0d)", address,
                         prefetch ? "prefetch" : "no prefetch", prefetch ? delay : delay + 1));

        event_stall = 0;
        race_next_latency = -1;

        // The fetcher can still read the block behind a link when the events are in. The
        // next race waits for a quiet ring, or that read would sample the raced block before
        // the race holds it.
        waited = 0;
        for (int quiet = 0; quiet < 8 && waited < 2000; waited++) begin
          @(posedge core_clk);
          quiet = ring_read_open() ? 0 : quiet + 1;
        end
        race_busy = 0;

        if (last) begin
          note({$sformatf("doorbell races with a prefetch: %0d of %0d took the prefetch after ",
                          prefetch_reached, prefetch_races),
                "the doorbell, while the read that sampled the ring was outstanding"});
          if (2 * prefetch_reached < prefetch_races)
            fail($sformatf("only %0d of %0d doorbell races took the prefetch after the doorbell",
                           prefetch_reached, prefetch_races));
        end
      end
    join_none
  endtask

  task automatic set_conflict(int stale);
    int slots [8] = '{1, 9, 17, 25, 33, 41, 49, 57};
    response_always_ready = 1;
    lookup_gaps = 0;
    for (int dci = 8 + 8 * stale; dci < 16 + 8 * stale; dci++) begin
      int keys [8];
      int id;
      foreach (slots[index]) begin
        keys[index] = make_key(slots[index], dci);
        if (!traffic_key.exists(keys[index]))
          fail($sformatf("key %h is not a traffic key of this case", keys[index]));
      end
      if (!stale)
        foreach (keys[index])
          if (index < 4)
            void'(queue_lookup(keys[index], 0));
      foreach (keys[index])
        if (index < 4) begin
          void'(queue_lookup(keys[0], 0));
          void'(queue_lookup(keys[index], 0));
        end
      void'(queue_lookup(keys[0], 0));
      void'(queue_lookup(keys[0], 0));
      drain();
      for (int round = 0; round < (stale ? 4 : 2); round++) begin
        id = queue_update(keys[0], 0, progress(keys[0]));
        for (int index = 1; index < 5; index++)
          void'(queue_lookup(keys[index + round], 0, 0, id, 1));
        void'(queue_lookup(keys[0], 0, 0, id, 1));
        void'(queue_lookup(keys[0], 0));
        void'(queue_lookup(keys[1 + round], 0));
        drain();
      end
    end
    response_always_ready = 0;
    lookup_gaps = 1;
  endtask

  task automatic both_ways_held();
    for (int dci = 24; dci < 28; dci++) begin
      int first = make_key(1, dci);
      int second = make_key(9, dci);
      int third = make_key(17, dci);
      bit busy;
      logic [255:0] data;
      lookup(first, 1, busy, data);
      if (busy)
        fail($sformatf("hold of key %h refused with an idle scoreboard", first));
      lookup(second, 1, busy, data);
      if (busy)
        fail($sformatf("hold of key %h refused with an idle scoreboard", second));
      lookup(third, 0, busy, data);
      lookup(third, 1, busy, data);
      if (busy)
        fail($sformatf("hold of key %h refused with both ways of its set held", third));
      lookup(first, 1, busy, data);
      if (!busy)
        fail($sformatf("second hold of key %h granted", first));
      lookup(second, 0, busy, data);
      lookup(first, 0, busy, data);
      holders[first].release_at = cycle;
      cycles(2);
      drain();
      lookup(first, 0, busy, data);
      lookup(second, 0, busy, data);
      release_all();
    end
  endtask

  task automatic scoreboard_full();
    int keys [$];
    int id;
    int plain;
    foreach (traffic_key[key])
      if (keys.size() < SB_ENTRIES + 1)
        keys.push_back(key);
    response_always_ready = 1;
    foreach (keys[index])
      if (index < SB_ENTRIES)
        void'(queue_lookup(keys[index], 1));
    drain();
    if (active_holds() != SB_ENTRIES)
      fail($sformatf("%0d of %0d holds granted", active_holds(), SB_ENTRIES));
    id = queue_lookup(keys[SB_ENTRIES], 1);
    plain = queue_lookup(keys[SB_ENTRIES], 0);
    wait_lookup(plain, 200);
    if (lookup_done.exists(id)) begin
      if (!lookup_busy[id])
        fail("hold lookup granted with a full scoreboard");
      if (lookup_latency[id] > 2 * LOOKUP_LATENCY_LIMIT)
        fail($sformatf("busy answer to a hold with a full scoreboard took %0d cycles",
                       lookup_latency[id]));
    end
    holders[keys[0]].release_at = cycle;
    drain();
    cycles(SLACK);
    id = queue_lookup(keys[SB_ENTRIES], 1);
    wait_lookup(id);
    if (lookup_done.exists(id) && lookup_busy[id])
      fail("hold lookup refused after a scoreboard entry was released");
    release_all();
    response_always_ready = 0;
  endtask

  task automatic update_then_lookup();
    int keys [$];
    foreach (traffic_key[key])
      if (key_slot(key) <= 2 && keys.size() < 6)
        keys.push_back(key);
    foreach (keys[index]) begin
      for (int gap = 0; gap < 7; gap++) begin
        int id = queue_update(keys[index], 0, progress(keys[index]), cycle + 2);
        if (gap == 0)
          void'(queue_lookup(keys[index], 0, cycle + 2));
        else
          void'(queue_lookup(keys[index], 0, 0, id, gap));
        drain();
      end
    end
    for (int dci = 8; dci < 12; dci++) begin
      int key = make_key(3, dci);
      int id;
      foreach (neighbours[index])
        void'(queue_lookup(make_key(neighbours[index], dci), 0));
      drain();
      id = queue_update(key, 0, progress(key));
      void'(queue_lookup(key, 0, 0, id, 1));
      drain();
    end
  endtask

  task automatic hit_window();
    int keys [$];
    int ids [$];
    longint first;
    longint last;
    int worst = 0;
    for (int slot = 1; slot <= 8; slot++)
      for (int dci = 8; dci < 16; dci++)
        keys.push_back(make_key(slot, dci));
    dma_mode = DMA_FAST;
    response_always_ready = 1;
    lookup_gaps = 0;
    foreach (keys[index])
      void'(queue_lookup(keys[index], 0));
    drain();
    cycles(20);
    for (int index = 0; index < 1024; index++)
      ids.push_back(queue_lookup(keys[$urandom_range(keys.size() - 1, 0)], 0));
    drain();
    first = lookup_accepted[ids[0]];
    last = lookup_accepted[ids[ids.size() - 1]];
    foreach (ids[index])
      if (lookup_latency[ids[index]] > worst)
        worst = int'(lookup_latency[ids[index]]);
    hit_interval = real'(last - first) / real'(ids.size() - 1);
    hit_latency = worst;
    hit_lookups = ids.size();
    response_always_ready = 0;
    lookup_gaps = 1;
    dma_mode = DMA_RANDOM;
  endtask

  // Failed single-endpoint commands at full rate. One slot has bulk endpoints 2 to 9, all
  // Running and cached, and takes 48 Reset Endpoint commands, which each fail with code 19.
  // Ring reads answer in 2 cycles, and the DMA and event ports are always ready. The slot
  // lives in memory of its own and is disabled again, so a script that follows still
  // finds slot 1 free.

  localparam logic [5:0] REG_CRCR_LO = 6'h00;
  localparam logic [5:0] REG_CRCR_HI = 6'h01;
  localparam logic [5:0] REG_DCBAAP_LO = 6'h02;
  localparam logic [5:0] REG_DCBAAP_HI = 6'h03;
  localparam logic [63:0] FAILED_RING = 64'h0000_0002_0010_0000;
  localparam logic [63:0] FAILED_DCBAA = 64'h0000_0001_0010_0000;
  localparam logic [63:0] FAILED_DEVICE = 64'h0000_0003_0010_0000;
  localparam logic [63:0] FAILED_INPUT = 64'h0000_0004_0010_0000;
  localparam int FAILED_COMMANDS = 48;

  // events of the first round of eight are left out of the interval
  localparam int FAILED_START = 8;

  int failed_ring_index = 0;

  function automatic void failed_memory(logic [63:0] address, logic [127:0] data);
    host_write(address, data);
    expect_word(address, data, 4'hF);
  endfunction

  // a command TRB with cycle bit 1, and its event armed
  function automatic armed_event failed_post(int kind, int slot, int dci,
                                             logic [63:0] parameter_value, logic [7:0] code,
                                             bit base_change, logic [63:0] base);
    logic [63:0] address = FAILED_RING + 64'(16 * failed_ring_index);
    armed_event current = new();
    failed_ring_index++;
    failed_memory(address, {8'(slot), 3'd0, 5'(dci), 6'(kind), 9'd0, 1'b1, 32'd0, parameter_value});
    current.data = {8'(slot), 8'd0, 6'd33, 10'd0, code, 24'd0, address};
    current.slot = slot;
    current.kind = kind;
    current.dci = dci;
    current.base_change = base_change;
    current.base = base;
    current.armed_at = cycle;
    armed.push_back(current);
    open_commands[slot]++;
    window_seen[slot] = cycle;
    if (kind inside {9, 10, 11}) begin
      open_base_commands[slot]++;
      base_window_seen[slot] = cycle;
    end
    return current;
  endfunction

  function automatic void failed_expect(armed_event current, int dci, logic [255:0] value);
    for (int word = 0; word < 2; word++) begin
      current.expect_address.push_back(FAILED_DEVICE + 64'(32 * dci + 16 * word));
      current.expect_data.push_back(value[128 * word +: 128]);
      current.expect_mask.push_back(4'hF);
      current.expect_key.push_back(make_key(1, dci));
    end
  endfunction

  function automatic logic [255:0] failed_slot_context(int entries, logic [4:0] state, int address);
    logic [255:0] value = '0;
    value[31:0] = {5'(entries), 3'd0, 4'd4, 20'd0};
    value[63:32] = {8'd0, 8'd1, 16'd0};
    value[127:96] = {state, 19'd0, 8'(address)};
    return value;
  endfunction

  // control on DCI 1, bulk OUT on even DCIs and bulk IN on odd ones
  function automatic logic [255:0] failed_endpoint(int dci, logic [2:0] state);
    logic [255:0] value = '0;
    logic [63:0] dequeue = 64'h0000_0005_0010_0000 + 64'(dci << 12);
    logic [2:0] kind = dci == 1 ? 3'd4 : dci % 2 == 1 ? 3'd6 : 3'd2;
    value[2:0] = state;
    value[63:32] = {dci == 1 ? 16'd512 : 16'd1024, dci == 1 ? 8'd0 : 8'd2, 2'd0, kind, 2'd3, 1'b0};
    value[95:64] = {dequeue[31:4], 4'b0001};
    value[127:96] = dequeue[63:32];
    value[159:128] = 32'h0000_0100 + 32'(dci);
    value[191:160] = 32'hFA11_0000 | 32'(dci);
    return value;
  endfunction

  // entry 0 is the input control context, entry 1 the slot context, entry 1 + n endpoint n
  task automatic failed_input(logic [63:0] address, logic [255:0] entries [33]);
    for (int word = 0; word < 66; word++)
      failed_memory(address + 64'(16 * word), entries[word / 2][128 * (word % 2) +: 128]);
  endtask

  // Commands on DCIs 2 to 9 in turn, each with its event armed, and the interval between
  // their events after the first round. A failed command writes its context back as read,
  // a successful Stop Endpoint writes it Stopped. Set TR Dequeue Pointer names a new
  // dequeue pointer each time.
  task automatic failed_stream(int kind, int count, logic [7:0] code, output real interval);
    armed_event current;
    longint times [$];
    int seen;
    int waited = 0;
    for (int index = 0; index < count; index++) begin
      int dci = 2 + index % 8;
      logic [255:0] value = predict(make_key(1, dci));
      logic [63:0] pointer = kind == 16 ? 64'h0000_0006_0000_0011 + 64'(index << 4) : '0;
      current = failed_post(kind, 1, dci, pointer, code, 0, '0);
      if (code == 8'd1)
        value[2:0] = 3'd3;
      failed_expect(current, dci, value);
    end
    events.event_ready_always = 1;
    seen = events_received;
    registers.write_register(REG_DOORBELL, 1);
    while (times.size() < count && waited < 20000) begin
      @(posedge core_clk);
      waited++;
      while (seen < events_received) begin
        times.push_back(cycle);
        seen++;
      end
    end
    events.event_ready_always = 0;
    interval = -1.0;
    if (times.size() < count)
      fail($sformatf("%0d of %0d commands of type %0d completed in %0d cycles", times.size(), count,
                     kind, waited));
    else if (count > FAILED_START)
      interval = real'(times[count - 1] - times[FAILED_START - 1]) / real'(count - FAILED_START);
    wait_events();
  endtask

  task automatic failed_command_window();
    logic [255:0] entries [33];
    armed_event current;
    real interval;
    string names [3] = '{"Reset Endpoint", "Set TR Dequeue Pointer", "Stop Endpoint"};
    real intervals [3];

    script_case = "failed commands";
    dma_mode = DMA_FAST;
    for (int word = 0; word < 256; word++)
      failed_memory(FAILED_RING + 64'(16 * word), '0);
    for (int word = 0; word < 64; word++)
      failed_memory(FAILED_DEVICE + 64'(16 * word), '0);
    failed_memory(FAILED_DCBAA, {FAILED_DEVICE, 64'd0});
    registers.write_register(REG_DCBAAP_HI, FAILED_DCBAA[63:32]);
    registers.write_register(REG_DCBAAP_LO, FAILED_DCBAA[31:0]);
    registers.write_register(REG_CRCR_HI, FAILED_RING[63:32]);
    registers.write_register(REG_CRCR_LO, FAILED_RING[31:0] | 32'd1);

    // enable, address and configure slot 1
    foreach (entries[index])
      entries[index] = '0;
    entries[0][63:32] = 32'h3;
    entries[1] = failed_slot_context(1, 5'd0, 0);
    entries[2] = failed_endpoint(1, 3'd0);
    failed_input(FAILED_INPUT, entries);
    entries[0][63:32] = 32'h3FD;
    entries[1] = failed_slot_context(9, 5'd0, 0);
    entries[2] = '0;
    for (int dci = 2; dci <= 9; dci++)
      entries[dci + 1] = failed_endpoint(dci, 3'd0);
    failed_input(FAILED_INPUT + 64'h1000, entries);
    void'(failed_post(9, 1, 0, '0, 8'd1, 0, '0));
    current = failed_post(11, 1, 0, FAILED_INPUT, 8'd1, 1, FAILED_DEVICE);
    failed_expect(current, 0, failed_slot_context(1, 5'd2, 1));
    failed_expect(current, 1, failed_endpoint(1, 3'd1));
    current = failed_post(12, 1, 0, FAILED_INPUT + 64'h1000, 8'd1, 0, '0);
    for (int dci = 2; dci <= 9; dci++)
      failed_expect(current, dci, failed_endpoint(dci, 3'd1));
    failed_expect(current, 0, failed_slot_context(9, 5'd3, 1));
    registers.write_register(REG_DOORBELL, 1);
    wait_events();

    // every endpoint context cached
    for (int dci = 2; dci <= 9; dci++)
      wait_lookup(queue_lookup(make_key(1, dci), 0));

    // Each command below fails its state check with code 19: Reset Endpoint and Set TR
    // Dequeue Pointer on Running endpoints, and Stop Endpoint once they are Stopped.
    failed_stream(14, FAILED_COMMANDS, 8'd19, intervals[0]);
    if (intervals[0] >= 0.0)
      $display("FIGURE failed_command_interval_cycles %0.2f", intervals[0]);
    failed_stream(16, 16, 8'd19, intervals[1]);
    failed_stream(15, 8, 8'd1, interval);
    failed_stream(15, 16, 8'd19, intervals[2]);
    foreach (intervals[index])
      if (intervals[index] > COMMAND_INTERVAL_LIMIT)
        fail($sformatf("failed %s interval %0.2f cycles, limit %0.1f", names[index],
                       intervals[index], COMMAND_INTERVAL_LIMIT));
      else if (intervals[index] >= 0.0)
        note($sformatf("failed %s interval %0.2f cycles", names[index], intervals[index]));

    // disable the slot again
    void'(failed_post(10, 1, 0, '0, 8'd1, 1, '0));
    registers.write_register(REG_DOORBELL, 1);
    wait_events();
    dma_mode = DMA_RANDOM;
  endtask

  longint acked_at = -1;

  // a core reset ends every command and empties every slot
  function automatic void forget_core();
    traffic_profile = -1;
    storm_key = -1;
    storm_keeps = 0;
    write_gate = GATE_OPEN;
    armed.delete();
    deferred.delete();
    overlay.delete();
    for (int slot = 0; slot < 256; slot++) begin
      open_commands[slot] = 0;
      open_base_commands[slot] = 0;
      slot_valid[slot] = 0;
    end
  endfunction

  task automatic core_reset(int budget);
    int waited = 0;
    int id;
    longint released;
    bit acked;
    logic [31:0] ignored;
    while (!mid_burst && waited < 3000) begin
      @(posedge core_clk);
      waited++;
    end
    if (!mid_burst)
      fail("no dma burst in progress at core reset");
    @(negedge core_clk);
    core_rst_n = 0;
    core_in_reset = 1;
    forget_core();
    cycles(2);
    acked_at = -1;
    fork
      begin
        registers.access(1, REG_BW_BUDGET, budget, ignored, acked);
        acked_at = cycle;
      end
    join_none
    id = queue_lookup(make_key(1, 0), 0);
    cycles(14);
    @(negedge core_clk);
    core_rst_n = 1;
    released = cycle;
    wait_lookup(id, 2000);
    if (lookup_done.exists(id)) begin
      if (lookup_accepted[id] - released < 256)
        fail($sformatf("lookup accepted %0d cycles after core reset, before the clear",
                       lookup_accepted[id] - released));
      else
        note($sformatf("first lookup after core reset accepted after %0d cycles",
                       lookup_accepted[id] - released));
      if (!lookup_busy[id])
        fail("lookup after core reset served although no slot is enabled");
    end
    while (registers.busy)
      @(posedge core_clk);
    if (acked_at >= 0 && acked_at < released + 256)
      fail($sformatf("register write acknowledged %0d cycles after core reset, before the clear",
                     acked_at - released));
    core_in_reset = 0;
  endtask

  // a core reset at each point of a register write: the write either completed before the
  // reset, which undoes it, or takes effect once the clear after the reset is done
  longint register_acked = -1;

  // an acknowledge that the core sent before the reset crosses in three reg_clk cycles
  localparam int IN_FLIGHT = 5;

  always @(posedge reg_clk)
    if (reg_ack === 1'b1 && reg_req === 1'b1)
      register_acked = cycle;

  task automatic access_across_core_reset();
    for (int delay = 0; delay < 12; delay++) begin
      logic [31:0] value = 32'h0000_1000 + 32'(delay);
      logic [31:0] ignored;
      logic [31:0] found;
      bit acked;
      longint asserted;
      longint released;
      longint answered;
      register_acked = -1;
      fork
        registers.access(1, REG_BW_BUDGET, value, ignored, acked);
      join_none
      while (reg_req !== 1'b1)
        @(posedge core_clk);
      cycles(delay);
      @(negedge core_clk);
      core_rst_n = 0;
      core_in_reset = 1;
      forget_core();
      asserted = cycle;
      cycles(3);
      @(negedge core_clk);
      core_rst_n = 1;
      released = cycle;
      while (registers.busy)
        @(posedge core_clk);
      answered = register_acked;
      core_in_reset = 0;
      registers.read_register(REG_BW_BUDGET, found);
      if (!acked)
        fail($sformatf("register write with a core reset %0d cycles into it never acknowledged",
                       delay));
      else if (found == value && answered < released + 256)
        fail($sformatf("register write acknowledged %0d cycles after core reset, before the clear",
                       answered - released));
      else if (found == 9000 && answered > asserted + IN_FLIGHT)
        fail($sformatf("register write acknowledged %0d cycles after core reset but undone by it",
                       answered - asserted));
      if (found != value && found != 9000)
        fail($sformatf("BW_BUDGET reads %h after a write of %h cut by core reset", found, value));
    end
  endtask

  // the register port leaves reset on the second reg_clk edge after reg_rst_n rises, so an
  // access that starts on the first edge is acknowledged at least one cycle later than usual
  task automatic register_reset();
    logic [31:0] value;
    bit acked;
    int usual;
    registers.access(0, REG_RESET_STATUS, '0, value, acked);
    usual = registers.result_cycles;
    fork
      registers.access(0, REG_STATUS, '0, value, acked);
    join_none
    repeat (3) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 0;
    repeat (4) @(negedge reg_clk);
    if (acked)
      fail("register access acknowledged across a register reset");
    reg_rst_n = 1;
    registers.access(0, REG_RESET_STATUS, '0, value, acked);
    if (!acked)
      fail("first register read after register reset not acknowledged");
    else if (registers.result_cycles < usual + 1)
      fail($sformatf("read in the first cycle after register reset took %0d cycles, %0d as usual",
                     registers.result_cycles, usual));
    note($sformatf("read in the first cycle after register reset took %0d cycles, %0d as usual",
                   registers.result_cycles, usual));
    registers.access(0, REG_BW_BUDGET, '0, value, acked);
    if (!acked || value != 9000)
      fail($sformatf("register read after register reset gave %h, acknowledged %0d", value,
                     acked));
    read_expect(REG_RESET_STATUS, 1, 1, 0, "after register reset");
  endtask

  // BIST is known to run only between the first and the last read that saw it busy
  task automatic mbist_run();
    logic [31:0] value;
    longint started;
    longint first_busy = -1;
    longint last_busy = -1;
    int tries = 0;
    int id = 0;
    int opened = 0;
    bist_open_cycles.delete();
    bist_open_ports.delete();
    do begin
      started = cycle;
      registers.read_register(REG_STATUS, value);
      tries++;
      if (value[3]) begin
        if (first_busy < 0) begin
          first_busy = cycle;
          bist_running = 1;
          id = queue_lookup(make_key(1, 0), 0);
        end
        last_busy = started;
        cycles(150);
      end
    end while ((value[3] || !value[4]) && tries < 2000);
    bist_running = 0;
    if (first_busy < 0)
      note("memory BIST finished before its busy bit was read");
    foreach (bist_open_cycles[index])
      if (bist_open_cycles[index] > first_busy && bist_open_cycles[index] < last_busy) begin
        if (opened < 4)
          fail($sformatf("open at cycle %0d while memory BIST runs:%s", bist_open_cycles[index],
                         bist_open_ports[index]));
        opened++;
      end
    if (!value[4] || value[3])
      fail($sformatf("memory BIST not done, STATUS %h", value));
    else
      note($sformatf("memory BIST done, STATUS %h, busy seen from cycle %0d to %0d", value,
                     first_busy, last_busy));
    if (id != 0) begin
      wait_lookup(id);
      if (lookup_done.exists(id) && !lookup_busy[id])
        fail("lookup after memory BIST served although no slot has a base address");
      if (lookup_done.exists(id) && lookup_accepted[id] < last_busy)
        fail($sformatf("lookup accepted at cycle %0d while memory BIST ran", lookup_accepted[id]));
    end
  endtask

  task automatic evict_slot(int slot);
    int ids [$];
    int key;
    int waited = 0;
    for (int dci = 8; dci < 12; dci++) begin
      key = make_key(slot, dci);
      ids.push_back(queue_update(key, 0, progress(key)));
    end
    foreach (ids[index])
      wait_update(ids[index]);
    for (int dci = 8; dci < 12; dci++)
      foreach (neighbours[index])
        void'(queue_lookup(make_key(neighbours[index], dci), 0));
    while (lookup_queue.size() > 4)
      @(posedge core_clk);

    // Shut the write port before the next write-back of the slot and keep it shut until
    // Disable Slot has read every context of the slot and the read port is quiet, so the
    // command's event is due while that write still waits.
    drain();
    write_gate = GATE_REQUEST;
    key = make_key(slot, 8);
    wait_update(queue_update(key, 0, progress(key)));
    foreach (neighbours[index])
      void'(queue_lookup(make_key(neighbours[index], 8), 0));
    while (!slot_write_offered(slot) && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    if (!slot_write_offered(slot))
      fail($sformatf("no write of slot %0d waits at the shut write port", slot));
    fork
      begin
        int quiet = 0;
        waited = 0;
        while ((quiet < 200 || waited < 400) && waited < 20000) begin
          @(posedge core_clk);
          waited++;
          quiet = dma_rd_req_valid === 1'b1 || dma_rd_valid === 1'b1 ? 0 : quiet + 1;
        end
        if (!slot_write_offered(slot))
          fail($sformatf("write of slot %0d no longer waits when the write port opens", slot));
        note($sformatf("write port opened with %0d events due and %0d received", armed.size(),
                       events_received));
        write_gate = GATE_OPEN;
      end
    join_none
  endtask

  function automatic bit slot_write_offered(int slot);
    return dma_wr_req_valid === 1'b1 && dma_wr_req_addr >= slot_base[slot]
           && dma_wr_req_addr < slot_base[slot] + 1024;
  endfunction

  // counterexamples of the protocol models; keys 256 apart share a set of the cache

  localparam int COUNTER_LIMIT = 4000;

  longint write_offered [logic [59:0]];

  always @(posedge core_clk)
    if (dma_wr_req_valid === 1'b1)
      write_offered[dma_wr_req_addr[63:4]] = cycle;

  task automatic wait_taken(int id);
    int waited = 0;
    while (!lookup_taken.exists(id) && waited < COUNTER_LIMIT) begin
      @(posedge core_clk);
      waited++;
    end
    if (!lookup_taken.exists(id))
      fail($sformatf("lookup %0d not handed over in %0d cycles", id, COUNTER_LIMIT));
  endtask

  // the next round starts with no write at the DMA write port
  task automatic wait_writes_done();
    int waited = 0;
    while ((dma_wr_req_valid === 1'b1 || dma_wr_valid === 1'b1 || pending_writes.size() > 0)
           && waited < COUNTER_LIMIT) begin
      @(posedge core_clk);
      waited++;
    end
  endtask

  function automatic bit written_since(int key, longint since);
    logic [63:0] address = context_address(key);
    return write_offered.exists(address[63:4]) && write_offered[address[63:4]] >= since;
  endfunction

  // the context that the armed command writes for the key, else the prediction
  function automatic logic [255:0] command_result(int key);
    logic [255:0] value = predict(key);
    for (int index = armed.size() - 1; index >= 0; index--) begin
      bit found = 0;
      foreach (armed[index].expect_key[word])
        if (armed[index].expect_key[word] == key) begin
          logic [3:0] mask = armed[index].expect_mask[word];
          int half = int'(armed[index].expect_address[word][4]);
          for (int dword = 0; dword < 4; dword++)
            if (mask[dword])
              value[128 * half + 32 * dword +: 32] = armed[index].expect_data[word][32 * dword +: 32];
          found = 1;
        end
      if (found)
        return value;
    end
    return value;
  endfunction

  function automatic string pick(bit condition, string yes, string no);
    return condition ? yes : no;
  endfunction

  function automatic string answer(int id);
    if (!lookup_done.exists(id))
      return "not at all";
    return $sformatf("%s at cycle %0d", pick(lookup_busy[id], "busy", "with data"),
                     lookup_answered[id]);
  endfunction

  function automatic void set_fast_port(bit on);
    response_always_ready = on;
    lookup_gaps = !on;
  endfunction

  int stop_case_id = 0;

  task automatic stop_before_hold_response(bit after, int key, int block);
    int waited = 0;
    if (!after) begin
      stop_always_ready = 1;
      response_blocked = 1;
      stale_stops = 1;
      stale_stop_cycles.delete();
      stop_case_id = queue_lookup(key, 1);
      wait_taken(stop_case_id);
      return;
    end
    cycles(block);
    response_blocked = 0;
    wait_lookup(stop_case_id);
    while (armed.size() > 0 && waited < COUNTER_LIMIT) begin
      @(posedge core_clk);
      waited++;
    end
    if (armed.size() > 0) begin
      fail({$sformatf("stop_before_hold_response: command on slot %0d not complete %0d cycles ",
                      armed[0].slot, COUNTER_LIMIT),
            $sformatf("after the hold response of key %h left; %0d stop requests came before it",
                      key, stale_stop_cycles.size())});
      if (holders.exists(key))
        holders[key].release_at = cycle;
    end
    stale_stops = 0;
    stop_always_ready = 0;
    wait_events();
    note({$sformatf("stop_before_hold_response: response held %0d cycles, hold answered %s, ",
                    block, answer(stop_case_id)),
          $sformatf("%0d stop requests before it, the last stop at cycle %0d",
                    stale_stop_cycles.size(), last_stop.exists(key) ? last_stop[key] : -1)});
  endtask

  longint release_case_at = 0;

  task automatic release_by_update_miss(bit after, int key, int latency, logic [127:0] data);
    int id;
    if (after) begin
      if (slow_fired < 0)
        note($sformatf("release_by_update_miss: key %h was never refilled", key));
      else
        note({$sformatf("release_by_update_miss: key %h released at cycle %0d, ", key,
                        release_case_at),
              $sformatf("refill requested at cycle %0d and returned %0d cycles later",
                        slow_fired, latency)});
      slow_armed = 0;
      return;
    end
    id = queue_lookup(key, 1);
    wait_lookup(id);
    if (lookup_done.exists(id) && lookup_busy[id])
      fail($sformatf("release_by_update_miss: hold of key %h refused", key));
    set_fast_port(1);
    for (int round = 0; round < 2; round++) begin
      void'(queue_lookup(key + 256, 0));
      void'(queue_lookup(key + 512, 0));
    end
    drain();
    set_fast_port(0);
    slow_address = context_address(key);
    slow_latency = latency;
    slow_fired = -1;
    slow_armed = 1;
    id = queue_update(key, 1, data);
    wait_update(id);
    release_case_at = update_accepted.exists(id) ? update_accepted[id] : -1;
  endtask

  task automatic hold_during_own_check(int key);
    storm_keeps = 1;
    storm_key = key;
    storm_grants = holds_granted;
    storm_stops = stops_seen;
  endtask

  task automatic hold_same_key_back_to_back(int key, int variant);
    int first;
    int second;
    set_fast_port(1);
    for (int round = 0; round < 2; round++) begin
      void'(queue_lookup(key + 256, 0));
      void'(queue_lookup(key + 512, 0));
    end
    drain();
    if (variant == 1) begin
      void'(queue_lookup(key, 0));
      drain();
    end
    if (variant == 2)
      void'(queue_lookup(key + 768, 0));
    first = queue_lookup(key, 1);
    if (variant == 3)
      void'(queue_lookup(key ^ 1, 0));
    if (variant == 4)
      void'(queue_lookup(key, 0));
    second = queue_lookup(key, 1);
    drain();
    if (lookup_done.exists(first) && lookup_done.exists(second) && !lookup_busy[first]
        && !lookup_busy[second])
      fail({$sformatf("hold_same_key_back_to_back: key %h held twice, ", key),
            $sformatf("by hold lookups handed over at cycles %0d and %0d", lookup_accepted[first],
                      lookup_accepted[second])});
    note($sformatf("hold_same_key_back_to_back: variant %0d, key %h, hold lookups answered %s and %s",
                   variant, key, answer(first), answer(second)));
    release_all();
    set_fast_port(0);
  endtask

  task automatic dirty_bit_then_miss(int key, int gap);
    int id;
    longint since;
    set_fast_port(1);
    for (int round = 0; round < 2; round++) begin
      void'(queue_lookup(key + 512, 0));
      void'(queue_lookup(key + 768, 0));
    end
    drain();
    // the key filled first, so it is the older way of the set
    void'(queue_lookup(key, 0));
    void'(queue_lookup(key + 512, 0));
    drain();
    since = cycle;
    id = queue_update(key, 0, progress(key), cycle + 2);
    if (gap == 0)
      void'(queue_lookup(key + 256, 0, cycle + 2));
    else
      void'(queue_lookup(key + 256, 0, 0, id, gap));
    drain();
    void'(queue_lookup(key + 768, 0));
    void'(queue_lookup(key + 256, 0));
    void'(queue_lookup(key + 768, 0));
    drain();
    void'(queue_lookup(key, 0));
    drain();
    note({$sformatf("dirty_bit_then_miss: key %h updated, a lookup of key %h %0d cycles behind it, ",
                    key, key + 256, gap),
          $sformatf("write-back %s", pick(written_since(key, since), "seen", "not seen"))});
    set_fast_port(0);
  endtask

  task automatic refetch_behind_write_back(int key, int gate);
    int id;
    longint since;
    set_fast_port(1);
    for (int round = 0; round < 2; round++) begin
      void'(queue_lookup(key + 256, 0));
      void'(queue_lookup(key + 512, 0));
    end
    void'(queue_lookup(key, 0));
    drain();
    since = cycle;
    wait_update(queue_update(key, 0, progress(key)));
    write_gate = gate;
    for (int round = 0; round < 2; round++) begin
      void'(queue_lookup(key + 256, 0));
      void'(queue_lookup(key + 512, 0));
    end
    id = queue_lookup(key, 0);
    wait_taken(id);
    cycles(120);
    note({$sformatf("refetch_behind_write_back: key %h, write port gate %0d, write-back %s, ",
                    key, gate, pick(written_since(key, since), "offered", "not offered")),
          $sformatf("refetch %s while the gate was shut",
                    pick(lookup_done.exists(id), "answered", "waiting"))});
    write_gate = GATE_OPEN;
    drain();
    wait_writes_done();
    set_fast_port(0);
  endtask

  // both ways of a set dirty and evicted while the write port is shut, so the second victim
  // finds the first one's write-back still waiting; then both are looked up again
  task automatic dirty_pair(int key, int gate);
    set_fast_port(1);
    for (int round = 0; round < 2; round++) begin
      void'(queue_lookup(key + 512, 0));
      void'(queue_lookup(key + 768, 0));
    end
    void'(queue_lookup(key, 0));
    void'(queue_lookup(key + 256, 0));
    drain();
    wait_writes_done();
    write_gate = gate;
    wait_update(queue_update(key, 0, progress(key)));
    wait_update(queue_update(key + 256, 0, progress(key + 256)));
    void'(queue_lookup(key + 512, 0));
    for (int round = 0; round < 2; round++) begin
      void'(queue_lookup(key + 4 + 512 * round, 0));
      void'(queue_lookup(key + 4 + 256 + 512 * round, 0));
    end
    void'(queue_lookup(key + 768, 0));
    void'(queue_lookup(key + 256, 0));
    void'(queue_lookup(key, 0));
    void'(queue_lookup(key + 512, 0));
    cycles(150);
    write_gate = GATE_OPEN;
    drain();
    void'(queue_lookup(key + 512, 0));
    void'(queue_lookup(key + 768, 0));
    void'(queue_lookup(key, 0));
    void'(queue_lookup(key + 256, 0));
    drain();
    wait_writes_done();
    set_fast_port(0);
  endtask

  // lookups of a key wait in the request queue while its command's fetch of it is held back;
  // behind them a lookup in the next command's set misses, its fill held back too, so that
  // the update that the script sends next still waits when the next command starts. The
  // count's low four bits give the lookups, the rest lookups beforehand that move the head.
  task automatic queue_behind_owner(bit after, int key, int count);
    int waited = 0;
    int taken;
    int missing = make_key(neighbours[0], key_dci(key) + 1);
    if (!after) begin
      set_fast_port(1);
      foreach (neighbours[index]) begin
        void'(queue_lookup(make_key(neighbours[index], key_dci(key)), 0));
        if (index > 0)
          void'(queue_lookup(make_key(neighbours[index], key_dci(key) + 1), 0));
      end
      for (int index = 0; index < count / 16; index++)
        void'(queue_lookup(make_key(neighbours[1], key_dci(key)), 0));
      drain();
      slow_address = context_address(key);
      slow_latency = 300;
      slow_fired = -1;
      slow_armed = 1;
      return;
    end
    while (slow_fired < 0 && waited < COUNTER_LIMIT) begin
      @(posedge core_clk);
      waited++;
    end
    cycles(10);
    taken = lookups_accepted;
    for (int index = 0; index < count % 16; index++)
      void'(queue_lookup(key, 0));
    slow_address = context_address(missing);
    slow_latency = 200;
    slow_armed = 1;
    void'(queue_lookup(missing, 0));
    cycles(40);
    taken = lookups_accepted - taken;
    if (taken > 8 || taken < (count % 16 + 1 < 7 ? count % 16 + 1 : 7))
      fail($sformatf("%0d of %0d lookups taken behind a key that a command owns", taken,
                     count % 16 + 1));
    set_fast_port(0);
  endtask

  longint write_case_since = 0;

  task automatic write_done_at_dma_port(bit after, int key, int gate);
    logic [63:0] address = context_address(key);
    int seen = events_received;
    int waited = 0;
    int id;
    if (!after) begin
      write_case_since = cycle;
      write_gate = gate;
      return;
    end
    while (waited < COUNTER_LIMIT && !written_since(key, write_case_since)
           && !(dma_wr_valid === 1'b1 && pending_writes.size() == 0)) begin
      @(posedge core_clk);
      waited++;
    end
    cycles(150);
    if (events_received != seen)
      fail({$sformatf("write_done_at_dma_port: event posted while the DMA write port was shut "),
            $sformatf("(gate %0d) with the write of key %h in it", gate, key)});
    for (int round = 0; round < 2; round++) begin
      void'(queue_lookup(key + 256, 0));
      void'(queue_lookup(key + 512, 0));
    end
    id = queue_scripted_lookup(key, 0, 0, command_result(key));
    cycles(150);
    note({$sformatf("write_done_at_dma_port: gate %0d on the write of %h, ", gate, address),
          $sformatf("lookup of key %h %s while it was shut", key,
                    pick(lookup_done.exists(id), "answered", "waiting"))});
    write_gate = GATE_OPEN;
    wait_lookup(id);
    wait_writes_done();
  endtask

  // command ring moved after a halt, and ring starts that a core reset meets

  localparam logic [63:0] HALTED_RING = 64'h0000_593F_C010_AD00;
  localparam logic [63:0] MOVED_RING = 64'h0000_591F_C018_7E80;
  localparam logic [63:0] RESET_RING = 64'h0000_0000_0016_91C0;
  localparam int NO_OP = 23;

  // dma reads are allowed only from read_low up to read_high while read_limited is set
  bit read_limited = 0;
  logic [63:0] read_low = '0;
  logic [63:0] read_high = '0;
  int reads_outside = 0;
  int reads_taken = 0;
  int events_taken = 0;

  always @(posedge core_clk)
    if (core_rst_n && dma_rd_req_valid === 1'b1 && dma_rd_req_ready === 1'b1) begin
      reads_taken++;
      if (read_limited && (dma_rd_req_addr < read_low || dma_rd_req_addr >= read_high)) begin
        if (reads_outside < 4 && read_low == read_high)
          fail($sformatf("dma read at %h while the ring must not read", dma_rd_req_addr));
        else if (reads_outside < 4)
          fail($sformatf("dma read at %h, outside %h to %h, the ring that software wrote",
                         dma_rd_req_addr, read_low, read_high));
        reads_outside++;
      end
    end

  always @(posedge core_clk)
    if (core_rst_n && evt_valid === 1'b1 && evt_ready === 1'b1)
      events_taken++;

  // a beat with dma_rd_error halts the ring, so no read may follow it
  bit close_at_error = 0;

  always @(posedge core_clk)
    if (close_at_error && core_rst_n && dma_rd_valid === 1'b1 && dma_rd_ready === 1'b1
        && dma_rd_error === 1'b1) begin
      read_low <= '0;
      read_high <= '0;
      close_at_error <= 0;
    end

  function automatic void limit_reads(logic [63:0] low, logic [63:0] high);
    read_limited = 1;
    read_low = low;
    read_high = high;
  endfunction

  task automatic wait_reads_done();
    int quiet = 0;
    for (int waited = 0; quiet < 8 && waited < 4000; waited++) begin
      @(posedge core_clk);
      quiet = dma_rd_req_valid === 1'b1 || host.reads.size() > 0 ? 0 : quiet + 1;
    end
  endtask

  // a No Op command, which this block completes with TRB Error
  function automatic void post_no_op(logic [63:0] address, bit cycle_bit);
    logic [127:0] trb = {32'(NO_OP << 10) | {31'd0, cycle_bit}, 96'd0};
    host_write(address, trb);
    expect_word(address, trb, 4'hF);
  endfunction

  function automatic void arm_no_op(logic [63:0] address);
    armed_event expected_event = new();
    expected_event.data = {32'h0000_8400, 32'h0500_0000, address};
    expected_event.slot = 0;
    expected_event.kind = NO_OP;
    expected_event.dci = 0;
    expected_event.base_change = 0;
    expected_event.base = '0;
    expected_event.armed_at = cycle;
    armed.push_back(expected_event);
    open_commands[0]++;
    window_seen[0] = cycle;
  endfunction

  task automatic wait_armed(int limit, string what);
    int waited = 0;
    while (armed.size() > 0 && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (armed.size() > 0) begin
      fail($sformatf("%s: %0d events missing %0d cycles after the doorbell; next at %h", what,
                     armed.size(), limit, armed[0].data[63:0]));
      foreach (armed[index])
        open_commands[armed[index].slot]--;
      armed.delete();
    end
  endtask

  task automatic point_ring(logic [63:0] address, bit cycle_bit);
    registers.write_register(REG_CRCR_LO, {address[31:6], 5'd0, cycle_bit});
    registers.write_register(REG_CRCR_HI, address[63:32]);
  endtask

  // Eight commands run until the read of their second block fails on one beat. A second
  // doorbell comes while that read is held, so it is pending at the halt. Software then
  // rings the halted ring, moves it to a new segment with the low dword of CRCR written
  // first, and rings again. A restart at the first CRCR write would read the new low dword
  // under the old high dword.
  task automatic ring_moved_after_halt();
    logic [63:0] failing = HALTED_RING + 64'h40;
    wait_events();
    wait_reads_done();
    for (int index = 0; index < 9; index++)
      post_no_op(HALTED_RING + 64'(16 * index), index < 8);
    read_error[failing[63:4] + 1] = 1;
    slow_address = failing;
    slow_latency = 300;
    slow_fired = -1;
    slow_armed = 1;
    point_ring(HALTED_RING, 1);
    limit_reads(HALTED_RING, HALTED_RING + 64'h100);
    close_at_error = 1;
    for (int index = 0; index < 4; index++)
      arm_no_op(HALTED_RING + 64'(16 * index));
    registers.write_register(REG_DOORBELL, 1);
    registers.write_register(REG_DOORBELL, 1);
    if (slow_fired < 0 || cycle > slow_fired + slow_latency)
      fail("ring moved after a halt: second doorbell not rung while the failing read was held");
    wait_armed(3000, "ring before the read error");
    wait_reads_done();
    read_expect(REG_STATUS, 32'h6, 32'h7, 1, "ring read error");

    // no read at all until the doorbell after both CRCR writes
    if (close_at_error)
      fail("ring moved after a halt: no read error seen");
    limit_reads(0, 0);
    post_no_op(HALTED_RING + 64'h80, 1);
    registers.write_register(REG_DOORBELL, 1);
    cycles(400);
    read_expect(REG_STATUS, 32'h6, 32'h7, 0, "doorbell while halted");
    for (int index = 0; index < 4; index++)
      post_no_op(MOVED_RING + 64'(16 * index), index < 3);
    point_ring(MOVED_RING, 1);
    cycles(400);
    read_expect(REG_STATUS, 32'h0, 32'h7, 0, "ring moved after a halt");
    read_expect(REG_CRCR_HI, MOVED_RING[63:32], 32'hFFFF_FFFF, 0, "ring moved after a halt");

    limit_reads(MOVED_RING, MOVED_RING + 64'h100);
    for (int index = 0; index < 3; index++)
      arm_no_op(MOVED_RING + 64'(16 * index));
    registers.write_register(REG_DOORBELL, 1);
    wait_armed(3000, "moved ring");
    wait_reads_done();
    read_limited = 0;
    read_error.delete(failing[63:4] + 1);
    read_expect(REG_STATUS, 32'h0, 32'h7, 0, "moved ring");
    note($sformatf("ring moved after a halt: %0d dma reads outside the rings", reads_outside));
  endtask

  // The ring has run two commands from a block and stopped. A DOORBELL or MBIST write
  // starts, and offset reg_clk cycles after reg_req rises core_rst_n is asserted for length
  // core cycles. The write must be acknowledged after the clear and change nothing. CRCR
  // then points at the next block, where the ring must run again.
  localparam int CLEAR_CYCLES = 260;

  task automatic start_across_core_reset(logic [5:0] index, int offset, int length, int window,
                                         inout logic [63:0] block);
    logic [31:0] ignored;
    logic [31:0] status;
    bit acked;
    longint asserted;
    longint released;
    int reads_before;
    int events_before;
    string what = $sformatf("MBIST write %0d reg_clk cycles before a core reset of %0d cycles",
                            offset, length);
    if (index == REG_DOORBELL)
      what = {"DOORBELL", what.substr(5, what.len() - 1)};

    post_no_op(block, 1);
    post_no_op(block + 64'h10, 1);
    point_ring(block, 1);
    arm_no_op(block);
    arm_no_op(block + 64'h10);
    registers.write_register(REG_DOORBELL, 1);
    wait_armed(3000, "ring before a core reset");
    wait_reads_done();

    register_acked = -1;
    fork
      registers.access(1, index, 1, ignored, acked);
    join_none
    while (reg_req !== 1'b1)
      @(posedge core_clk);
    repeat (offset) @(posedge reg_clk);
    if (register_acked >= 0)
      fail({what, ": acknowledged before the reset"});
    @(negedge core_clk);
    core_rst_n = 0;
    core_in_reset = 1;
    forget_core();
    asserted = cycle;
    cycles(length);
    @(negedge core_clk);
    core_rst_n = 1;
    released = cycle;
    reads_before = reads_taken;
    events_before = events_taken;
    while (registers.busy)
      @(posedge core_clk);
    core_in_reset = 0;
    if (!acked)
      fail({what, ": never acknowledged"});
    else if (register_acked > asserted + IN_FLIGHT && register_acked < released + 256)
      fail($sformatf("%s: acknowledged %0d cycles after the reset, before the clear", what,
                     register_acked - released));

    while (cycle < released + CLEAR_CYCLES + window) begin
      cycles(window / 4);
      registers.read_register(REG_STATUS, status);
      if (status & 32'h0000_0F7F)
        fail($sformatf("%s: STATUS %h at cycle %0d after the reset", what, status,
                       cycle - released));
    end
    if (reads_taken != reads_before || events_taken != events_before)
      fail($sformatf("%s: %0d dma reads and %0d events in the %0d cycles after the reset", what,
                     reads_taken - reads_before, events_taken - events_before,
                     cycle - released));
    if (verbose)
      note($sformatf("%s: acknowledged %0d cycles after the release", what,
                     register_acked - released));
    block += 64'h40;
  endtask

  task automatic starts_across_core_reset();
    logic [63:0] block = RESET_RING;
    wait_events();
    drain();
    wait_reads_done();

    // the reset drops dirty lines, and zeroed memory at address 0 would run as commands
    for (int slot = 1; slot <= 64; slot++)
      if (slot_valid[slot])
        for (int word = 0; word < 64; word++)
          mask_word(slot_base[slot] + 64'(16 * word), 4'h0);
    for (int word = 0; word < 768; word++)
      host_write(64'(16 * word), '0);

    start_across_core_reset(REG_DOORBELL, 0, 3, 20000, block);
    start_across_core_reset(REG_DOORBELL, 2, 20, 2000, block);
    start_across_core_reset(REG_DOORBELL, 4, 7, 2000, block);
    start_across_core_reset(REG_DOORBELL, 6, 12, 2000, block);
    start_across_core_reset(REG_MBIST, 0, 20, 2000, block);
    start_across_core_reset(REG_MBIST, 3, 3, 2000, block);
    start_across_core_reset(REG_MBIST, 6, 9, 2000, block);

    post_no_op(block, 1);
    point_ring(block, 1);
    arm_no_op(block);
    registers.write_register(REG_DOORBELL, 1);
    wait_armed(3000, "ring after the core resets");
    wait_reads_done();
  endtask

  task automatic run_hook(int number, int parameter_value, logic [63:0] address, int flags,
                          logic [127:0] data, inout int pc);
    case (number)
      HOOK_DMA_MODE: dma_mode = parameter_value;
      HOOK_INPUT_WATCH: begin
        watch_address = address;
        watch_armed = 1;
      end
      HOOK_DOORBELL_RACE: doorbell_race(parameter_value, address, flags, pc);
      HOOK_TRAFFIC_START: traffic_profile = parameter_value;
      HOOK_TRAFFIC_STOP: begin
        traffic_profile = -1;
        drain();
        release_all();
      end
      HOOK_NO_RING_READS: begin
        ring_reads = 0;
        ring_reads_forbidden = parameter_value != 0;
      end
      HOOK_SET_CONFLICT: set_conflict(parameter_value);
      HOOK_BOTH_WAYS_HELD: both_ways_held();
      HOOK_SCOREBOARD_FULL: scoreboard_full();
      HOOK_HOLD_STORM: storm_key = parameter_value;
      HOOK_UPDATE_LOOKUP: update_then_lookup();
      HOOK_HIT_WINDOW: hit_window();
      HOOK_COMMAND_WINDOW: begin
        window_events = parameter_value;
        window_count = 0;
      end
      HOOK_CORE_RESET: core_reset(parameter_value);
      HOOK_REG_RESET: register_reset();
      HOOK_MBIST: mbist_run();
      HOOK_EVENT_STALL: event_stall = parameter_value != 0;
      HOOK_EVICT_SLOT: evict_slot(parameter_value);
      HOOK_STOP_BEFORE_RESPONSE:
        stop_before_hold_response(flags[0], int'(address), parameter_value);
      HOOK_RELEASE_BY_UPDATE_MISS:
        release_by_update_miss(flags[0], int'(address), parameter_value, data);
      HOOK_REFETCH_BEHIND_WRITE_BACK: refetch_behind_write_back(int'(address), parameter_value);
      HOOK_WRITE_DONE_AT_DMA_PORT: write_done_at_dma_port(flags[0], int'(address), parameter_value);
      HOOK_DIRTY_BIT_THEN_MISS: dirty_bit_then_miss(int'(address), parameter_value);
      HOOK_HOLD_SAME_KEY: hold_same_key_back_to_back(int'(address), parameter_value);
      HOOK_HOLD_DURING_OWN_CHECK: hold_during_own_check(int'(address));
      HOOK_CAPTURE: capture_test();
      HOOK_SHIFT: shift_test();
      HOOK_ACCESS_RESET: access_across_core_reset();
      HOOK_DIRTY_PAIR: dirty_pair(int'(address), parameter_value);
      HOOK_QUEUE_BEHIND_OWNER: queue_behind_owner(flags[0], int'(address), parameter_value);
      HOOK_SLOW_READ: begin
        slow_address = address;
        slow_latency = parameter_value;
        slow_fired = -1;
        slow_armed = 1;
      end
      HOOK_WRITE_GATE: begin
        write_gate = int'(address);
        fork
          begin
            cycles(parameter_value);
            write_gate = GATE_OPEN;
          end
        join_none
      end
      default: fail($sformatf("unknown hook %0d", number));
    endcase
  endtask

  // Address Device on a slot that has a base address: the DCBAA entry is read
  // again and becomes the base, the dirty lines of the old base are written
  // back to it before the event, and the old base sees no DMA after the event.
  // It runs after the commands case from a core reset, so that Enable Slot
  // gives slot 1 and host system error starts clear.

  localparam logic [63:0] NEW_BASE_DCBAA = 64'h0000_0001_0001_0000;
  localparam logic [63:0] NEW_BASE_RING = 64'h0000_0002_0001_0000;
  localparam logic [63:0] NEW_BASE_DEVICE = 64'h0000_0003_0100_0000;
  localparam logic [63:0] NEW_BASE_INPUT = 64'h0000_0004_0100_0000;

  int new_base_ring_index = 0;
  int new_base_inputs = 0;
  int dcbaa_entry_reads = 0;
  logic [63:0] quiet_base [4];
  int quiet_from [4];
  bit quiet_on [4] = '{0, 0, 0, 0};

  // reads of the DCBAA word of slot 1, and any DMA of a quiet device context
  always @(posedge core_clk)
    if (core_rst_n) begin
      if (dma_rd_req_valid === 1'b1 && dma_rd_req_ready === 1'b1 && dma_rd_req_addr == NEW_BASE_DCBAA)
        dcbaa_entry_reads++;
      foreach (quiet_on[index])
        if (quiet_on[index] && events_received >= quiet_from[index]) begin
          if (dma_rd_req_valid === 1'b1 && dma_rd_req_ready === 1'b1
              && dma_rd_req_addr >= quiet_base[index] && dma_rd_req_addr < quiet_base[index] + 1024)
            fail($sformatf("dma read at %h of the device context at %h, which the slot has left",
                           dma_rd_req_addr, quiet_base[index]));
          if (dma_wr_req_valid === 1'b1 && dma_wr_req_ready === 1'b1
              && dma_wr_req_addr >= quiet_base[index] && dma_wr_req_addr < quiet_base[index] + 1024)
            fail($sformatf("dma write at %h of the device context at %h, which the slot has left",
                           dma_wr_req_addr, quiet_base[index]));
        end
    end

  // no DMA of the device context at base once after more events have arrived
  function automatic void new_base_quiet(int index, logic [63:0] base, int after);
    quiet_base[index] = base;
    quiet_from[index] = events_received + after;
    quiet_on[index] = 1;
  endfunction

  function automatic logic [63:0] new_base_device(int index);
    return NEW_BASE_DEVICE + 64'(index * 'h1000);
  endfunction

  function automatic logic [255:0] new_base_slot(int exit_latency, int state, int slot);
    logic [255:0] value = '0;
    value[31:0] = 32'h0840_0000;
    value[63:32] = 32'h0001_0000 | 32'(exit_latency);
    value[127:96] = 32'(state << 27) | 32'(slot);
    return value;
  endfunction

  // control endpoint, max packet 512, error count 3, average TRB length 8
  function automatic logic [255:0] new_base_endpoint0(int dequeue, int state);
    logic [255:0] value = '0;
    value[31:0] = 32'(state);
    value[63:32] = 32'h0200_0026;
    value[95:64] = 32'(dequeue << 4) | 32'h1;
    value[127:96] = 32'h5;
    value[159:128] = 32'h8;
    return value;
  endfunction

  function automatic logic [255:0] new_base_low(logic [255:0] context_value, logic [127:0] low);
    context_value[127:0] = low;
    return context_value;
  endfunction

  function automatic void new_base_entry(logic [63:0] base);
    host_write(NEW_BASE_DCBAA, {base, 64'h0});
  endfunction

  function automatic void new_base_fill(logic [63:0] base, logic [255:0] contexts [int]);
    for (int dci = 0; dci < 32; dci++) begin
      logic [255:0] value = contexts.exists(dci) ? contexts[dci] : '0;
      host_write(base + 64'(32 * dci), value[127:0]);
      expect_word(base + 64'(32 * dci), value[127:0], 4'hF);
      host_write(base + 64'(32 * dci + 16), value[255:128]);
      expect_word(base + 64'(32 * dci + 16), value[255:128], 4'hF);
    end
  endfunction

  function automatic logic [63:0] new_base_input(int exit_latency, int dequeue);
    logic [63:0] address = NEW_BASE_INPUT + 64'(new_base_inputs * 'h1000);
    logic [255:0] slot = new_base_slot(exit_latency, 0, 0);
    logic [255:0] endpoint = new_base_endpoint0(dequeue, 0);
    new_base_inputs++;
    for (int word = 0; word < 66; word++)
      host_write(address + 64'(16 * word), '0);
    host_write(address, {64'd0, 32'd3, 32'd0});
    host_write(address + 32, slot[127:0]);
    host_write(address + 48, slot[255:128]);
    host_write(address + 64, endpoint[127:0]);
    host_write(address + 80, endpoint[255:128]);
    return address;
  endfunction

  // posts one command, arms its event with the contexts that it writes, and
  // runs it; the next ring entry stays zero, so the ring stops behind it
  task automatic new_base_command(int kind, logic [63:0] parameter_value, int dci, bit flag,
                                  int code, logic [63:0] base, logic [255:0] written [int],
                                  string what);
    logic [63:0] trb = NEW_BASE_RING + 64'(16 * new_base_ring_index);
    armed_event current = new();
    new_base_ring_index++;
    host_write(trb, {32'((1 << 24) | (dci << 16) | (kind << 10) | (int'(flag) << 9) | 1), 32'd0,
                     parameter_value});
    current.data = {32'((1 << 24) | (33 << 10)), 32'(code << 24), trb};
    current.slot = 1;
    current.kind = kind;
    current.dci = dci;
    current.base_change = kind == 11 && code == 1;
    current.base = current.base_change ? base : '0;
    current.armed_at = cycle;
    foreach (written[key]) begin
      logic [63:0] address = base + 64'(32 * key_dci(key));
      for (int half = 0; half < 2; half++) begin
        current.expect_address.push_back(address + 64'(16 * half));
        current.expect_data.push_back(written[key][128 * half +: 128]);
        current.expect_mask.push_back(4'hF);
        current.expect_key.push_back(key);
      end
    end
    script_case = what;
    armed.push_back(current);
    open_commands[1]++;
    window_seen[1] = cycle;
    if (kind inside {9, 10, 11}) begin
      open_base_commands[1]++;
      base_window_seen[1] = cycle;
    end
    dcbaa_entry_reads = 0;
    registers.write_register(REG_DOORBELL, 1);
    wait_events();
  endtask

  task automatic new_base_lookup(int key, bit hold, logic [255:0] expected_value);
    int id = queue_scripted_lookup(key, hold, 0, expected_value);
    wait_lookup(id);
  endtask

  // a granted hold, released at once by an update with these bytes
  task automatic new_base_hold(int key, logic [255:0] expected_value, logic [127:0] low);
    new_base_lookup(key, 1, expected_value);
    wait_update(queue_update(key, 1, low));
  endtask

  function automatic void new_base_entry_read(string what);
    if (dcbaa_entry_reads != 1)
      fail($sformatf("%s: %0d reads of the DCBAA entry, expected 1", what, dcbaa_entry_reads));
  endfunction

  task automatic address_device_new_base();
    logic [255:0] none [int];
    logic [255:0] written [int];
    logic [255:0] marks [int];
    logic [255:0] slot_a;
    logic [255:0] endpoint_a;
    logic [255:0] slot_b;
    logic [255:0] endpoint_b;
    logic [255:0] slot_c;
    logic [255:0] endpoint_c;
    logic [127:0] progress_a;
    logic [127:0] progress_b;
    logic [127:0] stopped_b;
    logic [127:0] marked;
    logic [127:0] marked_last;
    logic [63:0] input_b;
    logic [63:0] input_c;
    int key0 = make_key(1, 0);
    int key1 = make_key(1, 1);
    int key2 = make_key(1, 2);
    int key3 = make_key(1, 3);
    int key31 = make_key(1, 31);

    drain();
    release_all();
    wait_events();
    wait_writes_done();
    @(negedge core_clk);
    core_rst_n = 0;
    core_in_reset = 1;
    forget_core();
    cycles(4);
    @(negedge core_clk);
    core_rst_n = 1;
    core_in_reset = 0;
    read_expect(REG_RESET_STATUS, 1, 1, 1, "core reset before the new base test");
    read_expect(REG_STATUS, 0, 32'h7, 0, "core reset before the new base test");

    for (int word = 0; word < 256; word++)
      host_write(NEW_BASE_RING + 64'(16 * word), '0);
    for (int word = 0; word < 33; word++)
      host_write(NEW_BASE_DCBAA + 64'(16 * word), '0);
    // DCBAAP, then CRCR low and high
    registers.write_register(6'h02, NEW_BASE_DCBAA[31:0]);
    registers.write_register(6'h03, NEW_BASE_DCBAA[63:32]);
    registers.write_register(6'h00, NEW_BASE_RING[31:0] | 32'h1);
    registers.write_register(6'h01, NEW_BASE_RING[63:32]);

    // A holds marked endpoint contexts, B, C and D are zero
    marks[2] = {8{32'h2A2A_0002}};
    marks[3] = {8{32'h3A3A_0003}};
    marks[31] = {8{32'h1F1F_001F}};
    new_base_fill(new_base_device(0), marks);
    for (int index = 1; index < 4; index++)
      new_base_fill(new_base_device(index), none);

    // Default at A: Address Device with BSR set
    new_base_command(9, '0, 0, 0, 1, '0, none, "new base: enable");
    new_base_entry(new_base_device(0));
    slot_a = new_base_slot(1, 1, 1);
    endpoint_a = new_base_endpoint0(1, 1);
    written[key0] = slot_a;
    written[key1] = endpoint_a;
    new_base_command(11, new_base_input(1, 1), 0, 1, 1, new_base_device(0), written,
                     "new base: A");
    new_base_entry_read("Address Device with BSR set");

    // lines of A, three of them dirty, one in the last set of the slot
    new_base_lookup(key0, 0, slot_a);
    new_base_lookup(key2, 0, marks[2]);
    new_base_lookup(key3, 0, marks[3]);
    progress_a = endpoint_a[127:0];
    progress_a[95:64] = 32'h0000_7771;
    mask_word(new_base_device(0) + 32, 4'h0);
    new_base_hold(key1, endpoint_a, progress_a);
    marked = {4{32'h3B3B_0003}};
    mask_word(new_base_device(0) + 96, 4'h0);
    wait_update(queue_update(key3, 0, marked));
    new_base_lookup(key31, 0, marks[31]);
    marked_last = {4{32'h1E1E_001F}};
    mask_word(new_base_device(0) + 992, 4'h0);
    wait_update(queue_update(key31, 0, marked_last));

    // A to B: the dirty lines reach A before the event, nothing touches A after it
    new_base_entry(new_base_device(1));
    expect_word(new_base_device(0) + 32, progress_a, 4'hF);
    expect_word(new_base_device(0) + 96, marked, 4'hF);
    expect_word(new_base_device(0) + 992, marked_last, 4'hF);
    new_base_quiet(0, new_base_device(0), 1);
    input_b = new_base_input(2, 2);
    slot_b = new_base_slot(2, 2, 1);
    endpoint_b = new_base_endpoint0(2, 1);
    written.delete();
    written[key0] = slot_b;
    written[key1] = endpoint_b;
    new_base_command(11, input_b, 0, 0, 1, new_base_device(1), written, "new base: A to B");
    new_base_entry_read("Address Device of a Default slot");

    // lookups, holds, updates and commands of the slot use B
    new_base_lookup(key0, 0, slot_b);
    new_base_lookup(key2, 0, '0);
    new_base_lookup(key3, 0, '0);
    new_base_lookup(key31, 0, '0);
    progress_b = endpoint_b[127:0];
    progress_b[95:64] = 32'h0000_8881;
    mask_word(new_base_device(1) + 32, 4'h0);
    new_base_hold(key1, endpoint_b, progress_b);
    stopped_b = progress_b;
    stopped_b[2:0] = 3'd3;
    written.delete();
    written[key1] = new_base_low(endpoint_b, stopped_b);
    new_base_command(15, '0, 1, 0, 1, new_base_device(1), written, "new base: stop");

    // Default at B: Reset Device
    written.delete();
    written[key0] = new_base_slot(2, 1, 1);
    new_base_command(17, '0, 0, 0, 1, new_base_device(1), written, "new base: reset");
    new_base_lookup(key0, 0, new_base_slot(2, 1, 1));
    new_base_lookup(key1, 0, new_base_low(endpoint_b, stopped_b));
    progress_b = stopped_b;
    progress_b[95:64] = 32'h0000_9991;
    mask_word(new_base_device(1) + 32, 4'h0);
    wait_update(queue_update(key1, 0, progress_b));

    // B to C with a read error on the entry: code 5, and the slot stays at B
    new_base_entry(new_base_device(2));
    read_error[NEW_BASE_DCBAA[63:4]] = 1;
    new_base_quiet(1, new_base_device(2), 0);
    input_c = new_base_input(3, 3);
    new_base_command(11, input_c, 0, 0, 5, new_base_device(2), none, "new base: entry error");
    new_base_entry_read("Address Device with a read error on the entry");
    read_expect(REG_STATUS, 32'h4, 32'h4, 0, "after a read error on the DCBAA entry");
    new_base_lookup(key0, 0, new_base_slot(2, 1, 1));
    new_base_hold(key1, new_base_low(endpoint_b, progress_b), progress_b);
    new_base_lookup(key2, 0, '0);
    read_error.delete(NEW_BASE_DCBAA[63:4]);

    // B to C
    quiet_on[1] = 0;
    expect_word(new_base_device(1) + 32, progress_b, 4'hF);
    new_base_quiet(1, new_base_device(1), 1);
    slot_c = new_base_slot(3, 2, 1);
    endpoint_c = new_base_endpoint0(3, 1);
    written.delete();
    written[key0] = slot_c;
    written[key1] = endpoint_c;
    new_base_command(11, input_c, 0, 0, 1, new_base_device(2), written, "new base: B to C");
    new_base_entry_read("Address Device after Reset Device");
    new_base_lookup(key0, 0, slot_c);
    new_base_lookup(key1, 0, endpoint_c);
    new_base_lookup(key2, 0, '0);

    // an Addressed slot is refused and keeps C, D stays untouched
    new_base_entry(new_base_device(3));
    new_base_quiet(2, new_base_device(3), 0);
    new_base_command(11, new_base_input(4, 4), 0, 0, 19, new_base_device(3), none,
                     "new base: refused");
    new_base_lookup(key0, 0, slot_c);
    new_base_hold(key1, endpoint_c, endpoint_c[127:0]);
    drain();
    note($sformatf("new base: slot 1 moved from %h to %h and %h", new_base_device(0),
                   new_base_device(1), new_base_device(2)));
  endtask

  // script interpreter

  task automatic run_script(string name);
    string folder = "tests/cases";
    string path;
    armed_event current;
    int pc = 0;
    // a patched copy of the sources names its own case folder
    void'($value$plusargs("cases=%s", folder));
    path = {folder, "/", name, ".hex"};
    foreach (script[index])
      script[index] = '0;
    $readmemh(path, script);
    if (script[0] == '0) begin
      fail($sformatf("cannot read %s", path));
      return;
    end
    while (pc < SCRIPT_WORDS) begin
      logic [255:0] word = script[pc];
      int op = int'(word[255:248]);
      int flags = int'(word[247:240]);
      int arg16 = int'(word[239:224]);
      int arg32 = int'(word[223:192]);
      logic [63:0] address = word[191:128];
      logic [127:0] data = word[127:0];
      pc++;
      case (op)
        OP_MEM: begin
          host_write(address, data);
          expect_word(address, data, 4'hF);
        end
        OP_FILL:
          for (int index = 0; index < arg32; index++) begin
            host_write(address + 64'(16 * index), data);
            expect_word(address + 64'(16 * index), data, 4'hF);
          end
        OP_REG_WRITE: registers.write_register(6'(arg16), data[31:0]);
        OP_REG_READ: read_expect(6'(arg16), data[31:0], data[63:32], flags[0],
                                 $sformatf("script word %0d, case \"%s\"", pc - 1, script_case));
        OP_EVENT: begin
          current = new();
          current.data = data;
          current.slot = arg16;
          current.kind = arg32;
          current.base_change = flags[0];
          current.dci = flags[5:1];
          current.armed_at = cycle;
          current.base = address;
          armed.push_back(current);
          open_commands[arg16]++;
          window_seen[arg16] = cycle;
          if (arg32 inside {9, 10, 11}) begin
            open_base_commands[arg16]++;
            base_window_seen[arg16] = cycle;
          end
        end
        OP_EXPECT: begin
          current.expect_address.push_back(address);
          current.expect_data.push_back(data);
          current.expect_mask.push_back(4'(flags));
          current.expect_key.push_back(arg16);
        end
        OP_MASK:
          for (int index = 0; index < (arg32 > 0 ? arg32 : 1); index++)
            mask_word(address + 64'(16 * index), 4'(flags));
        OP_WAIT: begin
          wait_events();
          cycles(arg32);
        end
        OP_ERROR:
          if (flags[0])
            read_error[address[63:4]] = 1;
          else if (read_error.exists(address[63:4]))
            read_error.delete(address[63:4]);
        OP_UPDATE: wait_update(queue_update(arg16, flags[0], data));
        OP_LOOKUP: begin
          logic [255:0] high = script[pc];
          int id;
          pc++;
          if (int'(high[255:248]) != OP_LOOKUP_HIGH)
            fail("script lookup without its second half");
          id = queue_scripted_lookup(arg16, flags[0], flags[1], {high[127:0], data});
          wait_lookup(id);
        end
        OP_RELEASE:
          if (holders.exists(arg16)) begin
            holders[arg16].release_data = data;
            holders[arg16].delay = arg32;
            holders[arg16].lookup_first = flags[0];
            holders[arg16].has_release = 1;
          end else begin
            fail($sformatf("script release data for key %h, which is not held", arg16));
          end
        OP_DELAY: cycles(arg32);
        OP_HOOK: run_hook(arg16, arg32, address, flags, data, pc);
        OP_TRAFFIC: traffic_key[arg16] = 1;
        OP_NOTE: begin
          string text = "";
          for (int index = 15; index >= 0; index--)
            text = {text, string'(data[8 * index +: 8])};
          script_case = text;
          while (script_case.len() > 0 && script_case[script_case.len() - 1] == " ")
            script_case = script_case.substr(0, script_case.len() - 2);
          if (verbose)
            note(text);
        end
        OP_END: return;
        default: begin
          fail($sformatf("unknown script operation %0d at word %0d", op, pc - 1));
          return;
        end
      endcase
    end
  endtask

  // capture mode: every group and the register port run from test_clk, SRAMs disabled

  task automatic capture_test();
    logic [31:0] value;
    int tries = 0;
    @(negedge core_clk);
    core_rst_n = 0;
    reg_rst_n = 0;
    forget_core();
    test_clock_on = 1;
    repeat (2) @(negedge test_clk);
    test_mode = 1;
    scan_en = 0;
    repeat (4) @(negedge test_clk);
    core_rst_n = 1;
    reg_rst_n = 1;
    read_expect(REG_RESET_STATUS, 1, 1, 1, "in capture mode");
    read_expect(REG_BW_BUDGET, 9000, 32'hFFFFFFFF, 0, "in capture mode");
    registers.write_register(REG_BW_BUDGET, 32'h000A_5A5A);
    read_expect(REG_BW_BUDGET, 32'h000A_5A5A, 32'hFFFFFFFF, 0, "in capture mode");
    read_expect(REG_STATUS, 0, 32'hFFFFFFFF, 0, "in capture mode");

    // a disabled SRAM cannot return what BIST wrote, so every macro fails
    registers.write_register(REG_MBIST, 1);
    do begin
      registers.read_register(REG_STATUS, value);
      tries++;
    end while ((value[3] || !value[4]) && tries < 2000);
    if ((value & 32'h0F78) !== 32'h0010)
      fail($sformatf("memory BIST in capture mode: STATUS %h, expected done, failed, macro 0",
                     value));
    else
      note($sformatf("memory BIST in capture mode: STATUS %h", value));
  endtask

  // shift with random fill; register accesses in shift mode may move reg_ack and reg_rdata
  // only on group 0's edges, since the register-domain flops belong to group 0

  task automatic shift_test();
    logic [32:0] old_value;
    logic [32:0] new_value;
    logic [2:0] phase;
    bit requesting = 0;
    int gap = 4;
    int held = 0;
    int acks = 0;
    int moved = 0;
    test_clock_on = 1;
    @(negedge test_clk);
    test_mode = 1;
    scan_en = 0;
    repeat (6) @(negedge test_clk);
    scan_en = 1;
    #1ns;
    old_value = {reg_ack, reg_rdata};
    phase = scan_phase;
    // the last access ends, and its acknowledge falls, before scan_en does
    for (int edge_count = 0; edge_count < 3000 || requesting || gap > 0; edge_count++) begin
      @(posedge test_clk);
      #1ns;
      new_value = {reg_ack, reg_rdata};
      if (new_value !== old_value && phase !== 3'b001 && moved < 4) begin
        fail($sformatf("register port moved from %h to %h at shift edge %0d, a group %0d edge",
                       old_value, new_value, edge_count, phase == 3'b010 ? 1 : 2));
        moved++;
      end
      @(negedge test_clk);
      scan_in = $urandom();
      if ($isunknown(scan_out))
        fail($sformatf("scan_out %h is unknown during shift", scan_out));

      // accesses of RESET_STATUS, which the register domain serves alone
      if (requesting) begin
        held++;
        if (new_value[32] === 1'b1 || held == 60) begin
          if (new_value[32] === 1'b1)
            acks++;
          requesting = 0;
          gap = 9 + $urandom_range(5, 0);
        end
      end else if (gap > 0) begin
        gap--;
      end else if (edge_count < 3000) begin
        requesting = 1;
        held = 0;
      end
      registers.shift_drive(requesting, REG_RESET_STATUS);
      #1ns;
      old_value = {reg_ack, reg_rdata};
      phase = scan_phase;
    end
    note({$sformatf("%0d register accesses acknowledged in shift mode, ", acks),
          $sformatf("%0d output changes judged in test mode", events.test_moves)});
    scan_en = 0;
    repeat (3) @(negedge test_clk);
    registers.shift_drive(0, '0);
    @(negedge core_clk);
    core_rst_n = 0;
    reg_rst_n = 0;
    test_mode = 0;
    test_clock_on = 0;
    cycles(8);
    @(negedge core_clk);
    core_rst_n = 1;
    reg_rst_n = 1;
    read_expect(REG_RESET_STATUS, 1, 1, 1, "after shift");
  endtask

  // run

  task automatic finish();
    $display("summary: test %s, %0d core cycles, %0d events, %0d failures", test_name, cycle,
             events_received, failures);
    $display("activity: %0d lookups (%0d busy, %0d holds), %0d updates, %0d stop requests, %0d dma reads, %0d dma writes",
             lookups_accepted, busy_answers, holds_granted, updates_accepted, stops_seen,
             reads_accepted, writes_done);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed", failures);
    $finish;
  endtask

  task automatic figures();
    real command_interval;
    if (hit_lookups > 0) begin
      $display("FIGURE lookup_interval_cycles %0.3f", hit_interval);
      $display("FIGURE lookup_latency_cycles %0d", hit_latency);
      if (hit_interval > LOOKUP_INTERVAL_LIMIT)
        fail($sformatf("lookup interval %0.3f cycles over %0d back-to-back hits, limit %0.1f",
                       hit_interval, hit_lookups, LOOKUP_INTERVAL_LIMIT));
      if (hit_latency > LOOKUP_LATENCY_LIMIT)
        fail($sformatf("lookup latency %0d cycles, limit %0d", hit_latency,
                       LOOKUP_LATENCY_LIMIT));
    end
    if (window_count > 1) begin
      command_interval = real'(window_last - window_first) / real'(window_count - 1);
      $display("FIGURE command_interval_cycles %0.2f", command_interval);
      if (command_interval > COMMAND_INTERVAL_LIMIT)
        fail($sformatf("command interval %0.2f cycles, limit %0.1f", command_interval,
                       COMMAND_INTERVAL_LIMIT));
    end
  endtask

  function automatic longint watchdog_ns(string name);
    case (name)
      "workload": return 4_000_000;
      "mbist": return 3_000_000;
      "commands": return 3_000_000;
      default: return 2_000_000;
    endcase
  endfunction

  initial begin
    int seed;
    seed = 1;
    $timeformat(-9, 1, " ns", 0);
    core_rst_n = 0;
    reg_rst_n = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    verbose = $test$plusargs("verbose");
    test_rule_fault = $test$plusargs("test_rule_fault");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "commands";
    if ($value$plusargs("period_ns=%f", core_period))
      note($sformatf("core clock period %0.2f ns", core_period));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int slot = 0; slot < 256; slot++) begin
      slot_valid[slot] = 0;
      slot_base[slot] = '0;
      open_commands[slot] = 0;
      open_base_commands[slot] = 0;
      window_seen[slot] = -1;
      base_window_seen[slot] = -1;
    end
    fork
      begin
        #(watchdog_ns(test_name) * 1ns);
        fail($sformatf("watchdog: test %s still running", test_name));
        finish();
      end
    join_none
    cycles(3);
    checking = 1;
    cycles(8);
    @(negedge core_clk);
    core_rst_n = 1;
    reg_rst_n = 1;
    // shift loads every flop anyway, so the shift workload skips the wait for the reset clear
    if (test_name != "shift_power")
      read_expect(REG_RESET_STATUS, 1, 1, 1, "after reset");
    if (test_name == "workload")
      failed_command_window();
    case (test_name)
      "commands", "ring", "bandwidth", "ownership", "cache", "resets", "mbist", "workload",
      "random", "shift":
        run_script(test_name);
      "mbist_stuck": faults.run(ccm_sram_fault_pkg::FAULT_STUCK);
      "mbist_coupling": faults.run(ccm_sram_fault_pkg::FAULT_COUPLING);
      "shift_power": shift_power.run();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (test_name == "ring")
      ring_moved_after_halt();
    if (test_name == "resets") begin
      starts_across_core_reset();
      capture_reset.run();
    end
    if (test_name == "commands")
      address_device_new_base();
    traffic_profile = -1;
    drain();
    release_all();
    wait_events();
    cycles(50);
    resolve_deferred(1);
    void'(check_memory("at the end"));
    if (watch_armed)
      fail("the watched input context was never read");
    if (active_holds() != 0)
      fail($sformatf("%0d holds left at the end", active_holds()));
    figures();
    finish();
  end

endmodule
