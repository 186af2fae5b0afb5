# clk_core insertion delay and skew over every sink of the routed layout, at one corner

source $::env(TECH_DIR)/tech.tcl
set_thread_count $::env(THREADS)
set corner $::env(CLOCK_CORNER)
set clock $::env(CLOCK)
set insertion_max $::env(INSERTION_MAX)
set skew_max $::env(SKEW_MAX)
set macros_expected $::env(MACROS)

proc fail {message} {
    puts "clock check $::corner: FAIL $message"
    exit 1
}

set role ""
foreach {name kit_corner} [array get ::corner_name] {
    if {$kit_corner eq $corner} { set role $name }
}
if {$role eq ""} {
    fail "no cell library for corner $corner"
}

read_lef $::tech_lef
read_lef $::cell_lef
read_lef $::sram_lef
read_liberty $::cell_lib($role)
# the SRAM has a typical view only, used at every corner
read_liberty $::sram_lib
read_def $::env(LAYOUT_DEF)

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC)
read_spef $::env(SPEF)

# parasitics on every loaded net
source [file join [file dirname [file normalize [info script]]] layer_rc_annotation.tcl]
set unannotated [unannotated_drivers]
if {[llength $unannotated] > 0} {
    fail "[llength $unannotated] loaded nets without parasitics, driven by [lindex $unannotated 0] first"
}

# sinks: register clock pins and the SRAM clock pins
set sinks [dict create]
foreach pin [all_registers -clock $clock -clock_pins] {
    dict set sinks [get_full_name $pin] register
}
set macros [get_cells -hierarchical -filter "ref_name == $::sram_master"]
if {[llength $macros] != $macros_expected} {
    fail "[llength $macros] $::sram_master instances, $macros_expected expected"
}
set macro_pins [get_pins -of_objects $macros -filter "name =~ clk*"]
if {[llength $macro_pins] != 2 * $macros_expected} {
    fail "[llength $macro_pins] SRAM clock pins, [expr {2 * $macros_expected}] expected"
}
foreach pin $macro_pins {
    dict set sinks [get_full_name $pin] macro
}
if {[dict size $sinks] == 0} {
    fail "no $clock sinks"
}

# arrival of the clock's rising edge at each sink
set rows {}
set untimed {}
dict for {name kind} $sinks {
    with_output_to_variable text { report_arrival -digits 4 [get_pins $name] }
    set pattern "\\($clock \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)"
    if {![regexp $pattern $text -> rise_early rise_late fall_early fall_late]} {
        lappend untimed $name
        continue
    }
    if {[string is double -strict $rise_late]} {
        lappend rows [list $name $kind $rise_early $rise_late]
    } elseif {[string is double -strict $fall_late]} {
        lappend rows [list $name $kind $fall_early $fall_late]
    } else {
        lappend untimed $name
    }
}

set channel [open $::env(SINKS_CSV) w]
puts $channel "sink,kind,early_ns,late_ns"
foreach row $rows {
    puts $channel [join $row ,]
}
foreach name $untimed {
    puts $channel "$name,[dict get $sinks $name],,"
}
close $channel

if {[llength $untimed] > 0} {
    fail "[llength $untimed] of [dict size $sinks] sinks have no $clock arrival, [lindex $untimed 0] first"
}

# insertion is the latest late arrival; skew spreads the late arrivals
set by_late [lsort -real -index 3 $rows]
set earliest [lindex $by_late 0]
set latest [lindex $by_late end]
set insertion [lindex $latest 3]
set skew [expr {$insertion - [lindex $earliest 3]}]
set early_spread [expr {[lindex [lsort -real -index 2 $rows] end 2] - [lindex [lsort -real -index 2 $rows] 0 2]}]
set macro_rows [lsearch -all -inline -index 1 $rows macro]

puts [format "clock check %s: %s, %d sinks (%d SRAM clock pins)" $corner $clock [llength $rows] [llength $macro_rows]]
puts [format "  insertion %.3f ns (limit %.3f) at %s" $insertion $insertion_max [lindex $latest 0]]
puts [format "  skew %.3f ns (limit %.3f), earliest %.3f ns at %s" $skew $skew_max [lindex $earliest 3] [lindex $earliest 0]]
puts [format "  early arrivals spread %.3f ns" $early_spread]
if {[llength $macro_rows] > 0} {
    set macro_sorted [lsort -real -index 3 $macro_rows]
    puts [format "  SRAM clock pins %.3f to %.3f ns" [lindex $macro_sorted 0 3] [lindex $macro_sorted end 3]]
}

set misses {}
if {$insertion > $insertion_max} {
    lappend misses [format "insertion %.3f ns over %.3f" $insertion $insertion_max]
}
if {$skew > $skew_max} {
    lappend misses [format "skew %.3f ns over %.3f" $skew $skew_max]
}
if {[llength $misses] > 0} {
    fail [join $misses ", "]
}
puts "clock check $corner: PASS"
