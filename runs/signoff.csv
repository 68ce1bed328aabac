name,figure,value
ray_engine,bench_update_cycles,1093
ray_engine,cell_area_um2,17923.7
ray_engine,core_area_um2,44267.2
ray_engine,die_area_um2,46139.1
ray_engine,excepted_endpoints,2004
ray_engine,exceptions,38
ray_engine,hold_slack_ns,0.005159
ray_engine,max_delays_ns,13.4042
ray_engine,period_ns,0.9042
ray_engine,power_mw,108.747
ray_engine,setup_slack_ns,0.024285
ray_engine,synth_cells,117790
ray_engine,timed_endpoints,71560
ray_engine,wire_length_um,789730
