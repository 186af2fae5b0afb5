# the slow corner's slew at the named pins of a routed database on given parasitics
#
# PROBE_ODB database; PROBE_SPEF parasitics; PROBE_PINS pins; PROBE_REPORT the
# slews, a line a pin with the net that reaches it

source $::env(FLOW_DIR)/load.tcl
read_db $::env(PROBE_ODB)
set ::clock_tree_built 1
read_constraints
read_spef -corner slow $::env(PROBE_SPEF)
set channel [open $::env(PROBE_REPORT) w]
puts $channel "# slew at the slow corner (ns) on $::env(PROBE_SPEF), database $::env(PROBE_ODB)"
foreach name $::env(PROBE_PINS) {
    set pin [get_pins $name]
    if {[llength $pin] != 1} {
        error "extraction probe: no pin $name"
    }
    set slew [get_property $pin slew_max]
    set net [get_full_name [get_nets -of_objects $pin]]
    puts $channel [format "%s %.4f %s" $name $slew $net]
    puts [format "extraction probe: %s %.4f ns" $name $slew]
}
close $channel
