module ccm_ctx_scoreboard #(
  parameter int SB_ENTRIES = 32
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          gate_test_enable,
  input  logic                          ports_enable,

  // key chosen for the front register, and its hold state one cycle later
  input  logic [10:0]                   probe_key,
  output logic                          probe_held,

  // commit of the op in the tag stage
  input  logic                          allocate,
  input  logic                          release_hold,
  output logic [$clog2(SB_ENTRIES)-1:0] allocate_entry,
  output logic                          full,
  output logic                          empty,

  // hold response handed over at the port
  input  logic                          announce,
  input  logic [$clog2(SB_ENTRIES)-1:0] announce_entry,

  // command that waits on its keys
  input  logic                          command_load,
  input  logic [10:0]                   command_key,
  input  logic                          command_wide,
  input  logic                          command_waiting,
  output logic                          command_held,

  // stop requests
  output logic                          stop_valid,
  input  logic                          stop_ready,
  output logic [10:0]                   stop_key
);

  localparam int ENTRY_BITS = $clog2(SB_ENTRIES);
  localparam int GROUPS = (SB_ENTRIES + 7) / 8;

  logic [SB_ENTRIES-1:0]       entry_valid;
  logic [SB_ENTRIES-1:0][10:0] entry_key;
  logic [SB_ENTRIES-1:0]       entry_stop_sent;
  logic [SB_ENTRIES-1:0]       entry_announced;

  // key broadcast, one register copy for every 8 entries
  logic [GROUPS-1:0][10:0] probe_copy;
  logic [GROUPS-1:0][10:0] command_copy;
  logic                    command_copy_wide;
  logic [10:0]             tag_stage_key;

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      probe_copy[g] <= probe_key;
    end
  end

  always_ff @(posedge clk) begin
    tag_stage_key <= probe_copy[0];
  end

  logic command_copy_gate_enable;
  logic command_copy_clk;

  assign command_copy_gate_enable = command_load;

  ccm_bank_gate u_command_copy_gate (
    .clk        (clk),
    .enable     (command_copy_gate_enable),
    .test_enable(gate_test_enable),
    .gated_clk  (command_copy_clk)
  );

  always_ff @(posedge command_copy_clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      command_copy[g] <= command_key;
    end
    command_copy_wide <= command_wide;
  end

  gate_covers_command_copy: assert property (@(posedge clk) disable iff (!rst_n)
    command_load |-> command_copy_gate_enable);

  // lowest free entry
  logic [SB_ENTRIES-1:0] allocate_onehot;

  always_comb begin
    allocate_onehot = '0;
    allocate_entry = '0;
    for (int e = SB_ENTRIES - 1; e >= 0; e--) begin
      if (!entry_valid[e]) begin
        allocate_onehot = '0;
        allocate_onehot[e] = 1'b1;
        allocate_entry = ENTRY_BITS'(e);
      end
    end
  end

  assign full = &entry_valid;
  assign empty = ~|entry_valid;

  // probe match, registered at edge 2
  // the entry that the op ahead allocates at that same edge is not in the
  // compare, so one extra compare against that op's key covers it; an entry
  // that it releases is masked out
  logic [SB_ENTRIES-1:0] probe_match;
  logic [SB_ENTRIES-1:0] probe_compare;
  logic [SB_ENTRIES-1:0] release_onehot;
  logic                  same_cycle_allocate;

  always_comb begin
    for (int e = 0; e < SB_ENTRIES; e++) begin
      probe_compare[e] = entry_valid[e] & (entry_key[e] == probe_copy[e / 8]);
    end
  end

  assign release_onehot = release_hold ? probe_match : '0;
  assign same_cycle_allocate = allocate & (tag_stage_key == probe_copy[0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      probe_match <= '0;
      probe_held <= 1'b0;
    end else begin
      probe_match <= (probe_compare & ~release_onehot) | (same_cycle_allocate ? allocate_onehot : '0);
      probe_held <= |(probe_compare & ~release_onehot) | same_cycle_allocate;
    end
  end

  // command match, registered every cycle
  logic [SB_ENTRIES-1:0] command_match;
  logic [SB_ENTRIES-1:0] command_compare;

  always_comb begin
    for (int e = 0; e < SB_ENTRIES; e++) begin
      command_compare[e] = entry_valid[e]
                         & (entry_key[e][10:5] == command_copy[e / 8][10:5])
                         & (command_copy_wide | entry_key[e][4:0] == command_copy[e / 8][4:0]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_match <= '0;
    end else begin
      command_match <= command_waiting ? command_compare : '0;
    end
  end

  assign command_held = |command_match;

  // stop requests
  // An entry is stopped only once its hold response has left the port, so
  // the holder never sees a stop before the hold it refers to. The entry is
  // chosen a cycle ahead and given up if it is released in the cycle of the
  // stop, so that no stop is sent for a key already released.
  logic                  stop_pending;
  logic                  stop_taken;
  logic [SB_ENTRIES-1:0] stop_candidate;
  logic [SB_ENTRIES-1:0] stop_choice;
  logic [10:0]           stop_choice_key;
  logic [SB_ENTRIES-1:0] stop_onehot;
  logic [10:0]           stop_next_key;
  logic                  stop_chosen;
  logic                  stop_released;
  logic                  stop_load;

  assign stop_candidate = command_match & entry_valid & entry_announced & ~entry_stop_sent;
  assign stop_taken = stop_valid & stop_ready;

  always_comb begin
    stop_choice = '0;
    stop_choice_key = '0;
    for (int e = SB_ENTRIES - 1; e >= 0; e--) begin
      if (stop_candidate[e]) begin
        stop_choice = '0;
        stop_choice[e] = 1'b1;
        stop_choice_key = entry_key[e];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stop_onehot <= '0;
    end else begin
      stop_onehot <= stop_choice;
    end
  end

  always_ff @(posedge clk) begin
    stop_next_key <= stop_choice_key;
  end

  assign stop_chosen = |(stop_onehot & command_match & entry_valid & ~entry_stop_sent);
  assign stop_released = release_hold & |(stop_onehot & probe_match);
  assign stop_load = command_waiting & ports_enable & (~stop_pending | stop_taken) & stop_chosen & ~stop_released;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stop_pending <= 1'b0;
    end else if (stop_load) begin
      stop_pending <= 1'b1;
    end else if (stop_taken) begin
      stop_pending <= 1'b0;
    end
  end

  // The gate leaves out the release, which comes from stage 2 registers of
  // the cache that have no reset, and the load stays a select.
  logic stop_key_gate_enable;
  logic stop_key_clk;

  assign stop_key_gate_enable = command_waiting & ports_enable & (~stop_pending | stop_taken) & stop_chosen;

  ccm_bank_gate u_stop_key_gate (
    .clk        (clk),
    .enable     (stop_key_gate_enable),
    .test_enable(gate_test_enable),
    .gated_clk  (stop_key_clk)
  );

  always_ff @(posedge stop_key_clk or negedge rst_n) begin
    if (!rst_n) begin
      stop_key <= '0;
    end else if (stop_load) begin
      stop_key <= stop_next_key;
    end
  end

  gate_covers_stop_key: assert property (@(posedge clk) disable iff (!rst_n)
    stop_load |-> stop_key_gate_enable);

  assign stop_valid = stop_pending & ports_enable;

  // entries
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_stop_sent <= '0;
      entry_announced <= '0;
    end else begin
      for (int e = 0; e < SB_ENTRIES; e++) begin
        if (allocate && allocate_onehot[e]) begin
          entry_valid[e] <= 1'b1;
          entry_stop_sent[e] <= 1'b0;
          entry_announced[e] <= 1'b0;
        end else begin
          if (release_onehot[e]) begin
            entry_valid[e] <= 1'b0;
          end
          if (stop_load && stop_onehot[e]) begin
            entry_stop_sent[e] <= 1'b1;
          end
          if (announce && announce_entry == ENTRY_BITS'(e)) begin
            entry_announced[e] <= 1'b1;
          end
        end
      end
    end
  end

  // Each key gate opens while its entry is the lowest free one and the
  // allocate strobe stays a select, because the strobe reads stage 2
  // registers of the cache, which have no reset.
  logic [SB_ENTRIES-1:0] entry_key_gate_enable;

  assign entry_key_gate_enable = allocate_onehot;

  for (genvar e = 0; e < SB_ENTRIES; e++) begin : g_entry_key
    logic entry_key_clk;

    ccm_bank_gate u_entry_key_gate (
      .clk        (clk),
      .enable     (entry_key_gate_enable[e]),
      .test_enable(gate_test_enable),
      .gated_clk  (entry_key_clk)
    );

    always_ff @(posedge entry_key_clk) begin
      if (allocate) begin
        entry_key[e] <= tag_stage_key;
      end
    end
  end

  gate_covers_entry_key: assert property (@(posedge clk) disable iff (!rst_n)
    allocate |-> (allocate_onehot & ~entry_key_gate_enable) == '0);

endmodule
