# hand-off constraints of one mode, read back on the routed block

source [file join [file dirname [file normalize [info script]]] load.tcl]
set mode $::env(VIEW_MODE)
read_db $out/final.odb
read_spef -corner slow $out/views/${design}_$::corner_name(slow).spef
read_spef -corner fast $out/views/${design}_$::corner_name(fast).spef
read_sdc $out/views/${design}_$mode.sdc

set lines [list "mode $mode"]
with_output_to_variable text { check_setup -verbose }
set setup_lines [regexp -all -inline -line {\S.*} $text]
lappend lines "check_setup lines [llength $setup_lines]" {*}$setup_lines
foreach {scene kind} {slow max fast min} {
    with_output_to_variable text { report_checks -path_delay $kind -scene $scene -digits 3 -format end -group_path_count 1 }
    set worst {}
    foreach line [split $text "\n"] {
        if {[regexp {\s(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> value]} {
            lappend worst $value
        }
    }
    set value [expr {[llength $worst] ? [format %.3f [tcl::mathfunc::min {*}$worst]] : "none"}]
    lappend lines "worst $kind slack at $scene $value"
}

file mkdir $out/reports
set channel [open $out/reports/views_sdc_$mode.txt w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
