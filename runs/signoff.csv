name,figure,value
carrier_recovery-base,bench_acq_cycles,27141
carrier_recovery-base,bench_input_stall_cycles,0
carrier_recovery-base,cell_area_um2,657232
carrier_recovery-base,core_area_um2,6.12727e+06
carrier_recovery-base,die_area_um2,6.49647e+06
carrier_recovery-base,excepted_endpoints,3144
carrier_recovery-base,exceptions,7
carrier_recovery-base,hold_slack_ns,0.171806
carrier_recovery-base,max_delays_ns,34.82
carrier_recovery-base,period_ns,12.82
carrier_recovery-base,power_mw,112.335
carrier_recovery-base,setup_slack_ns,1.03614
carrier_recovery-base,synth_cells,47381
carrier_recovery-base,timed_endpoints,32233
carrier_recovery-base,wire_length_um,3.93437e+06
carrier_recovery-eco,bench_acq_cycles,27141
carrier_recovery-eco,bench_input_stall_cycles,0
carrier_recovery-eco,cell_area_um2,659870
carrier_recovery-eco,core_area_um2,6.12727e+06
carrier_recovery-eco,die_area_um2,6.49647e+06
carrier_recovery-eco,eco_cells,245
carrier_recovery-eco,excepted_endpoints,3116
carrier_recovery-eco,exceptions,6
carrier_recovery-eco,hold_slack_ns,0.034695
carrier_recovery-eco,max_delays_ns,26
carrier_recovery-eco,period_ns,12.82
carrier_recovery-eco,power_mw,112.383
carrier_recovery-eco,setup_slack_ns,0.617367
carrier_recovery-eco,synth_cells,45324
carrier_recovery-eco,timed_endpoints,32249
carrier_recovery-eco,wire_length_um,3.96672e+06
carrier_recovery-metal,bench_acq_cycles,27141
carrier_recovery-metal,bench_input_stall_cycles,0
carrier_recovery-metal,cell_area_um2,659870
carrier_recovery-metal,core_area_um2,6.12727e+06
carrier_recovery-metal,die_area_um2,6.49647e+06
carrier_recovery-metal,excepted_endpoints,3116
carrier_recovery-metal,exceptions,6
carrier_recovery-metal,hold_slack_ns,0.034695
carrier_recovery-metal,max_delays_ns,26
carrier_recovery-metal,period_ns,12.82
carrier_recovery-metal,power_mw,112.383
carrier_recovery-metal,setup_slack_ns,0.617367
carrier_recovery-metal,synth_cells,45324
carrier_recovery-metal,timed_endpoints,32249
carrier_recovery-metal,wire_length_um,3.96672e+06
carrier_recovery_compact,bench_acq_cycles,27141
carrier_recovery_compact,bench_input_stall_cycles,0
carrier_recovery_compact,cell_area_um2,658502
carrier_recovery_compact,core_area_um2,4.58899e+06
carrier_recovery_compact,die_area_um2,4.90923e+06
carrier_recovery_compact,excepted_endpoints,3110
carrier_recovery_compact,exceptions,6
carrier_recovery_compact,hold_slack_ns,0.232563
carrier_recovery_compact,max_delays_ns,26
carrier_recovery_compact,period_ns,12.82
carrier_recovery_compact,power_mw,115.103
carrier_recovery_compact,setup_slack_ns,1.00433
carrier_recovery_compact,synth_cells,44769
carrier_recovery_compact,timed_endpoints,32246
carrier_recovery_compact,wire_length_um,3.37658e+06
carrier_recovery_dense,bench_acq_cycles,27141
carrier_recovery_dense,bench_input_stall_cycles,0
carrier_recovery_dense,cell_area_um2,637657
carrier_recovery_dense,core_area_um2,4.23891e+06
carrier_recovery_dense,die_area_um2,4.5469e+06
carrier_recovery_dense,excepted_endpoints,3116
carrier_recovery_dense,exceptions,6
carrier_recovery_dense,hold_slack_ns,0.132805
carrier_recovery_dense,max_delays_ns,26
carrier_recovery_dense,period_ns,12.82
carrier_recovery_dense,power_mw,114.86
carrier_recovery_dense,setup_slack_ns,0.510115
carrier_recovery_dense,synth_cells,45040
carrier_recovery_dense,timed_endpoints,32249
carrier_recovery_dense,wire_length_um,3.5651e+06
carrier_recovery_fast,bench_acq_cycles,27141
carrier_recovery_fast,bench_input_stall_cycles,0
carrier_recovery_fast,cell_area_um2,712030
carrier_recovery_fast,core_area_um2,4.61698e+06
carrier_recovery_fast,die_area_um2,4.93818e+06
carrier_recovery_fast,excepted_endpoints,3112
carrier_recovery_fast,exceptions,6
carrier_recovery_fast,hold_slack_ns,0.197531
carrier_recovery_fast,max_delays_ns,25.155
carrier_recovery_fast,period_ns,11.11
carrier_recovery_fast,power_mw,130.745
carrier_recovery_fast,setup_slack_ns,0.19749
carrier_recovery_fast,synth_cells,48459
carrier_recovery_fast,timed_endpoints,32247
carrier_recovery_fast,wire_length_um,4.46753e+06
carrier_recovery_lanes2,bench_acq_cycles,43525
carrier_recovery_lanes2,bench_input_stall_cycles,0
carrier_recovery_lanes2,cell_area_um2,605839
carrier_recovery_lanes2,core_area_um2,3.61861e+06
carrier_recovery_lanes2,die_area_um2,3.90359e+06
carrier_recovery_lanes2,excepted_endpoints,3094
carrier_recovery_lanes2,exceptions,6
carrier_recovery_lanes2,hold_slack_ns,0.118395
carrier_recovery_lanes2,max_delays_ns,26
carrier_recovery_lanes2,period_ns,12.82
carrier_recovery_lanes2,power_mw,97.8044
carrier_recovery_lanes2,setup_slack_ns,0.99701
carrier_recovery_lanes2,synth_cells,43488
carrier_recovery_lanes2,timed_endpoints,30615
carrier_recovery_lanes2,wire_length_um,3.04402e+06
carrier_recovery_lowpower,bench_acq_cycles,27141
carrier_recovery_lowpower,bench_input_stall_cycles,0
carrier_recovery_lowpower,cell_area_um2,663116
carrier_recovery_lowpower,core_area_um2,4.58899e+06
carrier_recovery_lowpower,die_area_um2,4.90923e+06
carrier_recovery_lowpower,excepted_endpoints,3118
carrier_recovery_lowpower,exceptions,6
carrier_recovery_lowpower,hold_slack_ns,0.201864
carrier_recovery_lowpower,max_delays_ns,26
carrier_recovery_lowpower,period_ns,12.82
carrier_recovery_lowpower,power_mw,89.9173
carrier_recovery_lowpower,setup_slack_ns,0.300115
carrier_recovery_lowpower,synth_cells,44647
carrier_recovery_lowpower,timed_endpoints,32292
carrier_recovery_lowpower,wire_length_um,3.3954e+06
