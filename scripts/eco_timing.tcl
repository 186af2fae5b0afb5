# setup and hold slack of the paths that the ECO changes, on extracted parasitics,
# through the same gate pins on release 1.6's layout and on the ECO's

source [file join $::env(FLOW_DIR) load.tcl]
read_db $::env(LAYOUT_ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)

set channel [open $::env(REPORT) w]
foreach pin_name $::env(THROUGH) {
    set pin [get_pins $pin_name]
    if {$pin eq ""} {
        error "eco_timing: no pin $pin_name"
    }
    set line [list $pin_name]
    foreach {scene kind} {slow max fast max slow min fast min} {
        with_output_to_variable text { report_checks -through $pin -path_delay $kind -scene $scene -digits 3 }
        set slack none
        foreach report_line [split $text "\n"] {
            if {[regexp {^\s*(-?[0-9.]+)\s+slack\s+\((MET|VIOLATED)\)} $report_line -> value]} {
                set slack $value
            }
        }
        lappend line $slack
    }
    puts $channel [join $line ,]
}
close $channel
