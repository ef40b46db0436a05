name,figure,value
bulbul_atw,bench_fillrate_pixels_per_kcycle,2000
bulbul_atw,bench_hit_pixels_per_kcycle,2000
bulbul_atw,bench_idle_from_ns,2308
bulbul_atw,bench_idle_to_ns,22307
bulbul_atw,bench_latency_400_pixels_per_kcycle,1983
bulbul_atw,bench_latency_410_pixels_per_kcycle,1987
bulbul_atw,bench_load90_from_ns,1348
bulbul_atw,bench_load90_to_ns,33660
bulbul_atw,bench_workload_from_ns,5652
bulbul_atw,bench_workload_to_ns,16273
bulbul_atw,cell_area_um2,22173.6
bulbul_atw,core_area_um2,60529.2
bulbul_atw,die_area_um2,62717.3
bulbul_atw,excepted_endpoints,6152
bulbul_atw,exceptions,20
bulbul_atw,hold_slack_ns,0.003845
bulbul_atw,max_delays_ns,10.943
bulbul_atw,period_ns,0.943
bulbul_atw,power_mw,95.9164
bulbul_atw,setup_slack_ns,0.022847
bulbul_atw,synth_cells,132768
bulbul_atw,timed_endpoints,105374
bulbul_atw,wire_length_um,1.10058e+06
