name,figure,value
snoop_bank,bench_bist_cycles,20758
snoop_bank,bench_lookup_cycles,5
snoop_bank,bench_requests_per_cycle,1
snoop_bank,bench_workload_requests_per_cycle,0.75
snoop_bank,cell_area_um2,3027.04
snoop_bank,core_area_um2,16297.9
snoop_bank,die_area_um2,16574.1
snoop_bank,excepted_endpoints,0
snoop_bank,exceptions,3
snoop_bank,hold_slack_ns,0.012465
snoop_bank,period_ns,1
snoop_bank,power_mw,22.8178
snoop_bank,setup_slack_ns,0.037283
snoop_bank,synth_cells,14188
snoop_bank,timed_endpoints,23974
snoop_bank,wire_length_um,203809
snoop_bank_850,bench_bist_cycles,20758
snoop_bank_850,bench_lookup_cycles,5
snoop_bank_850,bench_requests_per_cycle,1
snoop_bank_850,bench_workload_requests_per_cycle,0.722
snoop_bank_850,cell_area_um2,3027.04
snoop_bank_850,core_area_um2,16297.9
snoop_bank_850,die_area_um2,16574.1
snoop_bank_850,excepted_endpoints,0
snoop_bank_850,exceptions,3
snoop_bank_850,hold_slack_ns,0.012465
snoop_bank_850,period_ns,1.176
snoop_bank_850,power_mw,21.131
snoop_bank_850,setup_slack_ns,0.125283
snoop_bank_850,synth_cells,14188
snoop_bank_850,timed_endpoints,23974
snoop_bank_850,wire_length_um,203809
snoop_slice,bench_bist_cycles,20758
snoop_slice,bench_lookup_cycles,5
snoop_slice,bench_requests_per_cycle,1
snoop_slice,bench_workload_requests_per_cycle,0.75
snoop_slice,cell_area_um2,2187.93
snoop_slice,core_area_um2,97445.7
snoop_slice,die_area_um2,97445.7
snoop_slice,excepted_endpoints,638
snoop_slice,exceptions,12
snoop_slice,hold_slack_ns,0.016333
snoop_slice,max_delays_ns,11
snoop_slice,period_ns,1
snoop_slice,power_mw,100.45
snoop_slice,setup_slack_ns,0.024912
snoop_slice,synth_cells,7437
snoop_slice,timed_endpoints,20945
snoop_slice,wire_length_um,270122
snoop_slice_850,bench_bist_cycles,20758
snoop_slice_850,bench_lookup_cycles,5
snoop_slice_850,bench_requests_per_cycle,1
snoop_slice_850,bench_workload_requests_per_cycle,0.722
snoop_slice_850,cell_area_um2,2187.93
snoop_slice_850,core_area_um2,97445.7
snoop_slice_850,die_area_um2,97445.7
snoop_slice_850,excepted_endpoints,638
snoop_slice_850,exceptions,12
snoop_slice_850,hold_slack_ns,0.016333
snoop_slice_850,max_delays_ns,11.176
snoop_slice_850,period_ns,1.176
snoop_slice_850,power_mw,93.0885
snoop_slice_850,setup_slack_ns,0.200913
snoop_slice_850,synth_cells,7437
snoop_slice_850,timed_endpoints,20945
snoop_slice_850,wire_length_um,270122
snoop_slice_eco3,bench_bist_cycles,20758
snoop_slice_eco3,bench_first_mesh_message_from_c,1133
snoop_slice_eco3,bench_lookup_cycles,5
snoop_slice_eco3,bench_requests_per_cycle,1
snoop_slice_eco3,bench_workload_requests_per_cycle,0.744
snoop_slice_eco3,cell_area_um2,2187.93
snoop_slice_eco3,core_area_um2,97445.7
snoop_slice_eco3,die_area_um2,97445.7
snoop_slice_eco3,excepted_endpoints,638
snoop_slice_eco3,exceptions,12
snoop_slice_eco3,hold_slack_ns,0.016332
snoop_slice_eco3,max_delays_ns,11
snoop_slice_eco3,period_ns,1
snoop_slice_eco3,power_mw,100.499
snoop_slice_eco3,setup_slack_ns,0.024684
snoop_slice_eco3,synth_cells,7492
snoop_slice_eco3,timed_endpoints,20954
snoop_slice_eco3,wire_length_um,271058
snoop_slice_eco3_850,bench_bist_cycles,20758
snoop_slice_eco3_850,bench_first_mesh_message_from_c,902
snoop_slice_eco3_850,bench_lookup_cycles,5
snoop_slice_eco3_850,bench_requests_per_cycle,1
snoop_slice_eco3_850,bench_workload_requests_per_cycle,0.744
snoop_slice_eco3_850,cell_area_um2,2187.93
snoop_slice_eco3_850,core_area_um2,97445.7
snoop_slice_eco3_850,die_area_um2,97445.7
snoop_slice_eco3_850,excepted_endpoints,638
snoop_slice_eco3_850,exceptions,12
snoop_slice_eco3_850,hold_slack_ns,0.016332
snoop_slice_eco3_850,max_delays_ns,11.176
snoop_slice_eco3_850,period_ns,1.176
snoop_slice_eco3_850,power_mw,93.2137
snoop_slice_eco3_850,setup_slack_ns,0.200684
snoop_slice_eco3_850,synth_cells,7492
snoop_slice_eco3_850,timed_endpoints,20954
snoop_slice_eco3_850,wire_length_um,271058
snoop_slice_r34,bench_bist_cycles,20758
snoop_slice_r34,bench_first_mesh_message_from_c,1133
snoop_slice_r34,bench_lookup_cycles,5
snoop_slice_r34,bench_requests_per_cycle,1
snoop_slice_r34,bench_workload_requests_per_cycle,0.744
snoop_slice_r34,cell_area_um2,2197.02
snoop_slice_r34,core_area_um2,97445.7
snoop_slice_r34,die_area_um2,97445.7
snoop_slice_r34,excepted_endpoints,638
snoop_slice_r34,exceptions,12
snoop_slice_r34,hold_slack_ns,0.014441
snoop_slice_r34,max_delays_ns,11
snoop_slice_r34,period_ns,1
snoop_slice_r34,power_mw,100.355
snoop_slice_r34,setup_slack_ns,0.007025
snoop_slice_r34,synth_cells,7595
snoop_slice_r34,timed_endpoints,20973
snoop_slice_r34,wire_length_um,268775
snoop_slice_r34_850,bench_bist_cycles,20758
snoop_slice_r34_850,bench_first_mesh_message_from_c,902
snoop_slice_r34_850,bench_lookup_cycles,5
snoop_slice_r34_850,bench_requests_per_cycle,1
snoop_slice_r34_850,bench_workload_requests_per_cycle,0.744
snoop_slice_r34_850,cell_area_um2,2197.02
snoop_slice_r34_850,core_area_um2,97445.7
snoop_slice_r34_850,die_area_um2,97445.7
snoop_slice_r34_850,excepted_endpoints,638
snoop_slice_r34_850,exceptions,12
snoop_slice_r34_850,hold_slack_ns,0.014441
snoop_slice_r34_850,max_delays_ns,11.176
snoop_slice_r34_850,period_ns,1.176
snoop_slice_r34_850,power_mw,93.0907
snoop_slice_r34_850,setup_slack_ns,0.183025
snoop_slice_r34_850,synth_cells,7595
snoop_slice_r34_850,timed_endpoints,20973
snoop_slice_r34_850,wire_length_um,268775
