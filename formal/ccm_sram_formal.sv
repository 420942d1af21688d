// Functional models of the single-port macros for the open formal tools. A
// write with the read enable also high updates the output (write-through),
// and the output holds between reads. Every word and the output start at
// zero.
module ccm_sram_formal #(
  parameter int WORDS = 256,
  parameter int BITS = 32
) (
  input  logic                     A_CLK,
  input  logic                     A_MEN,
  input  logic                     A_WEN,
  input  logic                     A_REN,
  input  logic [$clog2(WORDS)-1:0] A_ADDR,
  input  logic [BITS-1:0]          A_DIN,
  input  logic                     A_DLY,
  output logic [BITS-1:0]          A_DOUT,
  input  logic [BITS-1:0]          A_BM,
  input  logic                     A_BIST_CLK,
  input  logic                     A_BIST_EN,
  input  logic                     A_BIST_MEN,
  input  logic                     A_BIST_WEN,
  input  logic                     A_BIST_REN,
  input  logic [$clog2(WORDS)-1:0] A_BIST_ADDR,
  input  logic [BITS-1:0]          A_BIST_DIN,
  input  logic [BITS-1:0]          A_BIST_BM
);

  logic [BITS-1:0]          memory [WORDS];
  logic                     enable;
  logic                     write;
  logic                     read;
  logic [$clog2(WORDS)-1:0] address;
  logic [BITS-1:0]          merged;

  initial begin
    for (int word = 0; word < WORDS; word++) begin
      memory[word] = '0;
    end
    A_DOUT = '0;
  end

  // the bist port takes over while A_BIST_EN is high
  assign enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  assign read = A_BIST_EN ? A_BIST_REN : A_REN;
  assign address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign merged = A_BIST_EN ? (memory[address] & ~A_BIST_BM) | (A_BIST_DIN & A_BIST_BM)
                            : (memory[address] & ~A_BM) | (A_DIN & A_BM);

  always_ff @(posedge A_CLK) begin
    if (enable && write) begin
      memory[address] <= merged;
      if (read) begin
        A_DOUT <= merged;
      end
    end else if (enable && read) begin
      A_DOUT <= memory[address];
    end
  end

endmodule

`define CCM_FORMAL_MACRO(NAME, DEPTH, WIDTH) \
module NAME ( \
  input  logic                     A_CLK, \
  input  logic                     A_MEN, \
  input  logic                     A_WEN, \
  input  logic                     A_REN, \
  input  logic [$clog2(DEPTH)-1:0] A_ADDR, \
  input  logic [WIDTH-1:0]          A_DIN, \
  input  logic                     A_DLY, \
  output logic [WIDTH-1:0]          A_DOUT, \
  input  logic [WIDTH-1:0]          A_BM, \
  input  logic                     A_BIST_CLK, \
  input  logic                     A_BIST_EN, \
  input  logic                     A_BIST_MEN, \
  input  logic                     A_BIST_WEN, \
  input  logic                     A_BIST_REN, \
  input  logic [$clog2(DEPTH)-1:0] A_BIST_ADDR, \
  input  logic [WIDTH-1:0]          A_BIST_DIN, \
  input  logic [WIDTH-1:0]          A_BIST_BM \
); \
  ccm_sram_formal #(DEPTH, WIDTH) u_model (.*); \
endmodule

`CCM_FORMAL_MACRO(RM_IHPSG13_1P_512x64_c2_bm_bist, 512, 64)
`CCM_FORMAL_MACRO(RM_IHPSG13_1P_256x64_c2_bm_bist, 256, 64)
`CCM_FORMAL_MACRO(RM_IHPSG13_1P_256x32_c2_bm_bist, 256, 32)
`CCM_FORMAL_MACRO(RM_IHPSG13_1P_64x64_c2_bm_bist, 64, 64)
