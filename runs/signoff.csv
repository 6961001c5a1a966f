name,figure,value
bp_search,bench_block_cycles,16
bp_search,bench_lanes,8
bp_search,bench_latency_cycles,28
bp_search,block_throughput,128
bp_search,cell_area_um2,15386
bp_search,core_area_um2,30785.8
bp_search,decision_latency,12
bp_search,die_area_um2,31176.6
bp_search,excepted_endpoints,712
bp_search,exceptions,14
bp_search,hold_slack_ns,0.007933
bp_search,max_delays_ns,10.7407
bp_search,period_ns,0.7407
bp_search,power_mw,145.947
bp_search,setup_slack_ns,0.02062
bp_search,synth_cells,80843
bp_search,timed_endpoints,71438
bp_search,wire_length_um,655599
bp_search_eco1,bench_block_cycles,16
bp_search_eco1,bench_lanes,8
bp_search_eco1,bench_latency_cycles,28
bp_search_eco1,block_throughput,128
bp_search_eco1,cell_area_um2,15398.4
bp_search_eco1,core_area_um2,30785.8
bp_search_eco1,decision_latency,12
bp_search_eco1,die_area_um2,31176.6
bp_search_eco1,excepted_endpoints,712
bp_search_eco1,exceptions,14
bp_search_eco1,hold_slack_ns,0.007898
bp_search_eco1,max_delays_ns,10.7407
bp_search_eco1,period_ns,0.7407
bp_search_eco1,power_mw,145.952
bp_search_eco1,setup_slack_ns,0.020626
bp_search_eco1,synth_cells,80859
bp_search_eco1,timed_endpoints,71454
bp_search_eco1,wire_length_um,659443
