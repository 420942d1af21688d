# drivers
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {core_clk reg_clk test_clk}]

# loads
set_load 0.025 [all_outputs]
set_load 0.010 [get_ports {dma_* ctx_* evt_*} -filter "direction == output"]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
