module ccm_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic stage_0_q;

  sg13g2_dfrbpq_1 u_stage_0 (
    .CLK    (clk),
    .D      (d),
    .RESET_B(rst_n),
    .Q      (stage_0_q)
  );

  sg13g2_dfrbpq_1 u_stage_1 (
    .CLK    (clk),
    .D      (stage_0_q),
    .RESET_B(rst_n),
    .Q      (q)
  );

endmodule
