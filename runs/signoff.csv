name,figure,value
ray_engine,bench_update_cycles,1093
ray_engine,cell_area_um2,17807.2
ray_engine,core_area_um2,44267.2
ray_engine,die_area_um2,46139.1
ray_engine,excepted_endpoints,2032
ray_engine,exceptions,38
ray_engine,hold_slack_ns,0.009293
ray_engine,max_delays_ns,13.4042
ray_engine,period_ns,0.9042
ray_engine,power_mw,108.907
ray_engine,setup_slack_ns,0.031163
ray_engine,synth_cells,115534
ray_engine,timed_endpoints,71564
ray_engine,wire_length_um,798673
