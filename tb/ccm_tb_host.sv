module ccm_tb_host
  import ccm_tb_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         dma_rd_req_valid,
  output logic         dma_rd_req_ready,
  input  logic [63:0]  dma_rd_req_addr,
  input  logic [1:0]   dma_rd_req_len,
  output logic         dma_rd_valid,
  input  logic         dma_rd_ready,
  output logic [127:0] dma_rd_data,
  output logic         dma_rd_error,
  input  logic         dma_wr_req_valid,
  output logic         dma_wr_req_ready,
  input  logic [63:0]  dma_wr_req_addr,
  input  logic [1:0]   dma_wr_req_len,
  input  logic         dma_wr_valid,
  output logic         dma_wr_ready,
  input  logic [127:0] dma_wr_data
);

  typedef struct {
    logic [63:0] address;
    int beats;
    int delivered;
    longint due;
    logic [127:0] data [4];
    bit error [4];
    bit ring;
    bit watched;
    bit race;
  } read_t;

  typedef struct {
    logic [63:0] address;
    int beats;
    logic [127:0] data [2];
  } write_t;

  read_t reads [$];
  write_t writes [$];
  logic [127:0] early_beats [$];
  longint beats_taken = 0;

  int watch_beats = 0;
  int watch_refused = 0;
  longint watch_first = 0;
  longint watch_last = 0;

  initial begin
    dma_rd_req_ready = 0;
    dma_rd_valid = 0;
    dma_rd_data = '0;
    dma_rd_error = 0;
    dma_wr_req_ready = 0;
    dma_wr_ready = 0;
  end

  function automatic bit chance(int percent);
    return $urandom_range(99, 0) < percent;
  endfunction

  function automatic int latency();
    case (dma_mode)
      DMA_FAST: return 1;
      DMA_STALE: return 1 + $urandom_range(2, 0);
      default: return 1 + $urandom_range(20, 0);
    endcase
  endfunction

  // read requests
  function automatic void accept_read(logic [63:0] address, logic [1:0] length);
    read_t request;
    request.address = address;
    request.beats = int'(length) + 1;
    request.delivered = 0;
    request.due = cycle + latency();
    request.ring = is_ring(address);
    request.watched = 0;
    request.race = 0;
    if (address[3:0] != 0)
      fail($sformatf("dma read address %h is not 16-byte aligned", address));
    if (int'(address[5:4]) + int'(length) > 3)
      fail($sformatf("dma read at %h of %0d beats crosses a 64-byte boundary", address, request.beats));
    if (!is_mapped(address))
      fail($sformatf("dma read of unmapped page at %h", address));
    for (int beat = 0; beat < 4; beat++) begin
      logic [63:0] word = address + 64'(16 * beat);
      request.data[beat] = beat < request.beats ? host_read(word) : '0;
      request.error[beat] = beat < request.beats && read_error.exists(word[63:4]);
      if (request.error[beat])
        request.data[beat] = '0;
    end
    if (request.ring) begin
      ring_reads++;

      if (ring_reads_forbidden)
        fail($sformatf("ring read at %h while the ring is halted", address));
      if (address[11:0] < 64) begin
        logic [63:0] previous = {address[63:12], 12'h000} - 64'd64;
        foreach (reads[index])
          if (reads[index].ring && reads[index].address[63:6] == previous[63:6])
            fail($sformatf("ring read at %h requested before the last block of the previous page arrived",
                           address));
      end
      if (race_armed && race_address >= address
          && race_address < address + 64'(16 * request.beats)) begin
        request.due = cycle + 1 + race_latency;
        request.race = 1;
        race_armed = 0;
        race_fired = 1;
        race_hold_first = 0;
        race_accepted_at = cycle;
      end else if (race_fired && !race_next) begin
        race_next = 1;
        if (race_next_latency >= 0)
          request.due = cycle + 1 + race_next_latency;
      end
    end
    if (watch_armed && address >= watch_address && address < watch_address + 1056)
      request.watched = 1;
    if (slow_armed && slow_address >= address
        && slow_address < address + 64'(16 * request.beats)) begin
      request.due = cycle + slow_latency;
      slow_armed = 0;
      slow_fired = cycle;
    end
    reads.push_back(request);
    reads_accepted++;
  endfunction

  function automatic void deliver_beat();
    if (reads.size() == 0) begin
      fail("dma read beat delivered with no request");
      return;
    end
    if (reads[0].watched) begin
      if (watch_beats == 0)
        watch_first = cycle;
      watch_last = cycle;
      watch_beats++;
      if (watch_beats == 66) begin
        note($sformatf("input context: 66 beats taken in %0d cycles, %0d offered beats refused",
                       watch_last - watch_first + 1, watch_refused));
        if (watch_refused != 0)
          fail($sformatf("input context load refused %0d offered beats", watch_refused));
        watch_armed = 0;
        watch_beats = 0;
        watch_refused = 0;
      end
    end
    reads[0].delivered++;
    if (reads[0].delivered == reads[0].beats) begin
      if (reads[0].race)
        race_done = 1;
      void'(reads.pop_front());
    end
  endfunction

  // write requests
  function automatic void commit_writes();
    while (writes.size() > 0 && writes[0].beats == 2) begin
      for (int beat = 0; beat < 2; beat++) begin
        logic [63:0] word = writes[0].address + 64'(16 * beat);
        if (retired.exists(word[63:4]))
          fail($sformatf("dma write at %h into the device context of a disabled slot", word));
        memory[word[63:4]] = writes[0].data[beat];
      end
      if (verbose)
        note($sformatf("dma write at %h lands", writes[0].address));
      void'(writes.pop_front());
      void'(pending_writes.pop_front());
      writes_done++;
    end
  endfunction

  function automatic void accept_write(logic [63:0] address, logic [1:0] length);
    write_t request;
    request.address = address;
    request.beats = 0;
    if (address[4:0] != 0)
      fail($sformatf("dma write address %h is not 32-byte aligned", address));
    if (length != 2'd1)
      fail($sformatf("dma write at %h has length %0d, not 1", address, length));
    if (!expected.exists(address[63:4]) || !expected.exists(address[63:4] + 1))
      fail($sformatf("dma write at %h outside every device context", address));
    while (request.beats < 2 && early_beats.size() > 0) begin
      request.data[request.beats] = early_beats.pop_front();
      request.beats++;
    end
    if (verbose)
      note($sformatf("dma write request at %h accepted, %0d beats ahead of it", address,
                     request.beats));
    writes.push_back(request);
    pending_writes.push_back(address);
    commit_writes();
  endfunction

  function automatic void accept_beat(logic [127:0] data);
    foreach (writes[index])
      if (writes[index].beats < 2) begin
        writes[index].data[writes[index].beats] = data;
        writes[index].beats++;
        commit_writes();
        return;
      end
    early_beats.push_back(data);
  endfunction

  // test mode ends every transfer as a reset does, and the DMA side answers nothing
  always @(posedge core_clk) begin
    if (!core_rst_n || !core_functional) begin
      reads.delete();
      writes.delete();
      early_beats.delete();
      pending_writes.delete();
      beats_taken = 0;
      race_armed <= 0;
      watch_beats = 0;
      dma_rd_req_ready <= 0;
      dma_rd_valid <= 0;
      dma_wr_req_ready <= 0;
      dma_wr_ready <= 0;
      if (!core_functional) begin
        dma_rd_data <= {$urandom(), $urandom(), $urandom(), $urandom()};
        dma_rd_error <= $urandom_range(1, 0);
      end
    end else begin
      // a read sees only the writes accepted before its own request
      if (dma_rd_req_valid && dma_rd_req_ready)
        accept_read(dma_rd_req_addr, dma_rd_req_len);
      if (dma_wr_req_valid && dma_wr_req_ready)
        accept_write(dma_wr_req_addr, dma_wr_req_len);
      if (dma_wr_valid && dma_wr_ready) begin
        accept_beat(dma_wr_data);
        beats_taken++;
      end
      if (dma_rd_valid && !dma_rd_ready && reads.size() > 0 && reads[0].watched)
        watch_refused++;
      if (dma_rd_valid && dma_rd_ready)
        deliver_beat();

      mid_burst = (reads.size() > 0 && reads[0].delivered > 0) || beats_taken % 2 == 1;

      if (!(dma_rd_valid && !dma_rd_ready)) begin
        if (reads.size() > 0 && reads[0].due <= cycle
            && (dma_mode != DMA_RANDOM || reads[0].race || chance(85))) begin
          dma_rd_valid <= 1;
          dma_rd_data <= reads[0].data[reads[0].delivered];
          dma_rd_error <= reads[0].error[reads[0].delivered];
        end else begin
          dma_rd_valid <= 0;
          dma_rd_data <= {$urandom(), $urandom(), $urandom(), $urandom()};
          dma_rd_error <= $urandom_range(1, 0);
        end
      end
      case (dma_mode)
        DMA_FAST: begin
          dma_rd_req_ready <= 1;
          dma_wr_req_ready <= 1;
          dma_wr_ready <= 1;
        end
        DMA_STALE: begin
          dma_rd_req_ready <= 1;
          dma_wr_req_ready <= 1;
          dma_wr_ready <= chance(4);
        end
        default: begin
          dma_rd_req_ready <= reads.size() < 12 && chance(70);
          dma_wr_req_ready <= chance(70);
          dma_wr_ready <= chance(75);
        end
      endcase

      // The ring read of a race waits at the port until the edge chosen for it. Other reads
      // are taken, with ready low for a cycle after each handshake, so that a read raised
      // behind one is seen before ready rises for it.
      if (race_hold_first) begin
        race_offered = dma_rd_req_valid && race_armed && race_address >= dma_rd_req_addr
                       && race_address < dma_rd_req_addr + 64'(16 * (int'(dma_rd_req_len) + 1));
        if (race_offered)
          dma_rd_req_ready <= race_accept_at >= 0 && cycle + 1 >= race_accept_at;
        else
          dma_rd_req_ready <= dma_rd_req_valid && !dma_rd_req_ready;
      end
      if (write_gate inside {GATE_REQUEST, GATE_ALL})
        dma_wr_req_ready <= 0;
      if (write_gate inside {GATE_BEATS, GATE_ALL}
          || (write_gate == GATE_LAST_BEAT && beats_taken % 2 == 1))
        dma_wr_ready <= 0;
    end
  end

endmodule
