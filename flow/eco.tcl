# ECO round on the routed, filled database

source [file join [file dirname [file normalize [info script]]] load.tcl]
read_db $out/7_fill.odb
set ::clock_tree_built 1
read_constraints
set_placement_padding -masters $::tie_cell -left 1 -right 1

# hold on extracted wires: the detailed route moves the capture clock of
# short paths, such as shift registers between sibling taps, up to 0.03 ns
# later than the global route foretold, so the last hold paths are mended
# here against the extraction that the closure checks read
foreach corner {slow fast} {
    read_spef -corner $corner $out/eco/$corner.spef
}
set eco(hold_options) [expr {[info exists ::env(ECO_HOLD_OPTIONS)] ? $::env(ECO_HOLD_OPTIONS) : {}}]
set eco(drt_iterations) 64
set eco(via_in_pin_bottom) met1
set eco(via_in_pin_top) met1

remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $repair(eco_hold_margin) {*}$eco(hold_options)
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $out/reports/8_eco_drc.rpt -droute_end_iter $eco(drt_iterations) \
    -via_in_pin_bottom_layer $eco(via_in_pin_bottom) -via_in_pin_top_layer $eco(via_in_pin_top) -verbose 1
check_antennas

filler_placement $::fill_cells
global_connect
check_placement -verbose
save_stage 8_eco
save_stage final
