// The sequencer, the context cache and the DMA arbiter as one unit, wired as
// in xhci_ccm, on one clock. Every other signal of theirs is a port, so the
// rest of the design drives it freely. Payloads read zero while their valid
// is low, as at the block's ports.
module ccm_command_cluster
  import ccm_pkg::*;
#(
  parameter int SB_ENTRIES = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         ports_enable,
  input  logic         clear_start,
  output logic         clear_busy,

  // ring fetcher and decoder
  input  logic         fetch_rd_req_valid,
  output logic         fetch_rd_req_ready,
  input  logic [63:4]  fetch_rd_req_addr,
  input  logic [1:0]   fetch_rd_req_len,
  output logic         fetch_rd_valid,
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [5:0]   cmd_type,
  input  logic [7:0]   cmd_slot,
  input  logic [4:0]   cmd_endpoint,
  input  logic         cmd_flag,
  input  logic [63:0]  cmd_parameter,
  input  logic [63:4]  cmd_trb_addr,
  input  logic [63:6]  dcbaap,

  // input-context validator
  input  logic         validator_rd_req_valid,
  output logic         validator_rd_req_ready,
  input  logic [63:4]  validator_rd_req_addr,
  input  logic [1:0]   validator_rd_req_len,
  output logic         validator_rd_valid,
  output logic [127:0] rd_data,
  output logic         rd_error,
  output logic         rd_last,
  output logic         check_load_valid,
  input  logic         check_load_ready,
  output logic [63:4]  check_load_addr,
  output logic [1:0]   check_load_kind,
  input  logic         check_done_valid,
  output logic         check_done_ready,
  input  logic [7:0]   check_code,
  input  logic [31:0]  check_add,
  input  logic [31:0]  check_drop,
  output logic         check_read_valid,
  output logic [5:0]   check_read_index,
  input  logic         check_read_data_valid,
  input  logic [255:0] check_read_data,
  output logic         check_free,

  // bandwidth allocator
  output logic         bw_endpoint_valid,
  output logic         bw_endpoint_add,
  output logic [3:0]   bw_endpoint_interval,
  output logic [23:0]  bw_endpoint_bytes,
  output logic         bw_check_valid,
  input  logic         bw_check_ready,
  output logic [2:0]   bw_check_port,
  output logic [1:0]   bw_check_tier,
  input  logic         bw_result_valid,
  input  logic         bw_result_fits,

  // events and status
  output logic         completion_valid,
  input  logic         completion_ready,
  output logic [7:0]   completion_code,
  output logic [7:0]   completion_slot,
  output logic [63:4]  completion_trb_addr,
  output logic         sequencer_idle,
  output logic         slot_any_valid,
  output logic         host_error,
  output logic         scoreboard_empty,
  output logic         cache_dirty,
  output logic         cache_idle,
  output logic         dma_idle,

  // context ports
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

  // dma ports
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

  // memory bist
  input  logic         bist_en,
  input  logic         bist_men_base,
  input  logic [4:0]   bist_men_cache,
  input  logic         bist_wen,
  input  logic         bist_ren,
  input  logic [8:0]   bist_addr,
  input  logic         bist_data,
  output logic         bist_zero_base,
  output logic         bist_one_base,
  output logic [4:0]   bist_zero_cache,
  output logic [4:0]   bist_one_cache
);

  logic [DMA_REQUESTERS-1:0]       rd_req_valid;
  logic [DMA_REQUESTERS-1:0]       rd_req_ready;
  logic [DMA_REQUESTERS-1:0][63:4] rd_req_addr;
  logic [DMA_REQUESTERS-1:0][1:0]  rd_req_len;
  logic [DMA_REQUESTERS-1:0]       rd_valid;

  logic         cache_cmd_valid;
  logic         cache_cmd_ready;
  logic [2:0]   cache_cmd_op;
  logic [10:0]  cache_cmd_key;
  logic         cache_cmd_slot_wide;
  logic [255:0] cache_cmd_data;
  logic         cache_rsp_valid;
  logic [255:0] cache_rsp_data;
  logic         cache_rsp_error;
  logic [7:0]   write_queued_count;
  logic [7:0]   write_done_count;
  logic         base_req_valid;
  logic [5:0]   base_req_slot;
  logic         base_rsp_valid;
  logic         base_rsp_present;
  logic [63:6]  base_rsp_addr;
  logic         base_store;
  logic [63:6]  base_store_addr;

  logic         wr_req_valid;
  logic         wr_req_ready;
  logic [63:5]  wr_req_addr;
  logic         wr_valid;
  logic         wr_ready;
  logic [127:0] wr_data;

  logic [63:0]  block_rd_req_addr;
  logic [1:0]   block_rd_req_len;
  logic [63:0]  block_wr_req_addr;
  logic [1:0]   block_wr_req_len;
  logic [127:0] block_wr_data;
  logic [255:0] block_rsp_data;
  logic         block_rsp_busy;
  logic [10:0]  block_stop_key;

  // requesters outside the cluster
  assign rd_req_valid[DMA_FETCH] = fetch_rd_req_valid;
  assign rd_req_addr[DMA_FETCH] = fetch_rd_req_addr;
  assign rd_req_len[DMA_FETCH] = fetch_rd_req_len;
  assign fetch_rd_req_ready = rd_req_ready[DMA_FETCH];
  assign fetch_rd_valid = rd_valid[DMA_FETCH];
  assign rd_req_valid[DMA_VALIDATOR] = validator_rd_req_valid;
  assign rd_req_addr[DMA_VALIDATOR] = validator_rd_req_addr;
  assign rd_req_len[DMA_VALIDATOR] = validator_rd_req_len;
  assign validator_rd_req_ready = rd_req_ready[DMA_VALIDATOR];
  assign validator_rd_valid = rd_valid[DMA_VALIDATOR];

  ccm_cmd_seq u_seq (
    .clk                  (clk),
    .rst_n                (rst_n),
    .mem_clk              (clk),
    .test_mode            (test_mode),
    .cmd_valid            (cmd_valid),
    .cmd_ready            (cmd_ready),
    .cmd_type             (cmd_type),
    .cmd_slot             (cmd_slot),
    .cmd_endpoint         (cmd_endpoint),
    .cmd_flag             (cmd_flag),
    .cmd_parameter        (cmd_parameter),
    .cmd_trb_addr         (cmd_trb_addr),
    .dcbaap               (dcbaap),
    .rd_req_valid         (rd_req_valid[DMA_SEQUENCER]),
    .rd_req_ready         (rd_req_ready[DMA_SEQUENCER]),
    .rd_req_addr          (rd_req_addr[DMA_SEQUENCER]),
    .rd_req_len           (rd_req_len[DMA_SEQUENCER]),
    .rd_valid             (rd_valid[DMA_SEQUENCER]),
    .rd_data              (rd_data),
    .rd_error             (rd_error),
    .check_load_valid     (check_load_valid),
    .check_load_ready     (check_load_ready),
    .check_load_addr      (check_load_addr),
    .check_load_kind      (check_load_kind),
    .check_done_valid     (check_done_valid),
    .check_done_ready     (check_done_ready),
    .check_code           (check_code),
    .check_add            (check_add),
    .check_drop           (check_drop),
    .check_read_valid     (check_read_valid),
    .check_read_index     (check_read_index),
    .check_read_data_valid(check_read_data_valid),
    .check_read_data      (check_read_data),
    .check_free           (check_free),
    .bw_endpoint_valid    (bw_endpoint_valid),
    .bw_endpoint_add      (bw_endpoint_add),
    .bw_endpoint_interval (bw_endpoint_interval),
    .bw_endpoint_bytes    (bw_endpoint_bytes),
    .bw_check_valid       (bw_check_valid),
    .bw_check_ready       (bw_check_ready),
    .bw_check_port        (bw_check_port),
    .bw_check_tier        (bw_check_tier),
    .bw_result_valid      (bw_result_valid),
    .bw_result_fits       (bw_result_fits),
    .cache_cmd_valid      (cache_cmd_valid),
    .cache_cmd_ready      (cache_cmd_ready),
    .cache_cmd_op         (cache_cmd_op),
    .cache_cmd_key        (cache_cmd_key),
    .cache_cmd_slot_wide  (cache_cmd_slot_wide),
    .cache_cmd_data       (cache_cmd_data),
    .cache_rsp_valid      (cache_rsp_valid),
    .cache_rsp_data       (cache_rsp_data),
    .cache_rsp_error      (cache_rsp_error),
    .write_queued_count   (write_queued_count),
    .write_done_count     (write_done_count),
    .base_req_valid       (base_req_valid),
    .base_req_slot        (base_req_slot),
    .base_rsp_valid       (base_rsp_valid),
    .base_rsp_present     (base_rsp_present),
    .base_rsp_addr        (base_rsp_addr),
    .base_store           (base_store),
    .base_store_addr      (base_store_addr),
    .completion_valid     (completion_valid),
    .completion_ready     (completion_ready),
    .completion_code      (completion_code),
    .completion_slot      (completion_slot),
    .completion_trb_addr  (completion_trb_addr),
    .sequencer_idle       (sequencer_idle),
    .slot_any_valid       (slot_any_valid),
    .host_error           (host_error),
    .bist_en              (bist_en),
    .bist_men             (bist_men_base),
    .bist_wen             (bist_wen),
    .bist_ren             (bist_ren),
    .bist_addr            (bist_addr[5:0]),
    .bist_data            (bist_data),
    .bist_zero            (bist_zero_base),
    .bist_one             (bist_one_base)
  );

  ccm_ctx_cache #(
    .SB_ENTRIES(SB_ENTRIES)
  ) u_cache (
    .clk               (clk),
    .data_clk          (clk),
    .rst_n             (rst_n),
    .mem_clk           (clk),
    .test_mode         (test_mode),
    .ports_enable      (ports_enable),
    .lkp_valid         (ctx_lkp_valid),
    .lkp_ready         (ctx_lkp_ready),
    .lkp_key           (ctx_lkp_key),
    .lkp_hold          (ctx_lkp_hold),
    .rsp_valid         (ctx_rsp_valid),
    .rsp_ready         (ctx_rsp_ready),
    .rsp_data          (block_rsp_data),
    .rsp_busy          (block_rsp_busy),
    .stop_valid        (ctx_stop_valid),
    .stop_ready        (ctx_stop_ready),
    .stop_key          (block_stop_key),
    .upd_valid         (ctx_upd_valid),
    .upd_ready         (ctx_upd_ready),
    .upd_key           (ctx_upd_key),
    .upd_release       (ctx_upd_release),
    .upd_data          (ctx_upd_data),
    .cmd_valid         (cache_cmd_valid),
    .cmd_ready         (cache_cmd_ready),
    .cmd_op            (cache_cmd_op),
    .cmd_key           (cache_cmd_key),
    .cmd_slot_wide     (cache_cmd_slot_wide),
    .cmd_data          (cache_cmd_data),
    .cmd_rsp_valid     (cache_rsp_valid),
    .cmd_rsp_data      (cache_rsp_data),
    .cmd_rsp_error     (cache_rsp_error),
    .write_queued_count(write_queued_count),
    .write_done_count  (write_done_count),
    .base_req_valid    (base_req_valid),
    .base_req_slot     (base_req_slot),
    .base_rsp_valid    (base_rsp_valid),
    .base_rsp_present  (base_rsp_present),
    .base_rsp_addr     (base_rsp_addr),
    .base_store        (base_store),
    .base_store_addr   (base_store_addr),
    .rd_req_valid      (rd_req_valid[DMA_CACHE]),
    .rd_req_ready      (rd_req_ready[DMA_CACHE]),
    .rd_req_addr       (rd_req_addr[DMA_CACHE]),
    .rd_req_len        (rd_req_len[DMA_CACHE]),
    .rd_valid          (rd_valid[DMA_CACHE]),
    .rd_data           (rd_data),
    .rd_error          (rd_error),
    .wr_req_valid      (wr_req_valid),
    .wr_req_ready      (wr_req_ready),
    .wr_req_addr       (wr_req_addr),
    .wr_valid          (wr_valid),
    .wr_ready          (wr_ready),
    .wr_data           (wr_data),
    .scoreboard_empty  (scoreboard_empty),
    .dirty_any         (cache_dirty),
    .idle              (cache_idle),
    .clear_start       (clear_start),
    .clear_busy        (clear_busy),
    .bist_en           (bist_en),
    .bist_men          (bist_men_cache),
    .bist_wen          (bist_wen),
    .bist_ren          (bist_ren),
    .bist_addr         (bist_addr),
    .bist_data         (bist_data),
    .bist_zero         (bist_zero_cache),
    .bist_one          (bist_one_cache)
  );

  ccm_dma_arb u_dma (
    .clk             (clk),
    .rst_n           (rst_n),
    .ports_enable    (ports_enable),
    .req_valid       (rd_req_valid),
    .req_ready       (rd_req_ready),
    .req_addr        (rd_req_addr),
    .req_len         (rd_req_len),
    .rsp_valid       (rd_valid),
    .rsp_data        (rd_data),
    .rsp_error       (rd_error),
    .rsp_last        (rd_last),
    .wr_req_valid    (wr_req_valid),
    .wr_req_ready    (wr_req_ready),
    .wr_req_addr     (wr_req_addr),
    .wr_valid        (wr_valid),
    .wr_ready        (wr_ready),
    .wr_data         (wr_data),
    .dma_idle        (dma_idle),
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
    .dma_wr_data     (block_wr_data)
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

endmodule
