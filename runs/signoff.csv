name,figure,value
bva,bench_edge_points,226
bva,bench_tile_cycles,3063
bva,cell_area_um2,584280
bva,core_area_um2,6.61273e+06
bva,die_area_um2,6.67054e+06
bva,excepted_endpoints,4256
bva,exceptions,16
bva,hold_slack_ns,0.093465
bva,max_delays_ns,13.333
bva,period_ns,13.333
bva,power_mw,145.044
bva,setup_slack_ns,1.77837
bva,synth_cells,32488
bva,timed_endpoints,55599
bva,wire_length_um,2.47409e+06
