# top clock nets over the tree's slew aim on the extraction, routed again

source [file join [file dirname [file normalize [info script]]] load.tcl]
read_db $out/6_1_route.odb
set ::clock_tree_built 1
read_constraints

set drt(iterations) 64
set drt(via_in_pin_bottom) met1
set drt(via_in_pin_top) met1

# The router picks layers by slack, and in one corridor of parallel top wires
# it led a clock net off its guides onto met1 (0.31 ns of slew at ss). Top
# nets over the tree's slew aim on sign-off's extraction (6_1_route.spef, by
# flow/extract.tcl) whose wire is longer than detour times the box of their
# pins are routed again alone, without timing, so that they keep to their
# guides' layers, and at the default spacing, since the double spacing sent
# one round a 40% detour. A long straight net over the aim is the tree's to
# mend: routed again at the default spacing it would only gain coupling.
set drt(detour) 1.25
read_spef -corner slow $out/6_1_route.spef
set drt(detoured) {}
set drt(straight) {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} {
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    set box [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set long [expr {[[$net getWire] getLength] > $drt(detour) * $box}]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]
            && [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max] > $route(clock_transition)} {
            if {$long} {
                lappend drt(detoured) [$net getName]
            } else {
                lappend drt(straight) [$net getName]
            }
            break
        }
    }
}
set drt(reroute_options) [expr {[info exists ::env(REROUTE_OPTIONS)] ? $::env(REROUTE_OPTIONS) : {}}]
puts "detailed route: [llength $drt(detoured)] top clock nets over $route(clock_transition) ns with a detour routed again: $drt(detoured)"
puts "detailed route: [llength $drt(straight)] top clock nets over $route(clock_transition) ns without one kept: $drt(straight)"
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

save_stage 6_route
