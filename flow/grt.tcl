# global route, repair on routed estimates, antennas

source [file join [file dirname [file normalize [info script]]] load.tcl]
read_db $out/4_cts.odb
set ::clock_tree_built 1
read_constraints
set_placement_padding -masters $::tie_cell -left 1 -right 1

set grt(antenna_iterations) 5
set grt(antenna_ratio_margin) 30

foreach {layer adjustment} $grt(adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $out/reports/5_grt_congestion.rpt -verbose

estimate_parasitics -global_routing
source $flow_dir/clock_report.tcl
report_clock_tree 5_1_grt

# balance the early branches again on the new routes; the latest branches
# were sped up on global routes in the tree stage, and a second round here
# made 199 cells stronger for 15 ps of insertion and 0.3 mW of clock power
source $flow_dir/clock_tree.tcl
lassign [clock_tree::repair_slew clk_core] slew_swaps slew_copies
lassign [clock_tree::repair_slew clk_link] link_swaps link_copies
lassign [clock_tree::balance clk_core routed] drivers_slowed leaves_slowed padded latest earliest top_slowed
puts "clock tree: $slew_swaps cells made stronger and $slew_copies copied for slew; $top_slowed top inverters, $drivers_slowed gate copies and free buffers and $leaves_slowed leaf buffers slowed, $padded leaves padded; leaf arrivals $earliest to $latest ns"
puts "clock tree: clk_link $link_swaps cells made stronger and $link_copies copied for slew"
detailed_placement
global_connect
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing

# new copies had no routes when they were judged: judge them on their own
lassign [clock_tree::repair_slew clk_core] slew_swaps slew_copies
lassign [clock_tree::repair_slew clk_link] link_swaps link_copies
puts "clock tree: on routed copies, $slew_swaps cells made stronger and $slew_copies copied, clk_link $link_swaps and $link_copies"
if {$slew_swaps + $slew_copies + $link_swaps + $link_copies > 0} {
    detailed_placement
    global_connect
    global_route -start_incremental
    global_route -end_incremental
    estimate_parasitics -global_routing
}
report_clock_tree 5_2_balanced

repair_design -slew_margin $repair(slew_margin) -cap_margin $repair(cap_margin)
repair_timing -setup -setup_margin $repair(grt_setup_margin) -skip_pin_swap
repair_timing -hold -hold_margin $repair(grt_hold_margin)
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $out/reports/5_grt_congestion_incremental.rpt

repair_antennas -iterations $grt(antenna_iterations) -ratio_margin $grt(antenna_ratio_margin)
detailed_placement
check_placement -verbose
check_antennas

estimate_parasitics -global_routing
report_clock_tree 5_grt
report_stage 5_grt
save_stage 5_grt
