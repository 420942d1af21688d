module ccm_tb_shift_power
  import ccm_tb_pkg::*;
(
  input logic        core_clk,
  input logic        test_clk,
  input logic [23:0] scan_out,
  input logic [2:0]  scan_phase,
  input logic        reg_ack,
  input logic [31:0] reg_rdata
);

  // four loads of the longest chain in every group
  localparam int CHAIN_FLOPS = 330;
  localparam int LOADS = 4;

  bit shifting = 0;
  int next_group = 0;
  int edge_group = 0;
  realtime edge_at = -1.0;
  logic [23:0] last_scan_out = '0;
  logic [32:0] last_register = '0;
  int scan_moves = 0;
  int register_moves = 0;

  function automatic int group_of(logic [2:0] phase);
    if (phase[2] === 1'b1)
      return 2;
    if (phase[1] === 1'b1)
      return 1;
    return 0;
  endfunction

  always @(posedge test_clk)
    if (shifting) begin
      edge_at = $realtime;
      edge_group = next_group;
    end

  // a group's chain inputs change after its own edge, as a tester drives them
  always @(negedge test_clk)
    if (shifting) begin
      xhci_ccm_tb.scan_in[8 * edge_group +: 8] = 8'($urandom());
      next_group = group_of(scan_phase);
      if ($isunknown(scan_out))
        fail($sformatf("scan_out %h is unknown during shift", scan_out));
    end

  // scan_out of a chain, and the register port, move only on their own group's edges
  always @(scan_out, reg_ack, reg_rdata)
    if (shifting) begin
      if ($realtime != edge_at)
        fail($sformatf("scan_out or the register port moved %0.1f ns after the last shift edge",
                       $realtime - edge_at));
      for (int group = 0; group < 3; group++)
        if (scan_out[8 * group +: 8] !== last_scan_out[8 * group +: 8]) begin
          scan_moves++;
          if (group != edge_group)
            fail($sformatf("scan_out of group %0d moved from %h to %h on a group %0d edge", group,
                           last_scan_out[8 * group +: 8], scan_out[8 * group +: 8], edge_group));
        end
      if ({reg_ack, reg_rdata} !== last_register) begin
        register_moves++;
        if (edge_group != 0)
          fail($sformatf("register port moved from %h to %h on a group %0d edge", last_register,
                         {reg_ack, reg_rdata}, edge_group));
      end
      last_scan_out = scan_out;
      last_register = {reg_ack, reg_rdata};
    end

  // The clocks are low when test_mode rises, so the clock muxes switch without an edge.
  // One capture edge then presets the group ring, which a reset held from time zero
  // leaves unset in simulation. Shift runs to the end of the run, so the bench's
  // closing checks fall inside it.
  task automatic run();
    @(negedge core_clk);
    xhci_ccm_tb.test_mode = 1;
    xhci_ccm_tb.scan_en = 0;
    xhci_ccm_tb.scan_in = 24'($urandom());
    xhci_ccm_tb.test_clock_on = 1;
    @(negedge test_clk);
    xhci_ccm_tb.scan_en = 1;
    last_scan_out = scan_out;
    last_register = {reg_ack, reg_rdata};
    next_group = group_of(scan_phase);
    shifting = 1;
    repeat (3 * CHAIN_FLOPS * LOADS) @(posedge test_clk);
    note({$sformatf("%0d test clock cycles of shift, ", 3 * CHAIN_FLOPS * LOADS),
          $sformatf("%0d scan_out and %0d register port changes judged, ", scan_moves,
                    register_moves),
          $sformatf("%0d output changes judged in test mode", events.test_moves)});
  endtask

endmodule
