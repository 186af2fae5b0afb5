# clk_core insertion delay and skew over every sink, the SRAM clock pins included
# a sink's arrival is its late arrival, with the constraints' derates, as the
# specification defines insertion delay

proc clock_sink_arrivals {clock corner} {
    set sinks {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        dict set sinks [get_full_name $pin] $pin
    }
    set macros [get_cells -hierarchical -filter "ref_name == $::sram_master"]
    foreach pin [get_pins -of_objects $macros -filter "name =~ clk*"] {
        dict set sinks [get_full_name $pin] $pin
    }
    set sinks [dict values $sinks]
    set arrivals {}
    foreach pin $sinks {
        with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
        if {[regexp "\\($clock \\^\\) r (\[-0-9.e]+):(\[-0-9.e]+)" $text -> early late]} {
            lappend arrivals [list [get_full_name $pin] $late]
        }
    }
    return [list [llength $sinks] $arrivals]
}

proc report_clock_tree {stage} {
    set report $::out/reports/${stage}_clock.txt
    file mkdir [file dirname $report]
    set channel [open $report w]
    foreach corner {slow fast} {
        lassign [clock_sink_arrivals clk_core $corner] count arrivals
        if {[llength $arrivals] != $count} {
            close $channel
            error "clock report: $count clk_core sinks but [llength $arrivals] arrivals at $corner"
        }
        set sorted [lsort -real -index 1 $arrivals]
        set earliest [lindex $sorted 0]
        set latest [lindex $sorted end]
        set skew [expr {[lindex $latest 1] - [lindex $earliest 1]}]
        set line [format "%s %s sinks %d insertion %.3f ns skew %.3f ns (earliest %s, latest %s)" \
            $stage $corner $count [lindex $latest 1] $skew [lindex $earliest 0] [lindex $latest 0]]
        puts $channel $line
        puts $line
    }
    close $channel
}
