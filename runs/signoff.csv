name,figure,value
bva,bench_edge_points,226
bva,bench_tile_cycles,3063
bva,cell_area_um2,570588
bva,core_area_um2,6.61273e+06
bva,die_area_um2,6.67054e+06
bva,excepted_endpoints,4268
bva,exceptions,16
bva,hold_slack_ns,0.079553
bva,max_delays_ns,13.333
bva,period_ns,13.333
bva,power_mw,144.888
bva,setup_slack_ns,1.62359
bva,synth_cells,32526
bva,timed_endpoints,55621
bva,wire_length_um,2.47601e+06
