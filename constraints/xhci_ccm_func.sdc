set constraints [file dirname [info script]]

# clocks
source [file join $constraints clocks_func.tcl]
source [file join $constraints clocks_test.tcl]

# mode pins
# functional mode: the clock muxes select core_clk and reg_clk, the reset
# bypass is closed and the group gates stay open
set_case_analysis 0 [get_ports test_mode]
# every scan register takes its functional input
set_case_analysis 0 [get_ports scan_en]

# environment
source [file join $constraints environment.tcl]

# ports
array unset interface_clocks
array set interface_clocks {
    dma           core_clk
    context       core_clk
    event         core_clk
    register      reg_clk
    scan_register reg_clk
    scan0         core_clk
    scan1         core_clk
    scan2         core_clk
    scan_enable   core_clk
    phase         test_clk
}
source [file join $constraints ports.tcl]
source [file join $constraints resets.tcl]
