module ccm_clock_gate (
  input  logic clk,
  input  logic enable,
  output logic gated_clk
);

  // scan groups are opened by enable itself, so the test input stays low
  sg13g2_slgcp_1 u_cell (
    .CLK (clk),
    .GATE(enable),
    .SCE (1'b0),
    .GCLK(gated_clk)
  );

endmodule
