# clk_core tree, built by location before the tree builder runs
#
# Every sink gets a leaf buffer over a small cluster, every leaf of a clock
# gate a copy of that gate over a few leaves, and the free-running leaves a
# buffer in the same place, so that the clock crosses the die once, above the
# gates. Inverters at the centre of what they drive then split the gate copies
# and free buffers by medians, level by level, so every sink sees the same
# stages from the pin.

namespace eval clock_tree {
    variable settings
    array set settings {
        free_buffer sky130_fd_sc_hd__clkbuf_8
        gate_master sky130_fd_sc_hd__sdlclkp_4
        leaf_buffer sky130_fd_sc_hd__clkbuf_8
        leaf_size 20
        leaf_span 80
        group_size 6
        group_span 300
        top_fanouts {2 2 4 2}
        top_cells {sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_16}
        pad_cell sky130_fd_sc_hd__clkbuf_8
        pad_window 0.40
    }
    variable leaf_nets {}
    variable top_nets {}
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

# a cell of the top tree at the centre of its drivers, over the nodes of the next level
proc clock_tree::top_node {port level index drivers fanouts} {
    variable settings
    variable top_nets
    lassign [centre $drivers] x y
    set name ${port}_top_${level}_$index
    set cell [lindex $settings(top_cells) [expr {$level + 1}]]
    set inst [odb::dbInst_create [ord::get_db_block] [master $cell] $name]
    place $inst $x $y
    set net [new_net $name]
    [output $inst] connect $net
    lappend top_nets [$net getName]
    if {[llength $fanouts] == 0} {
        foreach driver $drivers {
            [lindex $driver 0] connect $net
        }
        return $inst
    }
    set child_index 0
    foreach part [split $drivers [lindex $fanouts 0]] {
        set child [top_node $port [expr {$level + 1}] ${index}_$child_index $part [lrange $fanouts 1 end]]
        [$child findITerm A] connect $net
        incr child_index
    }
    return $inst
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
    set inverting [llength [lsearch -all $settings(top_cells) *clkinv*]]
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
            set clusters [split_within $members $settings(leaf_size) $settings(leaf_span)]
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
        foreach cluster [split_within $leaves $settings(group_size) $settings(group_span)] {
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

    # inverters from the centre down, each level splitting its drivers by medians
    set centre [top_node $port 0 0 $drivers $settings(top_fanouts)]

    # root cell beside the pin drives the trunk to the centre
    set pin_box [[$block findBTerm $port] getBBox]
    set root [odb::dbInst_create $block [master [lindex $settings(top_cells) 0]] ${port}_root]
    place $root [$pin_box xMin] [expr {[$pin_box yMax] + 20000}]
    [$root findITerm A] connect $root_net
    set trunk [new_net ${port}_root]
    [output $root] connect $trunk
    [$centre findITerm A] connect $trunk
    lappend top_nets [$trunk getName]
    return [list [llength $leaf_nets] [llength $drivers] [llength $settings(top_cells)]]
}

proc clock_tree::late_arrival {pin_name} {
    with_output_to_variable text { report_arrival -scene slow -digits 4 [get_pins $pin_name] }
    if {![regexp {\(clk_core \^\) r [-0-9.e]+:([-0-9.e]+)} $text -> late]} {
        error "clock tree: no clk_core arrival at $pin_name"
    }
    return $late
}

# a pad buffer ahead of each leaf buffer whose sinks see the clock more than
# pad_window before the latest, at the slow corner on estimated wires
proc clock_tree::pad_early {port} {
    variable settings
    variable leaf_nets
    set block [ord::get_db_block]
    if {[llength $leaf_nets] == 0} {
        foreach net [$block getNets] {
            if {[string match ${port}_leaf_*_out [$net getName]] && ![string match *_pad_out [$net getName]]} {
                lappend leaf_nets [$net getName]
            }
        }
    }
    set arrivals {}
    foreach name $leaf_nets {
        set net [$block findNet $name]
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                set sink [$iterm getInst]
                lappend arrivals [list $name [late_arrival [$sink getName]/[[$iterm getMTerm] getName]]]
                break
            }
        }
    }
    set latest [tcl::mathfunc::max {*}[lmap item $arrivals { lindex $item 1 }]]
    set padded 0
    foreach item $arrivals {
        lassign $item name arrival
        if {$arrival >= $latest - $settings(pad_window)} {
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
        lassign [new_buffer $pad_name $settings(pad_cell) $net $x $y] pad pad_net
        $input connect $pad_net
        incr padded
    }
    return [list $padded $latest]
}
