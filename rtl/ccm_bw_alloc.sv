module ccm_bw_alloc (
  input  logic        clk,
  input  logic        rst_n,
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

  state_t      state;
  logic [7:0]  clear_count;
  logic [3:0]  step;
  logic [2:0]  port;
  logic [1:0]  tier;
  logic        refused;
  logic        finish;

  // An endpoint of interval class k = min(interval, 5) occupies the
  // microframes with at least k trailing zeros (microframe 0 counts as 5), so
  // class_change[j] sums the endpoints of classes 0 to j and is the change of
  // every microframe with exactly j trailing zeros.
  logic [CLASSES-1:0][SUM_BITS-1:0] class_change;
  logic [2:0]                       endpoint_class;
  logic [SUM_BITS-1:0]              endpoint_delta;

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
  logic [2:0]                    lane_index;
  logic [BANKS-1:0][19:0]        ledger;

  // lanes
  logic [2:0]                         bank0_class;
  logic [CHANGE_BITS-1:0]             odd_change;
  logic [BANKS-1:0][CHANGE_BITS-1:0]  change;
  logic [BANKS-1:0][CHANGE_BITS:0]    total;
  logic [BANKS-1:0]                   over;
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      class_change <= '0;
    end else if (clear_start | finish) begin
      class_change <= '0;
    end else if (endpoint_valid & (state == IDLE)) begin
      for (int j = 0; j < CLASSES; j++) begin
        if (endpoint_class <= 3'(j)) begin
          class_change[j] <= class_change[j] + endpoint_delta + {30'd0, ~endpoint_add};
        end
      end
    end
  end

  // control
  assign finish = ((state == SCAN) & (step == 4'd10) & refused)
                | ((state == COMMIT) & (step == 4'd15));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= CLEAR;
      clear_count <= '0;
      step <= '0;
      refused <= 1'b0;
      result_valid <= 1'b0;
      result_fits <= 1'b0;
    end else begin
      result_valid <= 1'b0;
      if (clear_start) begin
        state <= CLEAR;
        clear_count <= '0;
      end else begin
        case (state)
          CLEAR: begin
            clear_count <= clear_count + 1'b1;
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
              if (refused) begin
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

  always_ff @(posedge clk) begin
    read_index <= access_index;
    if (read_started) begin
      lane_index <= read_index;
      for (int b = 0; b < BANKS; b++) begin
        ledger[b] <= read_word[b][19:0];
      end
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_read_unused
    assign read_unused[b] = read_word[b][31:20];
  end

  // change of each bank's microframe
  always_comb begin
    if (lane_index == 3'd0) begin
      bank0_class = 3'd5;
    end else if (lane_index[0]) begin
      bank0_class = 3'd2;
    end else if (lane_index[1]) begin
      bank0_class = 3'd3;
    end else begin
      bank0_class = 3'd4;
    end
  end

  assign odd_change = saturate(class_change[0]);
  assign change[0] = saturate(class_change[bank0_class]);
  assign change[1] = odd_change;
  assign change[2] = saturate(class_change[1]);
  assign change[3] = odd_change;

  // a microframe whose change is no increase always fits
  for (genvar b = 0; b < BANKS; b++) begin : g_lane
    assign total[b] = {3'b0, ledger[b]} + {change[b][CHANGE_BITS-1], change[b]};
    assign over[b] = ~change[b][CHANGE_BITS-1] & |change[b] & (total[b] > {3'b0, budget});
    assign updated[b] = total[b][CHANGE_BITS] ? 20'd0 : total[b][19:0];
    assign write_word[b] = (state == CLEAR) ? 32'd0 : {12'd0, updated[b]};
  end

  assign scan_over = captured & (state == SCAN) & |over;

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
