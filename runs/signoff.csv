name,figure,value
bva,bench_edge_points,226
bva,bench_tile_cycles,3063
bva,cell_area_um2,585762
bva,core_area_um2,6.61273e+06
bva,die_area_um2,6.67054e+06
bva,excepted_endpoints,4292
bva,exceptions,16
bva,hold_slack_ns,0.075092
bva,max_delays_ns,13.333
bva,period_ns,13.333
bva,power_mw,145.47
bva,setup_slack_ns,1.67878
bva,synth_cells,32357
bva,timed_endpoints,55686
bva,wire_length_um,2.53392e+06
bva_eco,bench_edge_points,226
bva_eco,bench_tile_cycles,3063
bva_eco,cell_area_um2,584280
bva_eco,core_area_um2,6.61273e+06
bva_eco,die_area_um2,6.67054e+06
bva_eco,excepted_endpoints,4256
bva_eco,exceptions,16
bva_eco,hold_slack_ns,0.093456
bva_eco,max_delays_ns,13.333
bva_eco,period_ns,13.333
bva_eco,power_mw,145.044
bva_eco,setup_slack_ns,1.77837
bva_eco,synth_cells,32448
bva_eco,timed_endpoints,55599
bva_eco,wire_length_um,2.47648e+06
