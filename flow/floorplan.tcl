# macros, pin drivers, taps, power grid and pins

source [file join [file dirname [file normalize [info script]]] load.tcl]
read_db $out/2_1_init.odb
read_constraints

source $out/floorplan_place.tcl

# taps and end caps; rows under the macro halo are cut
tapcell -tapcell_master $::tap_cell -endcap_master $::endcap_cell -distance $::tap_distance \
    -halo_width_x $floorplan(macro_halo) -halo_width_y $floorplan(macro_halo)

source $flow_dir/pdn.tcl

# scan flops are swapped in here when the scan scripts are present
if {[file exists $flow_dir/scan_replace.tcl]} {
    source $flow_dir/scan_replace.tcl
}

report_stage 2_floorplan
save_stage 2_floorplan
