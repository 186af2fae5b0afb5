# clock tree, then timing repair against the propagated clocks

source [file join [file dirname [file normalize [info script]]] load.tcl]
read_db $out/3_place.odb
read_constraints
set_placement_padding -masters $::tie_cell -left 1 -right 1

# trees of our own: the tool's tree came out 4.3 ns deep at the slow corner
source $flow_dir/clock_tree.tcl
create_ndr -name clock_trunk -width {met3 *2 met4 *2} -spacing {met3 *2 met4 *2}
foreach port {clk_core clk_link} {
    foreach net [clock_tree::build_clock $port] {
        assign_ndr -ndr clock_trunk -net $net
    }
}
global_connect
detailed_placement

# port budgets follow the built tree: read the constraints again
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
source $flow_dir/clock_report.tcl
report_clock_tree 4_1_tree

# even out the branches at the slow corner, then legalize the resized cells
foreach port {clk_core clk_link} {
    clock_tree::balance $port {3 2 1} slow
    clock_tree::pad $port slow
    clock_tree::balance $port {0} slow
}
global_connect
detailed_placement
estimate_parasitics -placement
report_clock_tree 4_2_balanced

repair_timing -setup -setup_margin $repair(cts_setup_margin) -skip_pin_swap
repair_timing -hold -hold_margin $repair(cts_hold_margin)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_tree 4_cts
report_stage 4_cts
save_stage 4_cts
