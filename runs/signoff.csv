name,figure,value
bva,bench_edge_points,226
bva,bench_tile_cycles,3063
bva,cell_area_um2,578082
bva,core_area_um2,6.61273e+06
bva,die_area_um2,6.67054e+06
bva,excepted_endpoints,4268
bva,exceptions,16
bva,hold_slack_ns,0.094997
bva,max_delays_ns,13.333
bva,period_ns,13.333
bva,power_mw,144.923
bva,setup_slack_ns,1.71804
bva,synth_cells,32488
bva,timed_endpoints,55625
bva,wire_length_um,2.47922e+06
