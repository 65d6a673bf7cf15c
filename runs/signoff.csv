name,figure,value
dcache,bench_accesses_per_cycle,3.658
dcache,bench_load_hit_cycles,9
dcache,bench_quarter_accesses_per_cycle,0.883
dcache,bench_window_end_ns,74199.4
dcache,bench_window_start_ns,5607.4
dcache,cell_area_um2,1.02262e+06
dcache,core_area_um2,9.67473e+06
dcache,die_area_um2,9.72873e+06
dcache,excepted_endpoints,3526
dcache,exceptions,15
dcache,hold_slack_ns,0.06298
dcache,max_delays_ns,88.8595
dcache,period_ns,8.573
dcache,power_mw,135.194
dcache,setup_slack_ns,0.051708
dcache,synth_cells,33530
dcache,timed_endpoints,59916
dcache,wire_length_um,8.3334e+06
dcache_bank,bench_accesses_per_cycle,3.658
dcache_bank,bench_load_hit_cycles,9
dcache_bank,bench_quarter_accesses_per_cycle,0.883
dcache_bank,bench_window_end_ns,74199.4
dcache_bank,bench_window_start_ns,5607.4
dcache_bank,cell_area_um2,306563
dcache_bank,core_area_um2,1.50782e+06
dcache_bank,die_area_um2,1.51789e+06
dcache_bank,excepted_endpoints,0
dcache_bank,exceptions,3
dcache_bank,hold_slack_ns,0.058739
dcache_bank,period_ns,8.573
dcache_bank,power_mw,24.0478
dcache_bank,setup_slack_ns,-1.87511
dcache_bank,synth_cells,11749
dcache_bank,timed_endpoints,26981
dcache_bank,wire_length_um,1.49617e+06
dcache_bank-eco,bench_accesses_per_cycle,3.658
dcache_bank-eco,bench_load_hit_cycles,9
dcache_bank-eco,bench_quarter_accesses_per_cycle,0.883
dcache_bank-eco,bench_window_end_ns,74199.4
dcache_bank-eco,bench_window_start_ns,5607.4
dcache_bank-eco,cell_area_um2,303560
dcache_bank-eco,core_area_um2,1.49536e+06
dcache_bank-eco,die_area_um2,1.50541e+06
dcache_bank-eco,excepted_endpoints,0
dcache_bank-eco,exceptions,3
dcache_bank-eco,hold_slack_ns,0.094474
dcache_bank-eco,period_ns,8.573
dcache_bank-eco,power_mw,24.7104
dcache_bank-eco,setup_slack_ns,0.071324
dcache_bank-eco,synth_cells,11417
dcache_bank-eco,timed_endpoints,26981
dcache_bank-eco,wire_length_um,1.50787e+06
dcache_eco,bench_accesses_per_cycle,3.658
dcache_eco,bench_load_hit_cycles,9
dcache_eco,bench_quarter_accesses_per_cycle,0.883
dcache_eco,bench_window_end_ns,74199.4
dcache_eco,bench_window_start_ns,5607.4
dcache_eco,cell_area_um2,992419
dcache_eco,core_area_um2,9.67473e+06
dcache_eco,die_area_um2,9.72873e+06
dcache_eco,excepted_endpoints,3508
dcache_eco,exceptions,15
dcache_eco,hold_slack_ns,0.072469
dcache_eco,max_delays_ns,88.8595
dcache_eco,period_ns,8.573
dcache_eco,power_mw,136.667
dcache_eco,setup_slack_ns,0.047907
dcache_eco,synth_cells,33987
dcache_eco,timed_endpoints,59893
dcache_eco,wire_length_um,8.71679e+06
