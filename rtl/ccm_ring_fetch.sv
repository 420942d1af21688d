module ccm_ring_fetch
  import ccm_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         gate_test_enable,
  input  logic         ports_enable,

  // ring control
  input  logic         crcr_write,
  input  logic [63:6]  crcr_pointer,
  input  logic         crcr_cycle,
  input  logic         doorbell,
  output logic         ring_running,
  output logic         ring_halted,
  output logic         ring_idle,

  // dma read
  output logic         rd_req_valid,
  input  logic         rd_req_ready,
  output logic [63:4]  rd_req_addr,
  output logic [1:0]   rd_req_len,
  input  logic         rd_valid,
  // dword 2, parameter bits 3:1 and the reserved bits of dword 3 carry
  // nothing a command uses
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] rd_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         rd_error,
  input  logic         rd_last,

  // command trbs
  output logic         trb_valid,
  input  logic         trb_ready,
  output logic [127:0] trb_data,
  output logic [63:4]  trb_addr
);

  localparam int DEPTH = 8;

  // ring state
  logic        active;
  logic        pending;
  logic        pointer_loaded;
  logic        ring_doorbell;
  logic        crcr_load;
  logic        start;
  logic [63:6] receive_block;
  logic [1:0]  skip_index;
  logic        cycle_state;

  // reads in flight, oldest in bit 0
  logic [1:0]  outstanding;
  logic [1:0]  read_used;
  logic [1:0]  used_next;
  logic        request_used;
  logic [63:6] request_block;
  logic        sequential;
  logic        accept;
  logic        read_end;
  logic        raise;
  logic        room;
  logic        page_end;
  logic        request_gate_enable;
  logic        request_clk;

  // beat of the oldest read
  logic [1:0]  beat;
  logic        block_done;
  logic        beat_used;
  logic        beat_take;
  logic        beat_owned;
  logic        beat_link;
  logic        beat_stop;
  logic        beat_write;
  logic        beat_error;
  logic        redirect;
  logic        advance;
  logic        receive_load;
  logic        receive_gate_enable;
  logic        receive_clk;

  // trb queue
  // The pointer field is numbered from 0, as synthesis numbers the flops of an
  // indexed array, so their names do not depend on how the entries are written.
  // Packed, since each entry loads on its own gated clock and an unpacked
  // array would be read as a memory whose write ports need one clock.
  logic [DEPTH-1:0][59:0] queue_pointer;
  logic [DEPTH-1:0]       queue_dcs;
  logic [DEPTH-1:0][7:0]  queue_slot;
  logic [DEPTH-1:0][4:0]  queue_endpoint;
  logic [DEPTH-1:0][5:0]  queue_type;
  logic [DEPTH-1:0]       queue_flag;
  logic [3:0]  write_pointer;
  logic [3:0]  commit_pointer;
  logic [3:0]  read_pointer;
  logic [3:0]  queue_count;
  logic [3:0]  write_next;
  logic        visible;
  logic        head_link;
  logic        pop;
  logic [63:4] output_pointer;
  logic        output_gate_enable;
  logic        output_clk;
  logic [DEPTH-1:0] queue_load;
  logic [DEPTH-1:0] queue_clk;

  assign crcr_load = crcr_write & ~ring_running;
  assign ring_doorbell = doorbell & pointer_loaded & ~ring_halted;
  assign start = ~active & pending;

  // beat decode
  assign beat_used = rd_valid & read_used[0];
  assign beat_take = beat_used & ~block_done & (beat >= skip_index) & ~rd_error;
  assign beat_owned = rd_data[96] == cycle_state;
  assign beat_stop = beat_take & ~beat_owned;
  assign beat_write = beat_take & beat_owned;
  assign beat_link = beat_write & (rd_data[111:106] == TRB_LINK);
  assign beat_error = beat_used & rd_error;
  assign redirect = beat_stop | beat_link | beat_error;
  assign read_end = rd_valid & rd_last;
  assign advance = read_end & read_used[0] & ~block_done & ~redirect;

  // read issue
  // A second read is raised only for the next block of the same page, so a
  // read into a new page waits until the last block of the page has arrived.
  assign accept = rd_req_valid & rd_req_ready;
  assign queue_count = write_pointer - read_pointer;
  assign room = (outstanding == 2'd0) ? (queue_count <= 4'd4) : (queue_count == 4'd0);
  assign page_end = &request_block[11:6];
  assign raise = active & ports_enable & ~rd_req_valid & ~beat_used & room
               & ((outstanding == 2'd0) | ((outstanding == 2'd1) & sequential & ~page_end));

  // page_end reads the request block, which has no reset, so the gate opens
  // without it and raise stays as the select behind the gate
  assign request_gate_enable = active & ports_enable & ~rd_req_valid & ~beat_used & room
                             & ((outstanding == 2'd0) | ((outstanding == 2'd1) & sequential));

  assign rd_req_addr = {request_block, 2'b00};
  assign rd_req_len = 2'd3;

  ccm_bank_gate u_request_gate (
    .clk        (clk),
    .enable     (request_gate_enable),
    .test_enable(gate_test_enable),
    .gated_clk  (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (raise) begin
      request_block <= sequential ? request_block + 58'd1 : receive_block;
    end
  end

  gate_covers_request: assert property (@(posedge clk) disable iff (!rst_n)
    raise |-> request_gate_enable);

  // a redirect drops every read younger than the one it came from
  always_comb begin
    used_next = read_used;
    if (redirect) begin
      used_next[1] = 1'b0;
    end
    if (read_end) begin
      used_next = {1'b0, used_next[1]};
    end
    if (accept) begin
      used_next[outstanding[0] & ~read_end] = request_used & ~redirect;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_req_valid <= 1'b0;
      request_used <= 1'b0;
      sequential <= 1'b0;
      outstanding <= 2'd0;
      read_used <= 2'b00;
    end else begin
      if (raise) begin
        rd_req_valid <= 1'b1;
      end else if (rd_req_ready) begin
        rd_req_valid <= 1'b0;
      end

      if (raise) begin
        request_used <= 1'b1;
      end else if (redirect) begin
        request_used <= 1'b0;
      end

      if (raise) begin
        sequential <= 1'b1;
      end else if (redirect | crcr_load) begin
        sequential <= 1'b0;
      end

      outstanding <= outstanding + {1'b0, accept} - {1'b0, read_end};
      read_used <= used_next;
    end
  end

  // ring state
  // A doorbell stays pending until a read whose data will be used is taken
  // with no other read in flight, so a command written behind a read that
  // had already sampled the ring is fetched again.
  // Doorbells are ignored from reset until a CRCR write has loaded the pointer
  // and while the ring is halted, and a halt drops a pending one. A CRCR write
  // therefore never restarts the ring, which could read from a pointer of
  // which software has written only one half.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      pointer_loaded <= 1'b0;
      active <= 1'b0;
      ring_halted <= 1'b0;
    end else begin
      if (beat_error) begin
        pending <= 1'b0;
      end else if (ring_doorbell) begin
        pending <= 1'b1;
      end else if (accept & request_used & (outstanding == 2'd0)) begin
        pending <= 1'b0;
      end

      if (crcr_load) begin
        pointer_loaded <= 1'b1;
      end

      if (beat_stop | beat_error) begin
        active <= 1'b0;
      end else if (start) begin
        active <= 1'b1;
      end

      if (beat_error) begin
        ring_halted <= 1'b1;
      end else if (crcr_load) begin
        ring_halted <= 1'b0;
      end
    end
  end

  halted_without_doorbell: assert property (@(posedge clk) disable iff (!rst_n)
    ring_halted |-> ~pending);

  // dequeue pointer
  // Reset opens the gates of banks that have a reset value, so that value is
  // also clocked in where a simulation starts with rst_n already low.
  assign receive_load = crcr_load | beat_link | advance;
  assign receive_gate_enable = receive_load | ~rst_n;

  ccm_bank_gate u_receive_gate (
    .clk        (clk),
    .enable     (receive_gate_enable),
    .test_enable(gate_test_enable),
    .gated_clk  (receive_clk)
  );

  always_ff @(posedge receive_clk or negedge rst_n) begin
    if (!rst_n) begin
      receive_block <= '0;
    end else if (crcr_load) begin
      receive_block <= crcr_pointer;
    end else if (beat_link) begin
      receive_block <= rd_data[63:6];
    end else if (~beat_stop & advance) begin
      receive_block <= receive_block + 58'd1;
    end
  end

  gate_covers_receive: assert property (@(posedge clk) disable iff (!rst_n)
    (crcr_load | beat_link | (~beat_stop & advance)) |-> receive_gate_enable);

  // skip index and consumer cycle state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skip_index <= 2'd0;
      cycle_state <= 1'b0;
      beat <= 2'd0;
      block_done <= 1'b0;
    end else begin
      if (crcr_load) begin
        skip_index <= 2'd0;
        cycle_state <= crcr_cycle;
      end else if (beat_link) begin
        skip_index <= rd_data[5:4];
        cycle_state <= cycle_state ^ rd_data[97];
      end else if (beat_stop) begin
        skip_index <= beat;
      end else if (advance) begin
        skip_index <= 2'd0;
      end

      if (rd_valid) begin
        beat <= rd_last ? 2'd0 : beat + 2'd1;
      end

      if (read_end) begin
        block_done <= 1'b0;
      end else if (redirect) begin
        block_done <= 1'b1;
      end
    end
  end

  // trb queue
  // Entries of a block stay invisible until its last beat, so a read error on
  // a later beat can still take back the earlier ones.
  assign write_next = write_pointer + {3'd0, beat_write};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      commit_pointer <= 4'd0;
      read_pointer <= 4'd0;
    end else begin
      if (beat_error) begin
        write_pointer <= commit_pointer;
      end else begin
        write_pointer <= write_next;
      end

      if (read_end & read_used[0] & ~beat_error) begin
        commit_pointer <= write_next;
      end

      if (pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_queue
    assign queue_load[i] = beat_write & (write_pointer[2:0] == 3'(i));

    ccm_bank_gate u_queue_gate (
      .clk        (clk),
      .enable     (queue_load[i]),
      .test_enable(gate_test_enable),
      .gated_clk  (queue_clk[i])
    );

    always_ff @(posedge queue_clk[i]) begin
      queue_pointer[i] <= rd_data[63:4];
      queue_dcs[i] <= rd_data[0];
      queue_flag[i] <= rd_data[105];
      queue_type[i] <= rd_data[111:106];
      queue_endpoint[i] <= rd_data[116:112];
      queue_slot[i] <= rd_data[127:120];
    end

    gate_covers_queue: assert property (@(posedge clk) disable iff (!rst_n)
      (beat_write & (write_pointer[2:0] == 3'(i))) |-> queue_load[i]);
  end

  // queue output
  // A link trb stays in the queue only to carry its pointer to trb_addr.
  assign visible = commit_pointer != read_pointer;
  assign head_link = queue_type[read_pointer[2:0]] == TRB_LINK;
  assign pop = visible & (head_link | trb_ready);

  assign trb_valid = visible & ~head_link;
  assign trb_data = {queue_slot[read_pointer[2:0]], 3'd0, queue_endpoint[read_pointer[2:0]],
                     queue_type[read_pointer[2:0]], queue_flag[read_pointer[2:0]], 9'd0,
                     32'd0, queue_pointer[read_pointer[2:0]], 3'd0, queue_dcs[read_pointer[2:0]]};
  assign trb_addr = output_pointer;

  // head_link reads queue entries, which have no reset, so the gate opens
  // while an entry is visible and pop stays as the select behind the gate
  assign output_gate_enable = crcr_load | visible | ~rst_n;

  ccm_bank_gate u_output_gate (
    .clk        (clk),
    .enable     (output_gate_enable),
    .test_enable(gate_test_enable),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      output_pointer <= '0;
    end else if (crcr_load) begin
      output_pointer <= {crcr_pointer, 2'b00};
    end else if (pop) begin
      output_pointer <= head_link ? queue_pointer[read_pointer[2:0]] : output_pointer + 60'd1;
    end
  end

  gate_covers_output: assert property (@(posedge clk) disable iff (!rst_n)
    (crcr_load | pop) |-> output_gate_enable);

  // status
  assign ring_running = active | (write_pointer != read_pointer) | block_done;
  assign ring_idle = ~ring_running & (outstanding == 2'd0) & ~rd_req_valid;

endmodule
