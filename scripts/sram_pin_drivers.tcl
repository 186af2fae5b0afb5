# drivers of the SRAM macros' input pins on the routed layout, at the typical corner
#
# For every input pin of every SRAM instance: the cell that drives its net,
# the driver's master, the worst slew at each of the driver's input pins and the total
# capacitance on the driver's output net (pins and extracted wire). Writes a
# TSV for scripts/sram_corner_evidence.py.
#
# environment: TECH_DIR (tech.tcl), LAYOUT_ODB, SPEF, SDC, DRIVERS_TSV, THREADS
# Slews are the worst of rise and fall at the typical corner, in ns; loads in pF.

source $::env(TECH_DIR)/tech.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]

proc fail {message} {
    puts "sram pin drivers: FAIL $message"
    exit 1
}

foreach var {LAYOUT_ODB SPEF SDC DRIVERS_TSV} {
    if {![info exists ::env($var)]} { fail "$var is not set" }
}
foreach file [list $::env(LAYOUT_ODB) $::env(SPEF) $::env(SDC)] {
    if {![file readable $file]} { fail "$file is missing" }
}

read_lef $::tech_lef
read_lef $::cell_lef
read_lef $::sram_lef
read_liberty $::cell_lib(typical)
read_liberty $::sram_lib
read_db $::env(LAYOUT_ODB)

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC)
read_spef $::env(SPEF)

set corner [sta::cmd_corner]
set macros [get_cells -hierarchical -filter "ref_name == $::sram_master"]
if {[llength $macros] == 0} { fail "no $::sram_master instance" }

proc worst_slew {pin} {
    set worst 0.0
    foreach property {slew_max_rise slew_max_fall} {
        set value [get_property $pin $property]
        if {$value ne "" && $value > $worst} { set worst $value }
    }
    return $worst
}

set out [open $::env(DRIVERS_TSV) w]
puts $out [join {instance pin kind driver driver_master input_slews_ns load_pf} "\t"]
set rows 0
foreach inst $macros {
    set iname [get_full_name $inst]
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        set pname [get_property $pin lib_pin_name]
        set kind [expr {[string match clk* $pname] ? "clock" : "signal"}]
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            puts $out [join [list $iname $pname $kind - unconnected - 0] "\t"]
            incr rows
            continue
        }
        set load [sta::format_capacitance [$net capacitance $corner max] 6]
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
        if {[llength $drivers] == 0 && [llength $ports] == 0} {
            puts $out [join [list $iname $pname $kind - undriven - $load] "\t"]
            incr rows
            continue
        }
        foreach port $ports {
            puts $out [join [list $iname $pname $kind [get_full_name $port] port - $load] "\t"]
            incr rows
        }
        foreach driver $drivers {
            set dinst [get_cells -of_objects $driver]
            set master [get_property $dinst ref_name]
            # every input pin with its worst slew; the evidence script takes
            # the cell's arcs from those pins to the output
            set slews {}
            foreach in_pin [get_pins -of_objects $dinst -filter "direction == input"] {
                lappend slews "[get_property $in_pin lib_pin_name]=[worst_slew $in_pin]"
            }
            if {$slews eq ""} { set slews - }
            puts $out [join [list $iname $pname $kind [get_full_name $driver] $master [join $slews ,] $load] "\t"]
            incr rows
        }
    }
}
close $out
puts "sram pin drivers: $rows rows for [llength $macros] instances in $::env(DRIVERS_TSV)"
