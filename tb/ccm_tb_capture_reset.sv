module ccm_tb_capture_reset
  import ccm_tb_pkg::*;
(
  input logic core_clk,
  input logic test_clk,
  input logic reg_clk,
  input logic reg_req,
  input logic reg_ack,
  input logic dma_rd_ready,
  input logic ctx_lkp_ready,
  input logic ctx_upd_ready,
  input logic ctx_stop_valid,
  input logic evt_valid,
  input logic dma_rd_req_valid,
  input logic dma_wr_req_valid
);

  localparam logic [5:0] REG_BW_BUDGET = 6'h07;
  localparam logic [5:0] REG_RESET_STATUS = 6'h08;
  localparam logic [31:0] BUDGET_RESET = 32'd9000;
  localparam int CLEAR_CYCLES = 256;

  // an acknowledge that the core sent before the reset crosses in three test_clk cycles,
  // since the register port runs on test_clk in capture mode
  localparam int IN_FLIGHT = 3;

  longint edges = 0;
  longint acked_edge = -1;

  always @(posedge test_clk)
    edges++;

  always @(posedge reg_clk)
    if (reg_ack === 1'b1 && reg_req === 1'b1)
      acked_edge = edges;

  task automatic enter_capture();
    @(negedge core_clk);
    xhci_ccm_tb.core_rst_n = 0;
    xhci_ccm_tb.reg_rst_n = 0;
    xhci_ccm_tb.forget_core();
    xhci_ccm_tb.test_clock_on = 1;
    repeat (2) @(negedge test_clk);
    xhci_ccm_tb.test_mode = 1;
    xhci_ccm_tb.scan_en = 0;
    repeat (4) @(negedge test_clk);
    xhci_ccm_tb.core_rst_n = 1;
    xhci_ccm_tb.reg_rst_n = 1;
    xhci_ccm_tb.read_expect(REG_RESET_STATUS, 1, 1, 1, "in capture mode");
  endtask

  task automatic leave_capture();
    @(negedge core_clk);
    xhci_ccm_tb.core_rst_n = 0;
    xhci_ccm_tb.reg_rst_n = 0;
    xhci_ccm_tb.test_mode = 0;
    xhci_ccm_tb.test_clock_on = 0;
    repeat (8) @(posedge core_clk);
    @(negedge core_clk);
    xhci_ccm_tb.core_rst_n = 1;
    xhci_ccm_tb.reg_rst_n = 1;
  endtask

  // the listed core ports are shut while core_rst_n is low, in every mode
  task automatic check_shut(int delay);
    string open = "";
    if (dma_rd_ready !== 1'b0)
      open = {open, " dma_rd_ready"};
    if (ctx_lkp_ready !== 1'b0)
      open = {open, " ctx_lkp_ready"};
    if (ctx_upd_ready !== 1'b0)
      open = {open, " ctx_upd_ready"};
    if (ctx_stop_valid !== 1'b0)
      open = {open, " ctx_stop_valid"};
    if (evt_valid !== 1'b0)
      open = {open, " evt_valid"};
    if (dma_rd_req_valid !== 1'b0)
      open = {open, " dma_rd_req_valid"};
    if (dma_wr_req_valid !== 1'b0)
      open = {open, " dma_wr_req_valid"};
    if (open != "")
      fail($sformatf("open during a core reset in capture mode, %0d cycles into a write:%s",
                     delay, open));
  endtask

  // core_clk edges fall on multiples of half its period
  function automatic bit on_core_edge(realtime at);
    longint half = longint'(xhci_ccm_tb.core_period * 500.0);
    return longint'(at * 1000.0) % half == 0;
  endfunction

  // The pulse lies in the high phase of test_clk, so no edge sees the core in reset. It
  // starts and ends off the core_clk edges, at which the reset rule samples the ports,
  // because a check in the time step of an asynchronous reset edge races with the reset.
  // Its times are whole nanoseconds, since the four-state simulator rounds the bench's
  // delays to them. The pulse is moved one test_clk cycle at a time over the whole write.
  task automatic write_across_pulse(int delay);
    logic [31:0] value = 32'h0000_2000 + 32'(delay);
    logic [31:0] ignored;
    logic [31:0] found;
    bit acked;
    longint cut;
    longint answered;

    acked_edge = -1;
    fork
      registers.access(1, REG_BW_BUDGET, value, ignored, acked);
    join_none
    @(posedge test_clk);
    while (reg_req !== 1'b1)
      @(posedge test_clk);
    repeat (delay) @(posedge test_clk);
    #1ns;
    if (on_core_edge($realtime) || on_core_edge($realtime + 2.0))
      #1ns;
    cut = edges;
    xhci_ccm_tb.core_rst_n = 0;
    #1ns;
    check_shut(delay);
    #1ns;
    xhci_ccm_tb.core_rst_n = 1;
    if (edges != cut)
      fail($sformatf("capture reset pulse %0d cycles into a write spans a test_clk edge", delay));
    while (registers.busy)
      @(posedge test_clk);
    answered = acked_edge - cut;
    registers.read_register(REG_BW_BUDGET, found);

    if (!acked)
      fail($sformatf("capture mode: write with a core reset %0d cycles into it never acknowledged",
                     delay));
    else if (found == value && answered < CLEAR_CYCLES)
      fail($sformatf("capture mode: write acknowledged %0d cycles after core reset, before the clear",
                     answered));
    else if (found == BUDGET_RESET && answered > IN_FLIGHT)
      fail($sformatf("capture mode: write acknowledged %0d cycles after core reset but undone by it",
                     answered));
    else if (found != value && found != BUDGET_RESET)
      fail($sformatf("capture mode: BW_BUDGET reads %h after a write of %h cut by core reset", found,
                     value));
    note($sformatf("capture mode: core reset %0d cycles into a write, acknowledge at %0d, BW_BUDGET %0d",
                   delay, answered, found));
  endtask

  task automatic run();
    xhci_ccm_tb.drain();
    xhci_ccm_tb.release_all();
    xhci_ccm_tb.wait_events();

    enter_capture();
    for (int delay = 0; delay < 12; delay++)
      write_across_pulse(delay);

    // the reset that ends test mode returns BW_BUDGET to its reset value
    leave_capture();
    xhci_ccm_tb.read_expect(REG_RESET_STATUS, 1, 1, 1, "after capture mode");
    xhci_ccm_tb.read_expect(REG_BW_BUDGET, BUDGET_RESET, 32'hFFFF_FFFF, 0, "after capture mode");
    registers.write_register(REG_BW_BUDGET, 32'h0000_3A5C);
    xhci_ccm_tb.read_expect(REG_BW_BUDGET, 32'h0000_3A5C, 32'hFFFF_FFFF, 0, "after capture mode");
    registers.write_register(REG_BW_BUDGET, BUDGET_RESET);
  endtask

endmodule
