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
# long nets keep to one layer range in both routers (flow/sky130hd/settings.tcl)
proc long_nets {span} {
    set nets {}
    set limit [expr {$span * [[ord::get_db_tech] getDbUnitsPerMicron]}]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL"} {
            continue
        }
        set xs {}
        set ys {}
        foreach term [concat [$net getITerms] [$net getBTerms]] {
            set box [$term getBBox]
            lappend xs [$box xMin]
            lappend ys [$box yMin]
        }
        if {[llength $xs] < 2} {
            continue
        }
        if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > $limit} {
            lappend nets $net
        }
    }
    return $nets
}
foreach hook {net_layers net_max_length} {
    if {[info commands flow_hooks::$hook] eq ""} {
        error "global route: no hook flow_hooks::$hook; PNR_HOOKS names the layout tool's hooks"
    }
}
set long_nets [long_nets $grt(long_net_span)]
puts "global route: [llength $long_nets] nets over $grt(long_net_span) um of pin span keep to $layers(long_nets)"
flow_hooks::net_layers $long_nets $layers(long_nets)

# SRAM read nets, from each dout pin through the logic to the capture
# registers, which take the half period: each is given a greatest length of
# twice its pin span, or its span and read_net_slack um if more, so that the
# global route takes them first where the strips beyond the SRAM rows meet
# the channels. Without it, read nets that repairs had made took detours of
# up to 2 mm round a macro in the global route where the router went straight.
proc read_net_span {net} {
    set xs {}
    set ys {}
    foreach term [concat [$net getITerms] [$net getBTerms]] {
        set box [$term getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
    }
    expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}
proc read_nets_first {} {
    set nets {}
    set seen [dict create]
    foreach macro [[ord::get_db_block] getInsts] {
        if {[[$macro getMaster] getName] ne $::sram_master} {
            continue
        }
        foreach pin [$macro getITerms] {
            if {![string match dout* [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} {
                continue
            }
            set front [list [$pin getNet]]
            while {[llength $front]} {
                set net [lindex $front 0]
                set front [lrange $front 1 end]
                if {[dict exists $seen [$net getId]]} {
                    continue
                }
                dict set seen [$net getId] 1
                lappend nets $net
                foreach load [$net getITerms] {
                    set inst [$load getInst]
                    if {![$load isInputSignal] || [[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} {
                        continue
                    }
                    foreach iterm [$inst getITerms] {
                        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                            lappend front [$iterm getNet]
                        }
                    }
                }
            }
        }
    }
    foreach net $nets {
        set span [read_net_span $net]
        flow_hooks::net_max_length $net [expr {max(2.0 * $span, $span + $::grt(read_net_slack))}]
    }
    return [llength $nets]
}
puts "global route: [read_nets_first] SRAM read nets routed first"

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

# SRAM read nets: repeaters sized to their wire
# The read nets of port 1 run around the macros through the edge strips and
# channels, where extraction finds up to 9% more or less delay than the
# global-route estimate, and the weak repeaters that the placer put on them
# turn that error into delay once the slow corner's read delay makes these
# paths critical. Every inverter and buffer between a dout pin and its
# register takes the smallest size of at least one unit a 7 um of its net's
# span, up to 12. On the dout net itself the macro's 27.6 fF limit holds the
# size to what keeps the net, at 0.17 fF a um of span, under 80% of it.
set read_stage(um_per_unit) 7.0
set read_stage(sizes) {2 4 6 8 12}
set read_stage(dout_load_max) 0.022
set read_stage(wire_cap) 0.00017
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
proc read_stage_pin_cap {master} {
    set cell [lindex [get_lib_cells */$master] 0]
    get_property [get_lib_pins [get_full_name $cell]/A] capacitance
}
proc read_stage_span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $::micron}
}
set read_resized 0
foreach macro [[ord::get_db_block] getInsts] {
    if {[[$macro getMaster] getName] ne $::sram_master} {
        continue
    }
    foreach pin [$macro getITerms] {
        if {![string match dout* [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} {
            continue
        }
        set nets [list [$pin getNet] 1]
        while {[llength $nets]} {
            lassign $nets net first
            set nets [lrange $nets 2 end]
            foreach load [$net getITerms] {
                set inst [$load getInst]
                if {![$load isInputSignal] || ![regexp {^(sky130_fd_sc_hd__(?:inv|buf))_(\d+)$} [[$inst getMaster] getName] -> kind size]} {
                    continue
                }
                set output ""
                foreach iterm [$inst getITerms] {
                    if {[$iterm isOutputSignal]} {
                        set output $iterm
                    }
                }
                if {$output eq "" || [$output getNet] eq "NULL"} {
                    continue
                }
                set wanted [expr {[read_stage_span [$output getNet]] / $read_stage(um_per_unit)}]
                set chosen [lindex $read_stage(sizes) end]
                foreach candidate $read_stage(sizes) {
                    if {$candidate >= $wanted} {
                        set chosen $candidate
                        break
                    }
                }
                if {$first} {
                    set others [expr {[read_stage_span $net] * $read_stage(wire_cap)}]
                    foreach pin [$net getITerms] {
                        if {[$pin isInputSignal] && [$pin getInst] ne $inst} {
                            set others [expr {$others + 0.005}]
                        }
                    }
                    while {$chosen > $size && $others + [read_stage_pin_cap ${kind}_$chosen] > $read_stage(dout_load_max)} {
                        set chosen [lindex $read_stage(sizes) [expr {[lsearch $read_stage(sizes) $chosen] - 1}]]
                    }
                }
                if {$chosen > $size && ![$inst isDoNotTouch]} {
                    $inst swapMaster [[ord::get_db] findMaster ${kind}_$chosen]
                    incr read_resized
                }
                lappend nets [$output getNet] 0
            }
        }
    }
}
puts "read nets: $read_resized repeaters made stronger"

# a spare group over every register that the tree and the repairs moved out
# of reach, aiming at 180 um against the check's 200, and clock spares in the
# new groups along the top clock nets; after this only the legalization of
# the new cells, the antenna diodes and the ECO's buffers moves a register
source $flow_dir/spares.tcl
lassign [spares::cover] cover_groups cover_cells
lassign [spares::add_clock] clock_groups clock_cells
puts "spares: $cover_groups groups ($cover_cells cells) added for reach, clock cells in $clock_groups more groups ($clock_cells cells)"

detailed_placement
lassign [spares::groups] spare_members spare_centres
lassign [spares::out_of_reach $spare_centres] far farthest
puts [format "spares: after placement %d registers beyond reach, farthest %.1f um from a group's centre" [llength $far] $farthest]
check_placement -verbose
# every net routed again at once, with the repairs' cells in place: nets that
# the repairs made were routed one by one round the others, and read nets in
# the strips beyond the SRAM rows took detours of up to 2 mm round a macro
# that the router did not take (doc/closure.rst, section Release 1.9)
puts "global route: [read_nets_first] SRAM read nets routed first"
global_route -congestion_report_file $out/reports/5_grt_congestion_repaired.rpt -verbose

repair_antennas -iterations $grt(antenna_iterations) -ratio_margin $grt(antenna_ratio_margin)
detailed_placement
check_placement -verbose
puts "global route: [read_nets_first] SRAM read nets routed first"
global_route -congestion_report_file $out/reports/5_grt_congestion_final.rpt -verbose
check_antennas

estimate_parasitics -global_routing
report_clock_tree 5_grt
report_stage 5_grt
save_stage 5_grt
