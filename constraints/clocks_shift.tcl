# gate outputs
# synthesis may flatten the test controller with either separator
set level [expr {[llength [get_cells -quiet u_test.u_core_mux.u_cell]] ? "." : "/"}]
foreach gate {group_gate_0 group_gate_1 group_gate_2 reg_gate} {
    set gate_clock($gate) [get_pins u_test${level}u_${gate}${level}u_cell/GCLK]
}

# shift clocks
# The shift ring opens one group gate per test clock cycle, group 0 first, so
# group g is clocked on test clock edge g of every three. Each gate output
# carries its group's 30 ns clock, and the register gate follows group 0.
create_generated_clock -name shift_clk0 -source [get_ports test_clk] -master_clock test_clk -edges {1 2 7} [concat $gate_clock(group_gate_0) $gate_clock(reg_gate)]
# group 1 is clocked one test clock period after group 0
create_generated_clock -name shift_clk1 -source [get_ports test_clk] -master_clock test_clk -edges {3 4 9} $gate_clock(group_gate_1)
# group 2 is clocked two test clock periods after group 0
create_generated_clock -name shift_clk2 -source [get_ports test_clk] -master_clock test_clk -edges {5 6 11} $gate_clock(group_gate_2)

foreach clock {shift_clk0 shift_clk1 shift_clk2} {
    set_clock_uncertainty -setup 0.30 [get_clocks $clock]
    set_clock_uncertainty -hold 0.05 [get_clocks $clock]
}
