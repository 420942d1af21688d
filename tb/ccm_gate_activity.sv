module ccm_gate_activity_monitor (
  input logic clk,
  input logic enable
);
  longint unsigned enabled_cycles = 0;
  longint unsigned clock_cycles = 0;

  // sampled on the gate's own rising edge, the value that its latch holds for the cycle
  always @(posedge clk) begin
    clock_cycles++;
    if (enable === 1'b1)
      enabled_cycles++;
  end

  final
    $display("GATE-ACTIVITY %m %0d %0d", enabled_cycles, clock_cycles);
endmodule

bind ccm_bank_gate ccm_gate_activity_monitor u_gate_activity (
  .clk    (clk),
  .enable (enable)
);
