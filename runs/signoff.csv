name,figure,value
nukus_dpc,bench_cycles,9179
nukus_dpc,bench_latency_cycles,5
nukus_dpc,bench_samples_per_cycle,8
nukus_dpc,cell_area_um2,4580.86
nukus_dpc,core_area_um2,17814.5
nukus_dpc,die_area_um2,19014.8
nukus_dpc,excepted_endpoints,3736
nukus_dpc,exceptions,12
nukus_dpc,hold_slack_ns,0.00489
nukus_dpc,max_delays_ns,0.8
nukus_dpc,multicycles,3
nukus_dpc,period_ns,0.8
nukus_dpc,power_mw,32.7396
nukus_dpc,setup_slack_ns,0.044154
nukus_dpc,synth_cells,25241
nukus_dpc,timed_endpoints,22194
nukus_dpc,wire_length_um,244081
nukus_dpc_compact,bench_cycles,9179
nukus_dpc_compact,bench_latency_cycles,5
nukus_dpc_compact,bench_samples_per_cycle,8
nukus_dpc_compact,cell_area_um2,4563.74
nukus_dpc_compact,core_area_um2,15066.6
nukus_dpc_compact,die_area_um2,16156.7
nukus_dpc_compact,excepted_endpoints,3750
nukus_dpc_compact,exceptions,12
nukus_dpc_compact,hold_slack_ns,0.00446
nukus_dpc_compact,max_delays_ns,0.8
nukus_dpc_compact,multicycles,3
nukus_dpc_compact,period_ns,0.8
nukus_dpc_compact,power_mw,32.7679
nukus_dpc_compact,setup_slack_ns,0.03563
nukus_dpc_compact,synth_cells,25241
nukus_dpc_compact,timed_endpoints,22194
nukus_dpc_compact,wire_length_um,242024
