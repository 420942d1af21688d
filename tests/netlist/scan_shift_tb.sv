`timescale 1ns / 1ps

module scan_shift_tb;

  `include "netlist_bench.svh"

  localparam real HALF_PERIOD = 5.0;
  localparam int GROUPS = 3;
  localparam int CHAINS_PER_GROUP = CHAINS / GROUPS;
  // each group gets this many edges past its longest chain
  localparam int EXTRA_EDGES = 16;

  xhci_ccm dut (.*);

  int failures = 0;
  int group_edges [GROUPS];
  bit pattern [CHAINS][$];

  function automatic int group_of(int chain);
    return chain / CHAINS_PER_GROUP;
  endfunction

  task automatic fail(string message);
    failures++;
    if (failures <= 20) begin
      $display("FAIL %s", message);
    end
  endtask

  // DR-16: the SRAMs stay disabled through shift and capture
  task automatic check_enables(string phase);
    for (int i = 0; i < ENABLES; i++) begin
      if (macro_enables[i] !== 1'b0) begin
        fail($sformatf("%s: %s is %b", phase, enable_names[ENABLES - 1 - i], macro_enables[i]));
      end
    end
  endtask

  // Every chain's output holds the bit that entered it as many of its group's
  // edges ago as the chain is long.
  task automatic check_outputs(int edge_index);
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int shifted = group_edges[group_of(chain)];
      if (shifted >= CHAIN_LENGTH[chain]) begin
        automatic bit expected = pattern[chain][shifted - CHAIN_LENGTH[chain]];
        if (scan_out[chain] !== expected) begin
          fail($sformatf("edge %0d: scan_out[%0d] is %b, expected %b after %0d edges of group %0d",
                         edge_index, chain, scan_out[chain], expected, shifted, group_of(chain)));
        end
      end
    end
  endtask

  // the group ring is one-hot at every test clock edge from its first preset,
  // core_rst_n low or an edge with scan_en low
  bit ring_known = 1'b0;

  always @(posedge test_clk or negedge core_rst_n) begin
    if (!core_rst_n || !scan_en) begin
      ring_known <= 1'b1;
    end
  end

  shift_ring_onehot: assert property (@(posedge test_clk) disable iff (!core_rst_n)
    ring_known |-> $onehot(scan_phase))
    else fail($sformatf("scan_phase is %b, not one-hot", scan_phase));

  task automatic clock_edge();
    #HALF_PERIOD test_clk = 1'b1;
    #HALF_PERIOD test_clk = 1'b0;
  endtask

  initial begin
    int edges;
    test_mode = 1'b1;
    scan_en = 1'b0;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;

    // reset with the bypass of the synchronizers open
    repeat (3) clock_edge();
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (2) clock_edge();
    // DR-13: the ring waits on group 0 while scan_en is low
    if (scan_phase !== 3'b001) begin
      fail($sformatf("scan_phase is %b with scan_en low, not 001", scan_phase));
    end

    // shift
    scan_en = 1'b1;
    edges = GROUPS * (LONGEST_CHAIN + EXTRA_EDGES);
    for (int edge_index = 0; edge_index < edges; edge_index++) begin
      automatic int group = edge_index % GROUPS;
      if (scan_phase !== 3'(1 << group)) begin
        fail($sformatf("edge %0d: scan_phase is %b, group %0d is due", edge_index, scan_phase, group));
      end
      for (int chain = group * CHAINS_PER_GROUP; chain < (group + 1) * CHAINS_PER_GROUP; chain++) begin
        automatic bit value = 1'($urandom);
        scan_in[chain] = value;
        pattern[chain].push_back(value);
      end
      clock_edge();
      group_edges[group]++;
      check_outputs(edge_index);
      check_enables("shift");
    end

    // capture: one edge for all groups, with the ring back on group 0
    scan_en = 1'b0;
    #HALF_PERIOD;
    check_enables("capture");
    clock_edge();
    check_enables("capture");
    if (scan_phase !== 3'b001) begin
      fail($sformatf("scan_phase is %b after capture, not 001", scan_phase));
    end

    $display("scan shift: %0d chains of %0d to %0d flops, %0d edges, %0d SRAM enables watched",
             CHAINS, CHAIN_LENGTH.min()[0], LONGEST_CHAIN, edges, ENABLES);
    if (failures) begin
      $display("scan shift: FAIL, %0d failures", failures);
      $fatal(1);
    end
    $display("scan shift: PASS");
    $finish;
  end

endmodule
