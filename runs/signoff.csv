name,figure,value
nukus_dpc,bench_cycles,8734
nukus_dpc,bench_latency_cycles,5
nukus_dpc,bench_samples_per_cycle,8
nukus_dpc,cell_area_um2,4763.72
nukus_dpc,core_area_um2,17814.5
nukus_dpc,die_area_um2,19014.8
nukus_dpc,excepted_endpoints,2412
nukus_dpc,exceptions,8
nukus_dpc,hold_slack_ns,0.010854
nukus_dpc,max_delays_ns,0.909
nukus_dpc,period_ns,0.909
nukus_dpc,power_mw,43.5898
nukus_dpc,setup_slack_ns,0.032495
nukus_dpc,synth_cells,24239
nukus_dpc,timed_endpoints,23550
nukus_dpc,wire_length_um,244575
nukus_dpc_sat,bench_cycles,8734
nukus_dpc_sat,bench_latency_cycles,5
nukus_dpc_sat,bench_samples_per_cycle,8
nukus_dpc_sat,cell_area_um2,4774.98
nukus_dpc_sat,core_area_um2,17814.5
nukus_dpc_sat,die_area_um2,19014.8
nukus_dpc_sat,excepted_endpoints,2420
nukus_dpc_sat,exceptions,8
nukus_dpc_sat,hold_slack_ns,0.011
nukus_dpc_sat,max_delays_ns,0.909
nukus_dpc_sat,period_ns,0.909
nukus_dpc_sat,power_mw,43.6143
nukus_dpc_sat,setup_slack_ns,0.032476
nukus_dpc_sat,synth_cells,24279
nukus_dpc_sat,timed_endpoints,23602
nukus_dpc_sat,wire_length_um,246380
