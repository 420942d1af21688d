module ccm_test_ctrl (
  input  logic       core_clk,
  input  logic       reg_clk,
  input  logic       test_clk,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       core_rst_n,
  input  logic       reg_rst_n,
  output logic [2:0] group_clk,
  output logic       reg_group_clk,
  output logic       mem_clk,
  output logic       gate_test_enable,
  output logic       core_rst_sync_n,
  output logic       reg_rst_sync_n,
  output logic [2:0] scan_phase
);

  logic       core_root_clk;
  logic       reg_root_clk;
  logic [2:0] shift_ring;
  logic [2:0] group_enable;

  // clock roots
  ccm_clock_mux u_core_mux (
    .clk_0  (core_clk),
    .clk_1  (test_clk),
    .select (test_mode),
    .clk_out(core_root_clk)
  );

  ccm_clock_mux u_reg_mux (
    .clk_0  (reg_clk),
    .clk_1  (test_clk),
    .select (test_mode),
    .clk_out(reg_root_clk)
  );

  assign mem_clk = core_root_clk;

  // shift ring
  // reset straight from the pin so that scan_phase is known without a test
  // clock, and release needs no synchronizer because the ring loads its
  // reset value while scan_en is low
  always_ff @(posedge test_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      shift_ring <= 3'b001;
    end else if (!scan_en) begin
      shift_ring <= 3'b001;
    end else begin
      shift_ring <= {shift_ring[1:0], shift_ring[2]};
    end
  end

  assign scan_phase = shift_ring;
  assign group_enable = {3{~(test_mode & scan_en)}} | shift_ring;

  // bank clock gates are open in shift
  assign gate_test_enable = test_mode & scan_en;

  // group clock gates
  ccm_clock_gate u_group_gate_0 (
    .clk      (core_root_clk),
    .enable   (group_enable[0]),
    .gated_clk(group_clk[0])
  );

  ccm_clock_gate u_group_gate_1 (
    .clk      (core_root_clk),
    .enable   (group_enable[1]),
    .gated_clk(group_clk[1])
  );

  ccm_clock_gate u_group_gate_2 (
    .clk      (core_root_clk),
    .enable   (group_enable[2]),
    .gated_clk(group_clk[2])
  );

  // register flops shift with group 0
  ccm_clock_gate u_reg_gate (
    .clk      (reg_root_clk),
    .enable   (group_enable[0]),
    .gated_clk(reg_group_clk)
  );

  // reset synchronizers
  ccm_reset_sync u_core_rst_sync (
    .clk       (group_clk[0]),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst_sync_n(core_rst_sync_n)
  );

  ccm_reset_sync u_reg_rst_sync (
    .clk       (reg_group_clk),
    .rst_n     (reg_rst_n),
    .test_mode (test_mode),
    .rst_sync_n(reg_rst_sync_n)
  );

  // The ring powers up at any value and is one-hot from its first preset, by
  // reset or by an edge with scan_en low. The flag below drives nothing and
  // leaves the netlist, so it starts low by its initial value.
  logic shift_ring_known = 1'b0;

  always_ff @(posedge test_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      shift_ring_known <= 1'b1;
    end else if (!scan_en) begin
      shift_ring_known <= 1'b1;
    end
  end

  // one group per test clock edge
  shift_ring_onehot: assert property (@(posedge test_clk) disable iff (!core_rst_n)
    shift_ring_known |-> $onehot(shift_ring));

  // group 0 first, then one group per test clock edge
  shift_ring_preset: assert property (@(posedge test_clk) disable iff (!core_rst_n)
    !scan_en |=> shift_ring == 3'b001);

  shift_ring_rotate: assert property (@(posedge test_clk) disable iff (!core_rst_n)
    scan_en |=> shift_ring == {$past(shift_ring[1:0]), $past(shift_ring[2])});

endmodule
