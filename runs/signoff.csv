name,figure,value
encap_slice,bench_fetch_latency,5
encap_slice,bench_fetch_mpps,1194
encap_slice,bench_mbist_cycles,13469
encap_slice,bench_resolve_latency,4
encap_slice,bench_resolve_mpps,1197.7
encap_slice,cell_area_um2,2987.76
encap_slice,core_area_um2,18557.4
encap_slice,die_area_um2,19179.1
encap_slice,excepted_endpoints,0
encap_slice,exceptions,8
encap_slice,hold_slack_ns,0.004736
encap_slice,period_ns,0.833
encap_slice,power_mw,67.7545
encap_slice,setup_slack_ns,0.054299
encap_slice,synth_cells,16688
encap_slice,timed_endpoints,29152
encap_slice,wire_length_um,222575
encap_table,bench_fetch_latency,5
encap_table,bench_fetch_mpps,1194
encap_table,bench_mbist_cycles,13469
encap_table,bench_resolve_latency,4
encap_table,bench_resolve_mpps,1197.7
encap_table,cell_area_um2,3070.17
encap_table,core_area_um2,157013
encap_table,die_area_um2,159163
encap_table,excepted_endpoints,622
encap_table,exceptions,12
encap_table,hold_slack_ns,0.011051
encap_table,max_delays_ns,5.833
encap_table,period_ns,0.833
encap_table,power_mw,315.177
encap_table,setup_slack_ns,0.028259
encap_table,synth_cells,10499
encap_table,timed_endpoints,33213
encap_table,wire_length_um,293427
