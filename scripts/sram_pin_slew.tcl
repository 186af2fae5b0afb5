# slew at the SRAM address and mask pins on the routed layout, one corner a session
#
# environment: TECH_DIR, LAYOUT_ODB, SPEF, SDC, CORNER (slow, typical or fast), SLEW_TSV, THREADS
# The macro's own view is read, so that each slew is in its 10 to 90% terms, as
# the timer checks it against the view's max_transition.

source $::env(TECH_DIR)/tech.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]

proc fail {message} {
    puts "sram pin slew: FAIL $message"
    exit 1
}

foreach var {LAYOUT_ODB SPEF SDC CORNER SLEW_TSV} {
    if {![info exists ::env($var)]} { fail "$var is not set" }
}
foreach file [list $::env(LAYOUT_ODB) $::env(SPEF) $::env(SDC)] {
    if {![file readable $file]} { fail "$file is missing" }
}
set corner $::env(CORNER)
if {![info exists ::cell_lib($corner)]} { fail "no cell library for corner $corner" }

read_lef $::tech_lef
read_lef $::cell_lef
read_lef $::sram_lef
read_liberty $::cell_lib($corner)
read_liberty $::sram_lib
read_db $::env(LAYOUT_ODB)

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC)
read_spef $::env(SPEF)

set macros [get_cells -hierarchical -filter "ref_name == $::sram_master"]
if {[llength $macros] == 0} { fail "no $::sram_master instance" }

set out [open $::env(SLEW_TSV) w]
puts $out [join {corner pin slew_ns} "\t"]
set rows 0
foreach inst $macros {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        set name [get_property $pin lib_pin_name]
        if {![regexp {^(addr0|addr1|wmask0)} $name]} {
            continue
        }
        set worst ""
        foreach property {slew_max_rise slew_max_fall} {
            set value [get_property $pin $property]
            if {$value eq ""} { fail "[get_full_name $pin] has no $property" }
            if {$worst eq "" || $value > $worst} { set worst $value }
        }
        puts $out [join [list $::corner_name($corner) [get_full_name $pin] [format %.5f $worst]] "\t"]
        incr rows
    }
}
close $out
puts "sram pin slew: $rows pins at $::corner_name($corner)"
