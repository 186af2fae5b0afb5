# global placement, then scan stitching by location

source [file join [file dirname [file normalize [info script]]] load.tcl]
read_db $out/2_floorplan.odb
read_constraints

set place(density) 0.60
set place(pad_left) 1
set place(pad_right) 1

# placement draw; the guard-band runs repeat the flow with other draws
set place(seed) [expr {[info exists ::env(PLACE_SEED)] ? $::env(PLACE_SEED) : 1}]

# conb_1 beside some cells breaks npc.2
set_placement_padding -masters $::tie_cell -left 1 -right 1

global_placement -timing_driven -density $place(density) -random_seed $place(seed) \
    -pad_left $place(pad_left) -pad_right $place(pad_right)

if {[file exists $flow_dir/scan_stitch.tcl]} {
    source $flow_dir/scan_stitch.tcl
}

report_stage 3_1_global_place
save_stage 3_1_global_place
