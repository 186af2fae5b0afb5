# the route stage's report: timing and clock on sign-off's extraction of the
# routed layout (6_route.spef, by flow/extract.tcl), the slow corner's rules for both

source [file join [file dirname [file normalize [info script]]] load.tcl]
read_db $out/6_route.odb
set ::clock_tree_built 1
read_constraints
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
