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
read_liberty -max $::sram_view_max($role)
read_liberty -min $::sram_view_min($role)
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
set macro_falls {}
set half_period [expr {[get_property [get_clocks $clock] period] / 2.0}]
dict for {name kind} $sinks {
    with_output_to_variable text { report_arrival -digits 4 [get_pins $name] }
    set pattern "\\($clock \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)"
    if {![regexp $pattern $text -> rise_early rise_late fall_early fall_late]} {
        lappend untimed $name
        continue
    }
    set fall_pattern "\\($clock v\\) r \\S+:\\S+ f \\S+:(\\S+)"
    if {$kind eq "macro" && [regexp $fall_pattern $text -> read_late] && [string is double -strict $read_late]} {
        lappend macro_falls [list $name [expr {$read_late - $half_period}]]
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

# the SRAM read starts at the falling edge, which the insertion limit holds too
if {[llength $macro_falls] != [llength $macro_rows]} {
    fail "[expr {[llength $macro_rows] - [llength $macro_falls]}] SRAM clock pins have no falling-edge arrival"
}
set falls_sorted [lsort -real -index 1 $macro_falls]
set fall_latest [lindex $falls_sorted end 1]
puts [format "  SRAM clock pins, falling edge, %.3f to %.3f ns after the clock's fall" [lindex $falls_sorted 0 1] $fall_latest]

# slew at every pin of both clocks' networks: tree cell inputs, clock
# gates, registers and the SRAM clock pins, found from the ports down
proc clock_pins {port} {
    set found {}
    set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            lappend found [list [$inst getName]/[[$iterm getMTerm] getName] [$net getName]]
            set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
            set passes [expr {[string match *dlclkp* [[$inst getMaster] getName]]}]
            if {$cell ne "NULL" && ([sta::liberty_cell_property $cell is_buffer] || [sta::liberty_cell_property $cell is_inverter])} {
                set passes 1
            }
            if {$passes} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            }
        }
    }
    return $found
}

set slews {}
foreach port {clk_core clk_link} {
    foreach entry [clock_pins $port] {
        lassign $entry name net
        set pin [get_pins $name]
        set slew 0.0
        foreach property {slew_max_rise slew_max_fall} {
            set value [get_property $pin $property]
            if {![string is double -strict $value]} {
                fail "no slew at $name"
            }
            set slew [expr {max($slew, $value)}]
        }
        lappend slews [list $slew $name $net $port]
    }
}
set slews [lsort -real -decreasing -index 0 $slews]
set slew_limit [expr {[info exists ::env(SLEW_MAX)] ? $::env(SLEW_MAX) : ""}]
puts [format "  clock pins %d on clk_core and clk_link, worst slew %.4f ns%s" [llength $slews] [lindex $slews 0 0] \
    [expr {$slew_limit eq "" ? "" : [format " (limit %.3f)" $slew_limit]}]]
foreach entry [lrange $slews 0 9] {
    lassign $entry slew name net port
    set dbnet [[ord::get_db_block] findNet $net]
    set wire [$dbnet getWire]
    set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    set driver "port"
    foreach iterm [$dbnet getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver "[[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName])"
        }
    }
    puts [format "    %.4f %s on %s, %.0f um, from %s" $slew $name $net $length $driver]
}
if {[info exists ::env(SLEWS_CSV)]} {
    set channel [open $::env(SLEWS_CSV) w]
    puts $channel "pin,net,clock,slew_ns"
    foreach entry $slews {
        lassign $entry slew name net port
        puts $channel "$name,$net,$port,$slew"
    }
    close $channel
}

set misses {}
if {$slew_limit ne ""} {
    set over 0
    foreach entry $slews {
        if {[lindex $entry 0] > $slew_limit} {
            incr over
        }
    }
    if {$over > 0} {
        lappend misses [format "%d clock pins over %.3f ns, %s at %.4f ns" $over $slew_limit [lindex $slews 0 1] [lindex $slews 0 0]]
    }
}
if {$insertion > $insertion_max} {
    lappend misses [format "insertion %.3f ns over %.3f" $insertion $insertion_max]
}
if {$fall_latest > $insertion_max} {
    lappend misses [format "falling-edge insertion %.3f ns at the SRAM clock pins over %.3f" $fall_latest $insertion_max]
}
if {$skew > $skew_max} {
    lappend misses [format "skew %.3f ns over %.3f" $skew $skew_max]
}
if {[llength $misses] > 0} {
    fail [join $misses ", "]
}
puts "clock check $corner: PASS"
