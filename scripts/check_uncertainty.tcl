# clock uncertainty that the timer applies, in one mode at one corner
#
# Reads a layout's DEF and one mode's constraint file as sign-off reads it
# in its session of that corner (SIGNOFF_MODE and SIGNOFF_CORNER set), and
# writes, for the setup and the hold check of the worst path into each SRAM
# port (addr0 for port 0 on clk0, addr1 for port 1 on clk1) and of the worst
# path of each clock's path group, the capture clock and the clock uncertainty
# in the report. scripts/check_uncertainty.py judges the rows against the
# specification's least uncertainty for each clock and mode.
#
# environment: TECH_DIR (tech.tcl), LAYOUT_DEF, SDC, MODE, CORNER, ROWS_TSV

source $::env(TECH_DIR)/tech.tcl

proc fail {message} {
    puts "uncertainty check: FAIL $message"
    exit 1
}

foreach var {LAYOUT_DEF SDC MODE CORNER ROWS_TSV} {
    if {![info exists ::env($var)]} { fail "$var is not set" }
}
foreach file [list $::env(LAYOUT_DEF) $::env(SDC)] {
    if {![file readable $file]} { fail "$file is missing" }
}

read_lef $::tech_lef
read_lef $::cell_lef
read_lef $::sram_lef
read_liberty $::cell_lib(typical)
read_liberty $::sram_lib
read_def $::env(LAYOUT_DEF)

# as in sign-off's session: the mode and the corner, the test controls held
set ::env(SIGNOFF_MODE) $::env(MODE)
set ::env(SIGNOFF_CORNER) $::env(CORNER)
read_sdc $::env(SDC)

proc report_row {channel kind name check args} {
    set min_max [expr {$check eq "setup" ? "max" : "min"}]
    sta::redirect_string_begin
    report_checks -path_delay $min_max -format full_clock -digits 4 {*}$args
    set text [sta::redirect_string_end]
    set clocks [regexp -all -inline -line {^\s*-?[0-9.]+\s+-?[0-9.]+\s+clock (\S+) \((?:rise|fall) edge\)} $text]
    if {[llength $clocks] < 4} {
        puts $channel [join [list $::env(MODE) $::env(CORNER) $kind $name $check none none] "\t"]
        return
    }
    set capture [lindex $clocks 3]
    if {![regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock uncertainty\s*$} $text -> value]} {
        set value 0
    }
    puts $channel [join [list $::env(MODE) $::env(CORNER) $kind $name $check $capture [expr {abs($value)}]] "\t"]
}

set macros [get_cells -hierarchical -filter "ref_name == $::sram_master"]
if {[llength $macros] == 0} { fail "no $::sram_master instance" }

set channel [open $::env(ROWS_TSV) w]
foreach macro $macros {
    set name [get_full_name $macro]
    foreach port {addr0 addr1} {
        set pins [get_pins -of_objects $macro -filter "name =~ $port*"]
        if {[llength $pins] == 0} { fail "$name has no $port pins" }
        foreach check {setup hold} {
            report_row $channel macro $name/$port $check -to $pins
        }
    }
}
foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach check {setup hold} {
        report_row $channel clock $name $check -path_group $name
    }
}
close $channel
puts "uncertainty check: [llength $macros] macros, [llength [all_clocks]] clocks written to $::env(ROWS_TSV)"
