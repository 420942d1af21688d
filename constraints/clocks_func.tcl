# core clock
create_clock -name core_clk -period 8.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.24 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# register clock
create_clock -name reg_clk -period 10.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.30 [get_clocks reg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks reg_clk]

# register port to core
# reg_clk is asynchronous to core_clk. The request crosses through a two-stage
# synchronizer and its address and data are held until the acknowledge returns,
# so these paths are bounded to one core period instead of timed to an edge.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
# the held data is read only after the synchronized request, so no hold edge applies
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]

# core to register port
# the acknowledge, the read data that it qualifies and the core-ready level
# cross back the same way, within the same bound
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
# the read data is held until the request drops, so no hold edge applies
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
