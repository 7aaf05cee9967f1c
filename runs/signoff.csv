name,figure,value
tsu_bank,bench_inv_interval_cycles,1.39
tsu_bank,bench_inv_latency_cycles,12
tsu_bank,bench_lookup_latency_cycles,12
tsu_bank,bench_lookup_rate_one_bank,0.446
tsu_bank,bench_lookup_rate_spread,1
tsu_bank,bench_lookup_rate_two_banks,0.89
tsu_bank,bench_sweep_cycles,140
tsu_bank,cell_area_um2,3570.79
tsu_bank,core_area_um2,12294.8
tsu_bank,die_area_um2,12510.3
tsu_bank,excepted_endpoints,0
tsu_bank,exceptions,2
tsu_bank,hold_slack_ns,0.005809
tsu_bank,period_ns,1.176
tsu_bank,power_mw,24.1787
tsu_bank,setup_slack_ns,0.01737
tsu_bank,synth_cells,18947
tsu_bank,timed_endpoints,18960
tsu_bank,wire_length_um,170264
tsu_top,bench_inv_interval_cycles,1.39
tsu_top,bench_inv_latency_cycles,12
tsu_top,bench_lookup_latency_cycles,12
tsu_top,bench_lookup_rate_one_bank,0.446
tsu_top,bench_lookup_rate_spread,1
tsu_top,bench_lookup_rate_two_banks,0.89
tsu_top,bench_sweep_cycles,140
tsu_top,cell_area_um2,9014.38
tsu_top,core_area_um2,149465
tsu_top,die_area_um2,150258
tsu_top,excepted_endpoints,388
tsu_top,exceptions,8
tsu_top,hold_slack_ns,0.0032
tsu_top,max_delays_ns,11.176
tsu_top,period_ns,1.176
tsu_top,power_mw,208.813
tsu_top,setup_slack_ns,0.007033
tsu_top,synth_cells,44954
tsu_top,timed_endpoints,49928
tsu_top,wire_length_um,873480
