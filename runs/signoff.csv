name,figure,value
jeannette_bin,bench_cycles,14606
jeannette_bin,bench_sustained_rate,0.768
jeannette_bin,cell_area_um2,8173.66
jeannette_bin,core_area_um2,34072.1
jeannette_bin,die_area_um2,34890.6
jeannette_bin,excepted_endpoints,5090
jeannette_bin,exceptions,10
jeannette_bin,hold_slack_ns,0.007046
jeannette_bin,max_delays_ns,13
jeannette_bin,period_ns,1
jeannette_bin,power_mw,64.1543
jeannette_bin,setup_slack_ns,0.086922
jeannette_bin,synth_cells,38205
jeannette_bin,timed_endpoints,60319
jeannette_bin,wire_length_um,342636
jeannette_bin_1200mhz,bench_cycles,14606
jeannette_bin_1200mhz,bench_sustained_rate,0.768
jeannette_bin_1200mhz,cell_area_um2,8458.5
jeannette_bin_1200mhz,core_area_um2,34072.1
jeannette_bin_1200mhz,die_area_um2,34890.6
jeannette_bin_1200mhz,excepted_endpoints,5112
jeannette_bin_1200mhz,exceptions,10
jeannette_bin_1200mhz,hold_slack_ns,0.004901
jeannette_bin_1200mhz,max_delays_ns,12.499
jeannette_bin_1200mhz,period_ns,0.833
jeannette_bin_1200mhz,power_mw,76.3344
jeannette_bin_1200mhz,setup_slack_ns,0.034442
jeannette_bin_1200mhz,synth_cells,37944
jeannette_bin_1200mhz,timed_endpoints,60342
jeannette_bin_1200mhz,wire_length_um,367627
jeannette_bin_compact,bench_cycles,14606
jeannette_bin_compact,bench_sustained_rate,0.768
jeannette_bin_compact,cell_area_um2,8345.15
jeannette_bin_compact,core_area_um2,27264.5
jeannette_bin_compact,die_area_um2,27997.5
jeannette_bin_compact,excepted_endpoints,5110
jeannette_bin_compact,exceptions,10
jeannette_bin_compact,hold_slack_ns,0.007074
jeannette_bin_compact,max_delays_ns,13
jeannette_bin_compact,period_ns,1
jeannette_bin_compact,power_mw,64.1125
jeannette_bin_compact,setup_slack_ns,0.052156
jeannette_bin_compact,synth_cells,38009
jeannette_bin_compact,timed_endpoints,60485
jeannette_bin_compact,wire_length_um,356002
jeannette_bin_eco,bench_cycles,14606
jeannette_bin_eco,bench_sustained_rate,0.768
jeannette_bin_eco,cell_area_um2,8196.48
jeannette_bin_eco,core_area_um2,34072.1
jeannette_bin_eco,die_area_um2,34890.6
jeannette_bin_eco,excepted_endpoints,5110
jeannette_bin_eco,exceptions,10
jeannette_bin_eco,hold_slack_ns,0.007045
jeannette_bin_eco,max_delays_ns,13
jeannette_bin_eco,period_ns,1
jeannette_bin_eco,power_mw,64.1111
jeannette_bin_eco,setup_slack_ns,0.08663
jeannette_bin_eco,synth_cells,38009
jeannette_bin_eco,timed_endpoints,60341
jeannette_bin_eco,wire_length_um,353682
jeannette_bin_lowpower,bench_cycles,14606
jeannette_bin_lowpower,bench_sustained_rate,0.768
jeannette_bin_lowpower,cell_area_um2,8032.25
jeannette_bin_lowpower,core_area_um2,34072.1
jeannette_bin_lowpower,die_area_um2,34890.6
jeannette_bin_lowpower,excepted_endpoints,1866
jeannette_bin_lowpower,exceptions,10
jeannette_bin_lowpower,hold_slack_ns,0.008738
jeannette_bin_lowpower,logic_power_mw,6.13504
jeannette_bin_lowpower,max_delays_ns,13
jeannette_bin_lowpower,period_ns,1
jeannette_bin_lowpower,power_mw,54.4691
jeannette_bin_lowpower,setup_slack_ns,0.027842
jeannette_bin_lowpower,synth_cells,35322
jeannette_bin_lowpower,timed_endpoints,58917
jeannette_bin_lowpower,wire_length_um,354703
jeannette_bin_metal_eco,bench_cycles,14606
jeannette_bin_metal_eco,bench_sustained_rate,0.768
jeannette_bin_metal_eco,cell_area_um2,8345.15
jeannette_bin_metal_eco,core_area_um2,27264.5
jeannette_bin_metal_eco,die_area_um2,27997.5
jeannette_bin_metal_eco,excepted_endpoints,5112
jeannette_bin_metal_eco,exceptions,10
jeannette_bin_metal_eco,hold_slack_ns,0.007205
jeannette_bin_metal_eco,max_delays_ns,13
jeannette_bin_metal_eco,period_ns,1
jeannette_bin_metal_eco,power_mw,64.1122
jeannette_bin_metal_eco,setup_slack_ns,0.040377
jeannette_bin_metal_eco,synth_cells,37882
jeannette_bin_metal_eco,timed_endpoints,60487
jeannette_bin_metal_eco,wire_length_um,356152
