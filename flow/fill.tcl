# filler cells

source [file join [file dirname [file normalize [info script]]] load.tcl]
read_db $out/6_route.odb
set ::clock_tree_built 1
read_constraints

filler_placement $::fill_cells
global_connect
check_placement -verbose

save_stage 7_fill
