module ccm_ctx_check
  import ccm_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         gate_test_enable,
  input  logic         mem_clk,
  input  logic         test_mode,

  // load an input context
  input  logic         load_valid,
  output logic         load_ready,
  input  logic [63:4]  load_addr,
  input  logic [1:0]   load_kind,

  // check result
  output logic         done_valid,
  input  logic         done_ready,
  output logic [7:0]   done_code,
  output logic [31:0]  done_add,
  output logic [31:0]  done_drop,

  // context read and free, oldest reported input context
  input  logic         read_valid,
  input  logic [5:0]   read_index,
  output logic         read_data_valid,
  output logic [255:0] read_data,
  input  logic         free,

  // dma read
  output logic         rd_req_valid,
  input  logic         rd_req_ready,
  output logic [63:4]  rd_req_addr,
  output logic [1:0]   rd_req_len,
  input  logic         rd_valid,
  input  logic [127:0] rd_data,
  input  logic         rd_error,

  // memory bist
  input  logic         bist_en,
  input  logic [1:0]   bist_men,
  input  logic         bist_wen,
  input  logic         bist_ren,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  output logic [1:0]   bist_zero,
  output logic [1:0]   bist_one
);

  localparam logic [1:0] KIND_ADDRESS = 2'd0;
  localparam logic [1:0] KIND_CONFIGURE = 2'd1;
  localparam logic [6:0] CONTEXT_BEATS = 7'd66;

  // staging areas: input context A in words 0 to 65, B in 128 to 193
  logic [1:0] occupied;
  logic       head;
  logic       new_slot;
  logic       load_slot;
  logic       load_take;
  logic       loading;
  logic [1:0] finishing;
  logic [1:0] kind;

  // requests of at most four beats within one 64-byte block
  logic [63:4] request_addr;
  logic [6:0]  request_left;
  logic [1:0]  request_room;
  logic [1:0]  request_len;
  logic [2:0]  request_end;
  logic        request_take;
  logic        request_gate_enable;
  logic        request_clk;

  // beats
  logic       beat_write;
  logic [6:0] beat;
  logic       read_failed;
  logic       flags_gate_enable;
  logic       flags_clk;
  logic       even_beat_gate_enable;
  logic       even_beat_clk;
  logic       odd_beat_gate_enable;
  logic       odd_beat_clk;

  // input control context and slot context
  logic [31:0] drop;
  logic [31:0] add;
  logic [4:0]  entries;
  logic        port_valid;
  logic [4:0]  highest_add;
  logic        flags_invalid;
  logic        slot_invalid;

  // endpoint fields, dwords 0 to 3 from the even beat and dword 4 from the odd
  logic [4:0]  endpoint_dci;
  logic [2:0]  endpoint_type;
  logic [1:0]  endpoint_mult;
  logic [1:0]  endpoint_error_count;
  logic        streams_set;
  logic        interval_large;
  logic [7:0]  payload_high;
  logic [3:0]  burst;
  logic        burst_large;
  logic [10:0] packet_size;
  logic        packet_size_invalid;
  logic        dequeue_zero;
  logic [15:0] payload_low;
  logic        average_zero;
  logic [4:0]  burst_factor;
  logic [2:0]  mult_factor;
  logic [14:0] burst_payload;
  logic        evaluate;
  logic        endpoint_invalid;

  logic        type_invalid;
  logic        isochronous;
  logic        periodic;
  logic        mult_invalid;
  logic        error_count_invalid;
  logic        endpoint_bad;

  // payload limit check, one cycle behind the other rules
  logic        checking;
  logic        rules_failed;
  logic        payload_checked;
  logic [23:0] requested_payload;
  logic [16:0] payload_limit;
  logic        payload_exceeded;

  // sequencer reads, two words per context
  logic         read_pending;
  logic [5:0]   read_context;
  logic         read_phase;
  logic         read_start;
  logic         read_started;
  logic         read_started_phase;
  logic [127:0] read_low;
  logic [127:0] read_high;
  logic         read_low_clk;
  logic         read_high_clk;

  // staging access
  logic         access;
  logic [7:0]   access_addr;
  logic [63:0]  staging_0_rdata;
  logic [63:0]  staging_1_rdata;

  assign new_slot = occupied[head] ? ~head : head;
  assign load_ready = ~loading & ~|finishing & ~done_valid & ~&occupied;
  assign load_take = load_valid & load_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupied <= '0;
      head <= 1'b0;
    end else begin
      if (free & occupied[head]) begin
        occupied[head] <= 1'b0;
        head <= ~head;
      end
      if (load_take) begin
        occupied[new_slot] <= 1'b1;
        if (~|occupied) begin
          head <= new_slot;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_take) begin
      load_slot <= new_slot;
      kind <= load_kind;
    end
  end

  // load control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loading <= 1'b0;
      finishing <= '0;
      done_valid <= 1'b0;
      request_left <= '0;
      beat <= '0;
    end else begin
      // the last endpoint is checked two cycles after its beat
      finishing <= {finishing[0], 1'b0};
      if (load_take) begin
        loading <= 1'b1;
        request_left <= CONTEXT_BEATS;
        beat <= '0;
      end

      if (request_take) begin
        request_left <= request_left - {5'd0, request_len} - 1'b1;
      end

      if (beat_write) begin
        beat <= beat + 1'b1;
        if (beat == CONTEXT_BEATS - 1'b1) begin
          loading <= 1'b0;
          finishing[0] <= 1'b1;
        end
      end

      if (finishing[1]) begin
        done_valid <= 1'b1;
      end else if (done_ready) begin
        done_valid <= 1'b0;
      end
    end
  end

  // dma requests
  assign request_room = ~request_addr[5:4];
  assign request_len = (request_left > {5'd0, request_room}) ? request_room : 2'(request_left - 1'b1);
  assign rd_req_valid = loading & (request_left != '0);
  assign rd_req_addr = request_addr;
  assign rd_req_len = request_len;
  assign request_take = rd_req_valid & rd_req_ready;

  // A request never crosses its 64-byte block, so only a request that ends
  // the block carries into the block number, whose increment does not wait
  // for the length.
  assign request_end = {1'b0, request_addr[5:4]} + {1'b0, request_len} + 3'd1;

  // The block number keeps its multiplexer, because it steps only with a
  // request that ends the block.
  assign request_gate_enable = load_take | request_take;

  ccm_bank_gate u_request_gate (
    .clk        (clk),
    .enable     (request_gate_enable),
    .test_enable(gate_test_enable),
    .gated_clk  (request_clk)
  );

  gate_covers_request: assert property (@(posedge clk) disable iff (!rst_n)
    (load_take | request_take) |-> request_gate_enable);

  always_ff @(posedge request_clk) begin
    if (load_take) begin
      request_addr <= load_addr;
    end else begin
      request_addr[5:4] <= request_end[1:0];
      if (request_end[2]) begin
        request_addr[63:6] <= request_addr[63:6] + 1'b1;
      end
    end
  end

  // beat capture and field extraction
  assign beat_write = rd_valid & loading;

  assign burst_factor = {1'b0, burst} + 5'd1;
  assign mult_factor = {1'b0, endpoint_mult} + 3'd1;

  always_ff @(posedge clk) begin
    if (load_take) begin
      read_failed <= 1'b0;
    end else if (beat_write & rd_error) begin
      read_failed <= 1'b1;
    end

    if (beat_write & (beat == 7'd2)) begin
      entries <= rd_data[31:27];
      port_valid <= (rd_data[55:48] != 8'd0) & (rd_data[55:48] <= 8'd8);
    end

    // An out-of-range burst, mult or packet size fails on its own, so the
    // limit is built from the in-range bits only.
    burst_payload <= 15'(packet_size) * 15'(burst_factor);
  end

  // drop and add flags
  assign flags_gate_enable = beat_write & (beat == 7'd0);

  ccm_bank_gate u_flags_gate (
    .clk        (clk),
    .enable     (flags_gate_enable),
    .test_enable(gate_test_enable),
    .gated_clk  (flags_clk)
  );

  gate_covers_flags: assert property (@(posedge clk) disable iff (!rst_n)
    (beat_write & (beat == 7'd0)) |-> flags_gate_enable);

  always_ff @(posedge flags_clk) begin
    drop <= rd_data[31:0];
    add <= rd_data[63:32];
  end

  // endpoint dwords 0 to 3
  assign even_beat_gate_enable = beat_write & ~beat[0];

  ccm_bank_gate u_even_beat_gate (
    .clk        (clk),
    .enable     (even_beat_gate_enable),
    .test_enable(gate_test_enable),
    .gated_clk  (even_beat_clk)
  );

  gate_covers_even_beat: assert property (@(posedge clk) disable iff (!rst_n)
    (beat_write & ~beat[0]) |-> even_beat_gate_enable);

  always_ff @(posedge even_beat_clk) begin
    endpoint_dci <= 5'(beat[6:1] - 1'b1);
    endpoint_mult <= rd_data[9:8];
    streams_set <= |rd_data[14:10];
    interval_large <= |rd_data[23:20];
    payload_high <= rd_data[31:24];
    endpoint_error_count <= rd_data[34:33];
    endpoint_type <= rd_data[37:35];
    burst <= rd_data[43:40];
    burst_large <= |rd_data[47:44];
    packet_size <= rd_data[58:48];
    packet_size_invalid <= (rd_data[63:48] == 16'd0) | (rd_data[63:48] > 16'd1024);
    dequeue_zero <= ~|rd_data[127:68];
  end

  // endpoint dword 4
  assign odd_beat_gate_enable = beat_write & beat[0];

  ccm_bank_gate u_odd_beat_gate (
    .clk        (clk),
    .enable     (odd_beat_gate_enable),
    .test_enable(gate_test_enable),
    .gated_clk  (odd_beat_clk)
  );

  gate_covers_odd_beat: assert property (@(posedge clk) disable iff (!rst_n)
    (beat_write & beat[0]) |-> odd_beat_gate_enable);

  always_ff @(posedge odd_beat_clk) begin
    average_zero <= ~|rd_data[15:0];
    payload_low <= rd_data[31:16];
  end

  // endpoint rules, one cycle behind the odd beat
  assign isochronous = (endpoint_type[1:0] == 2'b01);
  assign periodic = endpoint_type[0];
  assign type_invalid = (endpoint_type == 3'd0) | (endpoint_type[2] != endpoint_dci[0]);
  assign mult_invalid = isochronous ? (endpoint_mult == 2'd3) : (endpoint_mult != 2'd0);
  assign error_count_invalid = isochronous ? (endpoint_error_count != 2'd0)
                                           : (endpoint_error_count != 2'd3);
  assign endpoint_bad = type_invalid | packet_size_invalid | burst_large | streams_set | mult_invalid
                      | (periodic & interval_large) | error_count_invalid | dequeue_zero | average_zero;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evaluate <= 1'b0;
      checking <= 1'b0;
    end else begin
      evaluate <= beat_write & beat[0] & (beat > 7'd4);
      checking <= evaluate;
    end
  end

  // The payload limit takes one more cycle, in which the next even beat may
  // replace the fields, so the outcome of the other rules and the payload
  // are held for it.
  always_ff @(posedge clk) begin
    rules_failed <= add[endpoint_dci] & endpoint_bad;
    payload_checked <= add[endpoint_dci] & periodic;
    requested_payload <= {payload_high, payload_low};
    payload_limit <= 17'(burst_payload) * 17'(mult_factor);
  end

  assign payload_exceeded = payload_checked & (requested_payload > {7'd0, payload_limit});

  always_ff @(posedge clk) begin
    if (load_take) begin
      endpoint_invalid <= 1'b0;
    end else if (checking & (rules_failed | payload_exceeded)) begin
      endpoint_invalid <= 1'b1;
    end
  end

  // flag and slot rules
  always_comb begin
    highest_add = 5'd0;
    for (int i = 1; i < 32; i++) begin
      if (add[i]) begin
        highest_add = 5'(i);
      end
    end
  end

  always_comb begin
    case (kind)
      KIND_ADDRESS: flags_invalid = (add != 32'h3) | (drop != 32'h0);
      KIND_CONFIGURE: flags_invalid = (drop[1:0] != 2'b00) | add[1] | ~add[0];
      default: flags_invalid = (drop != 32'h0) | (add[31:2] != 30'h0);
    endcase
  end

  assign slot_invalid = add[0]
                      & (~port_valid | (entries == 5'd0) | ((kind == KIND_CONFIGURE) & (entries < highest_add)));

  always_comb begin
    if (read_failed) begin
      done_code = CC_TRB_ERROR;
    end else if (flags_invalid | slot_invalid | endpoint_invalid) begin
      done_code = CC_PARAMETER_ERROR;
    end else begin
      done_code = CC_SUCCESS;
    end
  end

  assign done_add = add;
  assign done_drop = drop;

  // Sequencer reads take the cycles in which no beat is written, since the
  // dma beats cannot wait.
  assign read_start = read_pending & ~beat_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_phase <= 1'b0;
      read_started <= 1'b0;
      read_data_valid <= 1'b0;
    end else begin
      read_started <= read_start;
      read_data_valid <= read_started & read_started_phase;
      if (read_valid) begin
        read_pending <= 1'b1;
        read_phase <= 1'b0;
      end else if (read_start) begin
        read_phase <= 1'b1;
        if (read_phase) begin
          read_pending <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      read_context <= read_index;
    end
    read_started_phase <= read_phase;
  end

  // The staging read data leaves too little slack for a direct gate on 128
  // flops, so both halves open on read_started and keep the phase as select.
  ccm_bank_gate u_read_low_gate (
    .clk        (clk),
    .enable     (read_started),
    .test_enable(gate_test_enable),
    .gated_clk  (read_low_clk)
  );

  ccm_bank_gate u_read_high_gate (
    .clk        (clk),
    .enable     (read_started),
    .test_enable(gate_test_enable),
    .gated_clk  (read_high_clk)
  );

  gate_covers_read_low: assert property (@(posedge clk) disable iff (!rst_n)
    (read_started & ~read_started_phase) |-> read_started);

  gate_covers_read_high: assert property (@(posedge clk) disable iff (!rst_n)
    (read_started & read_started_phase) |-> read_started);

  always_ff @(posedge read_low_clk) begin
    if (!read_started_phase) begin
      read_low <= {staging_1_rdata, staging_0_rdata};
    end
  end

  always_ff @(posedge read_high_clk) begin
    if (read_started_phase) begin
      read_high <= {staging_1_rdata, staging_0_rdata};
    end
  end

  // dwords 0 to 3 of a context are in its even word, 4 to 7 in the odd
  assign read_data = {read_high, read_low};

  // staging sram, one 64-bit half of each beat in each
  assign access = beat_write | read_start;
  assign access_addr = beat_write ? {load_slot, beat} : {head, read_context, read_phase};

  ccm_sram_256x64 u_staging_0 (
    .clk      (mem_clk),
    .test_mode(test_mode),
    .enable   (access),
    .write    (beat_write),
    .addr     (access_addr),
    .wdata    (rd_data[63:0]),
    .mask     ('1),
    .rdata    (staging_0_rdata),
    .bist_en  (bist_en),
    .bist_men (bist_men[0]),
    .bist_wen (bist_wen),
    .bist_ren (bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_zero(bist_zero[0]),
    .bist_one (bist_one[0])
  );

  ccm_sram_256x64 u_staging_1 (
    .clk      (mem_clk),
    .test_mode(test_mode),
    .enable   (access),
    .write    (beat_write),
    .addr     (access_addr),
    .wdata    (rd_data[127:64]),
    .mask     ('1),
    .rdata    (staging_1_rdata),
    .bist_en  (bist_en),
    .bist_men (bist_men[1]),
    .bist_wen (bist_wen),
    .bist_ren (bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_zero(bist_zero[1]),
    .bist_one (bist_one[1])
  );

endmodule
