# clock tree, then timing repair against the propagated clocks

source [file join [file dirname [file normalize [info script]]] load.tcl]
read_db $out/3_place.odb
read_constraints
set_placement_padding -masters $::tie_cell -left 1 -right 1

# The tool's tree with clock inverters came out 3.57 ns deep with 0.13 ns of
# skew at the slow corner, against 3.67 ns and 0.59 ns for the tree of
# flow/clock_tree.tcl ("designed"), which stays here for other outlines.
# Six clock gates feed 9,475 of the 11,162 clk_core sinks, each through a tree
# of its own below the gate: copies of the gates near their registers let one
# tree spread the clock over the die instead of two in a row.
set cts(tree) stock
set cts(max_skew) 0.3
set cts(sink_cluster_size) 40
set cts(sink_cluster_diameter) 120
# slow-corner aim at the register clock pins, which keeps the typical corner's under 150 ps after routing
set cts(max_slew) 0.150

source $flow_dir/clock_tree.tcl
if {$cts(tree) eq "stock"} {
    clock_tree_synthesis -root_buf $::clock_root -buf_list $::clock_buffers -max_skew $cts(max_skew) -max_slew $cts(max_slew) \
        -sink_clustering_size $cts(sink_cluster_size) -sink_clustering_max_diameter $cts(sink_cluster_diameter) \
        -clone_clock_gates
} else {
    create_ndr -name clock_trunk -width {met3 *2 met4 *2} -spacing {met3 *2 met4 *2}
    foreach port {clk_core clk_link} {
        foreach net [clock_tree::build_clock $port] {
            assign_ndr -ndr clock_trunk -net $net
        }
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

# our own tree: even out the branches at the slow corner, then legalize
if {$cts(tree) ne "stock"} {
    foreach port {clk_core clk_link} {
        clock_tree::balance $port {3 2 1} slow
        clock_tree::pad $port slow
        clock_tree::balance $port {0} slow
    }
    global_connect
    detailed_placement
    estimate_parasitics -placement
    report_clock_tree 4_2_balanced
}

repair_timing -setup -setup_margin $repair(cts_setup_margin) -skip_pin_swap
repair_timing -hold -hold_margin $repair(cts_hold_margin)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_tree 4_cts
report_stage 4_cts
save_stage 4_cts
