module ccm_bw_alloc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        gate_test_enable,
  input  logic        mem_clk,
  input  logic        test_mode,
  input  logic [19:0] budget,

  // net change of one command
  input  logic        endpoint_valid,
  input  logic        endpoint_add,
  input  logic [3:0]  endpoint_interval,
  input  logic [23:0] endpoint_bytes,

  // check and commit
  input  logic        check_valid,
  output logic        check_ready,
  input  logic [2:0]  check_port,
  input  logic [1:0]  check_tier,
  output logic        result_valid,
  output logic        result_fits,

  // ledger clear
  input  logic        clear_start,
  output logic        clear_busy,

  // memory bist
  input  logic        bist_en,
  input  logic [3:0]  bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  output logic [3:0]  bist_zero,
  output logic [3:0]  bist_one
);

  localparam int BANKS = 4;
  localparam int LANES = 3;
  localparam int CLASSES = 6;
  localparam int SUM_BITS = 31;
  localparam int CHANGE_BITS = 22;

  typedef enum logic [2:0] {
    CLEAR,
    IDLE,
    SCAN,
    COMMIT
  } state_t;

  // A change beyond +-2^21 decides a microframe on its own, since the ledger
  // and the budget are 20 bits, so the lanes work on 22 bits.
  function automatic logic [CHANGE_BITS-1:0] saturate(logic [SUM_BITS-1:0] value);
    logic high;
    logic low;
    high = ~value[SUM_BITS-1] & |value[SUM_BITS-2:CHANGE_BITS-1];
    low = value[SUM_BITS-1] & ~&value[SUM_BITS-2:CHANGE_BITS-1];
    if (high) begin
      return {1'b0, {(CHANGE_BITS - 1){1'b1}}};
    end else if (low) begin
      return {1'b1, {(CHANGE_BITS - 1){1'b0}}};
    end
    return value[CHANGE_BITS-1:0];
  endfunction

  // Sums with a carry in and a carry out, split in halves. The upper half is
  // added both with and without a carry and chosen by the carry of the lower
  // half, so that no carry runs the whole width.
  function automatic logic [16:0] split_sum16(logic [15:0] left, logic [15:0] right, logic carry);
    logic [8:0] low;
    logic [8:0] high;
    logic [8:0] high_carried;
    low = {1'b0, left[7:0]} + {1'b0, right[7:0]} + {8'd0, carry};
    high = {1'b0, left[15:8]} + {1'b0, right[15:8]};
    high_carried = {1'b0, left[15:8]} + {1'b0, right[15:8]} + 9'd1;
    return low[8] ? {high_carried, low[7:0]} : {high, low[7:0]};
  endfunction

  function automatic logic [20:0] split_sum20(logic [19:0] left, logic [19:0] right, logic carry);
    logic [10:0] low;
    logic [10:0] high;
    logic [10:0] high_carried;
    low = {1'b0, left[9:0]} + {1'b0, right[9:0]} + {10'd0, carry};
    high = {1'b0, left[19:10]} + {1'b0, right[19:10]};
    high_carried = {1'b0, left[19:10]} + {1'b0, right[19:10]} + 11'd1;
    return low[10] ? {high_carried, low[9:0]} : {high, low[9:0]};
  endfunction

  state_t      state;
  logic [7:0]  clear_count;
  logic [3:0]  step;
  logic [2:0]  port;
  logic [1:0]  tier;
  logic        refused;
  logic        finish;
  logic        clear_count_load;
  logic        clear_count_clk;

  // An endpoint of interval class k = min(interval, 5) occupies the
  // microframes with at least k trailing zeros (microframe 0 counts as 5), so
  // class_change[j] sums the endpoints of classes 0 to j and is the change of
  // every microframe with exactly j trailing zeros.
  logic [CLASSES-1:0][SUM_BITS-1:0] class_change;
  logic [2:0]                       endpoint_class;
  logic [SUM_BITS-1:0]              endpoint_delta;
  logic                             endpoint_take;
  logic                             high_pending;
  logic [2:0]                       high_class;
  logic [14:0]                      high_delta;
  logic [CLASSES-1:0]               high_carry;
  logic                             sum_clear;
  logic [CLASSES-1:0][16:0]         low_sum;
  logic [CLASSES-1:0][14:0]         high_sum;
  logic [CLASSES-1:0]               low_take;
  logic [CLASSES-1:0]               high_take;
  logic [CLASSES-1:0]               class_low_gate_enable;
  logic                             class_high_gate_enable;
  logic [CLASSES-1:0]               class_low_clk;
  logic [CLASSES-1:0]               class_high_clk;

  // ledger access, the same word in all four banks
  logic                          access;
  logic                          access_write;
  logic [2:0]                    access_index;
  logic [7:0]                    access_addr;
  logic [BANKS-1:0][31:0]        write_word;
  logic [BANKS-1:0][31:0]        read_word;
  logic                          read_started;
  logic [2:0]                    read_index;
  logic                          captured;
  logic [BANKS-1:0][19:0]        ledger;
  logic                          ledger_read_gate_enable;
  logic                          ledger_read_clk;

  // Lane 0 is the change of bank 0, lane 1 that of banks 1 and 3, lane 2
  // that of bank 2.
  logic                               change_take;
  logic                               change_clk;
  logic [2:0]                         change_index;
  logic [2:0]                         bank0_class;
  logic [LANES-1:0][CHANGE_BITS-1:0]  change;
  logic [LANES-1:0][9:0]              room_low;
  logic [LANES-1:0]                   room_borrow;
  logic [LANES-1:0][10:0]             room_high;
  logic [LANES-1:0][10:0]             room_high_borrowed;
  logic [LANES-1:0][20:0]             room;
  logic [LANES-1:0]                   large_change;
  logic [LANES-1:0]                   increase;
  logic [BANKS-1:0][20:0]             total;
  logic [BANKS-1:0]                   over;
  logic [BANKS-1:0]                   negative;
  logic [BANKS-1:0][19:0]             updated;
  logic                               scan_over;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [BANKS-1:0][11:0] read_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign check_ready = (state == IDLE) & ~endpoint_valid;
  assign clear_busy = (state == CLEAR);

  // endpoint accumulation, a drop as the complement plus a carry in
  assign endpoint_class = (endpoint_interval > 4'd4) ? 3'd5 : endpoint_interval[2:0];
  assign endpoint_delta = endpoint_add ? {7'b0, endpoint_bytes} : ~{7'b0, endpoint_bytes};
  assign endpoint_take = endpoint_valid & (state == IDLE);

  // The low 16 bits of a sum are added in the cycle of the endpoint and the
  // high bits one cycle later, with the carry. A check starts no earlier than
  // that cycle and reads the sums a cycle after it.
  assign sum_clear = clear_start | finish;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_pending <= 1'b0;
      high_carry <= '0;
    end else if (sum_clear) begin
      high_pending <= 1'b0;
    end else begin
      high_pending <= endpoint_take;
      for (int j = 0; j < CLASSES; j++) begin
        if (low_take[j]) begin
          high_carry[j] <= low_sum[j][16];
        end
      end
    end
  end

  // Reset opens the gates of the sums, so their reset value is also clocked
  // in where a simulation starts with rst_n already low, and each sum keeps
  // its select so that it loads nothing else while reset holds it. high_class
  // has no reset, so the upper halves open on high_pending and keep the class
  // compare as their select.
  assign class_high_gate_enable = sum_clear | high_pending | ~rst_n;

  for (genvar j = 0; j < CLASSES; j++) begin : g_class
    assign low_take[j] = endpoint_take & (endpoint_class <= 3'(j));
    assign high_take[j] = high_pending & (high_class <= 3'(j));
    assign low_sum[j] = split_sum16(class_change[j][15:0], endpoint_delta[15:0], ~endpoint_add);
    assign high_sum[j] = 15'(split_sum16({1'b0, class_change[j][SUM_BITS-1:16]}, {1'b0, high_delta}, high_carry[j]));
    assign class_low_gate_enable[j] = sum_clear | low_take[j] | ~rst_n;

    ccm_bank_gate u_class_low_gate (
      .clk        (clk),
      .enable     (class_low_gate_enable[j]),
      .test_enable(gate_test_enable),
      .gated_clk  (class_low_clk[j])
    );

    ccm_bank_gate u_class_high_gate (
      .clk        (clk),
      .enable     (class_high_gate_enable),
      .test_enable(gate_test_enable),
      .gated_clk  (class_high_clk[j])
    );

    always_ff @(posedge class_low_clk[j] or negedge rst_n) begin
      if (!rst_n) begin
        class_change[j][15:0] <= '0;
      end else if (sum_clear) begin
        class_change[j][15:0] <= '0;
      end else if (low_take[j]) begin
        class_change[j][15:0] <= low_sum[j][15:0];
      end
    end

    always_ff @(posedge class_high_clk[j] or negedge rst_n) begin
      if (!rst_n) begin
        class_change[j][SUM_BITS-1:16] <= '0;
      end else if (sum_clear) begin
        class_change[j][SUM_BITS-1:16] <= '0;
      end else if (high_take[j]) begin
        class_change[j][SUM_BITS-1:16] <= high_sum[j];
      end
    end

    gate_covers_class_low: assert property (@(posedge clk) disable iff (!rst_n)
      (sum_clear | low_take[j]) |-> class_low_gate_enable[j]);

    gate_covers_class_high: assert property (@(posedge clk) disable iff (!rst_n)
      (sum_clear | high_take[j]) |-> class_high_gate_enable);
  end

  always_ff @(posedge clk) begin
    high_class <= endpoint_class;
    high_delta <= endpoint_delta[SUM_BITS-1:16];
  end

  // control
  assign finish = ((state == SCAN) & (step == 4'd10) & (refused | scan_over))
                | ((state == COMMIT) & (step == 4'd15));

  assign clear_count_load = clear_start | (state == CLEAR);

  ccm_bank_gate u_clear_count_gate (
    .clk        (clk),
    .enable     (clear_count_load),
    .test_enable(gate_test_enable),
    .gated_clk  (clear_count_clk)
  );

  always_ff @(posedge clear_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_count <= '0;
    end else if (clear_start) begin
      clear_count <= '0;
    end else begin
      clear_count <= clear_count + 1'b1;
    end
  end

  gate_covers_clear_count: assert property (@(posedge clk) disable iff (!rst_n)
    (clear_start | (state == CLEAR)) |-> clear_count_load);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= CLEAR;
      step <= '0;
      refused <= 1'b0;
      result_valid <= 1'b0;
      result_fits <= 1'b0;
    end else begin
      result_valid <= 1'b0;
      if (clear_start) begin
        state <= CLEAR;
      end else begin
        case (state)
          CLEAR: begin
            if (clear_count == 8'hff) begin
              state <= IDLE;
            end
          end

          IDLE: begin
            step <= '0;
            refused <= 1'b0;
            if (check_valid & check_ready) begin
              state <= SCAN;
            end
          end

          // reads 0 to 7, the last word compared at 9 and the outcome at 10
          SCAN: begin
            step <= step + 1'b1;
            refused <= refused | scan_over;
            if (step == 4'd10) begin
              step <= '0;
              if (refused | scan_over) begin
                state <= IDLE;
                result_valid <= 1'b1;
                result_fits <= 1'b0;
              end else begin
                state <= COMMIT;
              end
            end
          end

          COMMIT: begin
            step <= step + 1'b1;
            if (step == 4'd15) begin
              state <= IDLE;
              result_valid <= 1'b1;
              result_fits <= 1'b1;
            end
          end

          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (check_valid & check_ready) begin
      port <= check_port;
      tier <= check_tier;
    end
  end

  // Microframe m lives in bank m mod 4 at word {m[4:2], port, tier}. The
  // commit pass runs in groups of four cycles: read j, read j+1, write j,
  // write j+1, so each word is written from its own captured read.
  always_comb begin
    access = 1'b0;
    access_write = 1'b0;
    access_index = step[2:0];
    case (state)
      CLEAR: begin
        access = 1'b1;
        access_write = 1'b1;
      end
      SCAN: begin
        access = ~step[3];
      end
      COMMIT: begin
        access = 1'b1;
        access_write = step[1];
        access_index = {step[3:2], step[0]};
      end
      default: begin
        access = 1'b0;
      end
    endcase
  end

  assign access_addr = (state == CLEAR) ? clear_count : {access_index, port, tier};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_started <= 1'b0;
      captured <= 1'b0;
    end else begin
      read_started <= access & ~access_write;
      captured <= read_started;
    end
  end

  // change of each bank's microframe
  always_comb begin
    if (change_index == 3'd0) begin
      bank0_class = 3'd5;
    end else if (change_index[0]) begin
      bank0_class = 3'd2;
    end else if (change_index[1]) begin
      bank0_class = 3'd3;
    end else begin
      bank0_class = 3'd4;
    end
  end

  // The scan takes the changes in the cycle of the read, so that the room
  // below the budget is known when the word arrives. The commit takes them
  // one cycle later, with the word that it writes back.
  assign change_take = (state == SCAN) ? (access & ~access_write) : read_started;
  assign change_index = (state == SCAN) ? access_index : read_index;

  ccm_bank_gate u_change_gate (
    .clk        (clk),
    .enable     (change_take),
    .test_enable(gate_test_enable),
    .gated_clk  (change_clk)
  );

  always_ff @(posedge change_clk) begin
    change[0] <= saturate(class_change[bank0_class]);
    change[1] <= saturate(class_change[0]);
    change[2] <= saturate(class_change[1]);
  end

  gate_covers_change: assert property (@(posedge clk) disable iff (!rst_n)
    (((state == SCAN) & access & ~access_write) | ((state != SCAN) & read_started)) |-> change_take);

  // ledger words and room, taken from the read
  always_ff @(posedge clk) begin
    read_index <= access_index;
  end

  assign ledger_read_gate_enable = read_started;

  ccm_bank_gate u_ledger_read_gate (
    .clk        (clk),
    .enable     (ledger_read_gate_enable),
    .test_enable(gate_test_enable),
    .gated_clk  (ledger_read_clk)
  );

  always_ff @(posedge ledger_read_clk) begin
    for (int b = 0; b < BANKS; b++) begin
      ledger[b] <= read_word[b][19:0];
    end
    for (int l = 0; l < LANES; l++) begin
      {room_borrow[l], room_low[l]} <= {1'b0, budget[9:0]} - {1'b0, change[l][9:0]};
      room_high[l] <= {1'b0, budget[19:10]} - {1'b0, change[l][19:10]};
      room_high_borrowed[l] <= {1'b0, budget[19:10]} - {1'b0, change[l][19:10]} - 11'd1;
      large_change[l] <= (change[l][CHANGE_BITS-1:20] == 2'b01);
      increase[l] <= ~change[l][CHANGE_BITS-1] & |change[l];
    end
  end

  gate_covers_ledger_read: assert property (@(posedge clk) disable iff (!rst_n)
    read_started |-> ledger_read_gate_enable);

  for (genvar b = 0; b < BANKS; b++) begin : g_read_unused
    assign read_unused[b] = read_word[b][31:20];
  end

  // The room below the budget is found in halves of ten bits, the upper one
  // both with and without the borrow of the lower, and the halves are joined
  // in the next cycle. Its top bit is set where the change exceeds the
  // budget. A change of 2^20 or more always does and is marked apart.
  for (genvar l = 0; l < LANES; l++) begin : g_room
    assign room[l] = room_borrow[l] ? {room_high_borrowed[l], room_low[l]} : {room_high[l], room_low[l]};
  end

  // A microframe whose change is no increase always fits. A decrease takes
  // the ledger to zero where it exceeds 2^20 or where the 20-bit sum has no
  // carry out.
  for (genvar b = 0; b < BANKS; b++) begin : g_lane
    localparam int LANE = (b == 3) ? 1 : b;

    assign over[b] = increase[LANE] & (large_change[LANE] | room[LANE][20] | (ledger[b] > room[LANE][19:0]));
    assign total[b] = split_sum20(ledger[b], change[LANE][19:0], 1'b0);
    assign negative[b] = change[LANE][CHANGE_BITS-1] & (~change[LANE][20] | ~total[b][20]);
    assign updated[b] = negative[b] ? 20'd0 : total[b][19:0];
    assign write_word[b] = (state == CLEAR) ? 32'd0 : {12'd0, updated[b]};
  end

  // the compare is registered before the refusal
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_over <= 1'b0;
    end else begin
      scan_over <= captured & (state == SCAN) & |over;
    end
  end

  // ledger banks, bank b holding microframes b mod 4
  ccm_sram_256x32 u_ledger_0 (
    .clk      (mem_clk),
    .test_mode(test_mode),
    .enable   (access),
    .write    (access_write),
    .addr     (access_addr),
    .wdata    (write_word[0]),
    .mask     ('1),
    .rdata    (read_word[0]),
    .bist_en  (bist_en),
    .bist_men (bist_men[0]),
    .bist_wen (bist_wen),
    .bist_ren (bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_zero(bist_zero[0]),
    .bist_one (bist_one[0])
  );

  ccm_sram_256x32 u_ledger_1 (
    .clk      (mem_clk),
    .test_mode(test_mode),
    .enable   (access),
    .write    (access_write),
    .addr     (access_addr),
    .wdata    (write_word[1]),
    .mask     ('1),
    .rdata    (read_word[1]),
    .bist_en  (bist_en),
    .bist_men (bist_men[1]),
    .bist_wen (bist_wen),
    .bist_ren (bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_zero(bist_zero[1]),
    .bist_one (bist_one[1])
  );

  ccm_sram_256x32 u_ledger_2 (
    .clk      (mem_clk),
    .test_mode(test_mode),
    .enable   (access),
    .write    (access_write),
    .addr     (access_addr),
    .wdata    (write_word[2]),
    .mask     ('1),
    .rdata    (read_word[2]),
    .bist_en  (bist_en),
    .bist_men (bist_men[2]),
    .bist_wen (bist_wen),
    .bist_ren (bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_zero(bist_zero[2]),
    .bist_one (bist_one[2])
  );

  ccm_sram_256x32 u_ledger_3 (
    .clk      (mem_clk),
    .test_mode(test_mode),
    .enable   (access),
    .write    (access_write),
    .addr     (access_addr),
    .wdata    (write_word[3]),
    .mask     ('1),
    .rdata    (read_word[3]),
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
