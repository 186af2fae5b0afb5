# SRAM pin drivers at their pins, electrical repair, legal placement

source [file join [file dirname [file normalize [info script]]] load.tcl]
read_db $out/3_1_global_place.odb
read_constraints
set_placement_padding -masters $::tie_cell -left 1 -right 1

source $out/floorplan_drivers.tcl

estimate_parasitics -placement
repair_design -slew_margin $repair(slew_margin) -cap_margin $repair(cap_margin)
repair_tie_fanout -separation 5 $::tie_cell/LO
repair_tie_fanout -separation 5 $::tie_cell/HI

detailed_placement
improve_placement
foreach name $::sram_pin_drivers {
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}
check_placement -verbose

estimate_parasitics -placement
repair_timing -setup -setup_margin $repair(place_setup_margin) -skip_pin_swap
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 3_place
save_stage 3_place
