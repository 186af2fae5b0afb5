# flow settings by stage

# floorplan
set floorplan(macro_halo) 2.0
set floorplan(pin_min_distance) 2

# power grid
set pdn(rail_width) 0.48
set pdn(met4_width) 1.6
set pdn(met4_pitch) 54.4
set pdn(met5_width) 1.6
set pdn(met5_pitch) 27.2

# layers
set layers(signal) met1-met4
set layers(clock) met3-met4

# placement
set place(density) 0.60
set place(pad_left) 1
set place(pad_right) 1

# repair margins (guard bands) by stage
set repair(place_setup_margin) 0.0
set repair(cts_setup_margin) 0.0
set repair(cts_hold_margin) 0.10
set repair(grt_setup_margin) 0.0
set repair(grt_hold_margin) 0.05
set repair(slew_margin) 20
set repair(cap_margin) 20

# clock tree
set cts(max_skew) 0.3
set cts(sink_cluster_size) 40
set cts(sink_cluster_diameter) 120

# global route
set grt(adjustment) {met1 0.45 met2 0.35 met3 0.1 met4 0.1}
set grt(antenna_iterations) 5
set grt(antenna_ratio_margin) 30

# detailed route
set drt(iterations) 64
set drt(via_in_pin_bottom) met1
set drt(via_in_pin_top) met1
