name,figure,value
bp_search,bench_block_cycles,16
bp_search,bench_lanes,8
bp_search,bench_latency_cycles,28
bp_search,block_throughput,128
bp_search,cell_area_um2,15230.7
bp_search,core_area_um2,30785.8
bp_search,decision_latency,12
bp_search,die_area_um2,31176.6
bp_search,excepted_endpoints,712
bp_search,exceptions,14
bp_search,hold_slack_ns,0.008515
bp_search,max_delays_ns,10.7407
bp_search,period_ns,0.7407
bp_search,power_mw,88.1759
bp_search,power_outside_srams_mw,47.6977
bp_search,setup_slack_ns,0.054251
bp_search,synth_cells,78779
bp_search,timed_endpoints,68970
bp_search,wire_length_um,710749
bp_search_fast,bench_block_cycles,16
bp_search_fast,bench_lanes,8
bp_search_fast,bench_latency_cycles,28
bp_search_fast,block_throughput,128
bp_search_fast,cell_area_um2,15230.7
bp_search_fast,core_area_um2,30785.8
bp_search_fast,decision_latency,12
bp_search_fast,die_area_um2,31176.6
bp_search_fast,excepted_endpoints,712
bp_search_fast,exceptions,14
bp_search_fast,hold_slack_ns,0.008515
bp_search_fast,max_delays_ns,11.4304
bp_search_fast,period_ns,0.6897
bp_search_fast,power_mw,92.0694
bp_search_fast,power_outside_srams_mw,51.1254
bp_search_fast,setup_slack_ns,0.003251
bp_search_fast,synth_cells,78779
bp_search_fast,timed_endpoints,68970
bp_search_fast,wire_length_um,710749
