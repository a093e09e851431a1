name,figure,value
lemnos_tf,bench_fit_cycles_per_combination,4
lemnos_tf,bench_road_latency_cycles,26
lemnos_tf,cell_area_um2,1.3298e+06
lemnos_tf,core_area_um2,3.4921e+06
lemnos_tf,die_area_um2,3.5752e+06
lemnos_tf,excepted_endpoints,26698
lemnos_tf,exceptions,20
lemnos_tf,hold_slack_ns,0.025878
lemnos_tf,max_delays_ns,8.695
lemnos_tf,period_ns,8.695
lemnos_tf,power_mw,27.0776
lemnos_tf,setup_slack_ns,-1.88416
lemnos_tf,synth_cells,58016
lemnos_tf,timed_endpoints,82687
lemnos_tf,wire_length_um,4.66553e+06
