name,figure,value
bp_search,bench_block_cycles,16
bp_search,bench_lanes,8
bp_search,bench_latency_cycles,28
bp_search,block_throughput,128
bp_search,cell_area_um2,15215.6
bp_search,core_area_um2,30785.8
bp_search,decision_latency,12
bp_search,die_area_um2,31176.6
bp_search,excepted_endpoints,712
bp_search,exceptions,14
bp_search,hold_slack_ns,0.007914
bp_search,max_delays_ns,10.7407
bp_search,period_ns,0.7407
bp_search,power_mw,86.5296
bp_search,power_outside_srams_mw,46.0558
bp_search,setup_slack_ns,0.005046
bp_search,synth_cells,75144
bp_search,timed_endpoints,68504
bp_search,wire_length_um,700849
