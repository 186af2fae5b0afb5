# settings shared by the stages

# layers
set layers(signal) met1-met4
set layers(clock) met3-met4

# keep-out round the macros, for rows, taps and the grid
set floorplan(macro_halo) 2.0

# guard bands by stage, in ns, which each stage's repair also aims for, and electrical margins in percent
# placement repairs no hold; its hold guard covers what the tree and the routes take
# placement times with ideal clocks: the routed tree took 0.34 ns of its setup slack on run bva-20261221-1222
set repair(place_setup_margin) 0.40
set repair(place_hold_margin) 0.05
set repair(cts_setup_margin) 0.10
set repair(cts_hold_margin) 0.10
set repair(grt_setup_margin) 0.10
set repair(grt_hold_margin) 0.05
set repair(slew_margin) 20
set repair(cap_margin) 20
