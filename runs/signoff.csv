name,figure,value
encap_slice,bench_fetch_latency,5
encap_slice,bench_fetch_mpps,1194.9
encap_slice,bench_mbist_cycles,13445
encap_slice,bench_resolve_latency,4
encap_slice,bench_resolve_mpps,1197.3
encap_slice,cell_area_um2,3008.77
encap_slice,core_area_um2,19159.3
encap_slice,die_area_um2,19788
encap_slice,excepted_endpoints,0
encap_slice,exceptions,7
encap_slice,hold_slack_ns,0.00538
encap_slice,period_ns,0.833
encap_slice,power_mw,67.8325
encap_slice,setup_slack_ns,0.056593
encap_slice,synth_cells,16688
encap_slice,timed_endpoints,32878
encap_slice,wire_length_um,215585
encap_table,bench_fetch_latency,5
encap_table,bench_fetch_mpps,1194.9
encap_table,bench_mbist_cycles,13445
encap_table,bench_resolve_latency,4
encap_table,bench_resolve_mpps,1197.3
encap_table,cell_area_um2,3050.21
encap_table,core_area_um2,157013
encap_table,die_area_um2,159163
encap_table,excepted_endpoints,888
encap_table,exceptions,11
encap_table,hold_slack_ns,0.01013
encap_table,max_delays_ns,5.833
encap_table,period_ns,0.833
encap_table,power_mw,315.542
encap_table,setup_slack_ns,0.03244
encap_table,synth_cells,10814
encap_table,timed_endpoints,36690
encap_table,wire_length_um,296736
