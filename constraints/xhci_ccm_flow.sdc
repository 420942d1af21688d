set constraints [file dirname [info script]]

# clocks
source [file join $constraints clocks_func.tcl]
source [file join $constraints clocks_test.tcl]
# test_clk shares the trees behind the clock muxes with core_clk and reg_clk,
# and test_mode changes only while the clocks are stopped
set_clock_groups -logically_exclusive -group {core_clk reg_clk} -group {test_clk}

# environment
source [file join $constraints environment.tcl]

# ports
# Every port is timed in functional and in test mode at once, and test_mode and
# scan_en stay free, so that repair sees capture and shift paths as well.
array unset interface_clocks
array set interface_clocks {
    dma           {core_clk test_clk}
    context       {core_clk test_clk}
    event         {core_clk test_clk}
    register      {reg_clk test_clk}
    scan_register {test_clk reg_clk}
    scan0         {test_clk core_clk}
    scan1         {test_clk core_clk}
    scan2         {test_clk core_clk}
    scan_enable   test_clk
    phase         test_clk
}
source [file join $constraints ports.tcl]
source [file join $constraints resets.tcl]

# test mode pin
# test_mode is static while any clock runs, so it gets a setup bound for the
# reset bypass and the macro enables but no hold repair
set_max_delay 8.0 -ignore_clock_latency -from [get_ports test_mode]
# it never changes near a clock edge
set_false_path -hold -from [get_ports test_mode]

# planned memory clock lead
# Until the tree is built, the SRAM clock pins are given the lead that the tree
# must build (0.8 to 1.0 ns before the registers' mean arrival), so that
# placement and its repair see the read paths as they will be. Once the tree
# exists its propagated latency replaces this.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    set_clock_latency -0.9 [get_pins -hierarchical */u_macro/A_CLK]
    set_clock_latency -0.9 [get_pins -hierarchical */u_macro/A_BIST_CLK]
}
