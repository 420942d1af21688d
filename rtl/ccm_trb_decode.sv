module ccm_trb_decode (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         gate_test_enable,

  // from the ring fetcher
  input  logic         trb_valid,
  output logic         trb_ready,
  // dword 2, parameter bits 3:1 and the cycle bit are not used by any command
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] trb_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [63:4]  trb_addr,

  // to the sequencer
  output logic         cmd_valid,
  input  logic         cmd_ready,
  output logic [5:0]   cmd_type,
  output logic [7:0]   cmd_slot,
  output logic [4:0]   cmd_endpoint,
  output logic         cmd_flag,
  output logic [63:0]  cmd_parameter,
  output logic [63:4]  cmd_trb_addr
);

  logic        load;
  logic [63:4] parameter_pointer;
  logic        parameter_dcs;
  logic        command_gate_enable;
  logic        command_clk;

  // The stage takes a trb only while it is empty, so cmd_ready never reaches
  // trb_ready. A command every second cycle is far above the sequencer's rate.
  assign trb_ready = ~cmd_valid;
  assign load = trb_valid & ~cmd_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
    end else if (load) begin
      cmd_valid <= 1'b1;
    end else if (cmd_ready) begin
      cmd_valid <= 1'b0;
    end
  end

  // command fields
  assign command_gate_enable = load;

  ccm_bank_gate u_command_gate (
    .clk        (clk),
    .enable     (command_gate_enable),
    .test_enable(gate_test_enable),
    .gated_clk  (command_clk)
  );

  gate_covers_command: assert property (@(posedge clk) disable iff (!rst_n)
    load |-> command_gate_enable);

  always_ff @(posedge command_clk) begin
    cmd_type <= trb_data[111:106];
    cmd_slot <= trb_data[127:120];
    cmd_endpoint <= trb_data[116:112];
    cmd_flag <= trb_data[105];
    parameter_pointer <= trb_data[63:4];
    parameter_dcs <= trb_data[0];
    cmd_trb_addr <= trb_addr;
  end

  assign cmd_parameter = {parameter_pointer, 3'd0, parameter_dcs};

endmodule
