+define+FUNCTIONAL
tb/ccm_sram_models.sv
tb/ccm_tb_pkg.sv
tb/ccm_tb_stable.sv
tb/ccm_tb_host.sv
tb/ccm_tb_registers.sv
tb/ccm_tb_pipeline.sv
tb/ccm_tb_checker.sv
tb/ccm_tb_faults.sv
tb/ccm_tb_shift_power.sv
tb/ccm_tb_capture_reset.sv
tb/xhci_ccm_tb.sv
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
