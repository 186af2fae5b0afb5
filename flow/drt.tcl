# detailed route

source [file join [file dirname [file normalize [info script]]] load.tcl]
read_db $out/5_grt.odb
set ::clock_tree_built 1
read_constraints

set drt(iterations) 64
set drt(via_in_pin_bottom) met1
set drt(via_in_pin_top) met1

detailed_route -output_drc $out/reports/6_route_drc.rpt -droute_end_iter $drt(iterations) \
    -via_in_pin_bottom_layer $drt(via_in_pin_bottom) -via_in_pin_top_layer $drt(via_in_pin_top) -verbose 1
check_antennas

# The router picks layers by slack, and in one corridor of parallel top wires
# it led a clock net off its guides onto met1 (0.31 ns of slew at ss). Top
# nets over the tree's slew aim on extracted wires are routed again alone,
# without timing, so that they keep to their guides' layers, and at the
# default spacing, since the double spacing sent one round a 40% detour.
extract_parasitics -ext_model_file $::rcx_rules(slow)
write_spef $out/6_route.spef
read_spef -corner slow $out/6_route.spef
set drt(detoured) {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]
            && [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max] > $route(clock_transition)} {
            lappend drt(detoured) [$net getName]
            break
        }
    }
}
set drt(reroute_options) [expr {[info exists ::env(REROUTE_OPTIONS)] ? $::env(REROUTE_OPTIONS) : {}}]
puts "detailed route: [llength $drt(detoured)] top clock nets over $route(clock_transition) ns routed again: $drt(detoured)"
if {[llength $drt(detoured)] > 0} {
    foreach name $drt(detoured) {
        set net [[ord::get_db_block] findNet $name]
        odb::dbWire_destroy [$net getWire]
        $net setNonDefaultRule NULL
    }
    detailed_route -output_drc $out/reports/6_route_drc.rpt -droute_end_iter $drt(iterations) \
        -via_in_pin_bottom_layer $drt(via_in_pin_bottom) -via_in_pin_top_layer $drt(via_in_pin_top) \
        {*}$drt(reroute_options) -verbose 1
    check_antennas
}

# timing and clock on extracted wires, the slow corner's rules for both
save_stage 6_route
extract_parasitics -ext_model_file $::rcx_rules(slow)
write_spef $out/6_route.spef
foreach corner {slow fast} {
    read_spef -corner $corner $out/6_route.spef
}
source $flow_dir/clock_report.tcl
report_clock_tree 6_route

# SRAM address and mask pins against the macro's 0.04 ns limit, which the flow's view leaves out
set slews {}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $::sram_master"] -filter "direction == input"] {
    if {[regexp {/(addr0|addr1|wmask0)\[} [get_full_name $pin]]} {
        lappend slews [list [get_full_name $pin] [get_property $pin slew_max]]
    }
}
set slews [lsort -real -decreasing -index 1 $slews]
set channel [open $out/reports/6_route_sram_pins.txt w]
set over 0
foreach entry $slews {
    if {[lindex $entry 1] > 0.040} {
        incr over
    }
}
puts $channel "pins [llength $slews], over 0.040 ns: $over"
foreach entry [lrange $slews 0 9] {
    puts $channel [format "%-50s %.4f" {*}$entry]
}
close $channel
report_stage 6_route
