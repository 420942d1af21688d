name,figure,value
xhci_ccm,bench_command_interval_cycles,14
xhci_ccm,bench_failed_command_interval_cycles,14
xhci_ccm,bench_lookup_interval_cycles,1
xhci_ccm,bench_lookup_latency_cycles,5
xhci_ccm,cell_area_um2,786038
xhci_ccm,core_area_um2,3.71979e+06
xhci_ccm,die_area_um2,3.80361e+06
xhci_ccm,excepted_endpoints,4800
xhci_ccm,exceptions,11
xhci_ccm,hold_slack_ns,0.049939
xhci_ccm,max_delays_ns,8
xhci_ccm,period_ns,8
xhci_ccm,power_mw,24.0406
xhci_ccm,setup_slack_ns,0.315645
xhci_ccm,synth_cells,29515
xhci_ccm,timed_endpoints,77441
xhci_ccm,wire_length_um,4.19538e+06
xhci_ccm_eco1,bench_command_interval_cycles,14
xhci_ccm_eco1,bench_lookup_interval_cycles,1
xhci_ccm_eco1,bench_lookup_latency_cycles,5
xhci_ccm_eco1,cell_area_um2,848346
xhci_ccm_eco1,core_area_um2,3.71979e+06
xhci_ccm_eco1,die_area_um2,3.80361e+06
xhci_ccm_eco1,excepted_endpoints,4980
xhci_ccm_eco1,exceptions,11
xhci_ccm_eco1,hold_slack_ns,0.068358
xhci_ccm_eco1,max_delays_ns,8
xhci_ccm_eco1,period_ns,8
xhci_ccm_eco1,power_mw,63.2199
xhci_ccm_eco1,setup_slack_ns,0.366365
xhci_ccm_eco1,synth_cells,39256
xhci_ccm_eco1,timed_endpoints,77573
xhci_ccm_eco1,wire_length_um,4.52048e+06
xhci_ccm_eco2,bench_command_interval_cycles,14
xhci_ccm_eco2,bench_lookup_interval_cycles,1
xhci_ccm_eco2,bench_lookup_latency_cycles,5
xhci_ccm_eco2,cell_area_um2,860773
xhci_ccm_eco2,core_area_um2,3.71979e+06
xhci_ccm_eco2,die_area_um2,3.80361e+06
xhci_ccm_eco2,excepted_endpoints,5216
xhci_ccm_eco2,exceptions,13
xhci_ccm_eco2,hold_slack_ns,0.078612
xhci_ccm_eco2,max_delays_ns,8
xhci_ccm_eco2,multicycles,3
xhci_ccm_eco2,period_ns,8
xhci_ccm_eco2,power_mw,64.3954
xhci_ccm_eco2,setup_slack_ns,0.079666
xhci_ccm_eco2,synth_cells,38903
xhci_ccm_eco2,timed_endpoints,76892
xhci_ccm_eco2,wire_length_um,4.51684e+06
