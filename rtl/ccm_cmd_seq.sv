module ccm_cmd_seq
  import ccm_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         gate_test_enable,
  input  logic         mem_clk,
  input  logic         test_mode,

  // decoded commands
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [5:0]   cmd_type,
  input  logic [7:0]   cmd_slot,
  input  logic [4:0]   cmd_endpoint,
  input  logic         cmd_flag,
  input  logic [63:0]  cmd_parameter,
  input  logic [63:4]  cmd_trb_addr,
  input  logic [63:6]  dcbaap,

  // dma read of dcbaa entries
  output logic         rd_req_valid,
  input  logic         rd_req_ready,
  output logic [63:4]  rd_req_addr,
  output logic [1:0]   rd_req_len,
  input  logic         rd_valid,
  input  logic [127:0] rd_data,
  input  logic         rd_error,

  // input-context validator
  output logic         check_load_valid,
  input  logic         check_load_ready,
  output logic [63:4]  check_load_addr,
  output logic [1:0]   check_load_kind,
  input  logic         check_done_valid,
  output logic         check_done_ready,
  input  logic [7:0]   check_code,
  input  logic [31:0]  check_add,
  input  logic [31:0]  check_drop,
  output logic         check_read_valid,
  output logic [5:0]   check_read_index,
  input  logic         check_read_data_valid,
  input  logic [255:0] check_read_data,
  output logic         check_free,

  // bandwidth allocator
  output logic         bw_endpoint_valid,
  output logic         bw_endpoint_add,
  output logic [3:0]   bw_endpoint_interval,
  output logic [23:0]  bw_endpoint_bytes,
  output logic         bw_check_valid,
  input  logic         bw_check_ready,
  output logic [2:0]   bw_check_port,
  output logic [1:0]   bw_check_tier,
  input  logic         bw_result_valid,
  input  logic         bw_result_fits,

  // context cache
  output logic         cache_cmd_valid,
  input  logic         cache_cmd_ready,
  output logic [2:0]   cache_cmd_op,
  output logic [10:0]  cache_cmd_key,
  output logic         cache_cmd_slot_wide,
  output logic [255:0] cache_cmd_data,
  input  logic         cache_rsp_valid,
  input  logic [255:0] cache_rsp_data,
  input  logic         cache_rsp_error,
  input  logic [7:0]   write_queued_count,
  input  logic [7:0]   write_done_count,

  // base addresses for the cache
  input  logic         base_req_valid,
  input  logic [5:0]   base_req_slot,
  output logic         base_rsp_valid,
  output logic         base_rsp_present,
  output logic [63:6]  base_rsp_addr,
  output logic         base_store,
  output logic [63:6]  base_store_addr,

  // completion events
  output logic         completion_valid,
  input  logic         completion_ready,
  output logic [7:0]   completion_code,
  output logic [7:0]   completion_slot,
  output logic [63:4]  completion_trb_addr,

  // status
  output logic         sequencer_idle,
  output logic         slot_any_valid,
  output logic         host_error,

  // memory bist
  input  logic         bist_en,
  input  logic         bist_men,
  input  logic         bist_wen,
  input  logic         bist_ren,
  input  logic [5:0]   bist_addr,
  input  logic         bist_data,
  output logic         bist_zero,
  output logic         bist_one
);

  localparam logic [1:0] KIND_ADDRESS = 2'd0;
  localparam logic [1:0] KIND_CONFIGURE = 2'd1;
  localparam logic [1:0] KIND_EVALUATE = 2'd2;
  localparam logic [23:0] BYTES_ABORT = 24'hff_ffff;

  typedef enum logic [4:0] {
    S_IDLE,
    S_OWN,
    S_BASE_REQUEST,
    S_BASE_DATA,
    S_BASE_WRITE,
    S_FLUSH,
    S_FLUSH_WAIT,
    S_READ_SLOT,
    S_SLOT_WAIT,
    S_DONE_WAIT,
    S_READ_ENDPOINT,
    S_ENDPOINT_WAIT,
    S_NEXT,
    S_STEP,
    S_DROP_READ,
    S_DROP_WAIT,
    S_ADD_READ,
    S_ADD_WAIT,
    S_ABORT,
    S_BW_CHECK,
    S_BW_WAIT,
    S_WRITE_START,
    S_WRITE_READ,
    S_WRITE_READ_WAIT,
    S_MERGE_READ,
    S_MERGE_WAIT,
    S_WRITE,
    S_INVALIDATE,
    S_CLEANUP,
    S_RELEASE,
    S_FINISH
  } state_t;

  // endpoint passes: bandwidth changes first, context writes after the check
  typedef enum logic [1:0] {
    PASS_BW_DROP,
    PASS_BW_ADD,
    PASS_WRITE_DROP,
    PASS_WRITE_ADD
  } pass_t;

  typedef enum logic [1:0] {
    LOAD_NONE,
    LOAD_REQUEST,
    LOAD_ACTIVE,
    LOAD_TAKEN
  } load_t;

  state_t state;
  pass_t  pass;
  load_t  load_state;

  // command
  logic [5:0]  command_type;
  logic [7:0]  command_slot;
  logic [5:0]  slot_index;
  logic        command_flag;
  logic [63:4] command_pointer;
  logic        command_cycle;
  logic [63:4] command_trb_addr;
  logic [4:0]  dci;
  logic [7:0]  code;
  logic        read_failed;
  logic        command_gate_enable;
  logic        command_clk;

  logic is_disable;
  logic is_address;
  logic is_configure;
  logic is_evaluate;
  logic is_reset_endpoint;
  logic is_stop;
  logic is_set_dequeue;
  logic is_reset_device;
  logic is_single;
  logic is_deconfigure;
  logic is_endpoint_list;
  logic failed;

  // slot state
  logic [63:0] enabled;
  logic [63:0] slot_valid;
  logic        owned;
  logic        slot_set;
  logic        bw_sent;
  logic        enabled_gate_enable;
  logic        enabled_clk;
  logic        slot_valid_gate_enable;
  logic        slot_valid_clk;

  // checks of a new command
  logic       new_in_range;
  logic [5:0] new_index;
  logic       new_enabled;
  logic       new_valid;
  logic       new_single;
  logic       new_load;
  logic [7:0] new_code;
  logic       free_found;
  logic [5:0] free_index;
  logic       free_stale;
  logic       enable_request;
  logic [5:0] enable_index;
  logic       invalidate_taken;
  logic       slot_changed;
  logic       command_take;

  // endpoint lists and slot fields
  logic [31:0] add_mask;
  logic [31:0] drop_mask;
  logic [31:0] pass_mask;
  logic [31:0] range_mask;
  logic [31:0] candidates;
  logic        next_found;
  logic [4:0]  next_dci;
  logic        step_found;
  logic [4:0]  step_dci;
  logic [2:0]  port;
  logic [1:0]  tier;
  logic [1:0]  route_tier;
  logic        add_mask_gate_enable;
  logic        add_mask_clk;
  logic        drop_mask_gate_enable;
  logic        drop_mask_clk;

  // context fields of the response
  logic [4:0]  slot_state;
  logic [2:0]  endpoint_state;
  logic        endpoint_allowed;
  logic        endpoint_passed;
  logic        slot_configured;
  logic [4:0]  response_entries;
  logic [255:0] work;
  logic         work_gate_enable;
  logic         work_clk;
  logic [255:0] endpoint_update;
  logic [63:4] dcbaa_entry_addr;
  logic        source_periodic;
  logic [7:0]  source_interval;
  logic [23:0] source_payload;
  logic        endpoint_pulse;

  // cache port: one operation at a time
  logic        outstanding;
  logic        port_free;
  logic        cache_request;
  logic        cache_take;
  logic        cache_read;
  logic        rsp_ok;
  logic        rsp_fail;

  // event
  logic        event_valid;
  logic        event_armed;
  logic [7:0]  event_target;
  logic        event_reached;
  logic        event_free;
  logic        finish;
  logic        completion_gate_enable;
  logic        completion_clk;
  logic        event_target_gate_enable;
  logic        event_target_clk;

  // base address sram
  logic        base_write;
  logic        base_lookup;
  logic [5:0]  base_lookup_slot;
  logic [63:0] base_rdata;
  logic        base_response_gate_enable;
  logic        base_response_clk;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [5:0]  base_unused;
  logic [2:0]  parameter_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign base_unused = base_rdata[5:0];
  assign parameter_unused = cmd_parameter[3:1];

  // command decode
  assign is_disable = (command_type == TRB_DISABLE_SLOT);
  assign is_address = (command_type == TRB_ADDRESS_DEVICE);
  assign is_configure = (command_type == TRB_CONFIGURE_ENDPOINT);
  assign is_evaluate = (command_type == TRB_EVALUATE_CONTEXT);
  assign is_reset_endpoint = (command_type == TRB_RESET_ENDPOINT);
  assign is_stop = (command_type == TRB_STOP_ENDPOINT);
  assign is_set_dequeue = (command_type == TRB_SET_TR_DEQUEUE);
  assign is_reset_device = (command_type == TRB_RESET_DEVICE);
  assign is_single = is_reset_endpoint | is_stop | is_set_dequeue;
  assign is_deconfigure = is_configure & command_flag;
  assign is_endpoint_list = is_configure & ~command_flag;
  assign failed = (code != CC_SUCCESS);

  // checks made when a command is taken
  assign new_in_range = (cmd_slot != 8'd0) & (cmd_slot <= 8'd64);
  assign new_index = 6'(cmd_slot - 1'b1);
  assign new_enabled = new_in_range & enabled[new_index];
  assign new_valid = new_in_range & slot_valid[new_index];

  // lowest disabled slot, registered from the slot flags of the cycle before
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_found <= 1'b1;
      free_index <= 6'd0;
    end else begin
      free_found <= ~&enabled;
      free_index <= 6'd0;
      for (int i = 63; i >= 0; i--) begin
        if (!enabled[i]) begin
          free_index <= 6'(i);
        end
      end
    end
  end

  always_comb begin
    new_single = 1'b0;
    new_load = 1'b0;
    new_code = CC_SUCCESS;
    case (cmd_type)
      TRB_ENABLE_SLOT: begin
        new_code = free_found ? CC_SUCCESS : CC_NO_SLOTS;
      end
      TRB_DISABLE_SLOT: begin
        new_code = new_enabled ? CC_SUCCESS : CC_SLOT_NOT_ENABLED;
      end
      TRB_ADDRESS_DEVICE: begin
        new_code = new_enabled ? CC_SUCCESS : CC_SLOT_NOT_ENABLED;
        new_load = 1'b1;
      end
      TRB_CONFIGURE_ENDPOINT, TRB_EVALUATE_CONTEXT, TRB_RESET_DEVICE: begin
        if (!new_enabled) begin
          new_code = CC_SLOT_NOT_ENABLED;
        end else if (!new_valid) begin
          new_code = CC_CONTEXT_STATE_ERROR;
        end
        new_load = (cmd_type != TRB_RESET_DEVICE) & ~((cmd_type == TRB_CONFIGURE_ENDPOINT) & cmd_flag);
      end
      TRB_RESET_ENDPOINT, TRB_STOP_ENDPOINT, TRB_SET_TR_DEQUEUE: begin
        new_single = 1'b1;
        if (!new_enabled) begin
          new_code = CC_SLOT_NOT_ENABLED;
        end else if (!new_valid) begin
          new_code = CC_CONTEXT_STATE_ERROR;
        end else if (cmd_endpoint == 5'd0) begin
          new_code = CC_ENDPOINT_NOT_ENABLED;
        end
      end
      default: begin
        new_code = CC_TRB_ERROR;
      end
    endcase
  end

  // The next command is taken with the RELEASE of the previous one. No
  // command is taken while the slot flags, or the free slot found from them,
  // still lag a command that changes them.
  assign cmd_ready = ((state == S_IDLE) | ((state == S_FINISH) & event_free)
                      | ((state == S_RELEASE) & cache_take & event_free))
                   & ~free_stale;
  assign command_take = cmd_valid & cmd_ready;

  // context fields
  assign slot_state = cache_rsp_data[127:123];
  assign endpoint_state = cache_rsp_data[2:0];
  assign slot_configured = (slot_state == SLOT_ADDRESSED) | (slot_state == SLOT_CONFIGURED);
  assign response_entries = cache_rsp_data[31:27];

  always_comb begin
    endpoint_allowed = (endpoint_state == EP_STOPPED) | (endpoint_state == EP_ERROR);
    if (is_stop) begin
      endpoint_allowed = (endpoint_state == EP_RUNNING);
    end else if (is_reset_endpoint) begin
      endpoint_allowed = (endpoint_state == EP_HALTED);
    end
  end

  // tier class: nonzero route string nibbles, at most 3
  always_comb begin
    route_tier = 2'd0;
    for (int i = 0; i < 5; i++) begin
      if ((cache_rsp_data[4*i +: 4] != 4'd0) && (route_tier != 2'd3)) begin
        route_tier = route_tier + 1'b1;
      end
    end
  end

  // Disable Slot and Reset Device release every endpoint of the slot, since
  // after either the slot can be addressed again with another route string.
  // The DC form releases DCI 2 to context entries, the endpoints it disables.
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      if (is_disable) begin
        range_mask[i] = (i >= 1);
      end else if (is_reset_device) begin
        range_mask[i] = (i >= 2);
      end else begin
        range_mask[i] = (i >= 2) && (5'(i) <= response_entries);
      end
    end
  end

  // next endpoint of the pass above dci
  always_comb begin
    case (pass)
      PASS_BW_DROP: pass_mask = drop_mask;
      PASS_WRITE_DROP: pass_mask = drop_mask & ~add_mask;
      default: pass_mask = add_mask;
    endcase
  end

  assign candidates = pass_mask & (32'hffff_fffe << dci);

  always_comb begin
    next_found = 1'b0;
    next_dci = 5'd0;
    for (int i = 31; i >= 0; i--) begin
      if (candidates[i]) begin
        next_found = 1'b1;
        next_dci = 5'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    step_found <= next_found;
    step_dci <= next_dci;
  end

  // Single-endpoint update. The working line keeps the endpoint context as
  // read, and the command's change is made on the way to the cache, selected
  // by the registered result of the state check. The check so stays off the
  // response path, and a command that fails it (code 19) writes the line back
  // as read, so that host memory shows the state it failed on.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      endpoint_passed <= 1'b0;
    end else if (command_take) begin
      endpoint_passed <= 1'b0;
    end else if ((state == S_ENDPOINT_WAIT) & rsp_ok) begin
      endpoint_passed <= endpoint_allowed;
    end
  end

  change_only_on_success: assert property (@(posedge clk) disable iff (!rst_n)
    endpoint_passed |-> (code == CC_SUCCESS));

  // code held while the endpoint read is outstanding
  code_stable_in_wait: assert property (@(posedge clk) disable iff (!rst_n)
    (state == S_ENDPOINT_WAIT) |-> $stable(code));

  always_comb begin
    endpoint_update = work;
    if (endpoint_passed & is_set_dequeue) begin
      endpoint_update[95:64] = {command_pointer[31:4], work[67:65], command_cycle};
      endpoint_update[127:96] = command_pointer[63:32];
    end else if (endpoint_passed) begin
      endpoint_update[2:0] = EP_STOPPED;
    end
  end

  // cache operations
  assign port_free = ~outstanding | cache_rsp_valid;
  assign cache_read = (state == S_READ_SLOT) | (state == S_READ_ENDPOINT) | (state == S_DROP_READ)
                    | (state == S_WRITE_READ);
  assign cache_request = cache_read | (state == S_OWN) | (state == S_WRITE) | (state == S_INVALIDATE)
                     | (state == S_FLUSH) | (state == S_RELEASE);
  assign cache_cmd_valid = cache_request & port_free;
  assign cache_take = cache_cmd_valid & cache_cmd_ready;
  assign cache_cmd_key = {slot_index, (state == S_READ_SLOT) ? 5'd0 : dci};
  assign cache_cmd_slot_wide = ~is_single
                             & ((state == S_OWN) | (state == S_INVALIDATE) | (state == S_FLUSH)
                                | (state == S_RELEASE));
  assign cache_cmd_data = endpoint_update;
  assign rsp_ok = cache_rsp_valid & ~cache_rsp_error;
  assign rsp_fail = cache_rsp_valid & cache_rsp_error;

  always_comb begin
    case (state)
      S_OWN: cache_cmd_op = CACHE_OWN;
      S_WRITE: cache_cmd_op = CACHE_WRITE;
      S_INVALIDATE: cache_cmd_op = CACHE_INVALIDATE;
      S_FLUSH: cache_cmd_op = CACHE_FLUSH;
      S_RELEASE: cache_cmd_op = CACHE_RELEASE;
      default: cache_cmd_op = CACHE_READ;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= 1'b0;
    end else if (cache_take) begin
      outstanding <= 1'b1;
    end else if (cache_rsp_valid) begin
      outstanding <= 1'b0;
    end
  end

  // The dcbaa entry address is kept in the working line from the OWN on, as
  // Address Device loads nothing else into it until the entry returns, so the
  // adder stays off the request port. A slot that has a base reads its entry
  // after the checks. The entry is the upper or lower half of the beat by
  // address bit 3.
  assign dcbaa_entry_addr = {dcbaap, 2'b00} + {53'd0, command_slot[7:1]};
  assign rd_req_valid = (state == S_BASE_REQUEST);
  assign rd_req_addr = work[63:4];
  assign rd_req_len = 2'd0;

  // validator
  assign check_load_valid = (load_state == LOAD_REQUEST);
  assign check_load_addr = command_pointer;
  assign check_done_ready = (load_state == LOAD_ACTIVE) & ((state == S_DONE_WAIT) | (state == S_CLEANUP));
  assign check_read_valid = (state == S_ADD_READ) | (state == S_MERGE_READ);
  assign check_read_index = {1'b0, dci} + 6'd1;
  assign check_free = (state == S_CLEANUP) & (load_state == LOAD_TAKEN);

  always_comb begin
    check_load_kind = KIND_EVALUATE;
    if (is_address) begin
      check_load_kind = KIND_ADDRESS;
    end else if (is_configure) begin
      check_load_kind = KIND_CONFIGURE;
    end
  end

  // bandwidth
  assign bw_check_valid = (state == S_BW_CHECK);
  assign bw_check_port = port;
  assign bw_check_tier = tier;
  // endpoint type bit 0 marks the periodic types
  always_comb begin
    if (state == S_ADD_WAIT) begin
      source_periodic = check_read_data[35];
      source_interval = check_read_data[23:16];
      source_payload = {check_read_data[31:24], check_read_data[159:144]};
    end else begin
      source_periodic = cache_rsp_data[35];
      source_interval = cache_rsp_data[23:16];
      source_payload = {cache_rsp_data[31:24], cache_rsp_data[159:144]};
    end
  end

  assign endpoint_pulse = (state == S_ABORT)
                        | ((state == S_DROP_WAIT) & rsp_ok & source_periodic & (endpoint_state != EP_DISABLED))
                        | ((state == S_ADD_WAIT) & check_read_data_valid & source_periodic);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bw_endpoint_valid <= 1'b0;
    end else begin
      bw_endpoint_valid <= endpoint_pulse;
    end
  end

  // An abort adds more bytes than any budget to microframe 0, so the check
  // is refused and the drops already summed are discarded.
  always_ff @(posedge clk) begin
    bw_endpoint_add <= (state != S_DROP_WAIT);
    if (state == S_ABORT) begin
      bw_endpoint_interval <= 4'd0;
      bw_endpoint_bytes <= BYTES_ABORT;
    end else begin
      bw_endpoint_interval <= (source_interval > 8'd15) ? 4'd15 : source_interval[3:0];
      bw_endpoint_bytes <= source_payload;
    end
  end

  // events leave in ring order, each after the write-throughs queued before
  // it are done
  assign event_reached = (8'(write_done_count - event_target) < 8'd128);
  assign completion_valid = event_valid & event_armed & event_reached;
  assign event_free = ~event_valid | (completion_valid & completion_ready);
  assign finish = ((state == S_RELEASE) & cache_take) | (state == S_FINISH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
      event_armed <= 1'b0;
      host_error <= 1'b0;
    end else begin
      if (finish & event_free) begin
        event_valid <= 1'b1;
        event_armed <= 1'b0;
        host_error <= host_error | read_failed;
      end else if (completion_valid & completion_ready) begin
        event_valid <= 1'b0;
      end else if (event_valid) begin
        event_armed <= 1'b1;
      end
    end
  end

  // completion fields
  assign completion_gate_enable = finish & event_free;

  ccm_bank_gate u_completion_gate (
    .clk        (clk),
    .enable     (completion_gate_enable),
    .test_enable(gate_test_enable),
    .gated_clk  (completion_clk)
  );

  gate_covers_completion: assert property (@(posedge clk) disable iff (!rst_n)
    (finish & event_free) |-> completion_gate_enable);

  always_ff @(posedge completion_clk) begin
    completion_code <= code;
    completion_slot <= command_slot;
    completion_trb_addr <= command_trb_addr;
  end

  // The target is taken one cycle after the event is loaded, so it counts
  // the command's last write-through.
  assign event_target_gate_enable = event_valid & ~event_armed;

  ccm_bank_gate u_event_target_gate (
    .clk        (clk),
    .enable     (event_target_gate_enable),
    .test_enable(gate_test_enable),
    .gated_clk  (event_target_clk)
  );

  gate_covers_event_target: assert property (@(posedge clk) disable iff (!rst_n)
    (event_valid & ~event_armed) |-> event_target_gate_enable);

  always_ff @(posedge event_target_clk) begin
    event_target <= write_queued_count;
  end

  assign sequencer_idle = (state == S_IDLE) & ~event_valid & ~outstanding;

  // slot state
  assign slot_any_valid = |slot_valid;

  // the flags change in the cycle after the handshake that changes them
  assign free_stale = enable_request | invalidate_taken | slot_changed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_request <= 1'b0;
      invalidate_taken <= 1'b0;
      slot_changed <= 1'b0;
    end else begin
      enable_request <= command_take & (cmd_type == TRB_ENABLE_SLOT) & free_found;
      invalidate_taken <= (state == S_INVALIDATE) & cache_take;
      slot_changed <= enable_request | invalidate_taken;
    end
  end

  // An entry of the slot arrays is a single flop. Each array is gated as a
  // whole on the cycles that write any entry, and the entry select stays.
  assign enabled_gate_enable = enable_request | invalidate_taken;
  assign slot_valid_gate_enable = base_write | invalidate_taken;

  ccm_bank_gate u_enabled_gate (
    .clk        (clk),
    .enable     (enabled_gate_enable),
    .test_enable(gate_test_enable),
    .gated_clk  (enabled_clk)
  );

  ccm_bank_gate u_slot_valid_gate (
    .clk        (clk),
    .enable     (slot_valid_gate_enable),
    .test_enable(gate_test_enable),
    .gated_clk  (slot_valid_clk)
  );

  gate_covers_enabled: assert property (@(posedge clk) disable iff (!rst_n)
    (enable_request | (invalidate_taken & is_disable & ~failed)) |-> enabled_gate_enable);

  gate_covers_slot_valid: assert property (@(posedge clk) disable iff (!rst_n)
    (((state == S_BASE_WRITE) & ~base_req_valid) | invalidate_taken) |-> slot_valid_gate_enable);

  always_ff @(posedge enabled_clk or negedge rst_n) begin
    if (!rst_n) begin
      enabled <= '0;
    end else begin
      if (enable_request) begin
        enabled[enable_index] <= 1'b1;
      end
      if (invalidate_taken & is_disable & ~failed) begin
        enabled[slot_index] <= 1'b0;
      end
    end
  end

  always_ff @(posedge slot_valid_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      if (base_write) begin
        slot_valid[slot_index] <= 1'b1;
      end
      if (invalidate_taken) begin
        slot_valid[slot_index] <= 1'b0;
      end
    end
  end

  // command registers
  assign command_gate_enable = command_take;

  ccm_bank_gate u_command_gate (
    .clk        (clk),
    .enable     (command_gate_enable),
    .test_enable(gate_test_enable),
    .gated_clk  (command_clk)
  );

  gate_covers_command: assert property (@(posedge clk) disable iff (!rst_n)
    command_take |-> command_gate_enable);

  always_ff @(posedge command_clk) begin
    command_type <= cmd_type;
    command_slot <= cmd_slot;
    if (cmd_type == TRB_ENABLE_SLOT) begin
      command_slot <= free_found ? {2'b00, free_index} + 8'd1 : 8'd0;
    end
    slot_index <= new_index;
    command_flag <= cmd_flag;
    command_pointer <= cmd_parameter[63:4];
    command_cycle <= cmd_parameter[0];
    command_trb_addr <= cmd_trb_addr;
    enable_index <= free_index;
  end

  // sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_IDLE;
      pass <= PASS_BW_DROP;
      load_state <= LOAD_NONE;
      code <= CC_SUCCESS;
      read_failed <= 1'b0;
      owned <= 1'b0;
      slot_set <= 1'b0;
      bw_sent <= 1'b0;
      dci <= 5'd0;
    end else begin
      if (check_load_valid & check_load_ready) begin
        load_state <= LOAD_ACTIVE;
      end
      if (check_done_valid & check_done_ready) begin
        load_state <= LOAD_TAKEN;
      end
      if (check_free) begin
        load_state <= LOAD_NONE;
      end
      if (endpoint_pulse) begin
        bw_sent <= 1'b1;
      end

      case (state)
        S_OWN: begin
          if (cache_take) begin
            owned <= 1'b1;
            if (is_single) begin
              state <= S_READ_ENDPOINT;
            end else if (slot_valid[slot_index]) begin
              state <= S_READ_SLOT;
            end else if (is_address) begin
              state <= S_BASE_REQUEST;
            end else begin
              state <= S_WRITE_START;
            end
          end
        end

        // dcbaa entry of address device
        S_BASE_REQUEST: begin
          if (rd_req_ready) begin
            state <= S_BASE_DATA;
          end
        end

        S_BASE_DATA: begin
          if (rd_valid) begin
            if (rd_error) begin
              code <= CC_TRB_ERROR;
              read_failed <= 1'b1;
              state <= S_CLEANUP;
            end else if (slot_valid[slot_index]) begin
              state <= S_FLUSH;
            end else begin
              state <= S_BASE_WRITE;
            end
          end
        end

        // A slot that had a base has every line of its old base written back
        // and dropped before the new base is stored.
        S_FLUSH: begin
          if (cache_take) begin
            state <= S_FLUSH_WAIT;
          end
        end

        S_FLUSH_WAIT: begin
          if (cache_rsp_valid) begin
            state <= S_BASE_WRITE;
          end
        end

        S_BASE_WRITE: begin
          if (!base_req_valid) begin
            dci <= 5'd0;
            if (slot_valid[slot_index]) begin
              state <= S_MERGE_READ;
            end else begin
              slot_set <= 1'b1;
              state <= S_READ_SLOT;
            end
          end
        end

        S_READ_SLOT: begin
          if (cache_take) begin
            state <= S_SLOT_WAIT;
          end
        end

        S_SLOT_WAIT: begin
          if (rsp_fail) begin
            code <= CC_TRB_ERROR;
            read_failed <= 1'b1;
            state <= S_CLEANUP;
          end else if (rsp_ok) begin
            port <= 3'(cache_rsp_data[50:48] - 1'b1);
            tier <= route_tier;
            pass <= PASS_BW_DROP;
            dci <= 5'd0;
            if ((is_address & slot_configured) | (is_evaluate & (slot_state == 5'd0))
                | ((is_configure | is_reset_device) & ~slot_configured)) begin
              code <= CC_CONTEXT_STATE_ERROR;
              state <= S_CLEANUP;
            end else if (is_address | is_evaluate | is_endpoint_list) begin
              state <= S_DONE_WAIT;
            end else begin
              state <= S_NEXT;
            end
          end
        end

        S_DONE_WAIT: begin
          if (check_done_valid & check_done_ready) begin
            if (check_code == CC_TRB_ERROR) begin
              code <= CC_TRB_ERROR;
              read_failed <= 1'b1;
              state <= S_CLEANUP;
            end else if (check_code != CC_SUCCESS) begin
              code <= CC_PARAMETER_ERROR;
              state <= S_CLEANUP;
            end else if (is_address & ~slot_set) begin
              state <= S_BASE_REQUEST;
            end else if (is_address) begin
              slot_set <= 1'b0;
              dci <= 5'd0;
              state <= S_MERGE_READ;
            end else if (is_evaluate & check_add[1]) begin
              dci <= 5'd1;
              state <= S_WRITE_READ;
            end else if (is_evaluate & check_add[0]) begin
              dci <= 5'd0;
              state <= S_MERGE_READ;
            end else if (is_evaluate) begin
              state <= S_CLEANUP;
            end else begin
              state <= S_NEXT;
            end
          end
        end

        // single-endpoint commands
        S_READ_ENDPOINT: begin
          if (cache_take) begin
            state <= S_ENDPOINT_WAIT;
          end
        end

        S_ENDPOINT_WAIT: begin
          if (rsp_fail) begin
            code <= CC_TRB_ERROR;
            read_failed <= 1'b1;
            state <= S_RELEASE;
          end else if (rsp_ok) begin
            if (endpoint_state == EP_DISABLED) begin
              code <= CC_ENDPOINT_NOT_ENABLED;
              state <= S_RELEASE;
            end else if (!endpoint_allowed) begin
              code <= CC_CONTEXT_STATE_ERROR;
              state <= S_WRITE;
            end else begin
              state <= S_WRITE;
            end
          end
        end

        // the next endpoint is found in one cycle and taken in the next
        S_NEXT: begin
          state <= S_STEP;
        end

        S_STEP: begin
          if (step_found) begin
            dci <= step_dci;
            case (pass)
              PASS_BW_DROP: state <= S_DROP_READ;
              PASS_BW_ADD: state <= S_ADD_READ;
              PASS_WRITE_DROP: state <= S_WRITE_READ;
              default: state <= S_MERGE_READ;
            endcase
          end else if (is_endpoint_list & (pass == PASS_BW_DROP)) begin
            pass <= PASS_BW_ADD;
            dci <= 5'd1;
            state <= S_NEXT;
          end else if (is_endpoint_list & (pass == PASS_WRITE_DROP)) begin
            pass <= PASS_WRITE_ADD;
            dci <= 5'd1;
            state <= S_NEXT;
          end else if ((pass == PASS_WRITE_DROP) | (pass == PASS_WRITE_ADD)) begin
            state <= S_CLEANUP;
          end else if (bw_sent) begin
            state <= S_BW_CHECK;
          end else begin
            state <= S_WRITE_START;
          end
        end

        // bandwidth pass
        S_DROP_READ: begin
          if (cache_take) begin
            state <= S_DROP_WAIT;
          end
        end

        S_DROP_WAIT: begin
          if (rsp_fail) begin
            code <= CC_TRB_ERROR;
            read_failed <= 1'b1;
            state <= S_CLEANUP;
          end else if (rsp_ok) begin
            state <= S_NEXT;
          end
        end

        S_ADD_READ: begin
          state <= S_ADD_WAIT;
        end

        S_ADD_WAIT: begin
          if (check_read_data_valid) begin
            state <= S_NEXT;
          end
        end

        S_ABORT: begin
          state <= S_BW_CHECK;
        end

        S_BW_CHECK: begin
          if (bw_check_ready) begin
            state <= S_BW_WAIT;
          end
        end

        S_BW_WAIT: begin
          if (bw_result_valid) begin
            bw_sent <= 1'b0;
            if (failed) begin
              state <= S_CLEANUP;
            end else if (!bw_result_fits) begin
              code <= CC_BANDWIDTH_ERROR;
              state <= S_CLEANUP;
            end else begin
              state <= S_WRITE_START;
            end
          end
        end

        // context writes
        S_WRITE_START: begin
          pass <= PASS_WRITE_DROP;
          dci <= 5'd0;
          if (is_disable) begin
            state <= S_INVALIDATE;
          end else if (is_endpoint_list) begin
            state <= S_MERGE_READ;
          end else begin
            state <= S_WRITE;
          end
        end

        S_WRITE_READ: begin
          if (cache_take) begin
            state <= S_WRITE_READ_WAIT;
          end
        end

        S_WRITE_READ_WAIT: begin
          if (rsp_fail) begin
            code <= CC_TRB_ERROR;
            read_failed <= 1'b1;
            state <= S_CLEANUP;
          end else if (rsp_ok) begin
            state <= is_evaluate ? S_MERGE_READ : S_WRITE;
          end
        end

        S_MERGE_READ: begin
          state <= S_MERGE_WAIT;
        end

        S_MERGE_WAIT: begin
          if (check_read_data_valid) begin
            state <= S_WRITE;
          end
        end

        S_WRITE: begin
          if (cache_take) begin
            if (is_single) begin
              state <= S_RELEASE;
            end else if (is_address & (dci == 5'd0)) begin
              dci <= 5'd1;
              state <= S_MERGE_READ;
            end else if (is_evaluate & (dci == 5'd1) & add_mask[0]) begin
              dci <= 5'd0;
              state <= S_WRITE_READ;
            end else if (is_address | is_evaluate) begin
              state <= S_CLEANUP;
            end else begin
              state <= S_NEXT;
            end
          end
        end

        S_INVALIDATE: begin
          if (cache_take) begin
            slot_set <= 1'b0;
            state <= S_CLEANUP;
          end
        end

        // undo in order: bandwidth sums, input context, base address, ownership
        S_CLEANUP: begin
          if (bw_sent) begin
            state <= S_ABORT;
          end else if (load_state != LOAD_NONE) begin
            state <= S_CLEANUP;
          end else if (slot_set) begin
            state <= S_INVALIDATE;
          end else if (owned) begin
            state <= S_RELEASE;
          end else begin
            state <= S_FINISH;
          end
        end

        S_RELEASE: begin
          if (cache_take) begin
            owned <= 1'b0;
            state <= event_free ? S_IDLE : S_FINISH;
          end
        end

        S_FINISH: begin
          if (event_free) begin
            state <= S_IDLE;
          end
        end

        default: begin
          state <= S_IDLE;
        end
      endcase

      if (command_take) begin
        code <= new_code;
        read_failed <= 1'b0;
        dci <= new_single ? cmd_endpoint : 5'd0;
        if ((new_code != CC_SUCCESS) || (cmd_type == TRB_ENABLE_SLOT)) begin
          state <= S_FINISH;
        end else begin
          state <= S_OWN;
          if (new_load) begin
            load_state <= LOAD_REQUEST;
          end
        end
      end
    end
  end

  // The masks hold through the sequencer's reset, and rst_n is part of both
  // enables to keep that.
  assign add_mask_gate_enable = rst_n & (((state == S_SLOT_WAIT) & rsp_ok)
                                         | ((state == S_DONE_WAIT) & check_done_valid & check_done_ready));
  assign drop_mask_gate_enable = add_mask_gate_enable | (rst_n & (state == S_DROP_WAIT) & rsp_ok);

  ccm_bank_gate u_add_mask_gate (
    .clk        (clk),
    .enable     (add_mask_gate_enable),
    .test_enable(gate_test_enable),
    .gated_clk  (add_mask_clk)
  );

  ccm_bank_gate u_drop_mask_gate (
    .clk        (clk),
    .enable     (drop_mask_gate_enable),
    .test_enable(gate_test_enable),
    .gated_clk  (drop_mask_clk)
  );

  gate_covers_add_mask: assert property (@(posedge clk) disable iff (!rst_n)
    (((state == S_SLOT_WAIT) & rsp_ok) | ((state == S_DONE_WAIT) & check_done_valid & check_done_ready))
    |-> add_mask_gate_enable);

  gate_covers_drop_mask: assert property (@(posedge clk) disable iff (!rst_n)
    (((state == S_SLOT_WAIT) & rsp_ok) | ((state == S_DONE_WAIT) & check_done_valid & check_done_ready)
     | ((state == S_DROP_WAIT) & rsp_ok & (endpoint_state == EP_DISABLED)))
    |-> drop_mask_gate_enable);

  always_ff @(posedge add_mask_clk) begin
    if (state == S_SLOT_WAIT) begin
      add_mask <= '0;
    end else begin
      add_mask <= is_endpoint_list ? check_add & 32'hffff_fffc : check_add;
    end
  end

  // An added endpoint that is not Disabled is dropped and added again, so its
  // old reservation is released. The drop pass clears the flag of every
  // endpoint that is Disabled.
  always_ff @(posedge drop_mask_clk) begin
    if (state == S_SLOT_WAIT) begin
      drop_mask <= range_mask;
    end else if (state == S_DONE_WAIT) begin
      drop_mask <= (check_drop | check_add) & 32'hffff_fffc;
    end else if (endpoint_state == EP_DISABLED) begin
      drop_mask[dci] <= 1'b0;
    end
  end

  // The response select of the working line leaves no slack for a gate
  // enable. Its gate opens on the loading states alone, and the select stays a
  // multiplexer.
  assign work_gate_enable = (state == S_OWN) | (state == S_BASE_DATA) | (state == S_SLOT_WAIT)
                          | (state == S_ENDPOINT_WAIT) | (state == S_WRITE_READ_WAIT)
                          | (state == S_MERGE_WAIT);

  ccm_bank_gate u_work_gate (
    .clk        (clk),
    .enable     (work_gate_enable),
    .test_enable(gate_test_enable),
    .gated_clk  (work_clk)
  );

  gate_covers_work: assert property (@(posedge clk) disable iff (!rst_n)
    (((state == S_OWN) & is_address) | ((state == S_BASE_DATA) & rd_valid)
     | ((state == S_SLOT_WAIT) & cache_rsp_valid) | ((state == S_ENDPOINT_WAIT) & cache_rsp_valid)
     | ((state == S_WRITE_READ_WAIT) & cache_rsp_valid) | ((state == S_MERGE_WAIT) & check_read_data_valid))
    |-> work_gate_enable);

  // working context: the line that the next write will store, but for the
  // change of a single-endpoint command
  always_ff @(posedge work_clk) begin
    case (state)
      S_OWN: begin
        if (is_address) begin
          work[63:4] <= dcbaa_entry_addr;
        end
      end

      S_BASE_DATA: begin
        if (rd_valid) begin
          work[63:0] <= command_slot[0] ? rd_data[127:64] : rd_data[63:0];
        end
      end

      // address device keeps the entry address
      S_SLOT_WAIT: begin
        if (cache_rsp_valid & ~is_address) begin
          work <= cache_rsp_data;
          if (is_endpoint_list) begin
            work[127:123] <= SLOT_CONFIGURED;
          end else if (is_deconfigure) begin
            work[127:123] <= SLOT_ADDRESSED;
          end else if (is_reset_device) begin
            work[127:123] <= SLOT_DEFAULT;
            work[31:27] <= 5'd1;
          end
        end
      end

      S_ENDPOINT_WAIT: begin
        if (cache_rsp_valid) begin
          work <= cache_rsp_data;
        end
      end

      S_WRITE_READ_WAIT: begin
        if (cache_rsp_valid) begin
          work <= cache_rsp_data;
          if (!is_evaluate) begin
            work[2:0] <= EP_DISABLED;
          end
        end
      end

      // merge the input context into the line
      S_MERGE_WAIT: begin
        if (check_read_data_valid) begin
          if (is_evaluate & (dci == 5'd0)) begin
            work[47:32] <= check_read_data[47:32];
            work[95:86] <= check_read_data[95:86];
          end else if (is_evaluate) begin
            work[63:48] <= check_read_data[63:48];
          end else if (is_configure & (dci == 5'd0)) begin
            work[31:27] <= check_read_data[31:27];
          end else if (is_address & (dci == 5'd0)) begin
            work <= check_read_data;
            work[31:27] <= 5'd1;
            work[127:123] <= command_flag ? SLOT_DEFAULT : SLOT_ADDRESSED;
            work[103:96] <= command_slot;
          end else begin
            work <= check_read_data;
            work[2:0] <= EP_RUNNING;
          end
        end
      end

      default: begin
        work <= work;
      end
    endcase
  end

  // base address sram: the cache's lookups take every cycle they ask for,
  // and the sequencer writes in a cycle with none. The cache takes the
  // stored base as that of the command's slot.
  assign base_write = (state == S_BASE_WRITE) & ~base_req_valid;
  assign base_store = base_write;
  assign base_store_addr = work[63:6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base_lookup <= 1'b0;
      base_rsp_valid <= 1'b0;
    end else begin
      base_lookup <= base_req_valid;
      base_rsp_valid <= base_lookup;
    end
  end

  always_ff @(posedge clk) begin
    if (base_req_valid) begin
      base_lookup_slot <= base_req_slot;
    end
  end

  // base address response
  assign base_response_gate_enable = base_lookup;

  ccm_bank_gate u_base_response_gate (
    .clk        (clk),
    .enable     (base_response_gate_enable),
    .test_enable(gate_test_enable),
    .gated_clk  (base_response_clk)
  );

  gate_covers_base_response: assert property (@(posedge clk) disable iff (!rst_n)
    base_lookup |-> base_response_gate_enable);

  always_ff @(posedge base_response_clk) begin
    base_rsp_present <= slot_valid[base_lookup_slot];
    base_rsp_addr <= base_rdata[63:6];
  end

  ccm_sram_64x64 u_base (
    .clk      (mem_clk),
    .test_mode(test_mode),
    .enable   (base_req_valid | base_write),
    .write    (base_write),
    .addr     (base_req_valid ? base_req_slot : slot_index),
    .wdata    (work[63:0]),
    .mask     ('1),
    .rdata    (base_rdata),
    .bist_en  (bist_en),
    .bist_men (bist_men),
    .bist_wen (bist_wen),
    .bist_ren (bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_zero(bist_zero),
    .bist_one (bist_one)
  );

endmodule
