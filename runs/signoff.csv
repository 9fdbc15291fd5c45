name,figure,value
snoop_bank,bench_bist_cycles,20758
snoop_bank,bench_lookup_cycles,5
snoop_bank,bench_requests_per_cycle,1
snoop_bank,bench_workload_requests_per_cycle,0.722
snoop_bank,cell_area_um2,2775.96
snoop_bank,core_area_um2,16297.9
snoop_bank,die_area_um2,16574.1
snoop_bank,excepted_endpoints,0
snoop_bank,exceptions,9
snoop_bank,hold_slack_ns,0.010681
snoop_bank,period_ns,1.176
snoop_bank,power_mw,27.5183
snoop_bank,setup_slack_ns,0.071284
snoop_bank,synth_cells,14011
snoop_bank,timed_endpoints,23617
snoop_bank,wire_length_um,179431
snoop_slice,bench_bist_cycles,20758
snoop_slice,bench_lookup_cycles,5
snoop_slice,bench_requests_per_cycle,1
snoop_slice,bench_workload_requests_per_cycle,0.722
snoop_slice,cell_area_um2,2076.13
snoop_slice,core_area_um2,97445.7
snoop_slice,die_area_um2,97445.7
snoop_slice,excepted_endpoints,638
snoop_slice,exceptions,17
snoop_slice,hold_slack_ns,0.009424
snoop_slice,max_delays_ns,11.176
snoop_slice,period_ns,1.176
snoop_slice,power_mw,127.286
snoop_slice,setup_slack_ns,0.065451
snoop_slice,synth_cells,7252
snoop_slice,timed_endpoints,20544
snoop_slice,wire_length_um,277460
