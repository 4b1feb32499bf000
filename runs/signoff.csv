name,figure,value
sova_ihp,bench_idle_from_ns,9571
sova_ihp,bench_idle_to_ns,19987
sova_ihp,bench_info_mbps,192
sova_ihp,bench_latency_cycles,20
sova_ihp,bench_load_from_ns,608
sova_ihp,bench_load_to_ns,9571
sova_ihp,bench_steps,1700
sova_ihp,bench_window,12
sova_ihp,cell_area_um2,774607
sova_ihp,core_area_um2,1.30936e+06
sova_ihp,die_area_um2,1.3629e+06
sova_ihp,excepted_endpoints,194
sova_ihp,exceptions,27
sova_ihp,hold_slack_ns,0.065798
sova_ihp,latency_margin_cycles,0
sova_ihp,max_delays_ns,50.2083
sova_ihp,period_ns,5.20833
sova_ihp,power_mw,51.1102
sova_ihp,setup_slack_ns,0.073609
sova_ihp,synth_cells,42400
sova_ihp,timed_endpoints,26436
sova_ihp,wire_length_um,3.09171e+06
