# ECO round on the routed, filled database

source [file join [file dirname [file normalize [info script]]] load.tcl]
read_db $out/7_fill.odb
set ::clock_tree_built 1
read_constraints

# edits (none yet)

global_connect
save_stage 8_eco
save_stage final
