name,figure,value
bulbul_atw,bench_fillrate_pixels_per_kcycle,2000
bulbul_atw,bench_hit_pixels_per_kcycle,2000
bulbul_atw,bench_idle_from_ns,2308
bulbul_atw,bench_idle_to_ns,22307
bulbul_atw,bench_load90_from_ns,1348
bulbul_atw,bench_load90_to_ns,33654
bulbul_atw,bench_workload_from_ns,5660
bulbul_atw,bench_workload_to_ns,16281
bulbul_atw,cell_area_um2,22183.4
bulbul_atw,core_area_um2,60529.2
bulbul_atw,die_area_um2,62717.3
bulbul_atw,excepted_endpoints,6154
bulbul_atw,exceptions,20
bulbul_atw,hold_slack_ns,0.000632
bulbul_atw,max_delays_ns,10.943
bulbul_atw,period_ns,0.943
bulbul_atw,power_mw,97.2761
bulbul_atw,setup_slack_ns,0.020338
bulbul_atw,synth_cells,132667
bulbul_atw,timed_endpoints,105370
bulbul_atw,wire_length_um,1.128e+06
