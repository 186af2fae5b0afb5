# libraries, corners and constraints shared by every stage

set flow_dir [file dirname [file normalize [info script]]]
set out $::env(OUT)
set design $::env(DESIGN)
set_thread_count $::env(THREADS)
source $flow_dir/sky130hd/load.tcl
source $flow_dir/settings.tcl

# the place-and-route tool's own commands, by hook (PNR_HOOKS)
if {[info exists ::env(PNR_HOOKS)]} {
    source $::env(PNR_HOOKS)
}

proc read_constraints {} {
    read_sdc $::env(SDC)
    sky130hd::apply_settings
}

proc report_stage {stage} {
    set report $::out/reports/$stage.txt
    file mkdir [file dirname $report]
    set lines [list "stage $stage"]
    foreach {scene kind} {slow max slow min fast max fast min} {
        with_output_to_variable text { report_checks -path_delay $kind -scene $scene -format end -group_path_count 1 -digits 3 }
        set worst {}
        foreach line [split $text "\n"] {
            if {[regexp {\s(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> slack]} {
                lappend worst $slack
            }
        }
        set value [expr {[llength $worst] ? [format %.3f [tcl::mathfunc::min {*}$worst]] : "none"}]
        lappend lines "worst $kind slack at $scene $value"
    }
    with_output_to_variable tns_text { report_tns -digits 3 }
    with_output_to_variable hold_tns_text { report_tns -min -digits 3 }
    with_output_to_variable area_text { report_design_area }
    lappend lines [string trim $tns_text] "hold [string trim $hold_tns_text]" [string trim $area_text]
    lappend lines "instances [llength [[ord::get_db_block] getInsts]]"
    set channel [open $report w]
    puts $channel [join $lines "\n"]
    close $channel
    puts [join $lines "\n"]
}

proc save_stage {stage} {
    write_db $::out/$stage.odb
    write_def $::out/$stage.def
}
