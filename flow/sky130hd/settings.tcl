# sky130hd settings shared by the stages

# layers: met5 is left to the power grid, and the layer RC table covers met1-met4
set layers(signal) met1-met4
set layers(clock) met3-met4

# global route: capacity kept back on the lower layers, which the tree stage's and the global route's estimates share
set grt(adjustment) {met1 0.45 met2 0.35 met3 0.1 met4 0.1}

# global route: signal nets whose pins span more than long_net_span um keep to
# layers(long_nets) in the global route and the router alike. Left free, the
# global route took long nets on met1 and met2 where the router took met3 and
# met4, so the layer RC table's values, fitted over all nets, overstated these
# nets' delay by up to 41% on a path (doc/closure.rst, section Release 1.9)
set layers(long_nets) met3-met4
set grt(long_net_span) 400
# SRAM read nets' greatest length: twice the pin span, or the span and this many um if more (flow/grt.tcl)
set grt(read_net_slack) 100.0

# slew at the slow corner above which a top clock net is routed again by its guides, the tree's own aim for its top wires
set route(clock_transition) 0.22

# guard bands by stage, in ns, which each stage's repair also aims for, and electrical margins in percent
# placement repairs no hold; its hold guard covers what the tree and the routes take, which
# was up to 0.056 ns with a tree built by location over three placement draws
# placement times with ideal clocks, so its setup guard also covers what the routed tree takes
set repair(place_setup_margin) 0.40
set repair(place_hold_margin) 0.08
set repair(cts_setup_margin) 0.10
set repair(cts_hold_margin) 0.10
set repair(grt_setup_margin) 0.10
set repair(grt_hold_margin) 0.05
# the ECO round's hold target on extracted wires, above the sign-off's +0.080 ns at ff_n40C_1v95
set repair(eco_hold_margin) 0.09
set repair(slew_margin) 20
set repair(cap_margin) 20
