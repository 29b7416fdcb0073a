name,figure,value
ccu_bank,bench_cycles,9183
ccu_bank,bench_eviction_latency_cycles,12
ccu_bank,bench_ingress_rate_pct,100
ccu_bank,bench_measure_end_ns,9397
ccu_bank,bench_measure_start_ns,2341
ccu_bank,bench_stage_entries,20
ccu_bank,cell_area_um2,1754.72
ccu_bank,core_area_um2,8204.66
ccu_bank,die_area_um2,8602.29
ccu_bank,excepted_endpoints,0
ccu_bank,exceptions,4
ccu_bank,hold_slack_ns,0.001345
ccu_bank,period_ns,1.176
ccu_bank,power_mw,13.1148
ccu_bank,setup_slack_ns,0.178819
ccu_bank,synth_cells,9643
ccu_bank,timed_endpoints,9964
ccu_bank,wire_length_um,73225.2
