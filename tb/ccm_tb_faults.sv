module ccm_tb_faults
  import ccm_tb_pkg::*;
  import ccm_sram_fault_pkg::*;
(
  input logic core_clk
);

  localparam logic [5:0] REG_STATUS = 6'h05;
  localparam logic [5:0] REG_MBIST = 6'h06;
  localparam int MACROS = 12;

  // STATUS busy, done, pass, refused and first failing macro
  localparam logic [31:0] RESULT_MASK = 32'h0000_0F78;
  localparam logic [31:0] RESULT_FAIL = 32'h0000_0010;

  // wrapper instances in the order of the BIST result; every netlist keeps these
  // names in its macro paths, flat or not
  function automatic string macro_name(int macro);
    case (macro)
      0: return "u_data_0";
      1: return "u_data_1";
      2: return "u_data_2";
      3: return "u_data_3";
      4: return "u_tags";
      5: return "u_staging_0";
      6: return "u_staging_1";
      7: return "u_ledger_0";
      8: return "u_ledger_1";
      9: return "u_ledger_2";
      10: return "u_ledger_3";
      default: return "u_base";
    endcase
  endfunction

  function automatic int macro_depth(int macro);
    if (macro < 4)
      return 512;
    if (macro == 11)
      return 64;
    return 256;
  endfunction

  function automatic int macro_width(int macro);
    if (macro == 4 || (macro >= 7 && macro <= 10))
      return 32;
    return 64;
  endfunction

  // a march over 512 addresses and the clear take about 5,400 cycles
  task automatic bist(output logic [31:0] status);
    int tries = 0;
    registers.write_register(REG_MBIST, 1);
    repeat (5200) @(posedge core_clk);
    do begin
      registers.read_register(REG_STATUS, status);
      tries++;
      if (status[3] || !status[4])
        repeat (100) @(posedge core_clk);
    end while ((status[3] || !status[4]) && tries < 200);
  endtask

  task automatic expect_result(string what, logic [31:0] expected);
    logic [31:0] status;
    int acts;
    acts = fault_acts;
    bist(status);
    if ((status & RESULT_MASK) !== expected)
      fail($sformatf("memory BIST with %s: STATUS %h, expected %h under mask %h, fault acted %0d times",
                     what, status, expected, RESULT_MASK, fault_acts - acts));
    else
      note($sformatf("memory BIST with %s: STATUS %h, fault acted %0d times", what, status,
                     fault_acts - acts));
    fault_kind = FAULT_NONE;
    fault_site = "";
  endtask

  // one march for each macro, with a stuck bit or an inversion coupling fault in it alone
  task automatic run(int kind);
    int victim;
    int position;
    int found;

    // exactly one macro model answers to each name
    if (site_paths.size() != MACROS)
      fail($sformatf("%0d SRAM models with a fault option found, expected %0d", site_paths.size(),
                     MACROS));
    for (int macro = 0; macro < MACROS; macro++) begin
      found = 0;
      foreach (site_paths[index])
        if (path_contains(site_paths[index], macro_name(macro)))
          found++;
      if (found != 1)
        fail($sformatf("%0d SRAM models found for macro %0d (%s), expected 1", found, macro,
                       macro_name(macro)));
    end

    for (int macro = 0; macro < MACROS; macro++) begin
      victim = (macro * 37 + 11) % macro_depth(macro);
      position = (macro * 13 + 5) % macro_width(macro);
      fault_site = macro_name(macro);
      fault_victim = victim;
      fault_bit = position;
      if (kind == FAULT_STUCK) begin
        fault_value = macro % 2;
        fault_kind = FAULT_STUCK;
        expect_result($sformatf("bit %0d of address %0d in macro %0d stuck at %0d", position,
                                victim, macro, fault_value),
                      RESULT_FAIL | (32'(macro) << 8));
      end else begin
        // the aggressor lies above the victim for some macros and below it for others
        fault_aggressor = (victim + macro_depth(macro) / 2 + macro) % macro_depth(macro);
        fault_kind = FAULT_COUPLING;
        expect_result($sformatf("bit %0d of address %0d in macro %0d inverted by a rise at address %0d",
                                position, victim, macro, fault_aggressor),
                      RESULT_FAIL | (32'(macro) << 8));
      end
    end
  endtask

endmodule
