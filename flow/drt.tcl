# detailed route

source [file join [file dirname [file normalize [info script]]] load.tcl]
read_db $out/5_grt.odb
set ::clock_tree_built 1
read_constraints

set drt(iterations) 64
set drt(via_in_pin_bottom) met1
set drt(via_in_pin_top) met1

detailed_route -output_drc $out/reports/6_route_drc.rpt -droute_end_iter $drt(iterations) \
    -via_in_pin_bottom_layer $drt(via_in_pin_bottom) -via_in_pin_top_layer $drt(via_in_pin_top) -verbose 1
check_antennas

save_stage 6_1_route
