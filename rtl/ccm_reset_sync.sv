module ccm_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic stage_0_q;
  logic stage_1_q;

  sg13g2_dfrbpq_1 u_stage_0 (
    .CLK    (clk),
    .D      (1'b1),
    .RESET_B(rst_n),
    .Q      (stage_0_q)
  );

  sg13g2_dfrbpq_1 u_stage_1 (
    .CLK    (clk),
    .D      (stage_0_q),
    .RESET_B(rst_n),
    .Q      (stage_1_q)
  );

  // the tester controls reset directly in shift and capture
  sg13g2_mux2_1 u_bypass (
    .A0(stage_1_q),
    .A1(rst_n),
    .S (test_mode),
    .X (rst_sync_n)
  );

endmodule
