name,figure,value
bp_search,bench_block_cycles,16
bp_search,bench_lanes,8
bp_search,bench_latency_cycles,28
bp_search,block_throughput,128
bp_search,cell_area_um2,14989.8
bp_search,core_area_um2,30785.8
bp_search,decision_latency,12
bp_search,die_area_um2,31176.6
bp_search,excepted_endpoints,712
bp_search,exceptions,14
bp_search,hold_slack_ns,0.006972
bp_search,max_delays_ns,10.7407
bp_search,period_ns,0.7407
bp_search,power_mw,86.6245
bp_search,power_outside_srams_mw,46.1599
bp_search,setup_slack_ns,0.056933
bp_search,synth_cells,79222
bp_search,timed_endpoints,68958
bp_search,wire_length_um,729333
bp_search_compact,bench_block_cycles,16
bp_search_compact,bench_lanes,8
bp_search_compact,bench_latency_cycles,28
bp_search_compact,block_throughput,128
bp_search_compact,cell_area_um2,14782.9
bp_search_compact,core_area_um2,18891.3
bp_search_compact,decision_latency,12
bp_search_compact,die_area_um2,28055.9
bp_search_compact,excepted_endpoints,712
bp_search_compact,exceptions,14
bp_search_compact,hold_slack_ns,0.006972
bp_search_compact,max_delays_ns,10.7407
bp_search_compact,period_ns,0.7407
bp_search_compact,power_mw,85.4493
bp_search_compact,power_outside_srams_mw,44.9952
bp_search_compact,setup_slack_ns,0.0576
bp_search_compact,synth_cells,79446
bp_search_compact,timed_endpoints,68956
bp_search_compact,wire_length_um,648544
bp_search_compact_fast,bench_block_cycles,16
bp_search_compact_fast,bench_lanes,8
bp_search_compact_fast,bench_latency_cycles,28
bp_search_compact_fast,block_throughput,128
bp_search_compact_fast,cell_area_um2,14782.9
bp_search_compact_fast,core_area_um2,18891.3
bp_search_compact_fast,decision_latency,12
bp_search_compact_fast,die_area_um2,28055.9
bp_search_compact_fast,excepted_endpoints,712
bp_search_compact_fast,exceptions,14
bp_search_compact_fast,hold_slack_ns,0.006972
bp_search_compact_fast,max_delays_ns,11.4304
bp_search_compact_fast,period_ns,0.6897
bp_search_compact_fast,power_mw,89.087
bp_search_compact_fast,power_outside_srams_mw,48.1772
bp_search_compact_fast,setup_slack_ns,0.0066
bp_search_compact_fast,synth_cells,79446
bp_search_compact_fast,timed_endpoints,68956
bp_search_compact_fast,wire_length_um,648544
bp_search_fast,bench_block_cycles,16
bp_search_fast,bench_lanes,8
bp_search_fast,bench_latency_cycles,28
bp_search_fast,block_throughput,128
bp_search_fast,cell_area_um2,14989.8
bp_search_fast,core_area_um2,30785.8
bp_search_fast,decision_latency,12
bp_search_fast,die_area_um2,31176.6
bp_search_fast,excepted_endpoints,712
bp_search_fast,exceptions,14
bp_search_fast,hold_slack_ns,0.006972
bp_search_fast,max_delays_ns,11.4304
bp_search_fast,period_ns,0.6897
bp_search_fast,power_mw,90.3444
bp_search_fast,power_outside_srams_mw,49.4234
bp_search_fast,setup_slack_ns,0.005933
bp_search_fast,synth_cells,79222
bp_search_fast,timed_endpoints,68958
bp_search_fast,wire_length_um,729333
