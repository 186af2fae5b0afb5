# clock tree, then timing repair against the propagated clocks

source [file join [file dirname [file normalize [info script]]] load.tcl]
read_db $out/3_place.odb
read_constraints
set_placement_padding -masters $::tie_cell -left 1 -right 1

clock_tree_synthesis -root_buf $::clock_root -buf_list $::clock_buffers \
    -max_skew $cts(max_skew) -sink_clustering_size $cts(sink_cluster_size) \
    -sink_clustering_max_diameter $cts(sink_cluster_diameter)
detailed_placement

# port budgets follow the built tree: read the constraints again
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
source $flow_dir/clock_report.tcl
report_clock_tree 4_1_tree

repair_timing -setup -setup_margin $repair(cts_setup_margin) -skip_pin_swap
repair_timing -hold -hold_margin $repair(cts_hold_margin)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_tree 4_cts
report_stage 4_cts
save_stage 4_cts
