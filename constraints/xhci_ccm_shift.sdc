set constraints [file dirname [info script]]

# clocks
source [file join $constraints clocks_test.tcl]
source [file join $constraints clocks_shift.tcl]

# mode pins
# test mode: the clock muxes select test_clk, the reset bypass is open and the
# macros are held disabled, which also turns off their input checks
set_case_analysis 1 [get_ports test_mode]
# every scan register takes its scan input, and the shift ring drives the group gates
set_case_analysis 1 [get_ports scan_en]

# environment
source [file join $constraints environment.tcl]

# ports
# ports follow the shift clock of the group whose registers they reach
array unset interface_clocks
array set interface_clocks {
    dma           shift_clk0
    context       shift_clk2
    event         shift_clk0
    register      shift_clk0
    scan_register shift_clk0
    scan0         shift_clk0
    scan1         shift_clk1
    scan2         shift_clk2
    scan_enable   test_clk
    phase         test_clk
}
source [file join $constraints ports.tcl]
source [file join $constraints resets.tcl]
