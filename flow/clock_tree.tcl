# clk_core tree, built by location before the tree builder runs
#
# Every sink gets a leaf buffer over a small cluster, every leaf of a clock
# gate a copy of that gate over a few leaves, and the free-running leaves a
# buffer in the same place, so that the clock crosses the die once, above the
# gates. Inverters split the gate copies and free buffers by medians, level by
# level, so every sink sees the same stages from the pin. The early branches
# are then balanced with slower cells of the same kinds, and a pad ahead of a
# leaf is the last resort.

namespace eval clock_tree {
    variable settings
    array set settings {
        free_buffer sky130_fd_sc_hd__clkbuf_4
        gate_master sky130_fd_sc_hd__sdlclkp_4
        leaf_buffer sky130_fd_sc_hd__clkbuf_8
        leaf_size 16
        leaf_span 120
        group_size 3
        group_span 100
        top_fanouts {2 2 4 3}
        trunk_cell sky130_fd_sc_hd__clkinv_16
        top_cells {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_16}
        top_passes 3
        remote_gap 350
        top_load 0.17
        top_wire_cap 0.0002
        top_input_cap 0.038
        remote_size 12
        remote_span 250
        leaf_cells {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_1}
        free_cells {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkdlybuf4s25_2}
        gate_cells {sky130_fd_sc_hd__sdlclkp_4 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_1}
        max_slew 0.21
        max_slew_top 0.22
        max_passes 6
        split_gain 0.8
        split_load 0.21
        split_wire_cap 0.00016
        trim_slew 0.19
        top_slow_cells {sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_4}
        link_inverters {sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_2 sky130_fd_sc_hd__clkinv_1}
        link_buffers {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_1}
        balance_window 0.25
        speed_window 0.10
        speed_rounds 3
        guard_tree 0.15
        guard_routed 0.08
        pad_cells {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s50_2}
        pad_window 0.35
        slow_slew 0.20
        hop_load 0.185
        macro_halo 10
        repeater_cell sky130_fd_sc_hd__clkinv_16
        repeater_cells {sky130_fd_sc_hd__clkinv_16}
    }
    variable leaf_nets {}
    variable top_nets {}
    variable hops 0
    variable node
    variable leaf_pin
}

proc clock_tree::master {name} {
    set found [[ord::get_db] findMaster $name]
    if {$found eq "NULL"} {
        error "clock tree: no master $name"
    }
    return $found
}

proc clock_tree::point {iterm} {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
        lassign [[$iterm getInst] getLocation] x y
    }
    list $x $y
}

# every sink below a net, through the clock gates: {iterm gate x y}
proc clock_tree::sinks {net gate} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq $::clock_tree::settings(gate_master)} {
            set below [[$inst findITerm GCLK] getNet]
            lappend found {*}[sinks $below $inst]
            continue
        }
        lappend found [list $iterm $gate {*}[point $iterm]]
    }
    return $found
}

proc clock_tree::centre {items} {
    set xs [lmap item $items { lindex $item end-1 }]
    set ys [lmap item $items { lindex $item end }]
    list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}

# split items by medians into count parts, the longer side first
proc clock_tree::split {items count} {
    if {$count <= 1 || [llength $items] < 2} {
        return [list $items]
    }
    set xs [lmap item $items { lindex $item end-1 }]
    set ys [lmap item $items { lindex $item end }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set index [expr {$width >= $height ? "end-1" : "end"}]
    set sorted [lsort -integer -index $index $items]
    set half [expr {[llength $items] / 2}]
    concat [split [lrange $sorted 0 $half-1] [expr {$count / 2}]] \
        [split [lrange $sorted $half end] [expr {$count - $count / 2}]]
}

# split items by medians until each part is under a count and a span in microns
proc clock_tree::split_within {items size span} {
    set xs [lmap item $items { lindex $item end-1 }]
    set ys [lmap item $items { lindex $item end }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set limit [expr {$span * [[ord::get_db_tech] getDbUnitsPerMicron]}]
    if {[llength $items] < 2 || ([llength $items] <= $size && $width + $height <= $limit)} {
        return [list $items]
    }
    set index [expr {$width >= $height ? "end-1" : "end"}]
    set sorted [lsort -integer -index $index $items]
    set half [expr {[llength $items] / 2}]
    concat [split_within [lrange $sorted 0 $half-1] $size $span] [split_within [lrange $sorted $half end] $size $span]
}

# split items into count parts of nearly equal size, cutting the longer side
# at the share of each half
proc clock_tree::split_parts {items count} {
    if {$count <= 1 || [llength $items] < 2} {
        return [list $items]
    }
    set xs [lmap item $items { lindex $item end-1 }]
    set ys [lmap item $items { lindex $item end }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set index [expr {$width >= $height ? "end-1" : "end"}]
    set sorted [lsort -integer -index $index $items]
    set left [expr {$count / 2}]
    set cut [expr {max(1, int(round([llength $items] * double($left) / $count)))}]
    concat [split_parts [lrange $sorted 0 $cut-1] $left] [split_parts [lrange $sorted $cut end] [expr {$count - $left}]]
}

# split items where they lie more than gap microns apart in x or in y
proc clock_tree::split_gap {items gap} {
    set limit [expr {$gap * [[ord::get_db_tech] getDbUnitsPerMicron]}]
    set best 0
    foreach index {end-1 end} {
        set sorted [lsort -integer -index $index $items]
        for {set i 1} {$i < [llength $sorted]} {incr i} {
            set step [expr {[lindex $sorted $i $index] - [lindex $sorted $i-1 $index]}]
            if {$step > $best} {
                set best $step
                set cut [list $sorted $i]
            }
        }
    }
    if {$best <= $limit} {
        return [list $items]
    }
    lassign $cut sorted i
    concat [split_gap [lrange $sorted 0 $i-1] $gap] [split_gap [lrange $sorted $i end] $gap]
}

# clusters of at most size items, as few as the count allows, each then split
# again by medians until it lies within span microns of half-perimeter
proc clock_tree::clusters {items size span} {
    set count [expr {int(ceil([llength $items] / double($size)))}]
    set result {}
    foreach part [split_parts $items $count] {
        lappend result {*}[split_within $part $size $span]
    }
    return $result
}

proc clock_tree::place {inst x y} {
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# a net named after the cell that drives it, with _out, since a netlist keeps
# nets and cells in one namespace
proc clock_tree::new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] ${name}_out]
    $net setSigType CLOCK
    return $net
}

proc clock_tree::driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "clock tree: [$net getName] has no driver"
}

