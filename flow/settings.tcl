# settings shared by the stages

# layers
set layers(signal) met1-met4
set layers(clock) met3-met4

# keep-out round the macros, for rows, taps and the grid
set floorplan(macro_halo) 2.0

# repair guard bands by stage, in ns, and electrical margins in percent
set repair(place_setup_margin) 0.0
set repair(cts_setup_margin) 0.0
set repair(cts_hold_margin) 0.10
set repair(grt_setup_margin) 0.0
set repair(grt_hold_margin) 0.05
set repair(slew_margin) 20
set repair(cap_margin) 20
