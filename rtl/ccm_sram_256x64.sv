module ccm_sram_256x64 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  input  logic [63:0] mask,
  output logic [63:0] rdata,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  output logic        bist_zero,
  output logic        bist_one
);

  logic        memory_enable;
  logic        read;
  logic        bist_enable;
  logic        bist_memory_enable;
  logic [63:0] dout;

  // test_mode keeps the array idle under scan fill
  assign memory_enable = enable & ~test_mode;
  assign read = enable & ~write;
  assign bist_enable = bist_en & ~test_mode;
  assign bist_memory_enable = bist_men & ~test_mode;

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK      (clk),
    .A_MEN      (memory_enable),
    .A_WEN      (write),
    .A_REN      (read),
    .A_ADDR     (addr),
    .A_DIN      (wdata),
    .A_DLY      (1'b1),
    .A_DOUT     (dout),
    .A_BM       (mask),
    .A_BIST_CLK (clk),
    .A_BIST_EN  (bist_enable),
    .A_BIST_MEN (bist_memory_enable),
    .A_BIST_WEN (bist_wen),
    .A_BIST_REN (bist_ren),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN ({64{bist_data}}),
    .A_BIST_BM  ({64{1'b1}})
  );

  assign rdata = dout;

  // background checks for the march
  assign bist_zero = ~|dout;
  assign bist_one = &dout;

  // the array and its BIST port stay idle in shift and capture
  idle_in_test_mode: assert property (@(posedge clk)
    test_mode |-> !(memory_enable | bist_enable | bist_memory_enable));

endmodule
