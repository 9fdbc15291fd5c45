name,figure,value
snoop_bank,bench_bist_cycles,20758
snoop_bank,bench_lookup_cycles,5
snoop_bank,bench_requests_per_cycle,1
snoop_bank,bench_workload_requests_per_cycle,0.722
snoop_bank,cell_area_um2,2723.56
snoop_bank,core_area_um2,15532.7
snoop_bank,die_area_um2,15799.6
snoop_bank,excepted_endpoints,0
snoop_bank,exceptions,9
snoop_bank,hold_slack_ns,0.006254
snoop_bank,period_ns,1.176
snoop_bank,power_mw,27.4963
snoop_bank,setup_slack_ns,0.019618
snoop_bank,synth_cells,14011
snoop_bank,timed_endpoints,23614
snoop_bank,wire_length_um,179073
