# SRAM pin drivers at their pins, electrical repair, legal placement

source [file join [file dirname [file normalize [info script]]] load.tcl]
read_db $out/3_1_global_place.odb
read_constraints
set_placement_padding -masters $::tie_cell -left 1 -right 1

source $out/floorplan_drivers.tcl

# The macro's 0.04 ns limit is a 10-90% slew, 0.030 ns in the cells' 20-80%
# terms, and inv_16 rises in 0.034 ns into the pin at the slow corner. The
# balanced clkinv_16 rises in about 0.030 ns, so both inverters of each pin take
# it. A buffer ahead of them takes the long wire from the logic.
set sram_pin_buffer sky130_fd_sc_hd__buf_4
set strong [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_16]
foreach name [concat $::sram_pin_drivers $::sram_pin_ahead] {
    set inst [[ord::get_db_block] findInst $name]
    $inst setDoNotTouch 0
    $inst swapMaster $strong
    $inst setDoNotTouch 1
}

# keep the drivers off the tap and end cap cells, then fix them
proc overlaps {intervals x width} {
    foreach interval $intervals {
        lassign $interval left right
        if {$x < $right && $left < $x + $width} {
            return 1
        }
    }
    return 0
}
set block [ord::get_db_block]
set fixed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER} && ![[$inst getMaster] isBlock]} {
        lassign [$inst getLocation] x y
        dict lappend fixed $y [list $x [expr {$x + [[$inst getMaster] getWidth]}]]
    }
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set segments {}
set orients {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax]]
    dict set orients [$box yMin] [$row getOrient]
}
proc inside {pieces x width} {
    foreach piece $pieces {
        lassign $piece left right
        if {$x >= $left && $x + $width <= $right} {
            return 1
        }
    }
    return 0
}
foreach name $::sram_pin_drivers {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set taken [expr {[dict exists $fixed $y] ? [dict get $fixed $y] : {}}]
    set pieces [expr {[dict exists $segments $y] ? [dict get $segments $y] : {}}]
    set moved ""
    for {set shift 0} {$shift <= 80} {incr shift} {
        foreach candidate [list [expr {$x - $shift * $site_width}] [expr {$x + $shift * $site_width}]] {
            if {[inside $pieces $candidate $width] && ![overlaps $taken $candidate $width]} {
                set moved $candidate
                break
            }
        }
        if {$moved ne ""} {
            break
        }
    }
    if {$moved eq ""} {
        error "no free sites in the row of $name"
    }
    # a cell takes its row's orientation
    $inst setOrient [dict get $orients $y]
    $inst setLocation $moved $y
    $inst setPlacementStatus FIRM
    dict lappend fixed $y [list $moved [expr {$moved + $width}]]
}

foreach name $::sram_pin_ahead {
    set inst [[ord::get_db_block] findInst $name]
    lassign [$inst getLocation] x y
    set micron [[ord::get_db_tech] getDbUnitsPerMicron]
    $inst setDoNotTouch 0
    set buffer [insert_buffer -buffer_cell $sram_pin_buffer -load_pins [get_pins -of_objects [get_cells $name] -filter "direction == input"] \
        -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] -buffer_name sram_pin_buffer -net_name sram_pin_net]
    $inst setDoNotTouch 1
    set_dont_touch $buffer
}

# port buffers; dont_touch keeps them through the later repairs, which would
# otherwise take out a buffer between a port and a single load
set existing {}
foreach inst [[ord::get_db_block] getInsts] {
    dict set existing [$inst getName] 1
}
buffer_ports
foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $existing [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

estimate_parasitics -placement
repair_design -slew_margin $repair(slew_margin) -cap_margin $repair(cap_margin)
repair_tie_fanout -separation 5 $::tie_cell/LO
repair_tie_fanout -separation 5 $::tie_cell/HI

# legalizing can put registers back into the strips beyond the SRAM rows
source $flow_dir/strips.tcl
strips::legalize

# spare groups where the legal registers lie, after the tie repair, which
# would split their ties
source $flow_dir/spares.tcl
lassign [spares::insert] spare_groups spare_cells
puts "spares: $spare_groups groups, $spare_cells cells and their ties"
strips::legalize
improve_placement
strips::legalize
check_placement -verbose

estimate_parasitics -placement
repair_timing -setup -setup_margin $repair(place_setup_margin) -skip_pin_swap
strips::legalize
check_placement -verbose

estimate_parasitics -placement
report_stage 3_place
save_stage 3_place
