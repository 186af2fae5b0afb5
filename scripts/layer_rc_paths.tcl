# setup paths of the routed layout at the slow corner, by extraction or by global-route estimates

source [file join $::env(FLOW_DIR) load.tcl]
read_db $::env(LAYOUT_ODB)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC)

set report $::env(PATHS_REPORT)
set fields {-path_delay max -corner slow -format full -fields {input_pin} -digits 5 -no_line_splits}

proc pin_named {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports $name]
    }
    return $pin
}

if {$::env(LAYER_RC_MODE) eq "extracted"} {
    read_spef -corner slow $::env(SPEF)
    source [file join [file dirname [file normalize [info script]]] layer_rc_annotation.tcl]
    set unannotated [unannotated_drivers]
    if {[llength $unannotated] > 0} {
        puts "layer_rc_paths: [llength $unannotated] loaded nets without parasitics, driven by [lindex $unannotated 0] first"
        exit 1
    }
    report_checks {*}$fields -group_path_count $::env(PATH_COUNT) -endpoint_path_count 1 > $report
    exit
}

# estimates from the layout's global routes and the layer table under test
source $::env(LAYER_RC_TABLE)
estimate_parasitics -global_routing

close [open $report w]
set specs [open $::env(PATHS_SPEC)]
set index 0
while {[gets $specs line] >= 0} {
    lassign $line from_edge from_name throughs to_edge to_name
    set options [list -${from_edge}_from [pin_named $from_name] -${to_edge}_to [pin_named $to_name]]
    foreach through $throughs {
        lassign $through edge name
        lappend options -${edge}_through [pin_named $name]
    }
    set channel [open $report a]
    puts $channel "path $index"
    close $channel
    report_checks {*}$fields {*}$options >> $report
    incr index
}
close $specs
