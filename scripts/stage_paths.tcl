# worst setup paths of one stage's database at the slow corner, with clock arrivals, and the same paths by their ends

source [file join $::env(FLOW_DIR) load.tcl]
read_db $::env(LAYOUT_ODB)
set ::clock_tree_built 1
read_constraints

switch $::env(STAGE_PARASITICS) {
    placement {
        estimate_parasitics -placement
    }
    global_routing {
        estimate_parasitics -global_routing
    }
    extracted {
        read_spef -corner slow $::env(SPEF)
        source [file join [file dirname [file normalize [info script]]] layer_rc_annotation.tcl]
        set unannotated [unannotated_drivers]
        if {[llength $unannotated] > 0} {
            puts "stage_paths: [llength $unannotated] loaded nets without parasitics, driven by [lindex $unannotated 0] first"
            exit 1
        }
    }
    default {
        puts "stage_paths: unknown parasitics $::env(STAGE_PARASITICS)"
        exit 1
    }
}

set fields {-path_delay max -corner slow -format full_clock -digits 4 -no_line_splits}

# a path's end is a register, a macro or a port
proc end_named {name} {
    set object [get_cells -quiet $name]
    if {$object eq ""} {
        set object [get_ports -quiet $name]
    }
    if {$object eq ""} {
        set object [get_pins -quiet $name]
    }
    return $object
}

set report $::env(PATHS_REPORT)
with_output_to_variable text { report_checks {*}$fields -group_path_count $::env(PATH_COUNT) -endpoint_path_count 1 }
set channel [open $report w]
puts $channel "own worst paths"
puts $channel $text
close $channel

if {[info exists ::env(PAIRS)] && $::env(PAIRS) ne ""} {
    set pairs [open $::env(PAIRS)]
    set index 0
    while {[gets $pairs line] >= 0} {
        lassign [split $line "\t"] from_name to_name
        set from [end_named $from_name]
        set to [end_named $to_name]
        set channel [open $report a]
        puts $channel "pair $index"
        if {$from eq "" || $to eq ""} {
            puts $channel "missing $from_name $to_name"
            close $channel
            incr index
            continue
        }
        close $channel
        with_output_to_variable text { report_checks {*}$fields -from $from -to $to }
        set channel [open $report a]
        puts $channel $text
        close $channel
        incr index
    }
    close $pairs
}
