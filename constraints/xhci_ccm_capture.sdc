set constraints [file dirname [info script]]

# clocks
source [file join $constraints clocks_test.tcl]

# mode pins
# test mode: the clock muxes select test_clk, the reset bypass is open and the
# macros are held disabled; scan_en stays free and is timed as an input
set_case_analysis 1 [get_ports test_mode]

# environment
source [file join $constraints environment.tcl]

# ports
array unset interface_clocks
array set interface_clocks {
    dma           test_clk
    context       test_clk
    event         test_clk
    register      test_clk
    scan_register test_clk
    scan0         test_clk
    scan1         test_clk
    scan2         test_clk
    scan_enable   test_clk
    phase         test_clk
}
source [file join $constraints ports.tcl]
source [file join $constraints resets.tcl]
