name,figure,value
ccu_bank,bench_cycles,9183
ccu_bank,bench_eviction_latency_cycles,12
ccu_bank,bench_ingress_rate_pct,100
ccu_bank,bench_measure_end_ns,9397
ccu_bank,bench_measure_start_ns,2341
ccu_bank,bench_stage_entries,20
ccu_bank,cell_area_um2,1755.15
ccu_bank,core_area_um2,8204.66
ccu_bank,die_area_um2,8602.29
ccu_bank,excepted_endpoints,0
ccu_bank,exceptions,4
ccu_bank,hold_slack_ns,0.000826
ccu_bank,period_ns,1.176
ccu_bank,power_mw,13.1199
ccu_bank,setup_slack_ns,0.181074
ccu_bank,synth_cells,9643
ccu_bank,timed_endpoints,9964
ccu_bank,wire_length_um,73140.8
ccu_top,bench_cycles,9183
ccu_top,bench_eviction_latency_cycles,12
ccu_top,bench_ingress_rate_pct,100
ccu_top,bench_measure_end_ns,9397
ccu_top,bench_measure_start_ns,2341
ccu_top,bench_stage_entries,20
ccu_top,cell_area_um2,8331.08
ccu_top,core_area_um2,99585.7
ccu_top,die_area_um2,99585.7
ccu_top,excepted_endpoints,6420
ccu_top,exceptions,17
ccu_top,hold_slack_ns,0.004997
ccu_top,max_delays_ns,1.176
ccu_top,period_ns,1.176
ccu_top,power_mw,114.684
ccu_top,setup_slack_ns,0.020437
ccu_top,synth_cells,38572
ccu_top,timed_endpoints,67838
ccu_top,wire_length_um,551083
