module ccm_dma_arb
  import ccm_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            gate_test_enable,
  input  logic                            ports_enable,

  // read requesters
  input  logic [DMA_REQUESTERS-1:0]       req_valid,
  output logic [DMA_REQUESTERS-1:0]       req_ready,
  input  logic [DMA_REQUESTERS-1:0][63:4] req_addr,
  input  logic [DMA_REQUESTERS-1:0][1:0]  req_len,
  output logic [DMA_REQUESTERS-1:0]       rsp_valid,
  output logic [127:0]                    rsp_data,
  output logic                            rsp_error,
  output logic                            rsp_last,

  // cache write-back
  input  logic                            wr_req_valid,
  output logic                            wr_req_ready,
  input  logic [63:5]                     wr_req_addr,
  input  logic                            wr_valid,
  output logic                            wr_ready,
  input  logic [127:0]                    wr_data,

  output logic                            dma_idle,

  // dma read
  output logic                            dma_rd_req_valid,
  input  logic                            dma_rd_req_ready,
  output logic [63:0]                     dma_rd_req_addr,
  output logic [1:0]                      dma_rd_req_len,
  input  logic                            dma_rd_valid,
  output logic                            dma_rd_ready,
  input  logic [127:0]                    dma_rd_data,
  input  logic                            dma_rd_error,

  // dma write
  output logic                            dma_wr_req_valid,
  input  logic                            dma_wr_req_ready,
  output logic [63:0]                     dma_wr_req_addr,
  output logic [1:0]                      dma_wr_req_len,
  output logic                            dma_wr_valid,
  input  logic                            dma_wr_ready,
  output logic [127:0]                    dma_wr_data
);

  localparam int REQUESTER_BITS = $clog2(DMA_REQUESTERS);
  localparam int PENDING_DEPTH = 8;
  localparam int PENDING_BITS = $clog2(PENDING_DEPTH);

  typedef logic [REQUESTER_BITS-1:0] requester_t;

  // outstanding reads, in issue order
  logic [PENDING_DEPTH-1:0][REQUESTER_BITS-1:0] pending_requester;
  logic [PENDING_DEPTH-1:0][1:0]                pending_len;
  logic [PENDING_BITS-1:0]                      pending_write;
  logic [PENDING_BITS-1:0]                      pending_read;
  logic [PENDING_BITS:0]                        pending_count;
  logic                                         pending_full;
  logic                                         pending_empty;

  assign pending_full = pending_count[PENDING_BITS];
  assign pending_empty = (pending_count == '0);

  // read request skid
  logic        request_out_valid;
  logic [63:4] request_out_addr;
  logic [1:0]  request_out_len;
  logic        request_skid_valid;
  logic [63:4] request_skid_addr;
  logic [1:0]  request_skid_len;
  logic        request_taken;
  logic        request_out_load;
  logic        request_skid_load;
  logic        request_out_clk;
  logic        request_skid_clk;

  assign request_taken = request_out_valid & dma_rd_req_ready;

  // round-robin grant
  // only registered state gates the grant, so the top port's ready never
  // reaches a requester's ready in the same cycle
  requester_t last_grant;
  requester_t grant_index;
  logic       grant_found;
  logic       can_issue;
  logic       issue;

  requester_t candidate;

  always_comb begin
    grant_index = last_grant;
    grant_found = 1'b0;
    candidate = last_grant;
    for (int k = 1; k <= DMA_REQUESTERS; k++) begin
      candidate = last_grant + requester_t'(k);
      if (!grant_found && req_valid[candidate]) begin
        grant_index = candidate;
        grant_found = 1'b1;
      end
    end
  end

  assign can_issue = ports_enable & ~request_skid_valid & ~pending_full;
  assign issue = can_issue & grant_found;

  always_comb begin
    req_ready = '0;
    req_ready[grant_index] = issue;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_grant <= '0;
    end else if (issue) begin
      last_grant <= grant_index;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_out_valid <= 1'b0;
      request_skid_valid <= 1'b0;
    end else if (issue) begin
      if (request_out_valid & ~request_taken) begin
        request_skid_valid <= 1'b1;
      end else begin
        request_out_valid <= 1'b1;
      end
    end else if (request_taken) begin
      request_out_valid <= request_skid_valid;
      request_skid_valid <= 1'b0;
    end
  end

  // request and skid registers
  assign request_skid_load = issue & request_out_valid & ~request_taken;
  assign request_out_load = issue ? ~(request_out_valid & ~request_taken) : request_taken;

  ccm_bank_gate u_request_skid_gate (
    .clk        (clk),
    .enable     (request_skid_load),
    .test_enable(gate_test_enable),
    .gated_clk  (request_skid_clk)
  );

  ccm_bank_gate u_request_out_gate (
    .clk        (clk),
    .enable     (request_out_load),
    .test_enable(gate_test_enable),
    .gated_clk  (request_out_clk)
  );

  always_ff @(posedge request_skid_clk) begin
    request_skid_addr <= req_addr[grant_index];
  end

  always_ff @(posedge request_out_clk) begin
    request_out_addr <= issue ? req_addr[grant_index] : request_skid_addr;
  end

  gate_covers_request_skid: assert property (@(posedge clk) disable iff (!rst_n)
    (issue & request_out_valid & ~request_taken) |-> request_skid_load);

  gate_covers_request_out: assert property (@(posedge clk) disable iff (!rst_n)
    ((issue & ~(request_out_valid & ~request_taken)) | (~issue & request_taken)) |-> request_out_load);

  // the length leaves on a control port, so it is known from reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_skid_len <= 2'd0;
      request_out_len <= 2'd0;
    end else if (issue) begin
      if (request_out_valid & ~request_taken) begin
        request_skid_len <= req_len[grant_index];
      end else begin
        request_out_len <= req_len[grant_index];
      end
    end else if (request_taken) begin
      request_out_len <= request_skid_len;
    end
  end

  assign dma_rd_req_valid = request_out_valid;
  assign dma_rd_req_addr = {request_out_addr, 4'b0};
  assign dma_rd_req_len = request_out_len;

  // read beats
  // a beat with no outstanding request is taken and dropped
  logic       beat;
  logic       beat_expected;
  logic       beat_last;
  logic [1:0] beat_count;
  requester_t head_requester;
  logic [1:0] head_len;
  logic       response_clk;

  assign dma_rd_ready = ports_enable;
  assign beat = dma_rd_valid & ports_enable;
  assign beat_expected = beat & ~pending_empty;
  assign head_requester = pending_requester[pending_read];
  assign head_len = pending_len[pending_read];
  assign beat_last = (beat_count == head_len);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_write <= '0;
      pending_read <= '0;
      pending_count <= '0;
      beat_count <= 2'd0;
    end else begin
      if (issue) begin
        pending_write <= pending_write + 1'b1;
      end

      if (beat_expected) begin
        beat_count <= beat_last ? 2'd0 : beat_count + 2'd1;
      end

      if (beat_expected & beat_last) begin
        pending_read <= pending_read + 1'b1;
      end

      case ({issue, beat_expected & beat_last})
        2'b10: pending_count <= pending_count + 1'b1;
        2'b01: pending_count <= pending_count - 1'b1;
        default: pending_count <= pending_count;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      pending_requester[pending_write] <= grant_index;
      pending_len[pending_write] <= req_len[grant_index];
    end
  end

  // read response
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_valid <= '0;
      rsp_last <= 1'b0;
    end else begin
      rsp_valid <= '0;
      if (beat_expected) begin
        rsp_valid[head_requester] <= 1'b1;
        rsp_last <= beat_last;
      end
    end
  end

  ccm_bank_gate u_response_gate (
    .clk        (clk),
    .enable     (beat),
    .test_enable(gate_test_enable),
    .gated_clk  (response_clk)
  );

  always_ff @(posedge response_clk) begin
    rsp_data <= dma_rd_data;
    rsp_error <= dma_rd_error;
  end

  gate_covers_response: assert property (@(posedge clk) disable iff (!rst_n)
    (dma_rd_valid & ports_enable) |-> beat);

  // write request
  // The register takes a request without checking that it is free. The cache
  // offers a line's request only after the last beat of the line before, and
  // those beats pass only after the DMA side has accepted that request.
  logic         write_request_out_valid;
  logic [63:5]  write_request_out_addr;
  logic         write_request_in;
  logic         write_request_taken;
  logic         write_request_clk;

  assign wr_req_ready = ports_enable;
  assign write_request_in = wr_req_valid & wr_req_ready;
  assign write_request_taken = write_request_out_valid & dma_wr_req_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_request_out_valid <= 1'b0;
    end else if (write_request_in) begin
      write_request_out_valid <= 1'b1;
    end else if (write_request_taken) begin
      write_request_out_valid <= 1'b0;
    end
  end

  ccm_bank_gate u_write_request_gate (
    .clk        (clk),
    .enable     (write_request_in),
    .test_enable(gate_test_enable),
    .gated_clk  (write_request_clk)
  );

  always_ff @(posedge write_request_clk) begin
    write_request_out_addr <= wr_req_addr;
  end

  gate_covers_write_request: assert property (@(posedge clk) disable iff (!rst_n)
    (wr_req_valid & wr_req_ready) |-> write_request_in);

  // a write-back is always one 32-byte line in two beats
  assign dma_wr_req_valid = write_request_out_valid;
  assign dma_wr_req_addr = {write_request_out_addr, 5'b0};
  assign dma_wr_req_len = 2'd1;

  // write data
  // Beats pass straight to the port, and only for a line whose request the
  // port has already accepted. The cache counts a line as written when its
  // last beat is taken here, which then also means its request is in.
  logic [1:0] write_lines_open;
  logic       write_second_beat;
  logic       write_data_allowed;
  logic       write_request_accepted;
  logic       write_beat_taken;
  logic       write_line_done;

  assign write_data_allowed = write_lines_open != 2'd0;
  assign write_request_accepted = dma_wr_req_valid & dma_wr_req_ready;
  assign write_beat_taken = dma_wr_valid & dma_wr_ready;
  assign write_line_done = write_beat_taken & write_second_beat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_lines_open <= 2'd0;
      write_second_beat <= 1'b0;
    end else begin
      write_lines_open <= write_lines_open + {1'b0, write_request_accepted} - {1'b0, write_line_done};
      write_second_beat <= write_second_beat ^ write_beat_taken;
    end
  end

  assign dma_wr_valid = wr_valid & write_data_allowed;
  assign dma_wr_data = wr_data;
  assign wr_ready = dma_wr_ready & write_data_allowed;

  // idle for the bist start check
  assign dma_idle = pending_empty & ~|rsp_valid & ~write_request_out_valid & ~write_data_allowed;

endmodule
