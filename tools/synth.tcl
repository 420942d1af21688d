set results $::env(SYNTH_DIR)
file mkdir $results $results/reports

# libraries
set_thread_count $::env(NUM_CORES)
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIB_FILES)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# design
read_rtl -top $::env(DESIGN_NAME) -ignore_assertions {*}$::env(VERILOG_FILES)

# Units stay modules so that every cell keeps its unit's path, which the scan
# grouping and the floorplan regions go by.
set_keep_hierarchy -all -across
set_flatten_separator /

# Registers keep their names, constant and equal ones too, so that the layout
# can be compared register by register with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Only instantiated clock gates; the layout flow does not know inferred ones.
set_clock_gating -off

# Buffer trees are handed over to placement, which removes and rebuilds them
# (REMOVE_ABC_BUFFERS in the flow), so their area is not spent here.
set_layout_estimate -figures {hand_over 0.1}

read_sdc -read_dir $::env(SDC_READ_DIR) $::env(SDC_FILE)
synthesize -stages $results/stages

report_results > $results/reports/results.txt
report_cell_usage > $results/reports/cells.txt
report_cell_usage -flat > $results/reports/cells_flat.txt
report_estimate > $results/reports/estimate.txt
report_checks -path_count 20 > $results/reports/paths.txt
write_netlist $::env(SYNTH_NETLIST)
