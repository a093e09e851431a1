name,figure,value
lemnos_tf,bench_fit_cycles_per_combination,4
lemnos_tf,bench_road_latency_cycles,26
lemnos_tf,bench_virus_from_ns,152814
lemnos_tf,bench_virus_to_ns,313272
lemnos_tf,cell_area_um2,1.35196e+06
lemnos_tf,core_area_um2,3.4921e+06
lemnos_tf,die_area_um2,3.5752e+06
lemnos_tf,excepted_endpoints,26812
lemnos_tf,exceptions,20
lemnos_tf,hold_slack_ns,0.077612
lemnos_tf,max_delays_ns,8.695
lemnos_tf,period_ns,8.695
lemnos_tf,power_mw,53.8864
lemnos_tf,setup_slack_ns,-2.3645
lemnos_tf,synth_cells,61280
lemnos_tf,timed_endpoints,83070
lemnos_tf,wire_length_um,4.81956e+06
