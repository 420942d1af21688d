module ccm_regs
  import ccm_pkg::*;
(
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        gate_test_enable,

  // register port
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [5:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // core
  input  logic        ports_enable,
  output logic        crcr_write,
  output logic [63:6] crcr_pointer,
  output logic        crcr_cycle,
  output logic        doorbell,
  output logic [63:6] dcbaap,
  output logic [19:0] bw_budget,
  output logic        mbist_start,
  input  logic        ring_running,
  input  logic        ring_halted,
  input  logic        host_error,
  input  logic        mbist_busy,
  input  logic        mbist_done,
  input  logic        mbist_pass,
  input  logic [3:0]  mbist_fail_macro,
  input  logic        mbist_refused
);

  // handshake between the domains
  logic        request;
  logic        held_write;
  logic [5:0]  held_addr;
  logic [31:0] held_wdata;
  logic        acknowledge;
  logic [31:0] read_data;
  logic        core_ready;

  // register domain
  logic       acknowledge_sync;
  logic       ready_sync;
  logic [2:0] settle_count;
  logic       settled;
  logic       access_start;
  logic       local_start;
  logic       forward_start;
  logic       forward_done;

  ccm_sync u_acknowledge_sync (
    .clk  (reg_clk),
    .rst_n(reg_rst_n),
    .d    (acknowledge),
    .q    (acknowledge_sync)
  );

  ccm_sync u_ready_sync (
    .clk  (reg_clk),
    .rst_n(reg_rst_n),
    .d    (core_ready),
    .q    (ready_sync)
  );

  assign settled = &settle_count;
  assign access_start = reg_req & ~reg_ack & ~request;
  assign local_start = access_start & (reg_addr == REG_RESET_STATUS);
  assign forward_start = access_start & (reg_addr != REG_RESET_STATUS) & settled & ~acknowledge_sync;
  assign forward_done = request & acknowledge_sync;

  // After a register reset the core may still hold or be about to raise the
  // acknowledge of the forgotten access. No request is raised until the
  // acknowledge has been seen low for seven cycles, longer than the core
  // takes to see the request low and drop it.
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      settle_count <= 3'd0;
    end else if (!settled) begin
      settle_count <= acknowledge_sync ? 3'd0 : settle_count + 3'd1;
    end
  end

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      if (forward_start) begin
        request <= 1'b1;
      end else if (forward_done) begin
        request <= 1'b0;
      end

      reg_ack <= forward_done | local_start;

      if (forward_done) begin
        reg_rdata <= read_data;
      end else if (local_start) begin
        reg_rdata <= {31'd0, ready_sync};
      end
    end
  end

  // The held access has no reset, so a register reset cannot change it while
  // the core is still capturing it.
  always_ff @(posedge reg_clk) begin
    if (forward_start) begin
      held_write <= reg_write;
      held_addr <= reg_addr;
      held_wdata <= reg_wdata;
    end
  end

  // core domain
  logic        request_sync;
  logic        early_request;
  logic        capture;
  logic        access_valid;
  logic        access_write;
  logic [5:0]  access_addr;
  logic [31:0] access_wdata;
  logic        write_strobe;
  logic [31:0] read_mux;
  logic        access_clk;
  logic        crcr_low_write;
  logic        crcr_high_write;
  logic        dcbaap_low_write;
  logic        dcbaap_high_write;
  logic        budget_write;
  logic        write_gate_enable;
  logic        crcr_low_clk;
  logic        crcr_high_clk;
  logic        dcbaap_low_clk;
  logic        dcbaap_high_clk;
  logic        budget_clk;

  ccm_sync u_request_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (request),
    .q    (request_sync)
  );

  assign capture = request_sync & ~acknowledge & ~access_valid & core_ready;

  // The request level outlives a core reset, so the first access after the
  // clear can be one that software started before or during the reset.
  // early_request marks it until the core has been ready with the request low.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
      access_valid <= 1'b0;
      acknowledge <= 1'b0;
      early_request <= 1'b1;
    end else begin
      core_ready <= ports_enable | mbist_busy;
      access_valid <= capture;

      if (core_ready & ~request_sync) begin
        early_request <= 1'b0;
      end

      if (access_valid) begin
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  ccm_bank_gate u_access_gate (
    .clk        (clk),
    .enable     (capture),
    .test_enable(gate_test_enable),
    .gated_clk  (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write <= held_write;
    access_addr <= held_addr;
    access_wdata <= held_wdata;
  end

  gate_covers_access: assert property (@(posedge clk) disable iff (!rst_n)
    (request_sync & ~acknowledge & ~access_valid & core_ready) |-> capture);

  // register writes
  // An MBIST start met by a core reset is acknowledged and dropped. A doorbell
  // met by one needs no such gate, since the fetcher ignores doorbells until
  // CRCR has been written after the reset.
  assign write_strobe = access_valid & access_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crcr_write <= 1'b0;
      doorbell <= 1'b0;
      mbist_start <= 1'b0;
    end else begin
      crcr_write <= write_strobe & ((access_addr == REG_CRCR_LO) | (access_addr == REG_CRCR_HI));
      doorbell <= write_strobe & (access_addr == REG_DOORBELL);
      mbist_start <= write_strobe & (access_addr == REG_MBIST) & access_wdata[0] & ~early_request;
    end
  end

  // The access registers have no reset, so every register gate opens on
  // access_valid alone and the address decode stays as each bank's select.
  // Reset opens them too, so the reset values are also clocked in where a
  // simulation starts with rst_n already low.
  assign write_gate_enable = access_valid | ~rst_n;
  assign crcr_low_write = write_strobe & (access_addr == REG_CRCR_LO);
  assign crcr_high_write = write_strobe & (access_addr == REG_CRCR_HI);
  assign dcbaap_low_write = write_strobe & (access_addr == REG_DCBAAP_LO);
  assign dcbaap_high_write = write_strobe & (access_addr == REG_DCBAAP_HI);
  assign budget_write = write_strobe & (access_addr == REG_BW_BUDGET);

  ccm_bank_gate u_crcr_low_gate (
    .clk        (clk),
    .enable     (write_gate_enable),
    .test_enable(gate_test_enable),
    .gated_clk  (crcr_low_clk)
  );

  ccm_bank_gate u_crcr_high_gate (
    .clk        (clk),
    .enable     (write_gate_enable),
    .test_enable(gate_test_enable),
    .gated_clk  (crcr_high_clk)
  );

  ccm_bank_gate u_dcbaap_low_gate (
    .clk        (clk),
    .enable     (write_gate_enable),
    .test_enable(gate_test_enable),
    .gated_clk  (dcbaap_low_clk)
  );

  ccm_bank_gate u_dcbaap_high_gate (
    .clk        (clk),
    .enable     (write_gate_enable),
    .test_enable(gate_test_enable),
    .gated_clk  (dcbaap_high_clk)
  );

  ccm_bank_gate u_budget_gate (
    .clk        (clk),
    .enable     (write_gate_enable),
    .test_enable(gate_test_enable),
    .gated_clk  (budget_clk)
  );

  always_ff @(posedge crcr_low_clk or negedge rst_n) begin
    if (!rst_n) begin
      crcr_pointer[31:6] <= '0;
      crcr_cycle <= 1'b0;
    end else if (crcr_low_write) begin
      crcr_pointer[31:6] <= access_wdata[31:6];
      crcr_cycle <= access_wdata[0];
    end
  end

  always_ff @(posedge crcr_high_clk or negedge rst_n) begin
    if (!rst_n) begin
      crcr_pointer[63:32] <= '0;
    end else if (crcr_high_write) begin
      crcr_pointer[63:32] <= access_wdata;
    end
  end

  always_ff @(posedge dcbaap_low_clk or negedge rst_n) begin
    if (!rst_n) begin
      dcbaap[31:6] <= '0;
    end else if (dcbaap_low_write) begin
      dcbaap[31:6] <= access_wdata[31:6];
    end
  end

  always_ff @(posedge dcbaap_high_clk or negedge rst_n) begin
    if (!rst_n) begin
      dcbaap[63:32] <= '0;
    end else if (dcbaap_high_write) begin
      dcbaap[63:32] <= access_wdata;
    end
  end

  always_ff @(posedge budget_clk or negedge rst_n) begin
    if (!rst_n) begin
      bw_budget <= BW_BUDGET_RESET;
    end else if (budget_write) begin
      bw_budget <= access_wdata[19:0];
    end
  end

  gate_covers_crcr_low: assert property (@(posedge clk) disable iff (!rst_n)
    crcr_low_write |-> write_gate_enable);

  gate_covers_crcr_high: assert property (@(posedge clk) disable iff (!rst_n)
    crcr_high_write |-> write_gate_enable);

  gate_covers_dcbaap_low: assert property (@(posedge clk) disable iff (!rst_n)
    dcbaap_low_write |-> write_gate_enable);

  gate_covers_dcbaap_high: assert property (@(posedge clk) disable iff (!rst_n)
    dcbaap_high_write |-> write_gate_enable);

  gate_covers_budget: assert property (@(posedge clk) disable iff (!rst_n)
    budget_write |-> write_gate_enable);

  // register reads
  // The sequencer does not see a ring halt, so host system error is also
  // shown while the ring is halted.
  always_comb begin
    case (access_addr)
      REG_CRCR_LO: read_mux = {crcr_pointer[31:6], 2'b00, ring_running, 2'b00, crcr_cycle};
      REG_CRCR_HI: read_mux = crcr_pointer[63:32];
      REG_DCBAAP_LO: read_mux = {dcbaap[31:6], 6'd0};
      REG_DCBAAP_HI: read_mux = dcbaap[63:32];
      REG_STATUS: read_mux = {20'd0, mbist_fail_macro, 1'b0, mbist_refused, mbist_pass, mbist_done,
                              mbist_busy, host_error | ring_halted, ring_halted, ring_running};
      REG_BW_BUDGET: read_mux = {12'd0, bw_budget};
      default: read_mux = '0;
    endcase
  end

  // like the held access, the read data has no reset, so a core reset cannot
  // change it while the register side samples it
  always_ff @(posedge clk) begin
    if (access_valid) begin
      read_data <= read_mux;
    end
  end

  // crossing data held while the other side samples it
  held_access_stable: assert property (@(posedge reg_clk) disable iff (!reg_rst_n)
    request |=> $stable({held_write, held_addr, held_wdata}));

  read_data_stable: assert property (@(posedge clk) disable iff (!rst_n)
    acknowledge |=> $stable(read_data));

endmodule
