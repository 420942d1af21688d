package ccm_pkg;

  // context key: {slot id minus 1, device context index}
  localparam int KEY_WIDTH = 11;
  localparam int LINE_WIDTH = 256;
  localparam int BEAT_WIDTH = 128;

  // trb types
  localparam logic [5:0] TRB_LINK = 6'd6;
  localparam logic [5:0] TRB_ENABLE_SLOT = 6'd9;
  localparam logic [5:0] TRB_DISABLE_SLOT = 6'd10;
  localparam logic [5:0] TRB_ADDRESS_DEVICE = 6'd11;
  localparam logic [5:0] TRB_CONFIGURE_ENDPOINT = 6'd12;
  localparam logic [5:0] TRB_EVALUATE_CONTEXT = 6'd13;
  localparam logic [5:0] TRB_RESET_ENDPOINT = 6'd14;
  localparam logic [5:0] TRB_STOP_ENDPOINT = 6'd15;
  localparam logic [5:0] TRB_SET_TR_DEQUEUE = 6'd16;
  localparam logic [5:0] TRB_RESET_DEVICE = 6'd17;
  localparam logic [5:0] TRB_COMMAND_COMPLETION = 6'd33;

  // completion codes
  localparam logic [7:0] CC_SUCCESS = 8'd1;
  localparam logic [7:0] CC_TRB_ERROR = 8'd5;
  localparam logic [7:0] CC_BANDWIDTH_ERROR = 8'd8;
  localparam logic [7:0] CC_NO_SLOTS = 8'd9;
  localparam logic [7:0] CC_SLOT_NOT_ENABLED = 8'd11;
  localparam logic [7:0] CC_ENDPOINT_NOT_ENABLED = 8'd12;
  localparam logic [7:0] CC_PARAMETER_ERROR = 8'd17;
  localparam logic [7:0] CC_CONTEXT_STATE_ERROR = 8'd19;

  // slot states
  localparam logic [4:0] SLOT_DEFAULT = 5'd1;
  localparam logic [4:0] SLOT_ADDRESSED = 5'd2;
  localparam logic [4:0] SLOT_CONFIGURED = 5'd3;

  // endpoint states
  localparam logic [2:0] EP_DISABLED = 3'd0;
  localparam logic [2:0] EP_RUNNING = 3'd1;
  localparam logic [2:0] EP_HALTED = 3'd2;
  localparam logic [2:0] EP_STOPPED = 3'd3;
  localparam logic [2:0] EP_ERROR = 3'd4;

  // context cache command port
  localparam logic [2:0] CACHE_OWN = 3'd0;
  localparam logic [2:0] CACHE_READ = 3'd1;
  localparam logic [2:0] CACHE_WRITE = 3'd2;
  localparam logic [2:0] CACHE_INVALIDATE = 3'd3;
  localparam logic [2:0] CACHE_FLUSH = 3'd4;
  localparam logic [2:0] CACHE_RELEASE = 3'd5;

  // dma read requesters
  localparam int DMA_FETCH = 0;
  localparam int DMA_SEQUENCER = 1;
  localparam int DMA_VALIDATOR = 2;
  localparam int DMA_CACHE = 3;
  localparam int DMA_REQUESTERS = 4;

  // macro numbers, as reported by memory bist
  localparam int MACROS = 12;
  localparam int MACRO_DATA0 = 0;
  localparam int MACRO_TAGS = 4;
  localparam int MACRO_STAGING0 = 5;
  localparam int MACRO_LEDGER0 = 7;
  localparam int MACRO_BASE = 11;

  // register addresses (dword index)
  localparam logic [5:0] REG_CRCR_LO = 6'h00;
  localparam logic [5:0] REG_CRCR_HI = 6'h01;
  localparam logic [5:0] REG_DCBAAP_LO = 6'h02;
  localparam logic [5:0] REG_DCBAAP_HI = 6'h03;
  localparam logic [5:0] REG_DOORBELL = 6'h04;
  localparam logic [5:0] REG_STATUS = 6'h05;
  localparam logic [5:0] REG_MBIST = 6'h06;
  localparam logic [5:0] REG_BW_BUDGET = 6'h07;
  localparam logic [5:0] REG_RESET_STATUS = 6'h08;

  localparam logic [19:0] BW_BUDGET_RESET = 20'd9000;

endpackage
