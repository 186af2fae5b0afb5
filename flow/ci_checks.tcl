# CI placement checks: constraints, macros and supplies; then the placed DEF for the early sign-off

source [file join [file dirname [file normalize [info script]]] load.tcl]
read_db $out/3_1_global_place.odb
set failures {}

# legal places first: supply pins off the rails read as open; registers
# stay out of the strips beyond the SRAM rows, as in the placement stage
source $flow_dir/strips.tcl
strips::legalize

# constraints that match nothing, read as the sign-off reads them
set ::hold_test_ports 1
with_output_to_variable sdc_text { read_constraints }
foreach line [split $sdc_text "\n"] {
    if {[regexp {STA-\d+|not found|matches nothing} $line]} {
        lappend failures "constraint: [string trim $line]"
    }
}

# unconstrained endpoints
with_output_to_variable setup_text { check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks }
foreach line [split $setup_text "\n"] {
    if {[string trim $line] ne ""} {
        lappend failures "check_setup: [string trim $line]"
    }
}

# macros: fixed, inside the core, on the manufacturing grid, apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
            [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            lappend failures "macro $name overlaps $other"
        }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# supplies: every power and ground pin on its net, and each grid connected
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_pins
        }
    }
}
if {$open_pins} {
    lappend failures "$open_pins supply pins are on no net"
}
foreach net {VPWR VGND} {
    if {[catch { check_power_grid -net $net -error_file $out/ci/$net.grid.rpt } message]} {
        lappend failures "grid $net: $message"
    }
}

write_def $out/ci/placed.def
write_verilog $out/ci/placed.v

set channel [open $out/ci/checks.txt w]
foreach failure $failures {
    puts $channel $failure
}
close $channel
if {[llength $failures]} {
    puts [join $failures "\n"]
    error "ci checks: [llength $failures] failures"
}
puts "ci checks: passed"
