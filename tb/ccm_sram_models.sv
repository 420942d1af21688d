package ccm_sram_fault_pkg;

  localparam int FAULT_NONE = 0;
  localparam int FAULT_STUCK = 1;
  localparam int FAULT_COUPLING = 2;

  // the fault in effect; only the macro whose instance path contains fault_site takes it
  int fault_kind = FAULT_NONE;
  string fault_site = "";
  int fault_victim = 0;
  int fault_aggressor = 0;
  int fault_bit = 0;
  bit fault_value = 0;
  int fault_acts = 0;

  string site_paths [$];

  function automatic bit path_contains(string path, string part);
    if (part.len() == 0)
      return 0;
    for (int start = 0; start + part.len() <= path.len(); start++)
      if (path.substr(start, start + part.len() - 1) == part)
        return 1;
    return 0;
  endfunction

endpackage

// the kit's behavioural array with a fault option, behind the kit's pin names
module ccm_sram_fault_model
  import ccm_sram_fault_pkg::*;
#(
  parameter int WIDTH = 64,
  parameter int ADDRESS_BITS = 9
) (
  input  wire                    A_CLK,
  input  wire                    A_MEN,
  input  wire                    A_WEN,
  input  wire                    A_REN,
  input  wire [ADDRESS_BITS-1:0] A_ADDR,
  input  wire [WIDTH-1:0]        A_DIN,
  input  wire                    A_DLY,
  output wire [WIDTH-1:0]        A_DOUT,
  input  wire [WIDTH-1:0]        A_BM,
  input  wire                    A_BIST_CLK,
  input  wire                    A_BIST_EN,
  input  wire                    A_BIST_MEN,
  input  wire                    A_BIST_WEN,
  input  wire                    A_BIST_REN,
  input  wire [ADDRESS_BITS-1:0] A_BIST_ADDR,
  input  wire [WIDTH-1:0]        A_BIST_DIN,
  input  wire [WIDTH-1:0]        A_BIST_BM
);

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH(WIDTH),
    .P_ADDR_WIDTH(ADDRESS_BITS)
  ) core (
    .A_CLK,
    .A_MEN,
    .A_WEN,
    .A_REN,
    .A_ADDR,
    .A_DLY,
    .A_DIN,
    .A_DOUT,
    .A_BM,
    .A_BIST_CLK,
    .A_BIST_EN,
    .A_BIST_MEN,
    .A_BIST_WEN,
    .A_BIST_REN,
    .A_BIST_ADDR,
    .A_BIST_DIN,
    .A_BIST_BM
  );

  string path;
  string site_seen = "";
  bit selected = 0;
  logic aggressor_last = 1'bx;
  logic aggressor_now;

  initial begin
    path = $sformatf("%m");
    site_paths.push_back(path);
  end

  // a fault acts on the falling edge, after the write edge and before the next read edge
  always @(negedge A_CLK) begin
    if (fault_site != site_seen) begin
      site_seen = fault_site;
      selected = path_contains(path, fault_site);
    end
    if (fault_kind != FAULT_NONE && selected) begin
      if (fault_kind == FAULT_STUCK) begin
        if (core.memory[fault_victim][fault_bit] !== fault_value) begin
          core.memory[fault_victim][fault_bit] = fault_value;
          fault_acts++;
        end
      end else begin
        // inversion coupling: a rising aggressor bit inverts the victim bit
        aggressor_now = core.memory[fault_aggressor][fault_bit];
        if (aggressor_last === 1'b0 && aggressor_now === 1'b1) begin
          core.memory[fault_victim][fault_bit] = ~core.memory[fault_victim][fault_bit];
          fault_acts++;
        end
        aggressor_last = aggressor_now;
      end
    end else begin
      aggressor_last = 1'bx;
    end
  end

endmodule

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  ccm_sram_fault_model #(64, 9) model (.*);

endmodule

module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  ccm_sram_fault_model #(64, 8) model (.*);

endmodule

module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire        A_DLY,
  output wire [31:0] A_DOUT,
  input  wire [31:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM
);

  ccm_sram_fault_model #(32, 8) model (.*);

endmodule

module RM_IHPSG13_1P_64x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [5:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [5:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  ccm_sram_fault_model #(64, 6) model (.*);

endmodule
