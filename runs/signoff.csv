name,figure,value
snoop_bank,bench_bist_cycles,20758
snoop_bank,bench_lookup_cycles,5
snoop_bank,bench_requests_per_cycle,1
snoop_bank,bench_workload_requests_per_cycle,0.722
snoop_bank,cell_area_um2,2971.27
snoop_bank,core_area_um2,16297.9
snoop_bank,die_area_um2,16574.1
snoop_bank,excepted_endpoints,0
snoop_bank,exceptions,9
snoop_bank,hold_slack_ns,0.010017
snoop_bank,period_ns,1.176
snoop_bank,power_mw,20.9986
snoop_bank,setup_slack_ns,0.053046
snoop_bank,synth_cells,14028
snoop_bank,timed_endpoints,23715
snoop_bank,wire_length_um,182220
snoop_slice,bench_bist_cycles,20758
snoop_slice,bench_lookup_cycles,5
snoop_slice,bench_requests_per_cycle,1
snoop_slice,bench_workload_requests_per_cycle,0.722
snoop_slice,cell_area_um2,2126.39
snoop_slice,core_area_um2,97445.7
snoop_slice,die_area_um2,97445.7
snoop_slice,excepted_endpoints,638
snoop_slice,exceptions,17
snoop_slice,hold_slack_ns,0.014669
snoop_slice,max_delays_ns,11.176
snoop_slice,period_ns,1.176
snoop_slice,power_mw,92.4596
snoop_slice,setup_slack_ns,0.111708
snoop_slice,synth_cells,7357
snoop_slice,timed_endpoints,20831
snoop_slice,wire_length_um,279214
