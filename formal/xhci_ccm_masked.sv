// Every payload reads zero while its valid is low, because the interface
// specification leaves a payload free outside its valid. The other outputs
// pass through unchanged.
module xhci_ccm_masked (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  output logic         dma_rd_req_valid,
  input  logic         dma_rd_req_ready,
  output logic [63:0]  dma_rd_req_addr,
  output logic [1:0]   dma_rd_req_len,
  input  logic         dma_rd_valid,
  output logic         dma_rd_ready,
  input  logic [127:0] dma_rd_data,
  input  logic         dma_rd_error,

  output logic         dma_wr_req_valid,
  input  logic         dma_wr_req_ready,
  output logic [63:0]  dma_wr_req_addr,
  output logic [1:0]   dma_wr_req_len,
  output logic         dma_wr_valid,
  input  logic         dma_wr_ready,
  output logic [127:0] dma_wr_data,

  input  logic         ctx_lkp_valid,
  output logic         ctx_lkp_ready,
  input  logic [10:0]  ctx_lkp_key,
  input  logic         ctx_lkp_hold,
  output logic         ctx_rsp_valid,
  input  logic         ctx_rsp_ready,
  output logic [255:0] ctx_rsp_data,
  output logic         ctx_rsp_busy,
  output logic         ctx_stop_valid,
  input  logic         ctx_stop_ready,
  output logic [10:0]  ctx_stop_key,

  input  logic         ctx_upd_valid,
  output logic         ctx_upd_ready,
  input  logic [10:0]  ctx_upd_key,
  input  logic         ctx_upd_release,
  input  logic [127:0] ctx_upd_data,

  output logic         evt_valid,
  input  logic         evt_ready,
  output logic [127:0] evt_data,

  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [5:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,

  input  logic         test_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out,
  output logic [2:0]   scan_phase
);

  logic [63:0]  block_rd_req_addr;
  logic [1:0]   block_rd_req_len;
  logic [63:0]  block_wr_req_addr;
  logic [1:0]   block_wr_req_len;
  logic [127:0] block_wr_data;
  logic [255:0] block_rsp_data;
  logic         block_rsp_busy;
  logic [10:0]  block_stop_key;
  logic [127:0] block_evt_data;
  logic [31:0]  block_reg_rdata;

  xhci_ccm u_ccm (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n),
    .dma_rd_req_valid(dma_rd_req_valid),
    .dma_rd_req_ready(dma_rd_req_ready),
    .dma_rd_req_addr (block_rd_req_addr),
    .dma_rd_req_len  (block_rd_req_len),
    .dma_rd_valid    (dma_rd_valid),
    .dma_rd_ready    (dma_rd_ready),
    .dma_rd_data     (dma_rd_data),
    .dma_rd_error    (dma_rd_error),
    .dma_wr_req_valid(dma_wr_req_valid),
    .dma_wr_req_ready(dma_wr_req_ready),
    .dma_wr_req_addr (block_wr_req_addr),
    .dma_wr_req_len  (block_wr_req_len),
    .dma_wr_valid    (dma_wr_valid),
    .dma_wr_ready    (dma_wr_ready),
    .dma_wr_data     (block_wr_data),
    .ctx_lkp_valid   (ctx_lkp_valid),
    .ctx_lkp_ready   (ctx_lkp_ready),
    .ctx_lkp_key     (ctx_lkp_key),
    .ctx_lkp_hold    (ctx_lkp_hold),
    .ctx_rsp_valid   (ctx_rsp_valid),
    .ctx_rsp_ready   (ctx_rsp_ready),
    .ctx_rsp_data    (block_rsp_data),
    .ctx_rsp_busy    (block_rsp_busy),
    .ctx_stop_valid  (ctx_stop_valid),
    .ctx_stop_ready  (ctx_stop_ready),
    .ctx_stop_key    (block_stop_key),
    .ctx_upd_valid   (ctx_upd_valid),
    .ctx_upd_ready   (ctx_upd_ready),
    .ctx_upd_key     (ctx_upd_key),
    .ctx_upd_release (ctx_upd_release),
    .ctx_upd_data    (ctx_upd_data),
    .evt_valid       (evt_valid),
    .evt_ready       (evt_ready),
    .evt_data        (block_evt_data),
    .reg_req         (reg_req),
    .reg_ack         (reg_ack),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (block_reg_rdata),
    .test_clk        (test_clk),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .scan_phase      (scan_phase)
  );

  // payloads by their valid
  assign dma_rd_req_addr = dma_rd_req_valid ? block_rd_req_addr : '0;
  assign dma_rd_req_len = dma_rd_req_valid ? block_rd_req_len : '0;
  assign dma_wr_req_addr = dma_wr_req_valid ? block_wr_req_addr : '0;
  assign dma_wr_req_len = dma_wr_req_valid ? block_wr_req_len : '0;
  assign dma_wr_data = dma_wr_valid ? block_wr_data : '0;
  assign ctx_rsp_data = ctx_rsp_valid ? block_rsp_data : '0;
  assign ctx_rsp_busy = ctx_rsp_valid ? block_rsp_busy : 1'b0;
  assign ctx_stop_key = ctx_stop_valid ? block_stop_key : '0;
  assign evt_data = evt_valid ? block_evt_data : '0;
  assign reg_rdata = reg_ack ? block_reg_rdata : '0;

endmodule