proc clock_tree::output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "clock tree: [$inst getName] has no output"
}

# a buffer or inverter at x y, from input to a new net of its name
proc clock_tree::new_buffer {name master input x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [master $master] $name]
    place $inst $x $y
    [$inst findITerm A] connect $input
    set net [new_net $name]
    [output $inst] connect $net
    return [list $inst $net]
}

# a top net from a cell at x y out to a load pin at to_x to_y. A hop longer
# than hop_max is cut into an odd number of even parts by clkinv_16 pairs, so
# that the clock keeps its sense. hop_load is the load at which a clkinv_16's
# output falls in 0.21 ns at ss_100C_1v60 from a 0.2 ns input, by the kit's
# Liberty, which leaves 0.01 ns for the wire before max_slew_top (0.22 ns).
# On sign-off's extraction the top wires weigh 0.19 fF a um (top_wire_cap
# holds 0.2), and the slew that they cost is the load's, not the wire's
# resistance: release 1.5's 901 um hop read 0.2388 ns at its clkinv_16's
# output and 0.2495 ns at the far end at ss_100C_1v60, 154.8 ps at
# tt_025C_1v80. A clkbuf_16 rises too slowly to repeat a hop this long.
proc clock_tree::connect_hop {port net x y iterm to_x to_y} {
    variable settings
    variable top_nets
    variable hops
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    lassign [snap $x $y] x y
    lassign [snap $to_x $to_y] to_x to_y
    set path [hop_path $x $y $to_x $to_y]
    set length 0
    foreach {x0 y0} [lrange $path 0 end-2] {x1 y1} [lrange $path 2 end] {
        set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    set parts [expr {int(ceil($length / double($dbu) / [hop_max]))}]
    if {$parts > 1} {
        incr hops
        if {$parts % 2 == 0} {
            incr parts
        }
    }
    for {set step 1} {$step < $parts} {incr step} {
        # the point at this share of the path, on the leg that holds it
        set along [expr {$length * double($step) / $parts}]
        foreach {x0 y0} [lrange $path 0 end-2] {x1 y1} [lrange $path 2 end] {
            set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
            if {$along <= $leg || $leg == 0} {
                break
            }
            set along [expr {$along - $leg}]
        }
        set share [expr {$leg > 0 ? $along / $leg : 0.0}]
        lassign [clear_point [expr {round($x0 + ($x1 - $x0) * $share)}] [expr {round($y0 + ($y1 - $y0) * $share)}] \
                     $x0 $y0 $x1 $y1 $share] px py
        lassign [new_buffer ${port}_rep_${hops}_$step $settings(repeater_cell) $net $px $py] repeater net
        lappend top_nets [$net getName]
    }
    $iterm connect $net
    expr {$parts - 1}
}

# the way a wire takes from x0 y0 to x1 y1, as a list of points: straight
# where both L-shaped routes are clear of the macros, the clear one where only
# one is, and past the nearer corner of a macro that blocks both, as between
# the core and the strips that the SRAMs leave at the die's top and bottom
# edges, each leg then taking its own clear L-shaped route
proc clock_tree::hop_path {x0 y0 x1 y1 {legs 1}} {
    variable macro_boxes
    variable macro_bodies
    macros
    set first_blocked {}
    set second_blocked {}
    foreach body $macro_bodies box $macro_boxes {
        if {[crosses $body $x0 $y0 $x1 $y0] || [crosses $body $x1 $y0 $x1 $y1]} {
            lappend first_blocked $box
        }
        if {[crosses $body $x0 $y0 $x0 $y1] || [crosses $body $x0 $y1 $x1 $y1]} {
            lappend second_blocked $box
        }
    }
    if {![llength $first_blocked] && ![llength $second_blocked]} {
        return [list $x0 $y0 $x1 $y1]
    }
    if {![llength $first_blocked]} {
        return [list $x0 $y0 $x1 $y0 $x1 $y1]
    }
    if {![llength $second_blocked]} {
        return [list $x0 $y0 $x0 $y1 $x1 $y1]
    }
    # the corner of a macro that blocks both routes from which the way is shortest
    set best {}
    foreach box $first_blocked {
        if {[lsearch -exact $second_blocked $box] < 0} {
            continue
        }
        lassign $box left bottom right top
        foreach corner [list [list $left $bottom] [list $left $top] [list $right $bottom] [list $right $top]] {
            lassign $corner cx cy
            set length [expr {abs($cx - $x0) + abs($cy - $y0) + abs($x1 - $cx) + abs($y1 - $cy)}]
            if {$best eq "" || $length < [lindex $best 0]} {
                set best [list $length $cx $cy]
            }
        }
    }
    if {$best eq "" || !$legs} {
        return [list $x0 $y0 $x1 $y1]
    }
    lassign $best length cx cy
    set path [hop_path $x0 $y0 $cx $cy 0]
    concat $path [lrange [hop_path $cx $cy $x1 $y1 0] 2 end]
}

# a point inside a macro or its halo to the nearest point on the halo's
# edge, where the legalizer will take the cell
proc clock_tree::snap {x y} {
    variable macro_boxes
    macros
    foreach box $macro_boxes {
        lassign $box left bottom right top
        if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
            set moves [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
                            [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]
            return [lrange [lindex [lsort -real -index 0 $moves] 0] 1 2]
        }
    }
    list $x $y
}

# a node that the medians put inside a macro goes to the point on the edge
# of the macro's halo, of the sides' nearest points and the corners, from
# which the wires to its parent and its children are shortest around the
# macros, among the points with the fewest children beyond hop_max. Such a
# child costs its branch a pair of repeaters, which the balancing pays for
# with pads on every other branch (at the centre, beside the edge RAM, on a
# whole half of the die). Its cells are legalized there, and its hops are
# measured from there.
proc clock_tree::top_snap {id parent_x parent_y} {
    variable node
    variable macro_boxes
    macros
    set x $node($id,x)
    set y $node($id,y)
    foreach box $macro_boxes {
        lassign $box left bottom right top
        if {!($x > $left && $x < $right && $y > $bottom && $y < $top)} {
            continue
        }
        set ends [lmap child $node($id,children) { list $node($child,x) $node($child,y) }]
        foreach driver $node($id,drivers) {
            lappend ends [lrange $driver 1 2]
        }
        set best {}
        set hop_max [expr {[hop_max] * [[ord::get_db_tech] getDbUnitsPerMicron]}]
        foreach candidate [list [list $left $y] [list $right $y] [list $x $bottom] [list $x $top] \
                               [list $left $bottom] [list $left $top] [list $right $bottom] [list $right $top]] {
            lassign $candidate cx cy
            set cost [path_length $parent_x $parent_y $cx $cy]
            set over 0
            foreach end $ends {
                set length [path_length $cx $cy {*}$end]
                set cost [expr {$cost + $length}]
                if {$length > $hop_max} {
                    incr over
                }
            }
            if {$best eq "" || $over < [lindex $best 0] || ($over == [lindex $best 0] && $cost < [lindex $best 1])} {
                set best [list $over $cost $cx $cy]
            }
        }
        set node($id,x) [lindex $best 2]
        set node($id,y) [lindex $best 3]
        break
    }
    foreach child $node($id,children) {
        top_snap $child $node($id,x) $node($id,y)
    }
}

proc clock_tree::path_length {x0 y0 x1 y1} {
    set path [hop_path $x0 $y0 $x1 $y1]
    set length 0
    foreach {ax ay} [lrange $path 0 end-2] {bx by} [lrange $path 2 end] {
        set length [expr {$length + abs($bx - $ax) + abs($by - $ay)}]
    }
    return $length
}

# whether an axis-parallel segment passes through a box's inside
proc clock_tree::crosses {box x0 y0 x1 y1} {
    lassign $box left bottom right top
    expr {max($x0, $x1) > $left && min($x0, $x1) < $right && max($y0, $y1) > $bottom && min($y0, $y1) < $top}
}

# the macros' boxes, bare and with their halo, once a session
proc clock_tree::macros {} {
    variable settings
    variable macro_boxes
    variable macro_bodies
    if {[info exists macro_boxes]} {
        return
    }
    set halo [expr {$settings(macro_halo) * [[ord::get_db_tech] getDbUnitsPerMicron]}]
    set macro_boxes {}
    set macro_bodies {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend macro_bodies [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                                      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        }
    }
}

# a point for a top cell on the way from x0 y0 to x1 y1 at SHARE of it, out of
# the macros and their halo: the straight line's point, else the same share
# along either L-shaped route, else the nearest point beside the macro, since
# the legalizer would take a cell inside a macro 200 um away
proc clock_tree::clear_point {x y x0 y0 x1 y1 share} {
    variable macro_boxes
    macros
    set along [expr {$share * (abs($x1 - $x0) + abs($y1 - $y0))}]
    set dx [expr {abs($x1 - $x0)}]
    set dy [expr {abs($y1 - $y0)}]
    set sx [expr {$x1 >= $x0 ? 1 : -1}]
    set sy [expr {$y1 >= $y0 ? 1 : -1}]
    set candidates [list [list $x $y]]
    # x first, then y
    if {$along <= $dx} {
        lappend candidates [list [expr {round($x0 + $sx * $along)}] $y0]
    } else {
        lappend candidates [list $x1 [expr {round($y0 + $sy * ($along - $dx))}]]
    }
    # y first, then x
    if {$along <= $dy} {
        lappend candidates [list $x0 [expr {round($y0 + $sy * $along)}]]
    } else {
        lappend candidates [list [expr {round($x0 + $sx * ($along - $dy))}] $y1]
    }
    foreach point $candidates {
        set inside 0
        foreach box $macro_boxes {
            lassign $box left bottom right top
            if {[lindex $point 0] > $left && [lindex $point 0] < $right && [lindex $point 1] > $bottom && [lindex $point 1] < $top} {
                set inside 1
                break
            }
        }
        if {!$inside} {
            return $point
        }
    }
    # the nearest edge of the macro that holds the straight line's point
    snap $x $y
}

# the top tree as a plan before any cell is made: node(ID,children) holds
# node IDs, node(ID,drivers) the drivers {iterm x y} below the last level
proc clock_tree::top_plan {id drivers fanouts} {
    variable node
    variable settings
    lassign [centre $drivers] node($id,x) node($id,y)
    set node($id,children) {}
    set node($id,drivers) {}
    if {[llength $fanouts] == 0} {
        set node($id,drivers) $drivers
        return
    }
    # small groups of drivers cut off by a macro get a branch of their own
    # two levels above the drivers, so that no tap drives across a macro
    set remote {}
    if {[llength $fanouts] == 2} {
        set main {}
        foreach group [split_gap $drivers $settings(remote_gap)] {
            if {[llength $group] <= $settings(remote_size)} {
                lappend remote $group
            } else {
                lappend main {*}$group
            }
        }
        if {[llength $main] > 0} {
            set drivers $main
        } else {
            set remote {}
        }
    }
    set child_index 0
    foreach part [split $drivers [lindex $fanouts 0]] {
        set child ${id}_$child_index
        top_plan $child $part [lrange $fanouts 1 end]
        lappend node($id,children) $child
        incr child_index
    }
    # a long row of remote drivers gets a tap for each part of it
    foreach group $remote {
        set child ${id}_$child_index
        set parts [llength [split_within $group $settings(remote_size) $settings(remote_span)]]
        top_plan $child $group [list $parts]
        set node($child,remote) 1
        for {set part 0} {$part < $parts} {incr part} {
            set node(${child}_$part,remote_tap) 1
        }
        lappend node($id,children) $child
        incr child_index
    }
}

proc clock_tree::median {values} {
    set sorted [lsort -real $values]
    set count [llength $sorted]
    if {$count % 2} {
        return [lindex $sorted [expr {$count / 2}]]
    }
    expr {([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}
}

# each node moves to the median of its parent and its children in x and in
# y, so that the clock runs from the parent to each child along a shortest
# path where the node has two children, and not out to the centre of a
# subtree and back; a remote branch does not pull its parent
proc clock_tree::top_refine {id parent_x parent_y} {
    variable node
    if {[info exists node($id,remote)]} {
        # beside its parent, so that the parent's net carries no remote wire
        set node($id,x) $parent_x
        set node($id,y) $parent_y
        foreach child $node($id,children) {
            top_refine $child $node($id,x) $node($id,y)
        }
        return
    }
    # the centre lies midway between its children, since the trunk has an
    # inverter of its own and the longest hop then halves
    set xs [expr {$id eq "n_0" ? {} : [list $parent_x]}]
    set ys [expr {$id eq "n_0" ? {} : [list $parent_y]}]
    foreach child $node($id,children) {
        if {![info exists node($child,remote)]} {
            lappend xs $node($child,x)
            lappend ys $node($child,y)
        }
    }
    if {[llength $node($id,drivers)]} {
        # a tap sits at the centre of its drivers' box, nearest the farthest of them
        set xs [lmap driver $node($id,drivers) { lindex $driver 1 }]
        set ys [lmap driver $node($id,drivers) { lindex $driver 2 }]
        set node($id,x) [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
        set node($id,y) [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
        if {[info exists node($id,remote_tap)]} {
            # halfway out, so that the long wire is split between two cells
            set node($id,x) [expr {($node($id,x) + $parent_x) / 2}]
            set node($id,y) [expr {($node($id,y) + $parent_y) / 2}]
        }
        return
    }
    set node($id,x) [expr {round([median $xs])}]
    set node($id,y) [expr {round([median $ys])}]
    foreach child $node($id,children) {
        top_refine $child $node($id,x) $node($id,y)
    }
}

# children of a node in groups whose load, each child's cells' inputs and
# the wire out to it, stays within top_load; each group gets a cell of its own.
# A child beyond hop_max, and a child whose load alone passes top_load, gets a
# group of its own whose cell stands halfway along the hop, where a repeater
# would, so that the wire is split between the stage above and this one and no
# stage is added; the stage above counts the wire out to it (node(ID,extra)).
proc clock_tree::top_groups {id {parent {}}} {
    variable settings
    variable node
    set per_um [expr {$settings(top_wire_cap) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
    foreach child $node($id,children) {
        top_groups $child $id
    }
    set groups {}
    set group {}
    set load 0.0
    set hop_max [expr {[hop_max] * [[ord::get_db_tech] getDbUnitsPerMicron]}]
    foreach child [lsort -command [list clock_tree::by_angle $id] $node($id,children)] {
        # a child beyond hop_max has a group of its own, moved out below
        if {abs($node($child,x) - $node($id,x)) + abs($node($child,y) - $node($id,y)) > $hop_max} {
            lappend far $child
            continue
        }
        set child_load [child_load $id $child 1.0]
        if {[llength $group] && $load + $child_load > $settings(top_load)} {
            lappend groups $group
            set group {}
            set load 0.0
        }
        lappend group $child
        set load [expr {$load + $child_load}]
    }
    if {[llength $group] || ([llength $groups] == 0 && ![info exists far])} {
        lappend groups $group
    }
    if {[info exists far]} {
        foreach child $far {
            lappend groups [list $child]
        }
    }
    set node($id,groups) $groups
    set node($id,extra) 0
    set index 0
    foreach group $groups {
        set child [lindex $group 0]
        # never at the centre, whose cells the trunk drives, and only while
        # the wire from the stage above stays within hop_max
        if {$parent ne "" && [llength $group] == 1 && ([child_load $id $child 1.0] > $settings(top_load)
                                      || abs($node($child,x) - $node($id,x)) + abs($node($child,y) - $node($id,y)) > $hop_max)} {
            set mid_x [expr {round(($node($id,x) + $node($child,x)) / 2.0)}]
            set mid_y [expr {round(($node($id,y) + $node($child,y)) / 2.0)}]
            if {abs($mid_x - $node($parent,x)) + abs($mid_y - $node($parent,y)) <= $hop_max} {
                set node($id,moved,$index) [clear_point $mid_x $mid_y $node($id,x) $node($id,y) $node($child,x) $node($child,y) 0.5]
                incr node($id,extra) [expr {round((abs($node($child,x) - $node($id,x)) + abs($node($child,y) - $node($id,y))) / 2.0)}]
            }
        }
        incr index
    }
}

# the load that a child puts on a cell at its parent's node, over SHARE of the
# hop: its cells' inputs, the wire, and the wire out to its own moved cells
proc clock_tree::child_load {id child share} {
    variable settings
    variable node
    set per_um [expr {$settings(top_wire_cap) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
    set distance [expr {abs($node($child,x) - $node($id,x)) + abs($node($child,y) - $node($id,y))}]
    expr {[llength $node($child,groups)] * $settings(top_input_cap) + ($share * $distance + $node($child,extra)) * $per_um}
}

# the longest wire that one top cell drives to one load within hop_load: the
# hop beyond which connect_hop adds repeaters (735 um)
proc clock_tree::hop_max {} {
    variable settings
    expr {($settings(hop_load) - $settings(top_input_cap)) / $settings(top_wire_cap)}
}

proc clock_tree::by_angle {id first second} {
    variable node
    set a [expr {atan2($node($first,y) - $node($id,y), $node($first,x) - $node($id,x))}]
    set b [expr {atan2($node($second,y) - $node($id,y), $node($second,x) - $node($id,x))}]
    expr {$a < $b ? -1 : ($a > $b ? 1 : 0)}
}

# the cells of the top tree for each planned node, over the nodes of the next level
proc clock_tree::top_node {port level id} {
    variable settings
    variable top_nets
    variable node
    set cell [lindex $settings(top_cells) [expr {$level + 1}]]
    set cells {}
    set group_index 0
    foreach group $node($id,groups) {
        set name ${port}_top_${level}_[string range $id 2 end]
        if {$group_index > 0} {
            append name _s$group_index
        }
        set inst [odb::dbInst_create [ord::get_db_block] [master $cell] $name]
        set cell_x $node($id,x)
        set cell_y $node($id,y)
        if {[info exists node($id,moved,$group_index)]} {
            lassign $node($id,moved,$group_index) cell_x cell_y
        }
        place $inst $cell_x $cell_y
        set net [new_net $name]
        [output $inst] connect $net
        lappend top_nets [$net getName]
        if {$group_index == 0} {
            foreach driver $node($id,drivers) {
                lassign $driver iterm driver_x driver_y
                connect_hop $port $net $cell_x $cell_y $iterm $driver_x $driver_y
            }
        }
        foreach child $group {
            foreach child_inst [top_node $port [expr {$level + 1}] $child] {
                connect_hop $port $net $cell_x $cell_y [$child_inst findITerm A] {*}[$child_inst getLocation]
            }
        }
        lappend cells $inst
        incr group_index
    }
    return $cells
}

# build the clk_core structure from the sinks up
proc clock_tree::build {port} {
    variable settings
    variable leaf_nets
    variable top_nets
    set block [ord::get_db_block]
    if {[llength $settings(top_cells)] != [llength $settings(top_fanouts)] + 2} {
        error "clock tree: top_cells needs a cell for the root, the centre and each level of top_fanouts"
    }
    set inverting [llength [lsearch -all [concat $settings(top_cells) $settings(trunk_cell)] *clkinv*]]
    if {$inverting % 2} {
        error "clock tree: $inverting inverting cells in top_cells invert the clock"
    }
    set root_net [[$block findBTerm $port] getNet]
    set gates {}
    foreach iterm [$root_net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq $settings(gate_master)} {
            lappend gates $inst
        }
    }
    set items [sinks $root_net {}]
    foreach item $items {
        [lindex $item 0] disconnect
    }

    # leaf buffers over clusters of each gate's registers, of the free
    # registers, and one at each macro clock pin
    set groups [dict create]
    foreach item $items {
        set inst [[lindex $item 0] getInst]
        if {[[$inst getMaster] isBlock]} {
            dict lappend groups macro $item
        } else {
            dict lappend groups [lindex $item 1] $item
        }
    }
    set drivers {}
    set group_index 0
    dict for {gate members} $groups {
        if {$gate eq "macro"} {
            set clusters [split_within $members 1 0]
        } else {
            set clusters [clusters $members $settings(leaf_size) $settings(leaf_span)]
        }
        set leaves {}
        set leaf_index 0
        foreach cluster $clusters {
            lassign [centre $cluster] x y
            set name ${port}_leaf_${group_index}_$leaf_index
            set leaf [odb::dbInst_create $block [master $settings(leaf_buffer)] $name]
            place $leaf $x $y
            set net [new_net $name]
            [output $leaf] connect $net
            foreach item $cluster {
                [lindex $item 0] connect $net
            }
            lappend leaf_nets [$net getName]
            lappend leaves [list [$leaf findITerm A] $x $y]
            incr leaf_index
        }

        # a gate copy, or a free buffer, over each cluster of leaf buffers
        set driver_index 0
        foreach cluster [clusters $leaves $settings(group_size) $settings(group_span)] {
            lassign [centre $cluster] x y
            if {$gate eq "macro" || $gate eq ""} {
                set name ${port}_free_${group_index}_$driver_index
                set inst [odb::dbInst_create $block [master $settings(free_buffer)] $name]
                set input [$inst findITerm A]
            } else {
                set name [$gate getName]_copy_$driver_index
                set inst [odb::dbInst_create $block [$gate getMaster] $name]
                foreach pin {GATE SCE} {
                    [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
                }
                set input [$inst findITerm CLK]
            }
            place $inst $x $y
            set net [new_net $name]
            [output $inst] connect $net
            foreach leaf $cluster {
                [lindex $leaf 0] connect $net
            }
            lappend drivers [list $input $x $y]
            incr driver_index
        }
        incr group_index
    }

    # the original gates and their nets go
    foreach gate $gates {
        set net [[$gate findITerm GCLK] getNet]
        odb::dbInst_destroy $gate
        if {$net ne "NULL" && [llength [$net getITerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }

    # inverters from the centre down, each level splitting its drivers by
    # medians, placed between their parent and their children
    set pin_box [[$block findBTerm $port] getBBox]
    set root_x [$pin_box xMin]
    set root_y [expr {[$pin_box yMax] + 20000}]
    variable node
    array unset node
    top_plan n_0 $drivers $settings(top_fanouts)
    for {set pass 0} {$pass < $settings(top_passes)} {incr pass} {
        top_refine n_0 $root_x $root_y
    }
    top_snap n_0 $root_x $root_y
    top_groups n_0
    set centres [top_node $port 0 n_0]

    # root buffer beside the pin and an inverter halfway up the trunk, since
    # no one cell drives the whole trunk and the centre within the slew limit
    set root [odb::dbInst_create $block [master [lindex $settings(top_cells) 0]] ${port}_root]
    place $root $root_x $root_y
    [$root findITerm A] connect $root_net
    set root_out [new_net ${port}_root]
    [output $root] connect $root_out
    set trunk_inst [odb::dbInst_create $block [master $settings(trunk_cell)] ${port}_trunk]
    set trunk_x [expr {($root_x + $node(n_0,x)) / 2}]
    set trunk_y [expr {($root_y + $node(n_0,y)) / 2}]
    place $trunk_inst $trunk_x $trunk_y
    connect_hop $port $root_out $root_x $root_y [$trunk_inst findITerm A] $trunk_x $trunk_y
    set trunk [new_net ${port}_trunk]
    [output $trunk_inst] connect $trunk
    foreach centre $centres {
        connect_hop $port $trunk $trunk_x $trunk_y [$centre findITerm A] {*}[$centre getLocation]
    }
    lappend top_nets [$root_out getName] [$trunk getName]
    return [list [llength $leaf_nets] [llength $drivers] [expr {[llength $settings(top_cells)] + 1}]]
}

proc clock_tree::late_arrival {pin_name} {
    with_output_to_variable text { report_arrival -scene slow -digits 4 [get_pins $pin_name] }
    if {![regexp {\(clk_core \^\) r [-0-9.e]+:([-0-9.e]+)} $text -> late]} {
        error "clock tree: no clk_core arrival at $pin_name"
    }
    return $late
}

# the leaf nets, found by name in a later stage's session
proc clock_tree::find_leaf_nets {port} {
    variable leaf_nets
    if {[llength $leaf_nets] == 0} {
        foreach net [[ord::get_db_block] getNets] {
            if {[string match ${port}_leaf_*_out [$net getName]] && ![string match *_pad*_out [$net getName]]} {
                lappend leaf_nets [$net getName]
            }
        }
    }
    return $leaf_nets
}

# the gate copy or free buffer above a leaf, through any pads
proc clock_tree::upstream {leaf} {
    set inst $leaf
    while {1} {
        set inst [driver [[$inst findITerm A] getNet]]
        if {![string match *_pad* [$inst getName]]} {
            return $inst
        }
    }
}

# the late arrival at each leaf's latest sink, whose pin stands for the leaf
proc clock_tree::leaf_arrivals {leaves} {
    variable leaf_pin
    set block [ord::get_db_block]
    set result {}
    foreach name $leaves {
        if {![info exists leaf_pin($name)]} {
            set latest -1
            foreach iterm [[$block findNet $name] getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
                set arrival [late_arrival $pin]
                if {$arrival > $latest} {
                    set latest $arrival
                    set leaf_pin($name) $pin
                }
            }
        }
        dict set result $name [late_arrival $leaf_pin($name)]
    }
    return $result
}

# swap a cell to each slower master in turn while its latest sink stays
# within guard of the latest arrival and its output slew within max_slew,
# and stop once that sink is no earlier than target
proc clock_tree::slow_down {inst masters leaves latest target guard {limit {}}} {
    variable settings
    # a slowed cell keeps some way under the repair's aim, since the
    # estimates read short clock nets up to 5% lighter than extraction
    if {$limit eq ""} {
        set limit $settings(slow_slew)
    }
    set current [lsearch -exact $masters [[$inst getMaster] getName]]
    if {$current < 0} {
        return 0
    }
    set swaps 0
    foreach name [lrange $masters [expr {$current + 1}] end] {
        set previous [[$inst getMaster] getName]
        $inst swapMaster [master $name]
        set arrivals [dict values [leaf_arrivals $leaves]]
        set late [tcl::mathfunc::max {*}$arrivals]
        if {$late > $latest - $guard || [load_slew $inst] > $limit} {
            $inst swapMaster [master $previous]
            break
        }
        incr swaps
        if {$late >= $target} {
            break
        }
    }
    return $swaps
}

# swap a cell to each faster master in turn while that makes its latest sink earlier
proc clock_tree::speed_up_cell {inst masters leaves} {
    set current [lsearch -exact $masters [[$inst getMaster] getName]]
    if {$current <= 0} {
        return 0
    }
    set before [tcl::mathfunc::max {*}[dict values [leaf_arrivals $leaves]]]
    set swaps 0
    for {set index [expr {$current - 1}]} {$index >= 0} {incr index -1} {
        set previous [[$inst getMaster] getName]
        $inst swapMaster [master [lindex $masters $index]]
        set late [tcl::mathfunc::max {*}[dict values [leaf_arrivals $leaves]]]
        if {$late >= $before - 0.005} {
            $inst swapMaster [master $previous]
            break
        }
        set before $late
        incr swaps
    }
    return $swaps
}

# the latest branches first get stronger leaf buffers, free buffers and gate
# copies, where that makes them earlier, before the rest are balanced to them
proc clock_tree::speed_up {port} {
    variable settings
    set block [ord::get_db_block]
    set leaves [find_leaf_nets $port]
    set swaps 0
    for {set round 0} {$round < $settings(speed_rounds)} {incr round} {
        set arrivals [leaf_arrivals $leaves]
        set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
        set below [dict create]
        foreach name $leaves {
            if {[dict get $arrivals $name] >= $latest - $settings(speed_window)} {
                set leaf [driver [$block findNet $name]]
                incr swaps [speed_up_cell $leaf $settings(leaf_cells) [list $name]]
                dict set below [[upstream $leaf] getName] 1
            }
        }
        foreach name [dict keys $below] {
            set members {}
            foreach leaf_net $leaves {
                if {[[upstream [driver [$block findNet $leaf_net]]] getName] eq $name} {
                    lappend members $leaf_net
                }
            }
            set masters [expr {[string match *_copy_* $name] ? $settings(gate_cells) : $settings(free_cells)}]
            incr swaps [speed_up_cell [$block findInst $name] $masters $members]
        }
    }
    return $swaps
}

# balance the early branches of a tree without adding stages where a slower
# cell will do: first each gate copy and free buffer whose leaves are all
# early, then each early leaf buffer, and only then a pad ahead of a leaf
# that is still more than pad_window early, with its own cell slowed too
proc clock_tree::balance {port stage} {
    variable settings
    set block [ord::get_db_block]
    set guard $settings(guard_$stage)
    set leaves [find_leaf_nets $port]
    set arrivals [leaf_arrivals $leaves]
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    set target [expr {$latest - $settings(balance_window)}]

    # top inverters whose every leaf is early first, the largest branches
    # first, since a weaker one there slows many leaves and lightens its parent
    set above [dict create]
    foreach name $leaves {
        set inst [upstream [driver [$block findNet $name]]]
        while {1} {
            set input [$inst findITerm A]
            if {$input eq "NULL"} {
                set input [$inst findITerm CLK]
            }
            if {$input eq "NULL" || [$input getNet] eq "NULL"} {
                break
            }
            set inst NULL
            foreach iterm [[$input getNet] getITerms] {
                if {[$iterm isOutputSignal]} {
                    set inst [$iterm getInst]
                }
            }
            if {$inst eq "NULL"} {
                break
            }
            if {[string match ${port}_top_* [$inst getName]]} {
                dict lappend above [$inst getName] $name
            }
        }
    }
    set top_slowed 0
    foreach name [lsort -command [list apply {{above first second} {
        expr {[llength [dict get $above $second]] - [llength [dict get $above $first]]}
    }} $above] [dict keys $above]] {
        set members [dict get $above $name]
        set early [tcl::mathfunc::max {*}[dict values [leaf_arrivals $members]]]
        if {$early >= $target || [long_net [$block findInst $name]]} {
            continue
        }
        if {[slow_down [$block findInst $name] $settings(top_slow_cells) $members $latest $target $guard $settings(max_slew_top)]} {
            incr top_slowed
        }
    }
    set arrivals [leaf_arrivals $leaves]
    set below [dict create]
    foreach name $leaves {
        set leaf [driver [$block findNet $name]]
        dict lappend below [[upstream $leaf] getName] $name
    }
    set drivers_slowed 0
    dict for {name members} $below {
        set early [tcl::mathfunc::max {*}[dict values [leaf_arrivals $members]]]
        if {$early >= $target} {
            continue
        }
        set inst [$block findInst $name]
        set masters [expr {[string match *_copy_* $name] ? $settings(gate_cells) : $settings(free_cells)}]
        if {[slow_down $inst $masters $members $latest $target $guard]} {
            incr drivers_slowed
        }
    }
    set arrivals [leaf_arrivals $leaves]
    set leaves_slowed 0
    foreach name $leaves {
        if {[dict get $arrivals $name] >= $target} {
            continue
        }
        if {[slow_down [driver [$block findNet $name]] $settings(leaf_cells) [list $name] $latest $target $guard]} {
            incr leaves_slowed
        }
    }
    set arrivals [leaf_arrivals $leaves]
    set padded 0
    foreach name $leaves {
        if {[dict get $arrivals $name] >= $latest - $settings(pad_window)} {
            continue
        }
        set leaf [driver [$block findNet $name]]
        set input [$leaf findITerm A]
        set net [$input getNet]
        lassign [$leaf getLocation] x y
        $input disconnect
        set pad_name [$leaf getName]_pad
        while {[$block findInst $pad_name] ne "NULL"} {
            append pad_name _pad
        }
        lassign [new_buffer $pad_name [lindex $settings(pad_cells) 0] $net $x $y] pad pad_net
        $input connect $pad_net
        slow_down $pad $settings(pad_cells) [list $name] $latest $target $guard
        incr padded
    }
    set arrivals [leaf_arrivals $leaves]
    set values [dict values $arrivals]
    return [list $drivers_slowed $leaves_slowed $padded [tcl::mathfunc::max {*}$values] [tcl::mathfunc::min {*}$values] $top_slowed]
}

# the worst slew at the loads of a cell's output, where the clock pins see it
proc clock_tree::load_slew {inst} {
    set worst 0.0
    foreach iterm [[[output $inst] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        foreach property {slew_max_rise slew_max_fall} {
            set slew [get_property $pin $property]
            if {[string is double -strict $slew]} {
                set worst [expr {max($worst, $slew)}]
            }
        }
    }
    return $worst
}

# the masters a clock cell may take, strongest first, or none for a cell
# outside the clock's tree
proc clock_tree::kind_masters {port inst} {
    variable settings
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {$port ne "clk_core"} {
        if {![string match clkbuf_*_$port $name] && ![string match clkbuf_*_${port}_r* $name]} {
            return {}
        }
        return [expr {[string match *clkinv* $master] ? $settings(link_inverters) : $settings(link_buffers)}]
    }
    if {[string match ${port}_leaf_*_pad* $name]} {
        return $settings(pad_cells)
    } elseif {[string match ${port}_leaf_* $name]} {
        return $settings(leaf_cells)
    } elseif {[string match ${port}_free_* $name]} {
        return $settings(free_cells)
    } elseif {[string match *_copy_* $name]} {
        return $settings(gate_cells)
    } elseif {[string match ${port}_top_* $name]} {
        return $settings(top_slow_cells)
    } elseif {[string match ${port}_rep_* $name]} {
        return $settings(repeater_cells)
    } elseif {[string match ${port}_root* $name] || [string match ${port}_trunk* $name]} {
        return [list $master]
    }
    return {}
}

# estimated load of a part of a net: pins and the box from the driver over them
proc clock_tree::part_load {x y part} {
    variable settings
    set xs [concat $x [lmap load $part { lindex $load 2 }]]
    set ys [concat $y [lmap load $part { lindex $load 3 }]]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set pins [tcl::mathop::+ 0.0 {*}[lmap load $part { lindex $load 1 }]]
    expr {$pins + $span * $settings(split_wire_cap) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

# a copy of a cell beside it, on the same inputs, that takes part of its loads:
# the cut, along x or y, that leaves the smaller of the two estimated loads
proc clock_tree::split_cell {inst} {
    variable settings
    set block [ord::get_db_block]
    set net [[output $inst] getNet]
    lassign [$inst getLocation] x y
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set cap [get_property [get_property $pin liberty_port] capacitance]
        lappend loads [list $iterm $cap {*}[point $iterm]]
    }
    if {[llength $loads] < 2} {
        return 0
    }
    set whole [part_load $x $y $loads]
    set best {}
    foreach index {2 3} {
        set sorted [lsort -integer -index $index $loads]
        for {set cut 1} {$cut < [llength $sorted]} {incr cut} {
            set first [lrange $sorted 0 $cut-1]
            set second [lrange $sorted $cut end]
            set cost [expr {max([part_load $x $y $first], [part_load $x $y $second])}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $second]
            }
        }
    }
    # a long wire to loads in one place gains little from a copy, unless
    # one cell can drive the wire out to any single load of it
    set single [tcl::mathfunc::max {*}[lmap load $loads { part_load $x $y [list $load] }]]
    if {[lindex $best 0] > $settings(split_gain) * $whole && $single > $settings(split_load)} {
        return 0
    }
    set index 1
    while {[$block findInst [$inst getName]_r$index] ne "NULL"} {
        incr index
    }
    set name [$inst getName]_r$index
    set copy [odb::dbInst_create $block [$inst getMaster] $name]
    place $copy $x $y
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
    }
    set copy_net [new_net $name]
    [output $copy] connect $copy_net
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
        $copy_net setNonDefaultRule $rule
    }
    foreach load [lindex $best 1] {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $copy_net
    }
    return 1
}

# whether a cell drives a long top wire: a load beyond half of hop_max, or
# one that the wire reaches around a macro. The estimates read such wires up
# to 17% lighter than sign-off's extraction, so their cells are neither
# trimmed nor slowed.
proc clock_tree::long_net {inst} {
    set limit [expr {[hop_max] / 2.0 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
    set output [output $inst]
    lassign [point $output] x y
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        lassign [point $iterm] to_x to_y
        set distance [expr {abs($to_x - $x) + abs($to_y - $y)}]
        if {$distance > $limit || [path_length $x $y $to_x $to_y] > $distance} {
            return 1
        }
    }
    return 0
}

# top inverters with light loads take a smaller master while their loads
# stay well within the limit, nearest the sinks first, which lightens the
# nets above them
proc clock_tree::trim_top {port} {
    variable settings
    set cells [lsort -decreasing [lmap inst [[ord::get_db_block] getInsts] {
        expr {[string match ${port}_top_* [$inst getName]] ? [list [string length [$inst getName]] $inst] : [continue]}
    }]]
    set swaps 0
    foreach cell $cells {
        set inst [lindex $cell 1]
        if {[long_net $inst]} {
            continue
        }
        set masters $settings(top_slow_cells)
        set index [lsearch -exact $masters [[$inst getMaster] getName]]
        while {$index >= 0 && $index < [llength $masters] - 1} {
            set previous [[$inst getMaster] getName]
            $inst swapMaster [master [lindex $masters [expr {$index + 1}]]]
            if {[load_slew $inst] > $settings(trim_slew)} {
                $inst swapMaster [master $previous]
                break
            }
            incr index
            incr swaps
        }
    }
    return $swaps
}

# the last buffers of a tree that the tree builder made take the weakest
# master of their kind whose loads stay within trim_slew, since the builder
# gives each of them its root's clkbuf_16 for some 20 registers
proc clock_tree::trim_leaves {port} {
    variable settings
    set swaps 0
    foreach inst [[ord::get_db_block] getInsts] {
        set masters [kind_masters $port $inst]
        if {![llength $masters]} {
            continue
        }
        set last 1
        foreach iterm [[[output $inst] getNet] getITerms] {
            if {![$iterm isOutputSignal] && [llength [kind_masters $port [$iterm getInst]]]} {
                set last 0
                break
            }
        }
        set index [lsearch -exact $masters [[$inst getMaster] getName]]
        while {$last && $index >= 0 && $index < [llength $masters] - 1} {
            set previous [[$inst getMaster] getName]
            $inst swapMaster [master [lindex $masters [expr {$index + 1}]]]
            if {[load_slew $inst] > $settings(trim_slew)} {
                $inst swapMaster [master $previous]
                break
            }
            incr index
            incr swaps
        }
    }
    return $swaps
}

# a clock cell whose loads see more than max_slew gets the next stronger
# master of its kind, and at the strongest a copy beside it that takes part
# of its loads; each copy loads the net above, so passes repeat until none
# changes
proc clock_tree::repair_slew {port} {
    variable settings
    set swaps 0
    set copies 0
    for {set pass 0} {$pass < $settings(max_passes)} {incr pass} {
        set changed 0
        set cells {}
        foreach inst [[ord::get_db_block] getInsts] {
            set masters [kind_masters $port $inst]
            if {[llength $masters]} {
                lappend cells [list $inst $masters]
            }
        }
        # cells nearest the sinks first, so that each cell is judged on the
        # copies below it
        set heights [dict create]
        foreach cell $cells {
            dict set heights [lindex $cell 0] 0
        }
        for {set round 0} {$round < 16} {incr round} {
            set raised 0
            foreach cell $cells {
                set inst [lindex $cell 0]
                foreach iterm [[[output $inst] getNet] getITerms] {
                    set load [$iterm getInst]
                    if {![$iterm isOutputSignal] && [dict exists $heights $load]
                            && [dict get $heights $load] + 1 > [dict get $heights $inst]} {
                        dict set heights $inst [expr {[dict get $heights $load] + 1}]
                        set raised 1
                    }
                }
            }
            if {!$raised} {
                break
            }
        }
        set order [lsort -command [list apply {{heights first second} {
            expr {[dict get $heights [lindex $first 0]] - [dict get $heights [lindex $second 0]]}
        }} $heights] $cells]
        foreach cell $order {
            lassign $cell inst masters
            set index [lsearch -exact $masters [[$inst getMaster] getName]]
            if {$index < 0} {
                continue
            }
            set limit [expr {[llength $masters] == 1 || $masters eq $settings(top_slow_cells) || $masters eq $settings(repeater_cells)
                             ? $settings(max_slew_top) : $settings(max_slew)}]
            while {$index > 0 && [load_slew $inst] > $limit} {
                incr index -1
                $inst swapMaster [master [lindex $masters $index]]
                incr swaps
                incr changed
            }
            if {$index == 0 && [load_slew $inst] > $limit && [split_cell $inst]} {
                incr copies
                incr changed
            }
        }
        if {$changed == 0} {
            break
        }
    }
    return [list $swaps $copies]
}
