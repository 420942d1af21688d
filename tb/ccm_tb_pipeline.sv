module ccm_tb_pipeline
  import ccm_tb_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  output logic         ctx_lkp_valid,
  input  logic         ctx_lkp_ready,
  output logic [10:0]  ctx_lkp_key,
  output logic         ctx_lkp_hold,
  input  logic         ctx_rsp_valid,
  output logic         ctx_rsp_ready,
  input  logic [255:0] ctx_rsp_data,
  input  logic         ctx_rsp_busy,
  input  logic         ctx_stop_valid,
  output logic         ctx_stop_ready,
  input  logic [10:0]  ctx_stop_key,
  output logic         ctx_upd_valid,
  input  logic         ctx_upd_ready,
  output logic [10:0]  ctx_upd_key,
  output logic         ctx_upd_release,
  output logic [127:0] ctx_upd_data
);

  typedef struct {
    lookup_t request;
    longint accepted;
    logic [255:0] predicted;
    bit window;
    bit base_window;
    bit base_valid;
    bit error;
    longint first_valid;
  } flight_t;

  flight_t flights [$];
  bit early_stop [int];
  int traffic_keys [$];
  int read_keys [$];
  int profile_in_use = -1;

  initial begin
    ctx_lkp_valid = 0;
    ctx_lkp_key = '0;
    ctx_lkp_hold = 0;
    ctx_rsp_ready = 0;
    ctx_stop_ready = 0;
    ctx_upd_valid = 0;
    ctx_upd_key = '0;
    ctx_upd_release = 0;
    ctx_upd_data = '0;
  end

  function automatic bit chance(int percent);
    return $urandom_range(99, 0) < percent;
  endfunction

  // responses
  function automatic void check_scripted(flight_t flight, bit busy, logic [255:0] data);
    if (busy !== flight.request.expect_busy)
      fail($sformatf("lookup of key %h answered %s, expected %s", flight.request.key,
                     busy ? "busy" : "with data", flight.request.expect_busy ? "busy" : "data"));
    else if (!busy && data !== flight.request.expect_data)
      fail($sformatf("lookup of key %h returned %h, expected %h", flight.request.key, data,
                     flight.request.expect_data));
  endfunction

  // the block may consult the scoreboard and the commands at any time between a lookup's
  // handshake and its answer, so each rule is judged over that interval
  function automatic void check_response(flight_t flight, bit busy, logic [255:0] data);
    int key = flight.request.key;
    int slot = key_slot(key);
    bit hold = flight.request.hold;
    longint at = flight.accepted;
    bit window = flight.window || open_commands[slot] > 0 || window_seen[slot] >= at;
    bit base_window = flight.base_window || open_base_commands[slot] > 0
                      || base_window_seen[slot] >= at;
    if (busy) begin
      bit allowed = !flight.base_valid || !slot_valid[slot] || base_window || flight.error;
      if (hold)
        allowed |= window || held_during(key, at, cycle) || holds_during(at, cycle) >= SB_ENTRIES;
      if (!allowed)
        fail($sformatf("%s lookup of key %h accepted at cycle %0d answered busy (base %0d, %0d holds)",
                       hold ? "hold" : "plain", key, at, flight.base_valid, holds_at(at)));
      return;
    end
    if (!flight.base_valid && !base_window)
      fail($sformatf("lookup of key %h served although its slot has no base address", key));
    if (hold) begin
      if (held_throughout(key, at, cycle))
        fail($sformatf("hold lookup of key %h granted while the key was held", key));
      if (holds_throughout(at, cycle) >= SB_ENTRIES)
        fail($sformatf("hold lookup of key %h granted with a full scoreboard", key));
    end
    if (data === flight.predicted)
      return;
    if (window) begin
      if (data !== predict(key)) begin
        deferred_t entry;
        entry.key = key;
        entry.data = data;
        entry.accepted = at;
        deferred.push_back(entry);
      end
      return;
    end
    fail($sformatf("lookup of key %h accepted at cycle %0d returned %h, expected %h", key, at, data,
                   flight.predicted));
  endfunction

  function automatic void respond(bit busy, logic [255:0] data);
    flight_t flight = flights.pop_front();
    int key = flight.request.key;
    int id = flight.request.id;
    in_flight--;
    if (busy)
      busy_answers++;
    if (verbose && flight.request.hold)
      note($sformatf("hold lookup of key %h accepted at cycle %0d answered %s", key, flight.accepted,
                     busy ? "busy" : "with data"));
    if (busy && data !== '0)
      fail($sformatf("busy response for key %h carries data %h", key, data));
    if (flight.request.scripted)
      check_scripted(flight, busy, data);
    else
      check_response(flight, busy, data);
    if (!busy)
      settle_releases(key, flight.accepted, cycle);
    if (flight.request.hold && !busy) begin
      holder_t holder = new_holder(flight.request.scripted, storm_key == key && !storm_keeps);
      hold_granted(key, flight.accepted, data);
      if (verbose)
        note($sformatf("hold of key %h granted, accepted at cycle %0d", key, flight.accepted));
      holds_granted++;
      if (active_holds() > SB_ENTRIES)
        fail($sformatf("%0d holds granted with %0d scoreboard entries", active_holds(), SB_ENTRIES));
      if (holder.storm) begin
        holder.release_data = data[127:0];
        holder.release_at = cycle;
      end else if (!holder.scripted) begin
        holder.release_data = data[127:0];
        if (traffic_profile >= 0)
          holder.next_progress = cycle + $urandom_range(40, 2);
      end
      holders[key] = holder;
      if (early_stop.exists(key)) begin
        early_stop.delete(key);
        stop_requested(key);
      end
    end
    if (flight.request.hold && early_stop.exists(key) && !hold_in_flight(key)) begin
      if (busy && early_stop[key])
        fail($sformatf("stop request for key %h, whose hold lookup was refused", key));
      early_stop.delete(key);
    end
    lookup_busy[id] = busy;
    lookup_data[id] = data;
    lookup_accepted[id] = flight.accepted;
    lookup_answered[id] = cycle;
    lookup_latency[id] = flight.first_valid - flight.accepted - 1;
    lookup_done[id] = 1;
  endfunction

  // stop requests; one may come before the response that grants its hold
  function automatic bit hold_in_flight(int key);
    foreach (flights[index])
      if (flights[index].request.key == key && flights[index].request.hold)
        return 1;
    return 0;
  endfunction

  // a stop for a released key is late, not wrong, while the release may not have been in
  // effect when the command that sent it checked the scoreboard
  function automatic bit late_stop(int key, longint waiting);
    int found = last_hold(key);
    if (found < 0 || holds[found].released < 0)
      return 0;
    return waiting < settle_bound(holds[found]);
  endfunction

  function automatic string stop_reason(int key, longint waiting);
    int found = last_hold(key);
    if (waiting < 0)
      return "which no command can be waiting on";
    if (found < 0)
      return "which the pipeline never held";
    return {$sformatf("released at cycle %0d and in effect by cycle %0d, ", holds[found].released,
                      settle_bound(holds[found])),
            $sformatf("before the command that could wait on it was armed at cycle %0d", waiting)};
  endfunction

  function automatic void stop_requested(int key);
    longint waiting = waiting_command(key);
    last_stop[key] = cycle;
    if (!holders.exists(key)) begin
      bit known = waiting >= 0 && late_stop(key, waiting);
      if (hold_in_flight(key) && waiting >= 0) begin
        if (stale_stops) begin
          stale_stop_cycles.push_back(cycle);
          if (verbose)
            note($sformatf("stop request for key %h before its hold response, dropped", key));
        end else begin
          early_stop[key] = !known;
        end
      end else if (!known) begin
        fail($sformatf("stop request for key %h, %s", key, stop_reason(key, waiting)));
      end
      return;
    end
    if (waiting < 0)
      fail($sformatf("stop request for key %h, which no command can be waiting on", key));
    if (holders[key].stop_seen)
      return;
    holders[key].stop_seen = 1;
    if (holders[key].scripted) begin
      if (!holders[key].has_release)
        fail($sformatf("stop request for key %h, whose holder was never to be stopped", key));
      if (holders[key].lookup_first)
        holders[key].wait_lookup = queue_lookup(key, 0);
      holders[key].release_at = cycle + holders[key].delay;
    end else if (!holders[key].storm) begin
      // a packet in flight ends at its next boundary, else the release goes at once
      holders[key].release_at = chance(50) ? cycle : cycle + $urandom_range(30, 1);
    end
  endfunction

  function automatic logic [127:0] progress(int key);
    logic [127:0] data = predict(key)[127:0];
    data[95:64] = ($urandom() & 32'hFFFF_FFF0) | {31'b0, data[64]};
    data[127:96] = $urandom();
    return data;
  endfunction

  function automatic void service_holders();
    foreach (holders[key]) begin
      if (holders[key].queued)
        continue;
      if (!holders[key].scripted && !holders[key].storm && holders[key].next_progress >= 0
          && holders[key].next_progress <= cycle && traffic_key.exists(key)) begin
        holders[key].release_data = progress(key);
        void'(queue_update(key, 0, holders[key].release_data));
        holders[key].next_progress = cycle + $urandom_range(60, 5);
        if (traffic_profile >= 0 && chance(40))
          holders[key].release_at = cycle + $urandom_range(10, 1);
      end
      if (holders[key].release_at < 0 || holders[key].release_at > cycle)
        continue;
      if (holders[key].wait_lookup != 0 && !lookup_done.exists(holders[key].wait_lookup))
        continue;
      if (!holders[key].scripted && !holders[key].storm && traffic_key.exists(key))
        holders[key].release_data = progress(key);
      void'(queue_update(key, 1, holders[key].release_data));
      holders[key].queued = 1;
    end
  endfunction

  // random traffic
  function automatic void collect_keys();
    traffic_keys.delete();
    read_keys.delete();
    foreach (traffic_key[key])
      if (slot_valid[key_slot(key)])
        traffic_keys.push_back(key);
    for (int slot = 1; slot <= 64; slot++)
      if (slot_valid[slot])
        for (int dci = 0; dci < 8; dci++)
          read_keys.push_back(make_key(slot, dci));
    profile_in_use = traffic_profile;
  endfunction

  function automatic void generate_traffic();
    int rate;
    int hold_percent;
    if (traffic_profile != profile_in_use)
      collect_keys();
    if (traffic_keys.size() == 0)
      return;
    rate = traffic_profile == 2 ? 80 : 60;
    hold_percent = traffic_profile == 1 ? 25 : 15;
    if (lookup_queue.size() < 3 && chance(rate)) begin
      int key;
      bit hold = 0;
      if (read_keys.size() > 0 && chance(25)) begin
        key = read_keys[$urandom_range(read_keys.size() - 1, 0)];
      end else begin
        key = traffic_keys[$urandom_range(traffic_keys.size() - 1, 0)];
        hold = chance(hold_percent) && !holders.exists(key) && active_holds() < SB_ENTRIES + 4;
      end
      if (storm_key != key)
        void'(queue_lookup(key, hold));
    end
  endfunction

  function automatic bit update_may_go(update_t request);
    return request.not_before <= cycle + 1;
  endfunction

  function automatic bit lookup_may_go(lookup_t request);
    if (request.not_before > cycle + 1)
      return 0;
    if (request.after_update != 0) begin
      if (!update_accepted.exists(request.after_update))
        return 0;
      return update_accepted[request.after_update] + request.after_cycles <= cycle + 1;
    end
    return 1;
  endfunction

  bit in_reset = 0;

  // requests queued during a core reset wait at the port for the first cycle after it; test
  // mode drops them, and the pipeline neither sends nor answers until the reset that ends it
  always @(posedge core_clk) begin
    if (!core_functional || (!core_rst_n && !in_reset)) begin
      flights.delete();
      lookup_queue.delete();
      update_queue.delete();
      holders.delete();
      holds.delete();
      early_stop.delete();
      in_flight = 0;
      ctx_lkp_valid <= 0;
      ctx_upd_valid <= 0;
      ctx_rsp_ready <= 0;
      ctx_stop_ready <= 0;
      if (!core_functional) begin
        ctx_lkp_key <= 11'($urandom());
        ctx_lkp_hold <= $urandom_range(1, 0);
        ctx_upd_key <= 11'($urandom());
        ctx_upd_release <= $urandom_range(1, 0);
        ctx_upd_data <= {4{$urandom()}};
      end
    end else begin
      // update before lookup: a lookup in the same cycle sees the update
      if (ctx_upd_valid && ctx_upd_ready) begin
        update_t request;
        request = update_queue.pop_front();
        predict_update(request.key, request.data);
        if (request.releasing) begin
          if (verbose)
            note($sformatf("release of key %h", request.key));
          void'(hold_released(request.key, cycle));
          if (holders.exists(request.key))
            holders.delete(request.key);
        end
        update_accepted[request.id] = cycle;
        updates_accepted++;
      end
      if (ctx_lkp_valid && ctx_lkp_ready) begin
        flight_t flight;
        flight.request = lookup_queue.pop_front();
        flight.accepted = cycle;
        lookup_taken[flight.request.id] = cycle;
        flight.predicted = predict(flight.request.key);
        flight.window = open_commands[key_slot(flight.request.key)] > 0;
        flight.base_window = open_base_commands[key_slot(flight.request.key)] > 0;
        flight.base_valid = slot_valid[key_slot(flight.request.key)];
        flight.error = flight.base_valid && context_has_error(flight.request.key);
        flight.first_valid = -1;
        flights.push_back(flight);
        in_flight++;
        lookups_accepted++;
      end
      if (ctx_rsp_valid === 1'b1) begin
        if (flights.size() == 0) begin
          fail("lookup response with no lookup outstanding");
        end else begin
          if (flights[0].first_valid < 0)
            flights[0].first_valid = cycle;
          if (ctx_rsp_ready)
            respond(ctx_rsp_busy, ctx_rsp_data);
        end
      end
      if (ctx_stop_valid === 1'b1 && ctx_stop_ready) begin
        stops_seen++;
        if (verbose)
          note($sformatf("stop request for key %h", ctx_stop_key));
        stop_requested(int'(ctx_stop_key));
      end

      service_holders();
      if (storm_key >= 0 && lookup_queue.size() == 0)
        void'(queue_lookup(storm_key, 1));
      if (traffic_profile >= 0)
        generate_traffic();
      prune_holds();

      if (!(ctx_lkp_valid && !ctx_lkp_ready)) begin
        if (lookup_queue.size() > 0 && lookup_may_go(lookup_queue[0])
            && (!lookup_gaps || traffic_profile < 0 || chance(85))) begin
          ctx_lkp_valid <= 1;
          ctx_lkp_key <= 11'(lookup_queue[0].key);
          ctx_lkp_hold <= lookup_queue[0].hold;
        end else begin
          ctx_lkp_valid <= 0;
          ctx_lkp_key <= 11'($urandom());
          ctx_lkp_hold <= $urandom_range(1, 0);
        end
      end
      if (!(ctx_upd_valid && !ctx_upd_ready)) begin
        if (update_queue.size() > 0 && update_may_go(update_queue[0])) begin
          ctx_upd_valid <= 1;
          ctx_upd_key <= 11'(update_queue[0].key);
          ctx_upd_release <= update_queue[0].releasing;
          ctx_upd_data <= update_queue[0].data;
        end else begin
          ctx_upd_valid <= 0;
          ctx_upd_key <= 11'($urandom());
          ctx_upd_release <= $urandom_range(1, 0);
          ctx_upd_data <= {4{$urandom()}};
        end
      end
      ctx_rsp_ready <= !response_blocked && (response_always_ready || chance(80));
      ctx_stop_ready <= stop_always_ready || chance(70);
    end
    in_reset = !core_rst_n;
  end

endmodule
