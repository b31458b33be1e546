name,figure,value
jeannette_bin,bench_cycles,14606
jeannette_bin,bench_sustained_rate,0.768
jeannette_bin,cell_area_um2,8215.04
jeannette_bin,core_area_um2,34072.1
jeannette_bin,die_area_um2,34890.6
jeannette_bin,excepted_endpoints,5108
jeannette_bin,exceptions,10
jeannette_bin,hold_slack_ns,0.007348
jeannette_bin,max_delays_ns,13
jeannette_bin,period_ns,1
jeannette_bin,power_mw,64.0855
jeannette_bin,setup_slack_ns,0.044412
jeannette_bin,synth_cells,37849
jeannette_bin,timed_endpoints,60328
jeannette_bin,wire_length_um,353729
jeannette_bin_1200mhz,bench_cycles,14606
jeannette_bin_1200mhz,bench_sustained_rate,0.768
jeannette_bin_1200mhz,cell_area_um2,8451.62
jeannette_bin_1200mhz,core_area_um2,34072.1
jeannette_bin_1200mhz,die_area_um2,34890.6
jeannette_bin_1200mhz,excepted_endpoints,5110
jeannette_bin_1200mhz,exceptions,10
jeannette_bin_1200mhz,hold_slack_ns,0.004253
jeannette_bin_1200mhz,max_delays_ns,12.499
jeannette_bin_1200mhz,period_ns,0.833
jeannette_bin_1200mhz,power_mw,76.5731
jeannette_bin_1200mhz,setup_slack_ns,0.035667
jeannette_bin_1200mhz,synth_cells,38429
jeannette_bin_1200mhz,timed_endpoints,60341
jeannette_bin_1200mhz,wire_length_um,358044
jeannette_bin_compact,bench_cycles,14606
jeannette_bin_compact,bench_sustained_rate,0.768
jeannette_bin_compact,cell_area_um2,8282.94
jeannette_bin_compact,core_area_um2,27264.5
jeannette_bin_compact,die_area_um2,27997.5
jeannette_bin_compact,excepted_endpoints,5110
jeannette_bin_compact,exceptions,10
jeannette_bin_compact,hold_slack_ns,0.008341
jeannette_bin_compact,max_delays_ns,13
jeannette_bin_compact,period_ns,1
jeannette_bin_compact,power_mw,63.9966
jeannette_bin_compact,setup_slack_ns,0.077504
jeannette_bin_compact,synth_cells,38252
jeannette_bin_compact,timed_endpoints,60485
jeannette_bin_compact,wire_length_um,353801
jeannette_bin_eco,bench_cycles,14606
jeannette_bin_eco,bench_sustained_rate,0.768
jeannette_bin_eco,cell_area_um2,8237.77
jeannette_bin_eco,core_area_um2,34072.1
jeannette_bin_eco,die_area_um2,34890.6
jeannette_bin_eco,excepted_endpoints,5128
jeannette_bin_eco,exceptions,10
jeannette_bin_eco,hold_slack_ns,0.007767
jeannette_bin_eco,max_delays_ns,13
jeannette_bin_eco,period_ns,1
jeannette_bin_eco,power_mw,64.0444
jeannette_bin_eco,setup_slack_ns,0.044079
jeannette_bin_eco,synth_cells,38252
jeannette_bin_eco,timed_endpoints,60350
jeannette_bin_eco,wire_length_um,364515
jeannette_bin_lowpower,bench_cycles,14606
jeannette_bin_lowpower,bench_sustained_rate,0.768
jeannette_bin_lowpower,cell_area_um2,7880.58
jeannette_bin_lowpower,core_area_um2,34072.1
jeannette_bin_lowpower,die_area_um2,34890.6
jeannette_bin_lowpower,excepted_endpoints,1866
jeannette_bin_lowpower,exceptions,10
jeannette_bin_lowpower,hold_slack_ns,0.010896
jeannette_bin_lowpower,logic_power_mw,6.46576
jeannette_bin_lowpower,max_delays_ns,13
jeannette_bin_lowpower,period_ns,1
jeannette_bin_lowpower,power_mw,54.7997
jeannette_bin_lowpower,setup_slack_ns,0.061255
jeannette_bin_lowpower,synth_cells,35512
jeannette_bin_lowpower,timed_endpoints,58917
jeannette_bin_lowpower,wire_length_um,346434
jeannette_bin_metal_eco,bench_cycles,14606
jeannette_bin_metal_eco,bench_sustained_rate,0.768
jeannette_bin_metal_eco,cell_area_um2,8282.94
jeannette_bin_metal_eco,core_area_um2,27264.5
jeannette_bin_metal_eco,die_area_um2,27997.5
jeannette_bin_metal_eco,excepted_endpoints,5112
jeannette_bin_metal_eco,exceptions,10
jeannette_bin_metal_eco,hold_slack_ns,0.008274
jeannette_bin_metal_eco,max_delays_ns,13
jeannette_bin_metal_eco,period_ns,1
jeannette_bin_metal_eco,power_mw,63.9964
jeannette_bin_metal_eco,setup_slack_ns,0.00097
jeannette_bin_metal_eco,synth_cells,38065
jeannette_bin_metal_eco,timed_endpoints,60487
jeannette_bin_metal_eco,wire_length_um,353935
