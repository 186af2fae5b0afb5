# functional ECO: route only the changed nets. In a scratch session every other
# net becomes special, its wires fixed shapes, so that the router can neither
# move nor reroute it; the changed nets' wiring is then spliced into the ECO's DEF

source [file join [file dirname [file normalize [info script]]] load.tcl]
read_def $out/eco_1_netlist.def
read_constraints
set block [ord::get_db_block]

set eco_nets [dict create]
set channel [open $out/eco_nets.txt]
foreach name [split [string trim [read $channel]] "\n"] {
    dict set eco_nets $name 1
}
close $channel

# held nets: wires to special boxes, vias at their origins
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set held {}
set boxes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $eco_nets [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set box [$via getBBox]
                odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] \
                    [expr {[$shape yMin] - [$box yMin]}] NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax] NONE
            }
            incr boxes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    lappend held $net
}
puts "eco route: [llength $held] nets held as $boxes special boxes, [dict size $eco_nets] nets to route"

set eco_route(iterations) 64
set eco_route(via_in_pin_bottom) met1
set eco_route(via_in_pin_top) met1

foreach {layer adjustment} $grt(adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose
detailed_route -output_drc $out/reports/eco_2_route_drc.rpt -droute_end_iter $eco_route(iterations) \
    -via_in_pin_bottom_layer $eco_route(via_in_pin_bottom) -via_in_pin_top_layer $eco_route(via_in_pin_top) -verbose 1
check_antennas
write_guides $out/eco_2_scratch.guide

# the held nets' boxes go before writing: only the routed nets' wiring is taken
foreach net $held {
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
}
write_def $out/eco_2_scratch.def
