name,figure,value
nukus_dpc,bench_cycles,8734
nukus_dpc,bench_latency_cycles,5
nukus_dpc,bench_samples_per_cycle,8
nukus_dpc,cell_area_um2,4670.62
nukus_dpc,core_area_um2,17814.5
nukus_dpc,die_area_um2,19014.8
nukus_dpc,excepted_endpoints,2420
nukus_dpc,exceptions,8
nukus_dpc,hold_slack_ns,0.006223
nukus_dpc,max_delays_ns,0.909
nukus_dpc,period_ns,0.909
nukus_dpc,power_mw,31.828
nukus_dpc,setup_slack_ns,0.030895
nukus_dpc,synth_cells,24757
nukus_dpc,timed_endpoints,23612
nukus_dpc,wire_length_um,245382
