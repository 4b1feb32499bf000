name,figure,value
sova_asap7,bench_idle_from_ns,2026
sova_asap7,bench_idle_to_ns,4110
sova_asap7,bench_info_mbps,960.061
sova_asap7,bench_latency_cycles,20
sova_asap7,bench_load_from_ns,233
sova_asap7,bench_load_to_ns,2026
sova_asap7,bench_steps,1700
sova_asap7,bench_window,12
sova_asap7,cell_area_um2,4979.92
sova_asap7,core_area_um2,8898.45
sova_asap7,die_area_um2,9744.79
sova_asap7,excepted_endpoints,202
sova_asap7,exceptions,27
sova_asap7,hold_slack_ns,0.006241
sova_asap7,latency_margin_cycles,0
sova_asap7,max_delays_ns,26.5624
sova_asap7,period_ns,1.0416
sova_asap7,power_mw,18.3645
sova_asap7,setup_slack_ns,0.017709
sova_asap7,synth_cells,30243
sova_asap7,timed_endpoints,26836
sova_asap7,wire_length_um,224459
sova_asap7-eco,bench_idle_from_ns,2026
sova_asap7-eco,bench_idle_to_ns,4110
sova_asap7-eco,bench_info_mbps,960.061
sova_asap7-eco,bench_latency_cycles,20
sova_asap7-eco,bench_load_from_ns,233
sova_asap7-eco,bench_load_to_ns,2026
sova_asap7-eco,bench_steps,1700
sova_asap7-eco,bench_window,12
sova_asap7-eco,cell_area_um2,5020.89
sova_asap7-eco,core_area_um2,8898.45
sova_asap7-eco,die_area_um2,9744.79
sova_asap7-eco,excepted_endpoints,202
sova_asap7-eco,exceptions,27
sova_asap7-eco,hold_slack_ns,0.006168
sova_asap7-eco,latency_margin_cycles,0
sova_asap7-eco,max_delays_ns,26.5624
sova_asap7-eco,period_ns,1.0416
sova_asap7-eco,power_mw,18.1701
sova_asap7-eco,setup_slack_ns,0.017204
sova_asap7-eco,synth_cells,31053
sova_asap7-eco,timed_endpoints,26826
sova_asap7-eco,wire_length_um,226697
sova_ihp,bench_idle_from_ns,9587
sova_ihp,bench_idle_to_ns,20003
sova_ihp,bench_info_mbps,192
sova_ihp,bench_latency_cycles,20
sova_ihp,bench_load_from_ns,624
sova_ihp,bench_load_to_ns,9587
sova_ihp,bench_steps,1700
sova_ihp,bench_window,12
sova_ihp,cell_area_um2,767996
sova_ihp,core_area_um2,1.30936e+06
sova_ihp,die_area_um2,1.3629e+06
sova_ihp,excepted_endpoints,202
sova_ihp,exceptions,27
sova_ihp,hold_slack_ns,0.089542
sova_ihp,latency_margin_cycles,0
sova_ihp,max_delays_ns,85.8125
sova_ihp,period_ns,5.20833
sova_ihp,power_mw,98.3126
sova_ihp,setup_slack_ns,0.080849
sova_ihp,synth_cells,42932
sova_ihp,timed_endpoints,26836
sova_ihp,wire_length_um,2.96849e+06
sova_ihp-eco,bench_idle_from_ns,9587
sova_ihp-eco,bench_idle_to_ns,20003
sova_ihp-eco,bench_info_mbps,192
sova_ihp-eco,bench_latency_cycles,20
sova_ihp-eco,bench_load_from_ns,624
sova_ihp-eco,bench_load_to_ns,9587
sova_ihp-eco,bench_steps,1700
sova_ihp-eco,bench_window,12
sova_ihp-eco,cell_area_um2,765815
sova_ihp-eco,core_area_um2,1.30936e+06
sova_ihp-eco,die_area_um2,1.3629e+06
sova_ihp-eco,excepted_endpoints,202
sova_ihp-eco,exceptions,27
sova_ihp-eco,hold_slack_ns,0.0577
sova_ihp-eco,latency_margin_cycles,0
sova_ihp-eco,max_delays_ns,85.8125
sova_ihp-eco,period_ns,5.20833
sova_ihp-eco,power_mw,97.9487
sova_ihp-eco,setup_slack_ns,0.049354
sova_ihp-eco,synth_cells,42967
sova_ihp-eco,timed_endpoints,26826
sova_ihp-eco,wire_length_um,2.95143e+06
