# clock tree, then timing repair against the propagated clocks

source [file join [file dirname [file normalize [info script]]] load.tcl]
read_db $out/3_place.odb
read_constraints
set_placement_padding -masters $::tie_cell -left 1 -right 1

# clk_core: top tree, gate copies and free buffers by script
source $flow_dir/clock_tree.tcl
lassign [clock_tree::build clk_core] leaves drivers levels
puts "clock tree: clk_core $leaves leaf buffers, $drivers gate copies and free buffers, $levels cells from the pin down to them, $clock_tree::hops hops repeated"

# spare clock cells in the groups along the top clock nets
source $flow_dir/spares.tcl
lassign [spares::add_clock] clock_groups clock_cells
puts "spares: clock cells in $clock_groups groups along the top clock nets, $clock_cells cells"
global_connect
detailed_placement

# clk_link: the tree builder's own tree
set cts(sink_cluster_size) 30
set cts(sink_cluster_diameter) 100
set cts(options) [expr {[info exists ::env(CTS_OPTIONS)] ? $::env(CTS_OPTIONS) : {}}]
clock_tree_synthesis -root_buf $::clock_root -buf_list $::clock_buffers \
    -clk_nets [list clk_link] \
    -sink_clustering_size $cts(sink_cluster_size) -sink_clustering_max_diameter $cts(sink_cluster_diameter) \
    {*}$cts(options)

# the clk_link tree's first buffer halfway to its pin, so that neither the
# port's wire nor the buffer's own output carries the whole distance
set link_pin [[[ord::get_db_block] findBTerm clk_link] getBBox]
foreach iterm [[[[ord::get_db_block] findBTerm clk_link] getNet] getITerms] {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    $inst setLocation [expr {(2 * $x + [$link_pin xMin] + [$link_pin xMax]) / 4}] [expr {(2 * $y + [$link_pin yMin] + [$link_pin yMax]) / 4}]
}

# the top tree's nets at twice the spacing; at twice the width they read
# slower at the kit's extraction on every draw
create_ndr -name clock_trunk -spacing {met3 *2 met4 *2}
foreach name $clock_tree::top_nets {
    assign_ndr -ndr clock_trunk -net $name
}
global_connect
detailed_placement

# port budgets follow the built tree: read the constraints again
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
source $flow_dir/clock_report.tcl
report_clock_tree 4_1_tree

# balance the early branches of clk_core
set trimmed [clock_tree::trim_top clk_core]
set link_trimmed [clock_tree::trim_leaves clk_link]
set swaps [clock_tree::speed_up clk_core]
lassign [clock_tree::repair_slew clk_core] slew_swaps slew_copies
lassign [clock_tree::repair_slew clk_link] link_swaps link_copies
lassign [clock_tree::balance clk_core tree] drivers_slowed leaves_slowed padded latest earliest top_slowed
puts "clock tree: $slew_swaps cells made stronger and $slew_copies copied for slew, $swaps on the latest branches; $top_slowed top inverters, $drivers_slowed gate copies and free buffers and $leaves_slowed leaf buffers slowed, $padded leaves padded; leaf arrivals $earliest to $latest ns"
puts "clock tree: clk_link $link_trimmed last buffers made smaller, $link_swaps cells made stronger and $link_copies copied for slew, $trimmed clk_core top inverters made smaller"
global_connect
detailed_placement
estimate_parasitics -placement
report_clock_tree 4_2_balanced

# time the clock on global routes from here on, since the placement's
# estimate misjudged the skew between sibling taps by up to 0.14 ns on the
# worst setup paths, and balance the tree again on them
foreach {layer adjustment} $grt(adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $out/reports/4_cts_congestion.rpt
estimate_parasitics -global_routing
report_clock_tree 4_3_routed

global_route -start_incremental
set swaps [clock_tree::speed_up clk_core]
lassign [clock_tree::repair_slew clk_core] slew_swaps slew_copies
lassign [clock_tree::repair_slew clk_link] link_swaps link_copies
lassign [clock_tree::balance clk_core routed] drivers_slowed leaves_slowed padded latest earliest top_slowed
puts "clock tree: on global routes, $slew_swaps cells made stronger and $slew_copies copied for slew, $swaps on the latest branches; $top_slowed top inverters, $drivers_slowed gate copies and free buffers and $leaves_slowed leaf buffers slowed, $padded leaves padded; leaf arrivals $earliest to $latest ns"
puts "clock tree: on global routes, clk_link $link_swaps cells made stronger and $link_copies copied for slew"
global_connect
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_clock_tree 4_4_balanced

global_route -start_incremental
repair_timing -setup -setup_margin $repair(cts_setup_margin) -skip_pin_swap
repair_timing -hold -hold_margin $repair(cts_hold_margin)
detailed_placement
check_placement -verbose
global_route -end_incremental

estimate_parasitics -global_routing
report_clock_tree 4_cts
report_stage 4_cts
save_stage 4_cts
