name,figure,value
carrier_recovery-base,bench_acq_cycles,27141
carrier_recovery-base,bench_input_stall_cycles,0
carrier_recovery-base,cell_area_um2,606047
carrier_recovery-base,core_area_um2,6.09409e+06
carrier_recovery-base,die_area_um2,6.4623e+06
carrier_recovery-base,excepted_endpoints,2900
carrier_recovery-base,exceptions,7
carrier_recovery-base,hold_slack_ns,0.164195
carrier_recovery-base,max_delays_ns,14.82
carrier_recovery-base,period_ns,12.82
carrier_recovery-base,power_mw,106.6
carrier_recovery-base,setup_slack_ns,0.822316
carrier_recovery-base,synth_cells,44404
carrier_recovery-base,timed_endpoints,30025
carrier_recovery-base,wire_length_um,3.38645e+06
