name,figure,value
ray_engine,bench_update_cycles,1093
ray_engine,cell_area_um2,18197.2
ray_engine,core_area_um2,44304.5
ray_engine,die_area_um2,46177.3
ray_engine,excepted_endpoints,1034
ray_engine,exceptions,37
ray_engine,hold_slack_ns,-0.000401
ray_engine,max_delays_ns,13.4042
ray_engine,period_ns,0.9042
ray_engine,power_mw,106.355
ray_engine,setup_slack_ns,-0.031174
ray_engine,synth_cells,117605
ray_engine,timed_endpoints,69098
ray_engine,wire_length_um,779708
