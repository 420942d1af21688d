module ccm_ctx_cache
  import ccm_pkg::*;
#(
  parameter int SB_ENTRIES = 32
) (
  input  logic         clk,
  input  logic         data_clk,
  input  logic         rst_n,
  input  logic         gate_test_enable,
  input  logic         mem_clk,
  input  logic         test_mode,
  input  logic         ports_enable,

  // lookup port
  input  logic         lkp_valid,
  output logic         lkp_ready,
  input  logic [10:0]  lkp_key,
  input  logic         lkp_hold,
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [255:0] rsp_data,
  output logic         rsp_busy,
  output logic         stop_valid,
  input  logic         stop_ready,
  output logic [10:0]  stop_key,

  // update port
  input  logic         upd_valid,
  output logic         upd_ready,
  input  logic [10:0]  upd_key,
  input  logic         upd_release,
  input  logic [127:0] upd_data,

  // command port
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [2:0]   cmd_op,
  input  logic [10:0]  cmd_key,
  input  logic         cmd_slot_wide,
  input  logic [255:0] cmd_data,
  output logic         cmd_rsp_valid,
  output logic [255:0] cmd_rsp_data,
  output logic         cmd_rsp_error,
  output logic [7:0]   write_queued_count,
  output logic [7:0]   write_done_count,

  // base addresses
  output logic         base_req_valid,
  output logic [5:0]   base_req_slot,
  input  logic         base_rsp_valid,
  input  logic         base_rsp_present,
  input  logic [63:6]  base_rsp_addr,
  input  logic         base_store,
  input  logic [63:6]  base_store_addr,

  // dma read
  output logic         rd_req_valid,
  input  logic         rd_req_ready,
  output logic [63:4]  rd_req_addr,
  output logic [1:0]   rd_req_len,
  input  logic         rd_valid,
  input  logic [127:0] rd_data,
  input  logic         rd_error,

  // dma write
  output logic         wr_req_valid,
  input  logic         wr_req_ready,
  output logic [63:5]  wr_req_addr,
  output logic         wr_valid,
  input  logic         wr_ready,
  output logic [127:0] wr_data,

  // state for the bist start check, tag clear
  output logic         scoreboard_empty,
  output logic         dirty_any,
  output logic         idle,
  input  logic         clear_start,
  output logic         clear_busy,

  // memory bist
  input  logic         bist_en,
  input  logic [4:0]   bist_men,
  input  logic         bist_wen,
  input  logic         bist_ren,
  input  logic [8:0]   bist_addr,
  input  logic         bist_data,
  output logic [4:0]   bist_zero,
  output logic [4:0]   bist_one
);

  localparam int ENTRY_BITS = $clog2(SB_ENTRIES);
  localparam int QUEUE_DEPTH = 8;
  localparam int QUEUE_BITS = 3;
  localparam int UPDATE_DEPTH = 2;
  // response register plus queue, enough for every lookup in flight
  localparam int RESPONSE_DEPTH = 6;
  localparam int RESPONSE_QUEUE = RESPONSE_DEPTH - 1;

  typedef enum logic [4:0] {
    SLOW_IDLE,
    SLOW_START,
    SLOW_KEY_BASE,
    SLOW_KEY_WAIT,
    SLOW_KEY_SUM,
    SLOW_VICTIM,
    SLOW_VICTIM_READ,
    SLOW_VICTIM_BASE,
    SLOW_VICTIM_WAIT,
    SLOW_VICTIM_SUM,
    SLOW_SERVE,
    SLOW_COPY,
    SLOW_READ_REQUEST,
    SLOW_READ_DATA,
    SLOW_TAG,
    SLOW_LINE_READ,
    SLOW_LINE_WAIT,
    SLOW_INVALIDATE,
    SLOW_SET_READ,
    SLOW_SET_WAIT,
    SLOW_SET_WRITE,
    SLOW_RESPOND
  } slow_state_t;

  typedef enum logic [1:0] {
    COMMAND_IDLE,
    COMMAND_WAIT,
    COMMAND_SLOW
  } command_state_t;

  typedef enum logic [1:0] {
    WRITE_REQUEST,
    WRITE_BEAT0,
    WRITE_BEAT1
  } write_state_t;

  // tag word: both ways of a set and the way to replace next
  typedef struct packed {
    logic       valid;
    logic       dirty;
    logic [2:0] tag;
  } tag_way_t;

  typedef struct packed {
    logic                lru;
    tag_way_t [1:0]      way;
  } tag_set_t;

  function automatic tag_set_t set_way(input tag_set_t word, input logic way, input logic valid,
                                       input logic dirty, input logic [2:0] tag);
    tag_set_t result;
    result = word;
    result.way[way] = '{valid: valid, dirty: dirty, tag: tag};
    return result;
  endfunction

  function automatic tag_set_t fill_way(input tag_set_t word, input logic way, input logic dirty,
                                        input logic [2:0] tag);
    tag_set_t result;
    result = set_way(word, way, 1'b1, dirty, tag);
    result.lru = ~way;
    return result;
  endfunction

  function automatic logic victim_way(input tag_set_t word);
    if (!word.way[0].valid) begin
      return 1'b0;
    end
    if (!word.way[1].valid) begin
      return 1'b1;
    end
    return word.lru;
  endfunction

  function automatic logic covers(input logic [10:0] key, input logic [10:0] owner, input logic wide);
    return key[10:5] == owner[10:5] && (wide || key[4:0] == owner[4:0]);
  endfunction

  // base + 32 * dci, from a base and its upper bits plus one, both in
  // registers, so that no long carry chain follows the dci
  function automatic logic [63:5] context_address(input logic [63:6] base, input logic [63:10] base_next,
                                                  input logic [4:0] dci);
    logic [4:0] low;
    low = {1'b0, base[9:6]} + {1'b0, dci[4:1]};
    return {low[4] ? base_next : base[63:10], low[3:0], dci[0]};
  endfunction

  function automatic logic [2:0] next_index(input logic [2:0] index);
    return (index == 3'(RESPONSE_QUEUE - 1)) ? 3'd0 : index + 3'd1;
  endfunction

  // tag clear after reset and after memory bist

  logic [7:0] clear_index;
  logic       clear_gate_enable;
  logic       clear_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_busy <= 1'b1;
    end else if (clear_start) begin
      clear_busy <= 1'b1;
    end else if (clear_busy && clear_index == 8'hff) begin
      clear_busy <= 1'b0;
    end
  end

  assign clear_gate_enable = clear_start | clear_busy;

  ccm_bank_gate u_clear_gate (
    .clk        (clk),
    .enable     (clear_gate_enable),
    .test_enable(gate_test_enable),
    .gated_clk  (clear_clk)
  );

  always_ff @(posedge clear_clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_index <= '0;
    end else if (clear_start) begin
      clear_index <= '0;
    end else begin
      clear_index <= clear_index + 8'd1;
    end
  end

  gate_covers_clear: assert property (@(posedge clk) disable iff (!rst_n)
    (clear_start || clear_busy) |-> clear_gate_enable);

  // request queue: lookups and updates in port order

  logic [QUEUE_DEPTH-1:0]       queue_update;
  logic [QUEUE_DEPTH-1:0][10:0] queue_key;
  logic [QUEUE_DEPTH-1:0]       queue_flag;
  logic [QUEUE_DEPTH-1:0]       queue_fail;
  logic [QUEUE_BITS:0]          queue_head;
  logic [QUEUE_BITS:0]          queue_grant;
  logic [QUEUE_BITS:0]          queue_tail;
  logic [QUEUE_BITS:0]          queue_count;
  logic [QUEUE_BITS:0]          queue_count_next;
  logic                         lookup_ready_register;
  logic                         update_ready_register;
  logic                         lookup_push;
  logic                         update_push;
  logic                         update_take;
  logic [QUEUE_DEPTH-1:0]       queue_tail_entry;
  logic [QUEUE_DEPTH-1:0]       queue_next_entry;
  logic [QUEUE_DEPTH-1:0]       queue_gate_enable;

  logic [UPDATE_DEPTH-1:0][127:0] update_buffer;
  logic [1:0]                     update_write_pointer;
  logic [1:0]                     update_read_pointer;
  logic [1:0]                     update_count;
  logic [1:0]                     update_count_next;
  logic [UPDATE_DEPTH-1:0]        update_gate_enable;

  // decisions made further down
  logic commit;
  logic commit_update;
  logic flush;
  logic slow_fail_mark;
  logic command_line_read;
  logic command_line_write;
  logic command_read_issued;
  logic base_fetch_busy;
  logic write_valid;

  assign lkp_ready = lookup_ready_register & ports_enable & ~clear_busy;
  assign upd_ready = update_ready_register & ports_enable & ~clear_busy;
  assign lookup_push = lkp_valid & lkp_ready;
  assign update_push = upd_valid & upd_ready;

  assign queue_count = queue_tail - queue_head;
  assign queue_count_next = queue_count + (QUEUE_BITS + 1)'(update_push) + (QUEUE_BITS + 1)'(lookup_push)
                          - (QUEUE_BITS + 1)'(commit);
  assign update_count = update_write_pointer - update_read_pointer;
  assign update_count_next = update_count + 2'(update_push) - 2'(commit_update);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_ready_register <= 1'b0;
      update_ready_register <= 1'b0;
    end else begin
      lookup_ready_register <= queue_count_next <= (QUEUE_BITS + 1)'(QUEUE_DEPTH - 2);
      update_ready_register <= queue_count_next <= (QUEUE_BITS + 1)'(QUEUE_DEPTH - 2)
                             && update_count_next < 2'(UPDATE_DEPTH);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_tail <= '0;
      queue_head <= '0;
      update_write_pointer <= '0;
      update_read_pointer <= '0;
    end else begin
      queue_tail <= queue_tail + (QUEUE_BITS + 1)'(update_push) + (QUEUE_BITS + 1)'(lookup_push);
      if (commit) begin
        queue_head <= queue_head + 1'b1;
      end
      if (update_push) begin
        update_write_pointer <= update_write_pointer + 1'b1;
      end
      if (commit_update) begin
        update_read_pointer <= update_read_pointer + 1'b1;
      end
    end
  end

  // queue entries
  // An update and a lookup in one cycle are queued update first. The two
  // entries at the tail are free whenever the port is ready, so they are
  // written in every such cycle and only the tail pointer says what was
  // queued, which keeps the port handshake off the entry enables.
  assign update_take = upd_valid & update_ready_register;

  always_comb begin
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      queue_tail_entry[e] = queue_tail[QUEUE_BITS-1:0] == QUEUE_BITS'(e);
      queue_next_entry[e] = queue_tail[QUEUE_BITS-1:0] + 1'b1 == QUEUE_BITS'(e);
    end
  end

  assign queue_gate_enable = lookup_ready_register ? queue_tail_entry | queue_next_entry : '0;

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_queue
    logic queue_clk;

    ccm_bank_gate u_queue_gate (
      .clk        (clk),
      .enable     (queue_gate_enable[e]),
      .test_enable(gate_test_enable),
      .gated_clk  (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      if (queue_next_entry[e]) begin
        queue_update[e] <= 1'b0;
        queue_key[e] <= lkp_key;
        queue_flag[e] <= lkp_hold;
      end else begin
        queue_update[e] <= update_take;
        queue_key[e] <= update_take ? upd_key : lkp_key;
        queue_flag[e] <= update_take ? upd_release : lkp_hold;
      end
    end
  end

  gate_covers_queue: assert property (@(posedge clk) disable iff (!rst_n)
    lookup_ready_register |-> ((queue_tail_entry | queue_next_entry) & ~queue_gate_enable) == '0);

  // update data, one gate per entry
  for (genvar e = 0; e < UPDATE_DEPTH; e++) begin : g_update
    logic update_clk;

    assign update_gate_enable[e] = update_take & (update_write_pointer[0] == 1'(e));

    ccm_bank_gate u_update_gate (
      .clk        (data_clk),
      .enable     (update_gate_enable[e]),
      .test_enable(gate_test_enable),
      .gated_clk  (update_clk)
    );

    always_ff @(posedge update_clk) begin
      update_buffer[e] <= upd_data;
    end
  end

  gate_covers_update: assert property (@(posedge data_clk) disable iff (!rst_n)
    update_take |-> update_gate_enable[update_write_pointer[0]]);

  // a failed fill marks the op at the head, which then answers busy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_fail <= '0;
    end else begin
      if (lookup_ready_register) begin
        queue_fail <= queue_fail & ~queue_tail_entry & ~queue_next_entry;
      end
      if (slow_fail_mark) begin
        queue_fail[queue_head[QUEUE_BITS-1:0]] <= 1'b1;
      end
    end
  end

  // command ownership

  command_state_t command_state;
  logic           own_active;
  logic           own_owned;
  logic [10:0]    own_key;
  logic           own_wide;
  logic           own_match_valid;
  logic           command_held;
  logic           owned_update_queued;
  logic           command_start;
  logic           command_load;
  logic           command_pending;
  logic           command_granted;
  logic [2:0]     command_op;
  logic [10:0]    command_key;
  logic           command_wide;
  logic           slow_respond;
  logic           slow_error;

  // a WRITE is taken only when its line is queued, the other ops at once;
  // OWN also waits for the base address lookup of the previous OWN
  assign command_start = command_state == COMMAND_IDLE && cmd_valid && !clear_busy
                       && !(cmd_op == CACHE_OWN && base_fetch_busy);
  assign command_load = command_start && cmd_op == CACHE_OWN;
  assign cmd_ready = (command_start && cmd_op != CACHE_WRITE) || command_line_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_state <= COMMAND_IDLE;
      own_active <= 1'b0;
      own_owned <= 1'b0;
      own_match_valid <= 1'b0;
      command_pending <= 1'b0;
      cmd_rsp_valid <= 1'b0;
      cmd_rsp_error <= 1'b0;
    end else begin
      cmd_rsp_valid <= 1'b0;
      cmd_rsp_error <= 1'b0;
      case (command_state)
        COMMAND_IDLE: begin
          if (command_start) begin
            case (cmd_op)
              CACHE_OWN: begin
                own_active <= 1'b1;
                own_owned <= 1'b0;
                own_match_valid <= 1'b0;
                command_state <= COMMAND_WAIT;
              end
              CACHE_RELEASE: begin
                own_active <= 1'b0;
                own_owned <= 1'b0;
                cmd_rsp_valid <= 1'b1;
              end
              default: begin
                command_pending <= 1'b1;
                command_state <= COMMAND_SLOW;
              end
            endcase
          end
        end
        COMMAND_WAIT: begin
          // the match registered from the loaded key is valid one cycle on
          own_match_valid <= 1'b1;
          if (own_match_valid && !command_held && !owned_update_queued) begin
            own_owned <= 1'b1;
            cmd_rsp_valid <= 1'b1;
            command_state <= COMMAND_IDLE;
          end
        end
        COMMAND_SLOW: begin
          if (slow_respond || command_line_write || command_read_issued) begin
            command_pending <= 1'b0;
            cmd_rsp_valid <= 1'b1;
            cmd_rsp_error <= slow_respond && slow_error;
            command_state <= COMMAND_IDLE;
          end
        end
      endcase
    end
  end

  // An update of the command's keys that was taken before they are owned is
  // applied before the command reads them, so ownership also waits for every
  // such update to leave the request queue.
  logic [QUEUE_DEPTH-1:0] queue_live;
  logic [QUEUE_DEPTH-1:0] queue_owned_update;

  always_comb begin
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      queue_live[e] = {1'b0, QUEUE_BITS'(e) - queue_head[QUEUE_BITS-1:0]} < queue_count;
      queue_owned_update[e] = queue_live[e] & queue_update[e] & covers(queue_key[e], own_key, own_wide);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owned_update_queued <= 1'b0;
    end else begin
      owned_update_queued <= |queue_owned_update | (update_push & covers(upd_key, own_key, own_wide));
    end
  end

  logic command_gate_enable;
  logic command_clk;
  logic own_gate_enable;
  logic own_clk;

  assign command_gate_enable = command_start;
  assign own_gate_enable = command_load;

  ccm_bank_gate u_command_gate (
    .clk        (clk),
    .enable     (command_gate_enable),
    .test_enable(gate_test_enable),
    .gated_clk  (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_op <= cmd_op;
    command_key <= cmd_key;
    command_wide <= cmd_slot_wide;
  end

  ccm_bank_gate u_own_gate (
    .clk        (clk),
    .enable     (own_gate_enable),
    .test_enable(gate_test_enable),
    .gated_clk  (own_clk)
  );

  always_ff @(posedge own_clk) begin
    own_key <= cmd_key;
    own_wide <= cmd_slot_wide;
  end

  gate_covers_command: assert property (@(posedge clk) disable iff (!rst_n)
    command_start |-> command_gate_enable);

  gate_covers_own: assert property (@(posedge clk) disable iff (!rst_n)
    command_load |-> own_gate_enable);

  // arbitration for the tag sram at edge 1

  logic                    slow_active;
  logic                    tag_dirty_write;
  logic                    tag_stage_write;
  logic [10:0]             grant_key;
  logic                    grant_update;
  logic                    grant_owned;
  logic                    grant_credit;
  logic                    command_choice;
  logic [10:0]             choice_key;
  logic                    grant_command;
  logic                    grant_queue;
  logic                    grant;
  logic                    queue_waiting;
  logic [2:0]              response_pending;
  logic                    s1_valid;
  logic                    s1_command;
  logic                    s1_update;
  logic [10:0]             s1_key;
  logic                    s1_flag;
  logic                    s1_fail;
  logic                    s2_valid;
  logic                    s2_command;
  logic                    s2_update;
  logic [10:0]             s2_key;
  logic                    s2_flag;
  logic                    s2_fail;

  assign queue_waiting = queue_grant != queue_tail;
  assign grant_key = queue_key[queue_grant[QUEUE_BITS-1:0]];
  assign grant_update = queue_update[queue_grant[QUEUE_BITS-1:0]];
  assign grant_owned = own_owned & covers(grant_key, own_key, own_wide);

  // every granted lookup has room for its response
  assign grant_credit = grant_update
                      | ({1'b0, response_pending} + {3'd0, s1_valid & ~s1_update & ~s1_command}
                         + {3'd0, s2_valid & ~s2_update & ~s2_command} < 4'(RESPONSE_DEPTH));

  // A WRITE enters the pipeline only with the write queue free, so that it
  // queues its line at edge 3. The choice between the command and the queue
  // comes from registers alone, and the flush only stops the grant, so that
  // the front register and the tag address do not wait for edge 3.
  assign command_choice = ~slow_active & command_pending & ~command_granted
                        & ~(command_op == CACHE_WRITE & write_valid);
  assign choice_key = command_choice ? command_key : grant_key;
  assign grant_command = command_choice & ~clear_busy & ~flush;
  assign grant_queue = ~slow_active & ~clear_busy & ~flush & ~command_choice
                     & queue_waiting & ~grant_owned & grant_credit;
  assign grant = grant_command | grant_queue;

  // edge 1: front register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      queue_grant <= '0;
      command_granted <= 1'b0;
    end else begin
      s1_valid <= grant;
      s2_valid <= s1_valid & ~flush;
      if (flush) begin
        queue_grant <= queue_head + (QUEUE_BITS + 1)'(commit);
      end else if (grant_queue) begin
        queue_grant <= queue_grant + 1'b1;
      end
      if (grant_command) begin
        command_granted <= 1'b1;
      end else if (flush && s1_valid && s1_command) begin
        command_granted <= 1'b0;
      end else if (!command_pending) begin
        command_granted <= 1'b0;
      end
    end
  end

  // the front register holds what is chosen in every cycle; s1_valid says
  // whether it was granted
  always_ff @(posedge clk) begin
    s1_command <= command_choice;
    s1_update <= ~command_choice & grant_update;
    s1_key <= choice_key;
    s1_flag <= ~command_choice & queue_flag[queue_grant[QUEUE_BITS-1:0]];
    s1_fail <= ~command_choice & queue_fail[queue_grant[QUEUE_BITS-1:0]];
    s2_command <= s1_command;
    s2_update <= s1_update;
    s2_key <= s1_key;
    s2_flag <= s1_flag;
    s2_fail <= s1_fail;
  end

  // scoreboard

  logic                  probe_held;
  logic                  sb_allocate;
  logic                  sb_release;
  logic [ENTRY_BITS-1:0] sb_allocate_entry;
  logic                  sb_full;
  logic                  announce;
  logic [ENTRY_BITS-1:0] announce_entry;

  ccm_ctx_scoreboard #(
    .SB_ENTRIES(SB_ENTRIES)
  ) u_scoreboard (
    .clk            (clk),
    .rst_n          (rst_n),
    .gate_test_enable(gate_test_enable),
    .ports_enable   (ports_enable),
    .probe_key      (choice_key),
    .probe_held     (probe_held),
    .allocate       (sb_allocate),
    .release_hold   (sb_release),
    .allocate_entry (sb_allocate_entry),
    .full           (sb_full),
    .empty          (scoreboard_empty),
    .announce       (announce),
    .announce_entry (announce_entry),
    .command_load   (command_load),
    .command_key    (cmd_key),
    .command_wide   (cmd_slot_wide),
    .command_waiting(own_active & ~own_owned),
    .command_held   (command_held),
    .stop_valid     (stop_valid),
    .stop_ready     (stop_ready),
    .stop_key       (stop_key)
  );

  // edge 2 to 3: ways compared, commit or flush

  tag_set_t    tag_word;
  logic        hit0;
  logic        hit1;
  logic        hit;
  logic        hit_way;
  logic        hit_dirty;
  logic        s2_lookup;
  logic        hold_busy;
  logic        lookup_busy;
  logic        lookup_read;
  logic        update_write;
  logic        miss;
  logic        slow_begin;
  tag_set_t    stage_word;

  assign hit0 = tag_word.way[0].valid && tag_word.way[0].tag == s2_key[10:8];
  assign hit1 = tag_word.way[1].valid && tag_word.way[1].tag == s2_key[10:8];
  assign hit = hit0 | hit1;
  assign hit_way = hit1;
  assign hit_dirty = tag_word.way[hit_way].dirty;

  assign s2_lookup = s2_valid & ~s2_update & ~s2_command;
  assign hold_busy = s2_flag & (sb_full | probe_held | own_active & covers(s2_key, own_key, own_wide));
  assign lookup_busy = s2_fail | hold_busy;
  assign lookup_read = s2_lookup & ~lookup_busy & hit;
  assign update_write = s2_valid & s2_update & ~s2_fail & hit;
  assign commit_update = s2_valid & s2_update & (s2_fail | hit);
  assign commit = (s2_lookup & (lookup_busy | hit)) | commit_update;
  assign miss = (s2_lookup & ~lookup_busy & ~hit) | (s2_valid & s2_update & ~s2_fail & ~hit);

  // A READ that hits is answered from the lane registers like a lookup. A
  // WRITE queues its line here and, on a hit, rewrites the tag word clean.
  // Every other command op takes the slow path.
  assign command_line_read = s2_valid & s2_command & command_op == CACHE_READ & hit;
  assign command_line_write = s2_valid & s2_command & command_op == CACHE_WRITE;
  assign slow_begin = miss | (s2_valid & s2_command & ~command_line_read & ~command_line_write);

  // setting a dirty bit or writing a line rewrites the tag word, so the
  // younger ops that read it are flushed as for a miss
  assign tag_dirty_write = update_write & ~hit_dirty;
  assign tag_stage_write = tag_dirty_write | (command_line_write & hit);
  assign flush = slow_begin | tag_stage_write;
  assign stage_word = fill_way(tag_word, hit_way, ~command_line_write, s2_key[10:8]);

  assign sb_allocate = lookup_read & s2_flag;
  assign sb_release = commit_update & s2_flag;

  // edges 3 to 5: lane registers and response

  logic                  s3_valid;
  logic                  s3_busy;
  logic                  s3_granted;
  logic [ENTRY_BITS-1:0] s3_entry;
  logic                  s4_valid;
  logic                  s4_busy;
  logic                  s4_granted;
  logic [ENTRY_BITS-1:0] s4_entry;
  logic [255:0]          lane;
  logic [3:0][63:0]      data_rdata;
  logic                  data_read;
  logic                  data_read_issued;
  logic                  line_write;
  logic [8:0]            line_write_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      data_read_issued <= 1'b0;
      command_read_issued <= 1'b0;
      line_write <= 1'b0;
    end else begin
      s3_valid <= s2_lookup & commit;
      s4_valid <= s3_valid;
      data_read_issued <= data_read;
      command_read_issued <= command_line_read;
      line_write <= command_line_write & hit;
    end
  end

  always_ff @(posedge clk) begin
    line_write_addr <= {hit_way, s2_key[7:0]};
  end

  always_ff @(posedge clk) begin
    s3_busy <= lookup_busy;
    s3_granted <= sb_allocate;
    s3_entry <= sb_allocate_entry;
    s4_busy <= s3_busy;
    s4_granted <= s3_granted;
    s4_entry <= s3_entry;
  end

  // lane registers take the sram outputs directly
  // The lanes are gated on their select, a register output with 2.65 ns of
  // slack in the 1.3 layout. Their low data slack is the sram read path,
  // which the gate does not lengthen.
  logic lane_gate_enable;
  logic lane_clk;

  assign lane_gate_enable = data_read_issued;

  ccm_bank_gate u_lane_gate (
    .clk        (data_clk),
    .enable     (lane_gate_enable),
    .test_enable(gate_test_enable),
    .gated_clk  (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    lane <= {data_rdata[3], data_rdata[2], data_rdata[1], data_rdata[0]};
  end

  gate_covers_lane: assert property (@(posedge data_clk) disable iff (!rst_n)
    data_read_issued |-> lane_gate_enable);

  // response register and queue
  logic                                         response_taken;
  logic                                         response_load;
  logic [RESPONSE_QUEUE-1:0][255:0]             response_queue_data;
  logic [RESPONSE_QUEUE-1:0]                    response_queue_busy;
  logic [RESPONSE_QUEUE-1:0]                    response_queue_granted;
  logic [RESPONSE_QUEUE-1:0][ENTRY_BITS-1:0]    response_queue_entry;
  logic [2:0]                                   response_queue_read;
  logic [2:0]                                   response_queue_write;
  logic [2:0]                                   response_queue_count;
  logic                                         response_queue_push;
  logic                                         response_queue_pop;
  logic [255:0]                                 response_in_data;
  logic                                         response_granted;
  logic [ENTRY_BITS-1:0]                        response_entry;

  assign response_in_data = s4_busy ? '0 : lane;
  assign response_taken = rsp_valid & rsp_ready;
  assign response_load = ~rsp_valid | response_taken;
  assign response_queue_pop = response_load & (response_queue_count != '0);
  assign response_queue_push = s4_valid & ~(response_load & response_queue_count == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      response_queue_read <= '0;
      response_queue_write <= '0;
      response_queue_count <= '0;
      response_pending <= '0;
    end else begin
      if (response_load) begin
        rsp_valid <= response_queue_pop | s4_valid;
      end
      if (response_queue_pop) begin
        response_queue_read <= next_index(response_queue_read);
      end
      if (response_queue_push) begin
        response_queue_write <= next_index(response_queue_write);
      end
      response_queue_count <= response_queue_count + 3'(response_queue_push) - 3'(response_queue_pop);
      response_pending <= response_pending + 3'(s2_lookup & commit) - 3'(response_taken);
    end
  end

  always_ff @(posedge data_clk) begin
    if (response_queue_pop) begin
      rsp_data <= response_queue_data[response_queue_read];
    end else if (response_load) begin
      rsp_data <= response_in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (response_queue_pop) begin
      rsp_busy <= response_queue_busy[response_queue_read];
      response_granted <= response_queue_granted[response_queue_read];
      response_entry <= response_queue_entry[response_queue_read];
    end else if (response_load) begin
      rsp_busy <= s4_busy;
      response_granted <= s4_granted;
      response_entry <= s4_entry;
    end
  end

  // the entry at the write index is free whenever a response is at edge 4,
  // so it is written without waiting for the port handshake
  logic [RESPONSE_QUEUE-1:0] response_queue_gate_enable;

  for (genvar e = 0; e < RESPONSE_QUEUE; e++) begin : g_response_queue
    logic response_queue_clk;

    assign response_queue_gate_enable[e] = s4_valid & (response_queue_write == 3'(e));

    ccm_bank_gate u_response_queue_gate (
      .clk        (clk),
      .enable     (response_queue_gate_enable[e]),
      .test_enable(gate_test_enable),
      .gated_clk  (response_queue_clk)
    );

    always_ff @(posedge response_queue_clk) begin
      response_queue_data[e] <= response_in_data;
      response_queue_busy[e] <= s4_busy;
      response_queue_granted[e] <= s4_granted;
      response_queue_entry[e] <= s4_entry;
    end
  end

  gate_covers_response_queue: assert property (@(posedge clk) disable iff (!rst_n)
    s4_valid |-> response_queue_gate_enable[response_queue_write]);

  assign announce = response_taken & response_granted;
  assign announce_entry = response_entry;

  // slow path: fills, write-backs and command accesses

  slow_state_t   slow_state;
  logic          slow_command;
  logic [10:0]   slow_key;
  tag_set_t      slow_tags;
  logic          slow_way;
  logic          slow_hit;
  logic          slow_evict;
  logic          slow_wide;
  logic [2:0]    slow_op;
  logic          beat;
  logic          read_error_seen;
  logic          slow_base_valid;
  logic [63:6]   response_base;
  logic [28:10]  response_low_next;
  logic [46:28]  response_middle_next;
  logic [63:10]  response_base_next;
  logic [1:0]    response_settle;
  logic          response_carry;
  logic          response_ready;
  logic [63:5]   response_address;
  logic [63:5]   key_address;
  logic          victim_queue;
  logic [4:0]    set_index;
  logic [2:0]    victim_tag;
  logic          slow_flush;
  logic          flush_victim;
  tag_set_t      set_invalid_word;
  logic [1:0]    set_match;
  logic [1:0]    set_dropped_dirty;

  // write queue entry
  logic          write_queued;
  write_state_t  write_state;
  logic [10:0]   write_key;
  logic [255:0]  write_data;
  logic [63:5]   write_address;
  logic          write_done;

  assign slow_active = slow_state != SLOW_IDLE;
  assign victim_tag = slow_tags.way[slow_way].tag;

  // A FLUSH walks the slot's sets as an INVALIDATE does, and each dirty line
  // that it drops takes the victim path as the slow key, so that it is
  // written back to the base still stored for the slot.
  assign slow_flush = slow_command && slow_op == CACHE_FLUSH;
  assign flush_victim = slow_state == SLOW_SET_WRITE && slow_flush && |set_dropped_dirty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slow_state <= SLOW_IDLE;
    end else begin
      case (slow_state)
        SLOW_IDLE: begin
          if (slow_begin) begin
            slow_state <= SLOW_START;
          end
        end
        SLOW_START: begin
          if (!slow_command) begin
            slow_state <= SLOW_KEY_BASE;
          end else if (slow_op == CACHE_READ) begin
            slow_state <= slow_hit ? SLOW_LINE_READ : SLOW_KEY_BASE;
          end else if (slow_wide) begin
            slow_state <= SLOW_SET_READ;
          end else begin
            slow_state <= SLOW_INVALIDATE;
          end
        end
        SLOW_KEY_BASE: begin
          slow_state <= SLOW_KEY_WAIT;
        end
        SLOW_KEY_WAIT: begin
          if (slow_base_valid && !base_rsp_present) begin
            slow_state <= SLOW_RESPOND;
          end else if (slow_base_valid && response_carry) begin
            slow_state <= SLOW_KEY_SUM;
          end else if (slow_base_valid) begin
            slow_state <= SLOW_VICTIM;
          end
        end
        SLOW_KEY_SUM: begin
          if (response_ready) begin
            slow_state <= SLOW_VICTIM;
          end
        end
        SLOW_VICTIM: begin
          if (!slow_evict) begin
            slow_state <= SLOW_SERVE;
          end else if (!write_valid) begin
            slow_state <= SLOW_VICTIM_READ;
          end
        end
        SLOW_VICTIM_READ: begin
          slow_state <= SLOW_VICTIM_BASE;
        end
        SLOW_VICTIM_BASE: begin
          slow_state <= SLOW_VICTIM_WAIT;
        end
        SLOW_VICTIM_WAIT: begin
          if (slow_base_valid) begin
            slow_state <= (base_rsp_present && response_carry) ? SLOW_VICTIM_SUM : SLOW_SERVE;
          end
        end
        SLOW_VICTIM_SUM: begin
          if (response_ready) begin
            slow_state <= SLOW_SERVE;
          end
        end
        SLOW_SERVE: begin
          if (slow_flush) begin
            slow_state <= (set_index == 5'd0) ? SLOW_RESPOND : SLOW_SET_READ;
          end else if (write_valid && write_key == slow_key) begin
            slow_state <= SLOW_COPY;
          end else begin
            slow_state <= SLOW_READ_REQUEST;
          end
        end
        SLOW_COPY: begin
          slow_state <= SLOW_TAG;
        end
        SLOW_READ_REQUEST: begin
          if (rd_req_ready) begin
            slow_state <= SLOW_READ_DATA;
          end
        end
        SLOW_READ_DATA: begin
          if (rd_valid && beat) begin
            slow_state <= SLOW_TAG;
          end
        end
        SLOW_TAG: begin
          if (!slow_command) begin
            slow_state <= SLOW_IDLE;
          end else if (read_error_seen) begin
            slow_state <= SLOW_RESPOND;
          end else begin
            slow_state <= SLOW_LINE_READ;
          end
        end
        SLOW_LINE_READ: begin
          slow_state <= SLOW_LINE_WAIT;
        end
        SLOW_LINE_WAIT: begin
          slow_state <= SLOW_RESPOND;
        end
        SLOW_INVALIDATE: begin
          slow_state <= SLOW_RESPOND;
        end
        SLOW_SET_READ: begin
          slow_state <= SLOW_SET_WAIT;
        end
        SLOW_SET_WAIT: begin
          slow_state <= SLOW_SET_WRITE;
        end
        SLOW_SET_WRITE: begin
          if (flush_victim) begin
            slow_state <= SLOW_VICTIM;
          end else begin
            slow_state <= (set_index == 5'd31) ? SLOW_RESPOND : SLOW_SET_READ;
          end
        end
        default: begin
          slow_state <= SLOW_IDLE;
        end
      endcase
    end
  end

  // a lookup or update whose fill failed is answered from the queue head
  assign slow_fail_mark = !slow_command
                        && ((slow_state == SLOW_KEY_WAIT && slow_base_valid && !base_rsp_present)
                            || (slow_state == SLOW_TAG && read_error_seen));

  assign slow_respond = slow_state == SLOW_RESPOND && slow_command;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slow_error <= 1'b0;
    end else if (slow_state == SLOW_START) begin
      slow_error <= 1'b0;
    end else if ((slow_state == SLOW_KEY_WAIT && slow_base_valid && !base_rsp_present)
                 || (slow_state == SLOW_TAG && read_error_seen)) begin
      slow_error <= 1'b1;
    end
  end

  // The gate opens on any op in stage 2 and the start stays a select,
  // because the start reads the stage 2 registers and the tag word, which
  // have no reset.
  logic slow_gate_enable;
  logic slow_clk;

  assign slow_gate_enable = (slow_state == SLOW_IDLE && s2_valid) || flush_victim;

  ccm_bank_gate u_slow_gate (
    .clk        (clk),
    .enable     (slow_gate_enable),
    .test_enable(gate_test_enable),
    .gated_clk  (slow_clk)
  );

  always_ff @(posedge slow_clk) begin
    if (slow_state == SLOW_IDLE && slow_begin) begin
      slow_command <= s2_command;
      slow_key <= s2_key;
      slow_tags <= tag_word;
      slow_hit <= hit;
      slow_way <= hit ? hit_way : victim_way(tag_word);
      slow_op <= command_op;
      slow_wide <= command_wide;
    end
    if (flush_victim) begin
      slow_key[4:0] <= set_index;
      slow_tags <= tag_word;
      slow_way <= set_dropped_dirty[1];
    end
  end

  gate_covers_slow: assert property (@(posedge clk) disable iff (!rst_n)
    ((slow_state == SLOW_IDLE && slow_begin) || flush_victim) |-> slow_gate_enable);

  always_ff @(posedge clk) begin
    if (slow_state == SLOW_START) begin
      slow_evict <= slow_tags.way[slow_way].valid & slow_tags.way[slow_way].dirty;
      set_index <= '0;
    end
    if (flush_victim) begin
      slow_evict <= 1'b1;
    end
    if (slow_state == SLOW_SET_WRITE) begin
      set_index <= set_index + 5'd1;
    end
    if (slow_state == SLOW_READ_REQUEST) begin
      beat <= 1'b0;
    end else if (slow_state == SLOW_READ_DATA && rd_valid) begin
      beat <= 1'b1;
    end
  end

  // fill and write-back addresses
  logic response_base_gate_enable;
  logic response_base_clk;
  logic key_address_gate_enable;
  logic key_address_clk;

  assign response_base_gate_enable = slow_base_valid;
  assign key_address_gate_enable = slow_state == SLOW_VICTIM;

  ccm_bank_gate u_response_base_gate (
    .clk        (clk),
    .enable     (response_base_gate_enable),
    .test_enable(gate_test_enable),
    .gated_clk  (response_base_clk)
  );

  always_ff @(posedge response_base_clk) begin
    response_base <= base_rsp_addr;
  end

  ccm_bank_gate u_key_address_gate (
    .clk        (clk),
    .enable     (key_address_gate_enable),
    .test_enable(gate_test_enable),
    .gated_clk  (key_address_clk)
  );

  always_ff @(posedge key_address_clk) begin
    key_address <= response_address;
  end

  gate_covers_response_base: assert property (@(posedge clk) disable iff (!rst_n)
    slow_base_valid |-> response_base_gate_enable);

  gate_covers_key_address: assert property (@(posedge clk) disable iff (!rst_n)
    (slow_state == SLOW_VICTIM) |-> key_address_gate_enable);

  // an error on either beat fails the fill, also with idle cycles between them
  always_ff @(posedge clk) begin
    if (slow_state == SLOW_READ_DATA) begin
      read_error_seen <= read_error_seen | (rd_valid & rd_error);
    end else if (slow_state != SLOW_TAG) begin
      read_error_seen <= 1'b0;
    end
  end

  // base address of a fill or write-back
  // The upper bits plus one take three cycles, a third of the carry chain in
  // each, and the slow path waits for them after a lookup only when 32 * dci
  // carries into them. The victim shares the set, and so the dci, of the
  // missing key.
  assign response_carry = ({1'b0, base_rsp_addr[9:6]} + {1'b0, slow_key[4:1]}) > 5'd15;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_settle <= '0;
    end else if (slow_base_valid) begin
      response_settle <= '0;
    end else if (!response_ready) begin
      response_settle <= response_settle + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    response_low_next <= {1'b0, response_base[27:10]} + 19'd1;
    response_middle_next <= {1'b0, response_base[45:28]} + 19'(response_low_next[28]);
    response_base_next <= {response_base[63:46] + 18'(response_middle_next[46]), response_middle_next[45:28],
                           response_low_next[27:10]};
  end

  assign response_ready = response_settle == 2'd3;
  assign response_address = context_address(response_base, response_base_next, slow_key[4:0]);

  assign rd_req_valid = slow_state == SLOW_READ_REQUEST;
  assign rd_req_addr = {key_address, 1'b0};
  assign rd_req_len = 2'd1;

  // base address of the owned slot
  // It is looked up once the OWN is taken, beside the ownership check, so
  // that the WRITEs of the command need no lookup of their own, and it is
  // loaded again when the sequencer stores a base for the slot (Address
  // Device). A slot that had a base gets its new one only after a FLUSH of
  // the slot, so no line of the old base is left, and no fill, victim or base
  // lookup of the slot can start while its command owns it. The last
  // write-back of the FLUSH can still wait in the write queue, which serves
  // misses of its key, but the command's WRITEs queue behind it before the
  // slot is released.
  logic          slow_base_request;
  logic          base_fetch_pending;
  logic          base_fetch_issue;
  logic          base_fetch_lookup;
  logic          base_fetch_response;
  logic          base_fetch_live;
  logic          command_base_load;
  logic [63:6]   command_base;
  logic [28:10]  command_low_next;
  logic [46:28]  command_middle_next;
  logic [63:10]  command_base_next;
  logic [63:5]   command_address;

  assign slow_base_request = slow_state == SLOW_KEY_BASE || slow_state == SLOW_VICTIM_BASE;
  assign base_fetch_issue = base_fetch_pending & ~slow_base_request;
  assign base_fetch_busy = base_fetch_pending | base_fetch_lookup | base_fetch_response;

  // the lookup answers two cycles after its request
  assign slow_base_valid = base_rsp_valid & ~base_fetch_response;

  assign command_base_load = base_store
                           | (base_rsp_present
                              & ((base_fetch_response & base_fetch_live)
                                 | (slow_command & slow_state == SLOW_KEY_WAIT & slow_base_valid)));

  assign base_req_valid = slow_base_request | base_fetch_pending;

  always_comb begin
    base_req_slot = own_key[10:5];
    if (slow_state == SLOW_VICTIM_BASE) begin
      base_req_slot = {victim_tag, slow_key[7:5]};
    end else if (slow_state == SLOW_KEY_BASE) begin
      base_req_slot = slow_key[10:5];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base_fetch_pending <= 1'b0;
      base_fetch_lookup <= 1'b0;
      base_fetch_response <= 1'b0;
      base_fetch_live <= 1'b0;
    end else begin
      base_fetch_lookup <= base_fetch_issue;
      base_fetch_response <= base_fetch_lookup;
      if (command_load) begin
        base_fetch_pending <= 1'b1;
      end else if (base_fetch_issue) begin
        base_fetch_pending <= 1'b0;
      end
      if (command_start && (cmd_op == CACHE_OWN || cmd_op == CACHE_INVALIDATE || cmd_op == CACHE_RELEASE)) begin
        base_fetch_live <= command_load;
      end
    end
  end

  // The gate leaves out slow_command, which has no reset, and the load stays
  // a select.
  logic command_base_gate_enable;
  logic command_base_clk;

  assign command_base_gate_enable = base_store
                                  | (base_rsp_present
                                     & ((base_fetch_response & base_fetch_live)
                                        | (slow_state == SLOW_KEY_WAIT & slow_base_valid)));

  ccm_bank_gate u_command_base_gate (
    .clk        (clk),
    .enable     (command_base_gate_enable),
    .test_enable(gate_test_enable),
    .gated_clk  (command_base_clk)
  );

  always_ff @(posedge command_base_clk) begin
    if (base_store) begin
      command_base <= base_store_addr;
    end else if (command_base_load) begin
      command_base <= base_rsp_addr;
    end
  end

  gate_covers_command_base: assert property (@(posedge clk) disable iff (!rst_n)
    command_base_load |-> command_base_gate_enable);

  // The address is current five cycles after the base load and carries no
  // valid flag. A WRITE comes only after a READ of its slot has answered
  // under the same OWN, or after a stored base and the validator's read of
  // the context that it writes, so it reaches edge 3 nine cycles after the
  // load at the earliest.
  always_ff @(posedge clk) begin
    command_low_next <= {1'b0, command_base[27:10]} + 19'd1;
    command_middle_next <= {1'b0, command_base[45:28]} + 19'(command_low_next[28]);
    command_base_next <= {command_base[63:46] + 18'(command_middle_next[46]), command_middle_next[45:28],
                          command_low_next[27:10]};
    command_address <= context_address(command_base, command_base_next, command_key[4:0]);
  end

  // write queue: one line at a time, write-backs and write-throughs in order

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_queued <= 1'b0;
      victim_queue <= 1'b0;
      write_state <= WRITE_REQUEST;
    end else begin
      if (slow_state == SLOW_VICTIM_READ) begin
        write_valid <= 1'b1;
      end
      // a dirty line of a slot with no base address has nowhere to go
      if (slow_state == SLOW_VICTIM_WAIT && slow_base_valid) begin
        write_valid <= base_rsp_present;
        victim_queue <= base_rsp_present;
      end
      if (slow_state == SLOW_SERVE && victim_queue) begin
        victim_queue <= 1'b0;
        write_queued <= 1'b1;
      end
      if (command_line_write) begin
        write_valid <= 1'b1;
        write_queued <= 1'b1;
      end
      if (write_done) begin
        write_valid <= 1'b0;
        write_queued <= 1'b0;
      end
      case (write_state)
        WRITE_REQUEST: begin
          if (wr_req_valid && wr_req_ready) begin
            write_state <= WRITE_BEAT0;
          end
        end
        WRITE_BEAT0: begin
          if (wr_ready) begin
            write_state <= WRITE_BEAT1;
          end
        end
        default: begin
          if (wr_ready) begin
            write_state <= WRITE_REQUEST;
          end
        end
      endcase
    end
  end

  assign write_done = write_state == WRITE_BEAT1 && wr_ready;

  // write queue registers
  logic write_done_gate_enable;
  logic write_done_clk;

  assign write_done_gate_enable = write_done;

  ccm_bank_gate u_write_done_gate (
    .clk        (clk),
    .enable     (write_done_gate_enable),
    .test_enable(gate_test_enable),
    .gated_clk  (write_done_clk)
  );

  always_ff @(posedge write_done_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_done_count <= '0;
    end else begin
      write_done_count <= write_done_count + 8'd1;
    end
  end

  gate_covers_write_done: assert property (@(posedge clk) disable iff (!rst_n)
    write_done |-> write_done_gate_enable);

  // These gates open on any op in stage 2 and a WRITE stays a select,
  // because a WRITE is queued from the stage 2 registers, which have no reset.
  logic write_key_gate_enable;
  logic write_key_clk;
  logic victim_push;
  logic write_address_gate_enable;
  logic write_address_clk;
  logic write_data_gate_enable;
  logic write_data_clk;

  assign write_key_gate_enable = slow_state == SLOW_VICTIM_READ || s2_valid;

  ccm_bank_gate u_write_key_gate (
    .clk        (clk),
    .enable     (write_key_gate_enable),
    .test_enable(gate_test_enable),
    .gated_clk  (write_key_clk)
  );

  always_ff @(posedge write_key_clk) begin
    if (slow_state == SLOW_VICTIM_READ) begin
      write_key <= {victim_tag, slow_key[7:0]};
    end
    if (command_line_write) begin
      write_key <= s2_key;
    end
  end

  assign victim_push = slow_state == SLOW_SERVE && victim_queue;
  assign write_address_gate_enable = victim_push || s2_valid;

  ccm_bank_gate u_write_address_gate (
    .clk        (clk),
    .enable     (write_address_gate_enable),
    .test_enable(gate_test_enable),
    .gated_clk  (write_address_clk)
  );

  always_ff @(posedge write_address_clk) begin
    if (victim_push) begin
      write_address <= response_address;
    end
    if (command_line_write) begin
      write_address <= command_address;
    end
  end

  always_ff @(posedge write_address_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_queued_count <= '0;
    end else if (victim_push || command_line_write) begin
      write_queued_count <= write_queued_count + 8'd1;
    end
  end

  assign write_data_gate_enable = (slow_state == SLOW_VICTIM_WAIT && slow_base_valid) || s2_valid;

  ccm_bank_gate u_write_data_gate (
    .clk        (data_clk),
    .enable     (write_data_gate_enable),
    .test_enable(gate_test_enable),
    .gated_clk  (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    if (slow_state == SLOW_VICTIM_WAIT && slow_base_valid) begin
      write_data <= lane;
    end
    if (command_line_write) begin
      write_data <= cmd_data;
    end
  end

  gate_covers_write_key: assert property (@(posedge clk) disable iff (!rst_n)
    (slow_state == SLOW_VICTIM_READ || command_line_write) |-> write_key_gate_enable);

  gate_covers_write_address: assert property (@(posedge clk) disable iff (!rst_n)
    (victim_push || command_line_write) |-> write_address_gate_enable);

  gate_covers_write_data: assert property (@(posedge data_clk) disable iff (!rst_n)
    ((slow_state == SLOW_VICTIM_WAIT && slow_base_valid) || command_line_write) |-> write_data_gate_enable);

  assign wr_req_valid = write_queued && write_state == WRITE_REQUEST;
  assign wr_req_addr = write_address;
  assign wr_valid = write_queued && write_state != WRITE_REQUEST;
  assign wr_data = (write_state == WRITE_BEAT1) ? write_data[255:128] : write_data[127:0];

  // dirty lines, for the bist start check

  logic [9:0] dirty_lines;
  logic       dirty_drop;
  logic [1:0] set_dirty_drops;
  logic       dirty_rise;
  logic [1:0] dirty_fall;

  always_comb begin
    set_invalid_word = tag_word;
    set_match = '0;
    set_dropped_dirty = '0;
    for (int w = 0; w < 2; w++) begin
      if (tag_word.way[w].valid && tag_word.way[w].tag == slow_key[10:8]) begin
        set_invalid_word = set_way(set_invalid_word, w[0], 1'b0, 1'b0, 3'd0);
        set_match[w] = 1'b1;
        set_dropped_dirty[w] = tag_word.way[w].dirty;
      end
    end
  end

  // a dirty line that a FLUSH drops counts where its victim is read
  assign set_dirty_drops = (slow_state == SLOW_SET_WRITE && !slow_flush)
                         ? 2'(set_dropped_dirty[0]) + 2'(set_dropped_dirty[1])
                         : 2'd0;
  assign dirty_drop = (slow_state == SLOW_VICTIM_READ)
                    | (command_line_write && hit && hit_dirty)
                    | (slow_state == SLOW_INVALIDATE && slow_hit && slow_tags.way[slow_way].dirty);

  // the count follows its changes one cycle later, and a pending rise counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dirty_lines <= '0;
      dirty_rise <= 1'b0;
      dirty_fall <= '0;
    end else if (clear_busy) begin
      dirty_lines <= '0;
      dirty_rise <= 1'b0;
      dirty_fall <= '0;
    end else begin
      dirty_rise <= tag_dirty_write;
      dirty_fall <= 2'(dirty_drop) + set_dirty_drops;
      dirty_lines <= dirty_lines + 10'(dirty_rise) - 10'(dirty_fall);
    end
  end

  assign dirty_any = (dirty_lines != '0) | dirty_rise | write_valid;

  // nothing queued or in flight towards the srams
  assign idle = (queue_count == '0) & ~s1_valid & ~s2_valid & ~s3_valid & ~s4_valid & ~slow_active;

  // command response data

  assign cmd_rsp_data = cmd_rsp_error ? '0 : lane;

  // sram ports

  logic        tag_enable;
  logic        tag_write;
  logic [7:0]  tag_addr;
  logic [31:0] tag_wdata;
  logic [31:0] tag_rdata;
  logic        tag_read_issued;
  logic [3:0]  data_enable;
  logic        data_write;
  logic [8:0]  data_addr;
  logic [3:0][63:0] data_wdata;
  tag_set_t    fill_word;
  tag_set_t    tag_set_wdata;

  assign fill_word = read_error_seen
                   ? set_way(slow_tags, slow_way, 1'b0, 1'b0, 3'd0)
                   : fill_way(slow_tags, slow_way, 1'b0, slow_key[10:8]);

  always_comb begin
    tag_enable = 1'b0;
    tag_write = 1'b0;
    tag_addr = choice_key[7:0];
    tag_set_wdata = '0;
    if (clear_busy) begin
      tag_enable = 1'b1;
      tag_write = 1'b1;
      tag_addr = clear_index;
    end else if (tag_stage_write) begin
      tag_enable = 1'b1;
      tag_write = 1'b1;
      tag_addr = s2_key[7:0];
      tag_set_wdata = stage_word;
    end else if (slow_state == SLOW_TAG) begin
      tag_enable = 1'b1;
      tag_write = 1'b1;
      tag_addr = slow_key[7:0];
      tag_set_wdata = fill_word;
    end else if (slow_state == SLOW_INVALIDATE) begin
      tag_enable = slow_hit;
      tag_write = 1'b1;
      tag_addr = slow_key[7:0];
      tag_set_wdata = set_way(slow_tags, slow_way, 1'b0, 1'b0, 3'd0);
    end else if (slow_state == SLOW_SET_READ) begin
      tag_enable = 1'b1;
      tag_addr = {slow_key[7:5], set_index};
    end else if (slow_state == SLOW_SET_WRITE) begin
      tag_enable = |set_match;
      tag_write = 1'b1;
      tag_addr = {slow_key[7:5], set_index};
      tag_set_wdata = set_invalid_word;
    end else if (grant) begin
      tag_enable = 1'b1;
    end
  end

  assign tag_wdata = {21'd0, tag_set_wdata};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_read_issued <= 1'b0;
    end else begin
      tag_read_issued <= tag_enable & ~tag_write;
    end
  end

  // tag word register beside the tag sram
  logic tag_word_gate_enable;
  logic tag_word_clk;

  assign tag_word_gate_enable = tag_read_issued;

  ccm_bank_gate u_tag_word_gate (
    .clk        (clk),
    .enable     (tag_word_gate_enable),
    .test_enable(gate_test_enable),
    .gated_clk  (tag_word_clk)
  );

  always_ff @(posedge tag_word_clk) begin
    tag_word <= tag_rdata[10:0];
  end

  gate_covers_tag_word: assert property (@(posedge clk) disable iff (!rst_n)
    tag_read_issued |-> tag_word_gate_enable);

  always_comb begin
    data_enable = '0;
    data_write = 1'b0;
    data_addr = {hit_way, s2_key[7:0]};
    data_wdata[0] = update_buffer[update_read_pointer[0]][63:0];
    data_wdata[1] = update_buffer[update_read_pointer[0]][127:64];
    data_wdata[2] = write_data[191:128];
    data_wdata[3] = write_data[255:192];
    data_read = 1'b0;
    if (slow_active) begin
      data_addr = {slow_way, slow_key[7:0]};
      case (slow_state)
        SLOW_VICTIM_READ,
        SLOW_LINE_READ: begin
          data_enable = 4'b1111;
          data_read = 1'b1;
        end
        SLOW_COPY: begin
          data_enable = 4'b1111;
          data_write = 1'b1;
          data_wdata[0] = write_data[63:0];
          data_wdata[1] = write_data[127:64];
        end
        SLOW_READ_DATA: begin
          data_enable = (rd_valid && !rd_error) ? (beat ? 4'b1100 : 4'b0011) : 4'b0000;
          data_write = 1'b1;
          data_wdata[0] = rd_data[63:0];
          data_wdata[1] = rd_data[127:64];
          data_wdata[2] = rd_data[63:0];
          data_wdata[3] = rd_data[127:64];
        end
        default: begin
        end
      endcase
    end else if (line_write) begin
      // the line of a WRITE, one cycle after its tag word, from the queue entry
      data_addr = line_write_addr;
      data_enable = 4'b1111;
      data_write = 1'b1;
      data_wdata[0] = write_data[63:0];
      data_wdata[1] = write_data[127:64];
    end else if (lookup_read || command_line_read) begin
      data_enable = 4'b1111;
      data_read = 1'b1;
    end else if (update_write) begin
      data_enable = 4'b0011;
      data_write = 1'b1;
    end
  end

  // srams

  ccm_sram_256x32 u_tags (
    .clk      (mem_clk),
    .test_mode(test_mode),
    .enable   (tag_enable),
    .write    (tag_write),
    .addr     (tag_addr),
    .wdata    (tag_wdata),
    .mask     ('1),
    .rdata    (tag_rdata),
    .bist_en  (bist_en),
    .bist_men (bist_men[4]),
    .bist_wen (bist_wen),
    .bist_ren (bist_ren),
    .bist_addr(bist_addr[7:0]),
    .bist_data(bist_data),
    .bist_zero(bist_zero[4]),
    .bist_one (bist_one[4])
  );

  ccm_sram_512x64 u_data_0 (
    .clk      (mem_clk),
    .test_mode(test_mode),
    .enable   (data_enable[0]),
    .write    (data_write),
    .addr     (data_addr),
    .wdata    (data_wdata[0]),
    .mask     ('1),
    .rdata    (data_rdata[0]),
    .bist_en  (bist_en),
    .bist_men (bist_men[0]),
    .bist_wen (bist_wen),
    .bist_ren (bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_zero(bist_zero[0]),
    .bist_one (bist_one[0])
  );

  ccm_sram_512x64 u_data_1 (
    .clk      (mem_clk),
    .test_mode(test_mode),
    .enable   (data_enable[1]),
    .write    (data_write),
    .addr     (data_addr),
    .wdata    (data_wdata[1]),
    .mask     ('1),
    .rdata    (data_rdata[1]),
    .bist_en  (bist_en),
    .bist_men (bist_men[1]),
    .bist_wen (bist_wen),
    .bist_ren (bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_zero(bist_zero[1]),
    .bist_one (bist_one[1])
  );

  ccm_sram_512x64 u_data_2 (
    .clk      (mem_clk),
    .test_mode(test_mode),
    .enable   (data_enable[2]),
    .write    (data_write),
    .addr     (data_addr),
    .wdata    (data_wdata[2]),
    .mask     ('1),
    .rdata    (data_rdata[2]),
    .bist_en  (bist_en),
    .bist_men (bist_men[2]),
    .bist_wen (bist_wen),
    .bist_ren (bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_zero(bist_zero[2]),
    .bist_one (bist_one[2])
  );

  ccm_sram_512x64 u_data_3 (
    .clk      (mem_clk),
    .test_mode(test_mode),
    .enable   (data_enable[3]),
    .write    (data_write),
    .addr     (data_addr),
    .wdata    (data_wdata[3]),
    .mask     ('1),
    .rdata    (data_rdata[3]),
    .bist_en  (bist_en),
    .bist_men (bist_men[3]),
    .bist_wen (bist_wen),
    .bist_ren (bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_zero(bist_zero[3]),
    .bist_one (bist_one[3])
  );

endmodule
