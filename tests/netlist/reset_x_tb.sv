`timescale 1ns / 1ps

module reset_x_tb;

  `include "netlist_bench.svh"

  localparam real CORE_HALF_PERIOD = 4.0;
  localparam real REGISTER_HALF_PERIOD = 5.0;
  // cycles of core_clk after the reset ends at which the outputs are read
  localparam int CHECKS [3] = '{4, 64, 600};

  xhci_ccm dut (.*);

  int failures = 0;
  bit watch_gates = 1'b0;
  bit unknown_enable [GATES];
  bit unknown_clock [GATES];

  always #CORE_HALF_PERIOD core_clk = ~core_clk;
  always #REGISTER_HALF_PERIOD reg_clk = ~reg_clk;

  task automatic check_outputs(int cycle);
    string unknown = "";
    int count = 0;
    for (int i = 0; i < CONTROLS; i++) begin
      if ($isunknown(control_outputs[i])) begin
        count++;
        unknown = {unknown, " ", control_names[CONTROLS - 1 - i]};
      end
    end
    if (count) begin
      failures += count;
      $display("FAIL %0d cycles after reset, %0d unknown:%s", cycle, count, unknown);
    end
  endtask

  // A gated clock shows an unknown latch only while its clock is high, so the
  // gates are read 1 ns after every edge of both clocks.
  always @(core_clk) if (watch_gates) #1 read_gates();
  always @(reg_clk) if (watch_gates) #1 read_gates();

  task automatic read_gates();
    for (int i = 0; i < GATES; i++) begin
      unknown_enable[i] |= $isunknown(gate_enables[i]);
      unknown_clock[i] |= $isunknown(gated_clocks[i]);
    end
  endtask

  task automatic check_gates(int cycle);
    string unknown = "";
    int count = 0;
    for (int i = 0; i < GATES; i++) begin
      if (unknown_enable[i] || unknown_clock[i]) begin
        count++;
        unknown = {unknown, " ", gate_names[i], unknown_enable[i] ? " GATE" : "", unknown_clock[i] ? " GCLK" : ""};
      end
    end
    if (count) begin
      failures += count;
      $display("FAIL clock gates from %0d to %0d cycles after reset, %0d with unknown pins:%s", CHECKS[0], cycle,
               count, unknown);
    end
  endtask

  // Functional mode from unknown registers: both resets held over a few
  // cycles of both clocks, every input low, then released.
  initial begin
    automatic int cycle = 0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (8) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    foreach (CHECKS[i]) begin
      while (cycle < CHECKS[i]) begin
        @(negedge core_clk);
        cycle++;
      end
      check_outputs(cycle);
      // clock gates from the first read on
      watch_gates = 1'b1;
    end
    watch_gates = 1'b0;
    check_gates(cycle);

    $display("reset x: %0d control output bits read %0d times up to %0d cycles after reset", CONTROLS,
             $size(CHECKS), CHECKS[$size(CHECKS) - 1]);
    $display("reset x: enable and output of %0d clock gates read at every clock edge from %0d to %0d cycles after reset",
             GATES, CHECKS[0], cycle);
    if (failures) begin
      $display("reset x: FAIL, %0d unknown values", failures);
      $fatal(1);
    end
    $display("reset x: PASS");
    $finish;
  end

endmodule
