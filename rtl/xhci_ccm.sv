module xhci_ccm #(
  parameter int SB_ENTRIES = 16
) (
  // clocks and resets
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  // DMA read
  output logic         dma_rd_req_valid,
  input  logic         dma_rd_req_ready,
  output logic [63:0]  dma_rd_req_addr,
  output logic [1:0]   dma_rd_req_len,
  input  logic         dma_rd_valid,
  output logic         dma_rd_ready,
  input  logic [127:0] dma_rd_data,
  input  logic         dma_rd_error,

  // DMA write
  output logic         dma_wr_req_valid,
  input  logic         dma_wr_req_ready,
  output logic [63:0]  dma_wr_req_addr,
  output logic [1:0]   dma_wr_req_len,
  output logic         dma_wr_valid,
  input  logic         dma_wr_ready,
  output logic [127:0] dma_wr_data,

  // context return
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

  // context update
  input  logic         ctx_upd_valid,
  output logic         ctx_upd_ready,
  input  logic [10:0]  ctx_upd_key,
  input  logic         ctx_upd_release,
  input  logic [127:0] ctx_upd_data,

  // event
  output logic         evt_valid,
  input  logic         evt_ready,
  output logic [127:0] evt_data,

  // register port
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [5:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,

  // test
  input  logic         test_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out,
  output logic [2:0]   scan_phase
);

  import ccm_pkg::*;

  // clocks, resets and scan groups
  logic [2:0] group_clk;
  logic       reg_group_clk;
  logic       mem_clk;
  logic       gate_test_enable;
  logic       core_rst_sync_n;
  logic       reg_rst_sync_n;

  ccm_test_ctrl u_test (
    .core_clk       (core_clk),
    .reg_clk        (reg_clk),
    .test_clk       (test_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .core_rst_n     (core_rst_n),
    .reg_rst_n      (reg_rst_n),
    .group_clk      (group_clk),
    .reg_group_clk  (reg_group_clk),
    .mem_clk        (mem_clk),
    .gate_test_enable(gate_test_enable),
    .core_rst_sync_n(core_rst_sync_n),
    .reg_rst_sync_n (reg_rst_sync_n),
    .scan_phase     (scan_phase)
  );

  // scan chains are stitched in the layout flow
  assign scan_out = '0;

  // memory bist bus, shared by all macros
  logic              bist_en;
  logic [MACROS-1:0] bist_men;
  logic              bist_wen;
  logic              bist_ren;
  logic [8:0]        bist_addr;
  logic              bist_data;
  logic [MACROS-1:0] bist_zero;
  logic [MACROS-1:0] bist_one;

  // core sequencing
  logic ports_enable;
  logic clear_start;
  logic cache_clear_busy;
  logic ledger_clear_busy;

  // register port to core
  logic        crcr_write;
  logic [63:6] crcr_pointer;
  logic        crcr_cycle;
  logic        doorbell;
  logic [63:6] dcbaap;
  logic [19:0] bw_budget;
  logic        mbist_start;
  logic        mbist_busy;
  logic        mbist_done;
  logic        mbist_pass;
  logic [3:0]  mbist_fail_macro;
  logic        mbist_refused;
  logic        ring_running;
  logic        ring_halted;
  logic        ring_idle;
  logic        host_error;

  // dma read requesters
  logic [DMA_REQUESTERS-1:0]       rd_req_valid;
  logic [DMA_REQUESTERS-1:0]       rd_req_ready;
  logic [DMA_REQUESTERS-1:0][63:4] rd_req_addr;
  logic [DMA_REQUESTERS-1:0][1:0]  rd_req_len;
  logic [DMA_REQUESTERS-1:0]       rd_valid;
  logic [127:0]                    rd_data;
  logic                            rd_error;
  logic                            rd_last;
  logic                            dma_idle;

  // dma write, from the cache
  logic         wr_req_valid;
  logic         wr_req_ready;
  logic [63:5]  wr_req_addr;
  logic         wr_valid;
  logic         wr_ready;
  logic [127:0] wr_data;

  // ring to decoder to sequencer
  logic         trb_valid;
  logic         trb_ready;
  logic [127:0] trb_data;
  logic [63:4]  trb_addr;

  logic         cmd_valid;
  logic         cmd_ready;
  logic [5:0]   cmd_type;
  logic [7:0]   cmd_slot;
  logic [4:0]   cmd_endpoint;
  logic         cmd_flag;
  logic [63:0]  cmd_parameter;
  logic [63:4]  cmd_trb_addr;

  // sequencer to validator
  logic         check_load_valid;
  logic         check_load_ready;
  logic [63:4]  check_load_addr;
  logic [1:0]   check_load_kind;
  logic         check_done_valid;
  logic         check_done_ready;
  logic [7:0]   check_code;
  logic [31:0]  check_add;
  logic [31:0]  check_drop;
  logic         check_read_valid;
  logic [5:0]   check_read_index;
  logic         check_read_data_valid;
  logic [255:0] check_read_data;
  logic         check_free;

  // sequencer to bandwidth allocator
  logic         bw_endpoint_valid;
  logic         bw_endpoint_add;
  logic [3:0]   bw_endpoint_interval;
  logic [23:0]  bw_endpoint_bytes;
  logic         bw_check_valid;
  logic         bw_check_ready;
  logic [2:0]   bw_check_port;
  logic [1:0]   bw_check_tier;
  logic         bw_result_valid;
  logic         bw_result_fits;

  // sequencer to cache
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

  // sequencer to event port
  logic         completion_valid;
  logic         completion_ready;
  logic [7:0]   completion_code;
  logic [7:0]   completion_slot;
  logic [63:4]  completion_trb_addr;

  // state for the bist start check
  logic sequencer_idle;
  logic slot_any_valid;
  logic scoreboard_empty;
  logic cache_dirty;
  logic cache_idle;

  ccm_regs u_regs (
    .reg_clk         (reg_group_clk),
    .reg_rst_n       (reg_rst_sync_n),
    .clk             (group_clk[0]),
    .rst_n           (core_rst_sync_n),
    .gate_test_enable (gate_test_enable),
    .reg_req         (reg_req),
    .reg_ack         (reg_ack),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .ports_enable    (ports_enable),
    .crcr_write      (crcr_write),
    .crcr_pointer    (crcr_pointer),
    .crcr_cycle      (crcr_cycle),
    .doorbell        (doorbell),
    .dcbaap          (dcbaap),
    .bw_budget       (bw_budget),
    .mbist_start     (mbist_start),
    .ring_running    (ring_running),
    .ring_halted     (ring_halted),
    .host_error      (host_error),
    .mbist_busy      (mbist_busy),
    .mbist_done      (mbist_done),
    .mbist_pass      (mbist_pass),
    .mbist_fail_macro(mbist_fail_macro),
    .mbist_refused   (mbist_refused)
  );

  ccm_ring_fetch u_fetch (
    .clk          (group_clk[0]),
    .rst_n        (core_rst_sync_n),
    .gate_test_enable (gate_test_enable),
    .ports_enable (ports_enable),
    .crcr_write   (crcr_write),
    .crcr_pointer (crcr_pointer),
    .crcr_cycle   (crcr_cycle),
    .doorbell     (doorbell),
    .ring_running (ring_running),
    .ring_halted  (ring_halted),
    .ring_idle    (ring_idle),
    .rd_req_valid (rd_req_valid[DMA_FETCH]),
    .rd_req_ready (rd_req_ready[DMA_FETCH]),
    .rd_req_addr  (rd_req_addr[DMA_FETCH]),
    .rd_req_len   (rd_req_len[DMA_FETCH]),
    .rd_valid     (rd_valid[DMA_FETCH]),
    .rd_data      (rd_data),
    .rd_error     (rd_error),
    .rd_last      (rd_last),
    .trb_valid    (trb_valid),
    .trb_ready    (trb_ready),
    .trb_data     (trb_data),
    .trb_addr     (trb_addr)
  );

  ccm_trb_decode u_decode (
    .clk          (group_clk[0]),
    .rst_n        (core_rst_sync_n),
    .gate_test_enable (gate_test_enable),
    .trb_valid    (trb_valid),
    .trb_ready    (trb_ready),
    .trb_data     (trb_data),
    .trb_addr     (trb_addr),
    .cmd_valid    (cmd_valid),
    .cmd_ready    (cmd_ready),
    .cmd_type     (cmd_type),
    .cmd_slot     (cmd_slot),
    .cmd_endpoint (cmd_endpoint),
    .cmd_flag     (cmd_flag),
    .cmd_parameter(cmd_parameter),
    .cmd_trb_addr (cmd_trb_addr)
  );

  ccm_cmd_seq u_seq (
    .clk                  (group_clk[1]),
    .rst_n                (core_rst_sync_n),
    .gate_test_enable     (gate_test_enable),
    .mem_clk              (mem_clk),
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
    .bist_men             (bist_men[MACRO_BASE]),
    .bist_wen             (bist_wen),
    .bist_ren             (bist_ren),
    .bist_addr            (bist_addr[5:0]),
    .bist_data            (bist_data),
    .bist_zero            (bist_zero[MACRO_BASE]),
    .bist_one             (bist_one[MACRO_BASE])
  );

  ccm_ctx_check u_check (
    .clk              (group_clk[1]),
    .rst_n            (core_rst_sync_n),
    .gate_test_enable (gate_test_enable),
    .mem_clk          (mem_clk),
    .test_mode        (test_mode),
    .load_valid       (check_load_valid),
    .load_ready       (check_load_ready),
    .load_addr        (check_load_addr),
    .load_kind        (check_load_kind),
    .done_valid       (check_done_valid),
    .done_ready       (check_done_ready),
    .done_code        (check_code),
    .done_add         (check_add),
    .done_drop        (check_drop),
    .read_valid       (check_read_valid),
    .read_index       (check_read_index),
    .read_data_valid  (check_read_data_valid),
    .read_data        (check_read_data),
    .free             (check_free),
    .rd_req_valid     (rd_req_valid[DMA_VALIDATOR]),
    .rd_req_ready     (rd_req_ready[DMA_VALIDATOR]),
    .rd_req_addr      (rd_req_addr[DMA_VALIDATOR]),
    .rd_req_len       (rd_req_len[DMA_VALIDATOR]),
    .rd_valid         (rd_valid[DMA_VALIDATOR]),
    .rd_data          (rd_data),
    .rd_error         (rd_error),
    .bist_en          (bist_en),
    .bist_men         (bist_men[MACRO_STAGING0+1:MACRO_STAGING0]),
    .bist_wen         (bist_wen),
    .bist_ren         (bist_ren),
    .bist_addr        (bist_addr[7:0]),
    .bist_data        (bist_data),
    .bist_zero        (bist_zero[MACRO_STAGING0+1:MACRO_STAGING0]),
    .bist_one         (bist_one[MACRO_STAGING0+1:MACRO_STAGING0])
  );

  ccm_bw_alloc u_bw (
    .clk               (group_clk[0]),
    .rst_n             (core_rst_sync_n),
    .gate_test_enable  (gate_test_enable),
    .mem_clk           (mem_clk),
    .test_mode         (test_mode),
    .budget            (bw_budget),
    .endpoint_valid    (bw_endpoint_valid),
    .endpoint_add      (bw_endpoint_add),
    .endpoint_interval (bw_endpoint_interval),
    .endpoint_bytes    (bw_endpoint_bytes),
    .check_valid       (bw_check_valid),
    .check_ready       (bw_check_ready),
    .check_port        (bw_check_port),
    .check_tier        (bw_check_tier),
    .result_valid      (bw_result_valid),
    .result_fits       (bw_result_fits),
    .clear_start       (clear_start),
    .clear_busy        (ledger_clear_busy),
    .bist_en           (bist_en),
    .bist_men          (bist_men[MACRO_LEDGER0+3:MACRO_LEDGER0]),
    .bist_wen          (bist_wen),
    .bist_ren          (bist_ren),
    .bist_addr         (bist_addr[7:0]),
    .bist_data         (bist_data),
    .bist_zero         (bist_zero[MACRO_LEDGER0+3:MACRO_LEDGER0]),
    .bist_one          (bist_one[MACRO_LEDGER0+3:MACRO_LEDGER0])
  );

  ccm_ctx_cache #(
    .SB_ENTRIES(SB_ENTRIES)
  ) u_cache (
    .clk              (group_clk[2]),
    .data_clk         (group_clk[1]),
    .rst_n            (core_rst_sync_n),
    .gate_test_enable (gate_test_enable),
    .mem_clk          (mem_clk),
    .test_mode        (test_mode),
    .ports_enable     (ports_enable),
    .lkp_valid        (ctx_lkp_valid),
    .lkp_ready        (ctx_lkp_ready),
    .lkp_key          (ctx_lkp_key),
    .lkp_hold         (ctx_lkp_hold),
    .rsp_valid        (ctx_rsp_valid),
    .rsp_ready        (ctx_rsp_ready),
    .rsp_data         (ctx_rsp_data),
    .rsp_busy         (ctx_rsp_busy),
    .stop_valid       (ctx_stop_valid),
    .stop_ready       (ctx_stop_ready),
    .stop_key         (ctx_stop_key),
    .upd_valid        (ctx_upd_valid),
    .upd_ready        (ctx_upd_ready),
    .upd_key          (ctx_upd_key),
    .upd_release      (ctx_upd_release),
    .upd_data         (ctx_upd_data),
    .cmd_valid        (cache_cmd_valid),
    .cmd_ready        (cache_cmd_ready),
    .cmd_op           (cache_cmd_op),
    .cmd_key          (cache_cmd_key),
    .cmd_slot_wide    (cache_cmd_slot_wide),
    .cmd_data         (cache_cmd_data),
    .cmd_rsp_valid    (cache_rsp_valid),
    .cmd_rsp_data     (cache_rsp_data),
    .cmd_rsp_error    (cache_rsp_error),
    .write_queued_count(write_queued_count),
    .write_done_count (write_done_count),
    .base_req_valid   (base_req_valid),
    .base_req_slot    (base_req_slot),
    .base_rsp_valid   (base_rsp_valid),
    .base_rsp_present (base_rsp_present),
    .base_rsp_addr    (base_rsp_addr),
    .base_store       (base_store),
    .base_store_addr  (base_store_addr),
    .rd_req_valid     (rd_req_valid[DMA_CACHE]),
    .rd_req_ready     (rd_req_ready[DMA_CACHE]),
    .rd_req_addr      (rd_req_addr[DMA_CACHE]),
    .rd_req_len       (rd_req_len[DMA_CACHE]),
    .rd_valid         (rd_valid[DMA_CACHE]),
    .rd_data          (rd_data),
    .rd_error         (rd_error),
    .wr_req_valid     (wr_req_valid),
    .wr_req_ready     (wr_req_ready),
    .wr_req_addr      (wr_req_addr),
    .wr_valid         (wr_valid),
    .wr_ready         (wr_ready),
    .wr_data          (wr_data),
    .scoreboard_empty (scoreboard_empty),
    .dirty_any        (cache_dirty),
    .idle             (cache_idle),
    .clear_start      (clear_start),
    .clear_busy       (cache_clear_busy),
    .bist_en          (bist_en),
    .bist_men         (bist_men[MACRO_TAGS:MACRO_DATA0]),
    .bist_wen         (bist_wen),
    .bist_ren         (bist_ren),
    .bist_addr        (bist_addr),
    .bist_data        (bist_data),
    .bist_zero        (bist_zero[MACRO_TAGS:MACRO_DATA0]),
    .bist_one         (bist_one[MACRO_TAGS:MACRO_DATA0])
  );

  ccm_dma_arb u_dma (
    .clk              (group_clk[0]),
    .rst_n            (core_rst_sync_n),
    .gate_test_enable (gate_test_enable),
    .ports_enable     (ports_enable),
    .req_valid        (rd_req_valid),
    .req_ready        (rd_req_ready),
    .req_addr         (rd_req_addr),
    .req_len          (rd_req_len),
    .rsp_valid        (rd_valid),
    .rsp_data         (rd_data),
    .rsp_error        (rd_error),
    .rsp_last         (rd_last),
    .wr_req_valid     (wr_req_valid),
    .wr_req_ready     (wr_req_ready),
    .wr_req_addr      (wr_req_addr),
    .wr_valid         (wr_valid),
    .wr_ready         (wr_ready),
    .wr_data          (wr_data),
    .dma_idle         (dma_idle),
    .dma_rd_req_valid (dma_rd_req_valid),
    .dma_rd_req_ready (dma_rd_req_ready),
    .dma_rd_req_addr  (dma_rd_req_addr),
    .dma_rd_req_len   (dma_rd_req_len),
    .dma_rd_valid     (dma_rd_valid),
    .dma_rd_ready     (dma_rd_ready),
    .dma_rd_data      (dma_rd_data),
    .dma_rd_error     (dma_rd_error),
    .dma_wr_req_valid (dma_wr_req_valid),
    .dma_wr_req_ready (dma_wr_req_ready),
    .dma_wr_req_addr  (dma_wr_req_addr),
    .dma_wr_req_len   (dma_wr_req_len),
    .dma_wr_valid     (dma_wr_valid),
    .dma_wr_ready     (dma_wr_ready),
    .dma_wr_data      (dma_wr_data)
  );

  ccm_event u_event (
    .clk              (group_clk[0]),
    .rst_n            (core_rst_sync_n),
    .gate_test_enable (gate_test_enable),
    .completion_valid (completion_valid),
    .completion_ready (completion_ready),
    .completion_code  (completion_code),
    .completion_slot  (completion_slot),
    .completion_trb_addr(completion_trb_addr),
    .evt_valid        (evt_valid),
    .evt_ready        (evt_ready),
    .evt_data         (evt_data)
  );

  ccm_mbist u_mbist (
    .clk              (group_clk[0]),
    .rst_n            (core_rst_sync_n),
    .gate_test_enable (gate_test_enable),
    .start            (mbist_start),
    .ring_idle        (ring_idle),
    .sequencer_idle   (sequencer_idle),
    .scoreboard_empty (scoreboard_empty),
    .cache_dirty      (cache_dirty),
    .slot_any_valid   (slot_any_valid),
    .dma_idle         (dma_idle),
    .cache_idle       (cache_idle),
    .cache_clear_busy (cache_clear_busy),
    .ledger_clear_busy(ledger_clear_busy),
    .ports_enable     (ports_enable),
    .clear_start      (clear_start),
    .busy             (mbist_busy),
    .done             (mbist_done),
    .pass             (mbist_pass),
    .fail_macro       (mbist_fail_macro),
    .refused          (mbist_refused),
    .bist_en          (bist_en),
    .bist_men         (bist_men),
    .bist_wen         (bist_wen),
    .bist_ren         (bist_ren),
    .bist_addr        (bist_addr),
    .bist_data        (bist_data),
    .bist_zero        (bist_zero),
    .bist_one         (bist_one)
  );

endmodule
