# reset pins
# Both resets assert asynchronously and are released through two-stage
# synchronizers, so the pins get a bound of one core period instead of an input
# delay. In test mode the bypass takes them to every register directly.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
# removal is checked behind the synchronizers, and the tester changes reset
# only while the clocks are stopped
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]
