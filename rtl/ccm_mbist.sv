module ccm_mbist
  import ccm_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              gate_test_enable,
  input  logic              start,
  input  logic              ring_idle,
  input  logic              sequencer_idle,
  input  logic              scoreboard_empty,
  input  logic              cache_dirty,
  input  logic              slot_any_valid,
  input  logic              dma_idle,
  input  logic              cache_idle,
  input  logic              cache_clear_busy,
  input  logic              ledger_clear_busy,
  output logic              ports_enable,
  output logic              clear_start,
  output logic              busy,
  output logic              done,
  output logic              pass,
  output logic [3:0]        fail_macro,
  output logic              refused,
  output logic              bist_en,
  output logic [MACROS-1:0] bist_men,
  output logic              bist_wen,
  output logic              bist_ren,
  output logic [8:0]        bist_addr,
  output logic              bist_data,
  input  logic [MACROS-1:0] bist_zero,
  input  logic [MACROS-1:0] bist_one
);

  typedef enum logic [3:0] {
    RESET_CLEAR,
    IDLE,
    QUIET_BEFORE,
    ENABLE,
    MARCH,
    DISABLE,
    QUIET_AFTER,
    CLEAR,
    CLEAR_WAIT
  } phase_t;

  localparam logic [8:0] ADDRESS_FIRST = 9'd0;
  localparam logic [8:0] ADDRESS_LAST = 9'd511;
  localparam logic [2:0] ELEMENT_LAST = 3'd5;

  phase_t     phase;
  phase_t     phase_next;
  logic [2:0] element;
  logic [2:0] element_next;
  logic       second_op;
  logic       second_op_next;
  logic [8:0] address_next;

  logic accept;
  logic clear_idle;

  // start check
  assign clear_idle = ~cache_clear_busy & ~ledger_clear_busy;
  assign accept = start & ports_enable & ring_idle & sequencer_idle & scoreboard_empty
                & dma_idle & ~cache_dirty & ~slot_any_valid;

  // march c- walk
  logic element_down;
  logic element_two_ops;
  logic address_at_end;

  assign element_down = (element == 3'd3) | (element == 3'd4);
  assign element_two_ops = (element != 3'd0) & (element != ELEMENT_LAST);
  assign address_at_end = element_down ? (bist_addr == ADDRESS_FIRST) : (bist_addr == ADDRESS_LAST);

  always_comb begin
    phase_next = phase;
    element_next = element;
    second_op_next = 1'b0;
    address_next = bist_addr;

    case (phase)
      IDLE: begin
        if (accept) begin
          phase_next = QUIET_BEFORE;
        end
      end

      // lookups taken before the ports closed finish first
      QUIET_BEFORE: begin
        if (cache_idle & dma_idle) begin
          phase_next = ENABLE;
        end
      end

      ENABLE: begin
        phase_next = MARCH;
        element_next = 3'd0;
        address_next = ADDRESS_FIRST;
      end

      MARCH: begin
        if (element_two_ops & ~second_op) begin
          second_op_next = 1'b1;
        end else if (!address_at_end) begin
          address_next = element_down ? bist_addr - 9'd1 : bist_addr + 9'd1;
        end else if (element == ELEMENT_LAST) begin
          phase_next = DISABLE;
        end else begin
          element_next = element + 3'd1;
          address_next = ((element == 3'd2) | (element == 3'd3)) ? ADDRESS_LAST : ADDRESS_FIRST;
        end
      end

      DISABLE: begin
        phase_next = QUIET_AFTER;
      end

      QUIET_AFTER: begin
        phase_next = CLEAR;
      end

      CLEAR: begin
        phase_next = CLEAR_WAIT;
      end

      // RESET_CLEAR and CLEAR_WAIT
      default: begin
        if (clear_idle) begin
          phase_next = IDLE;
        end
      end
    endcase
  end

  // operation of the next cycle
  logic              march_next;
  logic              write_next;
  logic              data_next;
  logic [MACROS-1:0] in_range_next;

  assign march_next = (phase_next == MARCH);
  assign write_next = (element_next == 3'd0) | second_op_next;

  always_comb begin
    case (element_next)
      3'd1,
      3'd3: data_next = second_op_next;
      3'd2,
      3'd4: data_next = ~second_op_next;
      default: data_next = 1'b0;
    endcase
  end

  always_comb begin
    for (int i = 0; i < MACROS; i++) begin
      if (i == MACRO_BASE) begin
        in_range_next[i] = (address_next[8:6] == 3'd0);
      end else if (i >= MACRO_TAGS) begin
        in_range_next[i] = ~address_next[8];
      end else begin
        in_range_next[i] = 1'b1;
      end
    end
  end

  // sequencer and bist bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= RESET_CLEAR;
      element <= 3'd0;
      second_op <= 1'b0;
      bist_en <= 1'b0;
      bist_men <= '0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr <= ADDRESS_FIRST;
      bist_data <= 1'b0;
      clear_start <= 1'b0;
    end else begin
      phase <= phase_next;
      element <= element_next;
      second_op <= second_op_next;
      bist_en <= (phase_next == ENABLE) | march_next | (phase_next == DISABLE);
      bist_men <= march_next ? in_range_next : '0;
      bist_wen <= march_next & write_next;
      bist_ren <= march_next & ~write_next;
      bist_addr <= address_next;
      bist_data <= data_next;
      clear_start <= (phase_next == CLEAR);
    end
  end

  // read compare pipeline
  // the flags are captured with no logic in front because the macro read
  // path is the long one, and the reduction over the macros waits a stage
  logic [MACROS-1:0] read_mask_macro;
  logic              expect_macro;
  logic [MACROS-1:0] read_mask_capture;
  logic              expect_capture;
  logic [MACROS-1:0] zero_capture;
  logic [MACROS-1:0] one_capture;
  logic [MACROS-1:0] mismatch;
  logic              failed;
  logic [3:0]        first_failing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_mask_macro <= '0;
      expect_macro <= 1'b0;
      read_mask_capture <= '0;
      expect_capture <= 1'b0;
      mismatch <= '0;
    end else begin
      read_mask_macro <= bist_ren ? bist_men : '0;
      expect_macro <= bist_data;
      read_mask_capture <= read_mask_macro;
      expect_capture <= expect_macro;
      mismatch <= read_mask_capture & (expect_capture ? ~one_capture : ~zero_capture);
    end
  end

  always_ff @(posedge clk) begin
    zero_capture <= bist_zero;
    one_capture <= bist_one;
  end

  always_comb begin
    first_failing = 4'd0;
    for (int i = MACROS - 1; i >= 0; i--) begin
      if (mismatch[i]) begin
        first_failing = 4'(i);
      end
    end
  end

  // status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ports_enable <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
      pass <= 1'b0;
      failed <= 1'b0;
      fail_macro <= 4'd0;
      refused <= 1'b0;
    end else begin
      ports_enable <= (phase_next == IDLE);
      busy <= (phase_next != IDLE) & (phase_next != RESET_CLEAR);

      if (accept) begin
        done <= 1'b0;
        pass <= 1'b0;
        failed <= 1'b0;
        fail_macro <= 4'd0;
        refused <= 1'b0;
      end else begin
        if (start) begin
          refused <= 1'b1;
        end

        if ((|mismatch) & ~failed) begin
          failed <= 1'b1;
          fail_macro <= first_failing;
        end

        if ((phase == CLEAR_WAIT) & clear_idle) begin
          done <= 1'b1;
          pass <= ~failed;
        end
      end
    end
  end

endmodule
