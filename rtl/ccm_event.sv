module ccm_event
  import ccm_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         gate_test_enable,
  input  logic         completion_valid,
  output logic         completion_ready,
  input  logic [7:0]   completion_code,
  input  logic [7:0]   completion_slot,
  input  logic [63:4]  completion_trb_addr,
  output logic         evt_valid,
  input  logic         evt_ready,
  output logic [127:0] evt_data
);

  localparam int DEPTH = 4;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int INDEX_BITS = $clog2(DEPTH);

  typedef struct packed {
    logic [7:0]  code;
    logic [7:0]  slot;
    logic [63:4] trb_addr;
  } completion_t;

  // queue with its head in entry 0, so the port is driven from flops
  completion_t [DEPTH-1:0] entry;
  logic [COUNT_BITS-1:0]   count;
  logic                    push;
  logic                    pop;
  logic [INDEX_BITS-1:0]   write_index;
  completion_t             incoming;
  logic [DEPTH-1:0]        entry_write;
  logic [DEPTH-1:0]        entry_load;
  logic [DEPTH-1:0]        entry_clk;

  assign completion_ready = (count != COUNT_BITS'(DEPTH));
  assign push = completion_valid & completion_ready;
  assign pop = evt_valid & evt_ready;
  assign write_index = INDEX_BITS'(pop ? count - 1'b1 : count);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      case ({push, pop})
        2'b10: count <= count + 1'b1;
        2'b01: count <= count - 1'b1;
        default: count <= count;
      endcase
    end
  end

  // each entry shifts towards the head on a pop and takes a push at its index
  assign incoming = '{code: completion_code, slot: completion_slot, trb_addr: completion_trb_addr};

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    assign entry_write[k] = push & (write_index == INDEX_BITS'(k));

    if (k < DEPTH - 1) begin : g_shift
      assign entry_load[k] = pop | entry_write[k];

      always_ff @(posedge entry_clk[k]) begin
        entry[k] <= entry_write[k] ? incoming : entry[k+1];
      end
    end else begin : g_tail
      assign entry_load[k] = entry_write[k];

      always_ff @(posedge entry_clk[k]) begin
        entry[k] <= incoming;
      end
    end

    ccm_bank_gate u_entry_gate (
      .clk        (clk),
      .enable     (entry_load[k]),
      .test_enable(gate_test_enable),
      .gated_clk  (entry_clk[k])
    );

    gate_covers_entry: assert property (@(posedge clk) disable iff (!rst_n)
      ((pop & (k < DEPTH - 1)) | (push & (write_index == INDEX_BITS'(k)))) |-> entry_load[k]);
  end

  assign evt_valid = count != '0;

  // command completion event trb
  assign evt_data[63:0] = {entry[0].trb_addr, 4'b0};
  assign evt_data[95:64] = {entry[0].code, 24'b0};
  assign evt_data[127:96] = {entry[0].slot, 8'b0, TRB_COMMAND_COMPLETION, 10'b0};

endmodule
