# The SRAM rows leave strips between the macros and the die's top and bottom
# edges, and the clock reaches a register there only through a channel, on a
# repeated branch of its own for each group of registers, so registers go to
# the nearest channel or row end instead, one a row down its middle.

namespace eval strips {}

# the macro rows' outer edges and the gaps between their macros along each
proc strips::bounds {} {
    set block [ord::get_db_block]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend boxes [$inst getBBox]
        }
    }
    set south [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
    set north [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
    set gaps {}
    foreach {edge side} [list $south yMin $north yMax] {
        set lefts [lsort -integer [lmap box $boxes { expr {[$box $side] == $edge ? [$box xMin] : [continue]} }]]
        set rights [lsort -integer [lmap box $boxes { expr {[$box $side] == $edge ? [$box xMax] : [continue]} }]]
        set row [list [list [[$block getCoreArea] xMin] [lindex $lefts 0]]]
        foreach right [lrange $rights 0 end-1] left [lrange $lefts 1 end] {
            lappend row [list $right $left]
        }
        lappend row [list [lindex $rights end] [[$block getCoreArea] xMax]]
        dict set gaps $side $row
    }
    list $south $north $gaps
}

# move the movable registers in the strips, PASS rows deeper on each later
# call, and return how many moved
proc strips::clear {pass} {
    lassign [bounds] south north gaps
    set micron [[ord::get_db_tech] getDbUnitsPerMicron]
    set fill [dict create]
    set moved 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isSequential] || [$inst getPlacementStatus] ne "PLACED"} {
            continue
        }
        lassign [$inst getLocation] x y
        if {$y >= $south && $y + [$master getHeight] <= $north} {
            continue
        }
        set side [expr {$y < $south ? "yMin" : "yMax"}]
        set best {}
        foreach gap [dict get $gaps $side] {
            lassign $gap left right
            set distance [expr {$x < $left ? $left - $x : ($x > $right ? $x - $right : 0)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance [expr {($left + $right - [$master getWidth]) / 2}] $left]
            }
        }
        lassign $best distance new_x gap
        dict incr fill "$side $gap"
        set depth [expr {10 * $micron + (20 * $pass + [dict get $fill "$side $gap"]) * [$master getHeight]}]
        if {$side eq "yMin"} {
            set new_y [expr {$south + $depth}]
        } else {
            set new_y [expr {$north - $depth - [$master getHeight]}]
        }
        $inst setLocation $new_x $new_y
        incr moved
    }
    return $moved
}

# legalize, and move what the legalizer put back into a strip again, deeper
proc strips::legalize {} {
    detailed_placement
    for {set pass 1} {$pass <= 4} {incr pass} {
        if {[clear $pass] == 0} {
            return
        }
        detailed_placement
    }
    error "placement: registers still in the strips beyond the SRAM rows after four passes"
}
