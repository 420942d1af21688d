module ccm_tb_checker
  import ccm_tb_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         reg_rst_n,
  input  logic         test_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [2:0]   scan_phase,
  input  logic         evt_valid,
  output logic         evt_ready,
  input  logic [127:0] evt_data,
  input  logic         dma_rd_req_valid,
  input  logic [63:0]  dma_rd_req_addr,
  input  logic [1:0]   dma_rd_req_len,
  input  logic         dma_rd_ready,
  input  logic         dma_wr_req_valid,
  input  logic [63:0]  dma_wr_req_addr,
  input  logic [1:0]   dma_wr_req_len,
  input  logic         dma_wr_valid,
  input  logic [127:0] dma_wr_data,
  input  logic         ctx_lkp_ready,
  input  logic         ctx_upd_ready,
  input  logic         ctx_rsp_valid,
  input  logic [255:0] ctx_rsp_data,
  input  logic         ctx_rsp_busy,
  input  logic         ctx_stop_valid,
  input  logic [10:0]  ctx_stop_key,
  input  logic         reg_ack,
  input  logic [31:0]  reg_rdata
);

  bit clearing = 0;
  longint released_at = -1;
  bit event_ready_always = 0;

  // an event is judged after every transfer of its clock edge, so a write accepted in
  // the same cycle counts as accepted before it
  logic [127:0] arrived [$];

  always @(negedge core_clk)
    while (arrived.size() > 0)
      completed(arrived.pop_front());

  initial evt_ready = 0;

  function automatic bit chance(int percent);
    return $urandom_range(99, 0) < percent;
  endfunction

  // a slot's device context may not be written once its disable event has left
  function automatic void retire_slot(int slot);
    logic [63:0] base = slot_base[slot];
    foreach (pending_writes[index])
      if (pending_writes[index] >= base && pending_writes[index] < base + 1024)
        fail($sformatf("disable slot %0d event posted before its write-back at %h completed", slot,
                       pending_writes[index]));
    if (dma_wr_req_valid && dma_wr_req_addr >= base && dma_wr_req_addr < base + 1024)
      fail($sformatf("disable slot %0d event posted while a write to %h waits", slot,
                     dma_wr_req_addr));
    for (int word = 0; word < 64; word++)
      retired[base[63:4] + 60'(word)] = 1;
  endfunction

  // a command completes only once no key that it changed is held from before it
  function automatic void held_through(armed_event expected_event);
    bit success = expected_event.data[95:88] == 8'd1;
    if (!success)
      return;
    if (expected_event.kind == 10)
      foreach (holds[index])
        if (holds[index].released < 0 && key_slot(holds[index].key) == expected_event.slot)
          fail($sformatf("disable slot %0d completed while key %h was held", expected_event.slot,
                         holds[index].key));
    if (expected_event.kind inside {14, 15, 16})
      foreach (expected_event.expect_key[word])
        foreach (holds[index])
          if (holds[index].released < 0 && holds[index].key == expected_event.expect_key[word]
              && holds[index].data !== predict(holds[index].key))
            fail($sformatf("command on key %h completed while a hold from before it was kept",
                           holds[index].key));
  endfunction

  function automatic void finish_command(armed_event expected_event);
    command_t entry;
    entry.slot = expected_event.slot;
    entry.kind = expected_event.kind;
    entry.dci = expected_event.dci;
    entry.armed_at = expected_event.armed_at;
    entry.done_at = cycle;
    finished.push_back(entry);
    if (expected_event.data[95:88] == 8'd1)
      settle_by_command(entry.kind, entry.slot, entry.dci, entry.armed_at);
  endfunction

  function automatic void completed(logic [127:0] data);
    armed_event expected_event;
    int slot;
    if (armed.size() == 0) begin
      fail($sformatf("unexpected event %h", data));
      return;
    end
    expected_event = armed.pop_front();
    events_received++;
    if (verbose)
      note($sformatf("event %0d: %h", events_received, data));
    slot = expected_event.slot;
    if (data !== expected_event.data) begin
      if ({data[127:96], data[87:0]} === {expected_event.data[127:96], expected_event.data[87:0]})
        fail($sformatf("event %0d (command type %0d, slot %0d, case \"%s\"): %s %0d, expected %0d",
                       events_received, expected_event.kind, slot, script_case,
                       "completion code", data[95:88], expected_event.data[95:88]));
      else
        fail($sformatf("event %0d is %h, expected %h (command type %0d, slot %0d, case \"%s\")",
                       events_received, data, expected_event.data, expected_event.kind, slot,
                       script_case));
    end
    foreach (expected_event.expect_address[index]) begin
      logic [63:0] address = expected_event.expect_address[index];
      int key = expected_event.expect_key[index];
      expect_word(address, expected_event.expect_data[index], expected_event.expect_mask[index]);
      predict_written(key, int'(address[4]), expected_event.expect_data[index],
                      expected_event.expect_mask[index]);
    end
    // lines of a slot stay current while its base address stays the same
    if (expected_event.base_change) begin
      if (expected_event.base != 0) begin
        if (!slot_valid[slot] || slot_base[slot] != expected_event.base)
          drop_slot_overlays(slot);
        slot_base[slot] = expected_event.base;
        slot_valid[slot] = 1;
      end else begin
        drop_slot_overlays(slot);
        if (slot_valid[slot])
          retire_slot(slot);
        slot_valid[slot] = 0;
      end
    end
    held_through(expected_event);
    finish_command(expected_event);
    open_commands[slot]--;
    window_seen[slot] = cycle;
    if (expected_event.kind inside {9, 10, 11}) begin
      open_base_commands[slot]--;
      base_window_seen[slot] = cycle;
    end
    void'(check_memory($sformatf("at event %0d", events_received)));
    resolve_deferred(0);
    if (window_events > 0) begin
      if (window_count == 0)
        window_first = cycle;
      window_last = cycle;
      window_count++;
      window_events--;
    end
  endfunction

  always @(posedge core_clk) begin
    if (!core_rst_n || !core_functional) begin
      evt_ready <= 0;
      arrived.delete();
      if (checking && core_functional) begin
        clearing = 1;
        released_at = -1;
      end
    end else begin
      if (released_at < 0 && clearing)
        released_at = cycle;
      if (evt_valid === 1'b1 && evt_ready)
        arrived.push_back(evt_data);
      evt_ready <= !event_stall && (event_ready_always || window_events > 0 || chance(75));
    end

    // ports stay shut through a reset in every mode, and through the clear that follows it
    if (checking && (!core_rst_n || (core_functional && (clearing || bist_running)))) begin
      string open;
      open = "";
      if (dma_rd_ready !== 1'b0)
        open = {open, " dma_rd_ready"};
      if (ctx_lkp_ready !== 1'b0)
        open = {open, " ctx_lkp_ready"};
      if (ctx_upd_ready !== 1'b0)
        open = {open, " ctx_upd_ready"};
      if (ctx_stop_valid !== 1'b0)
        open = {open, " ctx_stop_valid"};
      if (evt_valid !== 1'b0)
        open = {open, " evt_valid"};
      if (dma_rd_req_valid !== 1'b0)
        open = {open, " dma_rd_req_valid"};
      if (dma_wr_req_valid !== 1'b0)
        open = {open, " dma_wr_req_valid"};
      if (bist_running && (open != "" || ctx_rsp_valid !== 1'b0)) begin
        bist_open_cycles.push_back(cycle);
        bist_open_ports.push_back({open, ctx_rsp_valid !== 1'b0 ? " ctx_rsp_valid" : ""});
      end
      if (!core_rst_n && open != "")
        fail({"open during core reset:", open});
      if (core_rst_n && clearing && open != "") begin
        if (cycle - released_at < 256)
          fail($sformatf("%s open %0d cycles after core reset, before the clear", open,
                         cycle - released_at));
        else
          note($sformatf("core ports open %0d cycles after core reset", cycle - released_at));
        clearing = 0;
      end
    end
  end

  // test mode
  // The core ports follow the functional rules again only after a core reset with test_mode
  // low, and the register port after a register reset, since only shift scans its flops.
  realtime mode_changed_at = -1.0;
  realtime test_edge_at = -1.0;
  logic [2:0] ring = 3'b001;
  bit ring_wrong = 0;
  int test_moves = 0;

  always @(test_mode, core_rst_n, reg_rst_n)
    mode_changed_at = $realtime;

  always @(test_mode, scan_en, core_rst_n, reg_rst_n) begin
    if (test_mode)
      core_functional = 0;
    else if (!core_rst_n)
      core_functional = 1;
    if (!reg_rst_n)
      register_functional = 1;
    else if (test_mode && scan_en)
      register_functional = 0;
  end

  // outputs move only on rising test_clk edges, since every output comes from registers
  always @(posedge test_clk)
    if (!test_rule_fault)
      test_edge_at = $realtime;

  always @(negedge test_clk)
    if (test_rule_fault)
      test_edge_at = $realtime;

  always @(dma_rd_req_valid, dma_rd_req_addr, dma_rd_req_len, dma_rd_ready, dma_wr_req_valid,
           dma_wr_req_addr, dma_wr_req_len, dma_wr_valid, dma_wr_data, ctx_lkp_ready,
           ctx_upd_ready, ctx_rsp_valid, ctx_rsp_data, ctx_rsp_busy, ctx_stop_valid,
           ctx_stop_key, evt_valid, evt_data, reg_ack, reg_rdata)
    if (checking && test_mode && core_rst_n && reg_rst_n && $realtime != mode_changed_at)
      if ($realtime == test_edge_at)
        test_moves++;
      else
        fail($sformatf("an output moved in test mode %0.1f ns after the last edge that may move it",
                       $realtime - test_edge_at));

  // tied bits of the DMA addresses and lengths and of the event TRB, in every mode
  always @(posedge core_clk)
    if (checking) begin
      if (dma_rd_req_addr[3:0] !== 4'd0 || dma_wr_req_addr[4:0] !== 5'd0)
        fail($sformatf("dma address bits below the alignment are %h and %h, expected 0",
                       dma_rd_req_addr[3:0], dma_wr_req_addr[4:0]));
      if (dma_wr_req_len !== 2'd1)
        fail($sformatf("dma_wr_req_len is %b, expected 01", dma_wr_req_len));
      if (evt_data[3:0] !== 4'd0 || evt_data[87:64] !== 24'd0 || evt_data[119:96] !== 24'h008400)
        fail($sformatf("fixed fields of evt_data are %h, %h and %h, expected 0, 0 and 008400",
                       evt_data[3:0], evt_data[87:64], evt_data[119:96]));
    end

  // control outputs stay known in test mode
  always @(posedge core_clk)
    if (checking && test_mode && $isunknown({dma_rd_req_valid, dma_rd_ready, dma_wr_req_valid,
                                             dma_wr_valid, ctx_lkp_ready, ctx_upd_ready,
                                             ctx_rsp_valid, ctx_stop_valid, evt_valid, reg_ack,
                                             scan_phase}))
      fail("a control output is unknown in test mode");

  // scan_phase follows the group ring: group 0 while scan_en is low, then one group per edge
  always @(posedge test_clk or negedge core_rst_n)
    if (!core_rst_n)
      ring <= 3'b001;
    else if (!scan_en)
      ring <= 3'b001;
    else if (ring_wrong)
      ring <= {scan_phase[1:0], scan_phase[2]};
    else
      ring <= {ring[1:0], ring[2]};

  always @(negedge test_clk) begin
    ring_wrong = checking && test_mode && core_rst_n && scan_phase !== ring;
    if (ring_wrong)
      fail($sformatf("scan_phase is %b, expected %b", scan_phase, ring));
  end

endmodule
