name,figure,value
nukus_dpc,bench_cycles,9179
nukus_dpc,bench_latency_cycles,5
nukus_dpc,bench_samples_per_cycle,8
nukus_dpc,cell_area_um2,4537.47
nukus_dpc,core_area_um2,17814.5
nukus_dpc,die_area_um2,19014.8
nukus_dpc,excepted_endpoints,19372
nukus_dpc,exceptions,12
nukus_dpc,hold_slack_ns,0.00397
nukus_dpc,max_delays_ns,10.8
nukus_dpc,multicycles,3
nukus_dpc,period_ns,0.8
nukus_dpc,power_mw,32.6698
nukus_dpc,setup_slack_ns,0.04108
nukus_dpc,synth_cells,24534
nukus_dpc,timed_endpoints,27420
nukus_dpc,wire_length_um,243245
nukus_dpc_compact,bench_cycles,9179
nukus_dpc_compact,bench_latency_cycles,5
nukus_dpc_compact,bench_samples_per_cycle,8
nukus_dpc_compact,cell_area_um2,4637.36
nukus_dpc_compact,core_area_um2,15066.6
nukus_dpc_compact,die_area_um2,16156.7
nukus_dpc_compact,excepted_endpoints,19380
nukus_dpc_compact,exceptions,12
nukus_dpc_compact,hold_slack_ns,0.007151
nukus_dpc_compact,max_delays_ns,10.8
nukus_dpc_compact,multicycles,3
nukus_dpc_compact,period_ns,0.8
nukus_dpc_compact,power_mw,32.9613
nukus_dpc_compact,setup_slack_ns,0.029272
nukus_dpc_compact,synth_cells,24534
nukus_dpc_compact,timed_endpoints,27420
nukus_dpc_compact,wire_length_um,242660
