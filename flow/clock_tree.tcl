# clock trees built by location
#
# A root cell at the clock pin drives a trunk to one inverter at the centre of
# the sinks. Below it every level is built over all sinks at once, splitting
# them by medians into groups under a fanout and a load, so every register
# sees the same number of stages. Clock inverters are used for their speed:
# each register sees an even number of them. A clock gate stands at the top
# of its own tree and joins the main tree where its registers see about the
# same delay.

namespace eval clock_tree {
    variable settings
    array set settings {
        inverter sky130_fd_sc_hd__clkinv_16
        root_inverter sky130_fd_sc_hd__clkinv_8
        buffer sky130_fd_sc_hd__clkbuf_16
        leaf_size 80
        fanout 4
        leaf_load 0.35
        max_load 0.35
        wire_cap 0.00025
        tune_sizes {sky130_fd_sc_hd__clkinv_16 1.0 sky130_fd_sc_hd__clkinv_8 0.2 sky130_fd_sc_hd__clkinv_4 0.1 sky130_fd_sc_hd__clkinv_2 0.05 sky130_fd_sc_hd__clkinv_1 0.025}
        leaf_sizes {sky130_fd_sc_hd__clkinv_16 1.0 sky130_fd_sc_hd__clkinv_8 0.08 sky130_fd_sc_hd__clkinv_4 0.04 sky130_fd_sc_hd__clkinv_2 0.02}
        tune_tolerance 0.03
        pad_cell sky130_fd_sc_hd__clkinv_2
        pad_step 0.10
        pad_pairs 8
    }
    variable pin_caps {}
    variable count 0
}

proc clock_tree::micron {} {
    [ord::get_db_tech] getDbUnitsPerMicron
}

proc clock_tree::item {iterm} {
    variable pin_caps
    lassign [$iterm getAvgXY] ok x y
    set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    if {![dict exists $pin_caps $key]} {
        dict set pin_caps $key [get_property [lindex [get_lib_pins */$key] 0] capacitance]
    }
    list $iterm [expr {double($x) / [micron]}] [expr {double($y) / [micron]}] [dict get $pin_caps $key]
}

proc clock_tree::sinks {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || [[$iterm getMTerm] getIoType] eq "INPUT"} {
            lappend found $iterm
        }
    }
    return $found
}

# wire of a group from its centre, by the usual square-root estimate of a tree over n points
proc clock_tree::load {items} {
    variable settings
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set wire [expr {max($width + $height, 0.8 * sqrt([llength $items] * ($width + 5.0) * ($height + 5.0)))}]
    set pins [tcl::mathop::+ {*}[lmap item $items { lindex $item 3 }]]
    list [expr {$pins + $wire * $settings(wire_cap)}] $width $height
}

# split items by medians until each group is under the fanout and the load
proc clock_tree::split {items size limit} {
    lassign [load $items] cap width height
    set count [llength $items]
    if {$count <= $size && ($count < 3 || $cap <= $limit)} {
        return [list $items]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $axis $items]
    set half [expr {$count / 2}]
    concat [split [lrange $sorted 0 $half-1] $size $limit] [split [lrange $sorted $half end] $size $limit]
}

proc clock_tree::centre {items} {
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# a new cell at x y that drives the given pins; returns its input pin, left on the pins' old net
proc clock_tree::driver {cell name iterms x y} {
    variable count
    set block [ord::get_db_block]
    set source [[lindex $iterms 0] getNet]
    incr count
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${name}_$count]
    set net [odb::dbNet_create $block ${name}_net_$count]
    $net setSigType CLOCK
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
    foreach iterm [$inst getITerms] {
        switch [[$iterm getMTerm] getIoType] {
            OUTPUT { $iterm connect $net }
            INPUT { if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} { $iterm connect $source; set input $iterm } }
        }
    }
    $inst setLocation [expr {round($x * [micron])}] [expr {round($y * [micron])}]
    $inst setPlacementStatus PLACED
    return $input
}

# macro clock pins get a leaf of their own, beside the pin
proc clock_tree::level {items size limit cell name leaf} {
    set groups {}
    if {$leaf} {
        set cells {}
        foreach item $items {
            if {[[[[lindex $item 0] getInst] getMaster] isBlock]} {
                lappend groups [list $item]
            } else {
                lappend cells $item
            }
        }
        set items $cells
    }
    set next {}
    foreach group [concat $groups [split $items $size $limit]] {
        lassign [centre $group] x y
        lappend next [item [driver $cell $name [lmap item $group { lindex $item 0 }] $x $y]]
    }
    return $next
}

# inverter levels between a net and its sinks, down to one; returns the levels
proc clock_tree::build {net name {entries {}}} {
    variable settings
    set items {}
    set gates {}
    foreach iterm [sinks $net] {
        set key [$iterm getId]
        if {[dict exists $entries $key]} {
            dict set gates $key $iterm
        } else {
            lappend items [item $iterm]
        }
    }
    set depth 0
    set size $settings(leaf_size)
    set limit $settings(leaf_load)
    while {[llength $items] > 1 || [dict size $gates] || $depth == 0} {
        dict for {key iterm} $gates {
            if {[dict get $entries $key] == $depth} {
                lappend items [item $iterm]
                dict unset gates $key
            }
        }
        set items [level $items $size $limit $settings(inverter) ${name}_l$depth [expr {$depth == 0}]]
        incr depth
        set size $settings(fanout)
        set limit $settings(max_load)
    }
    list $depth [lindex $items 0 0]
}

proc clock_tree::build_clock {port} {
    variable settings
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]

    # gated trees first, with an even number of inverter levels; the gate
    # stands for two stages, so it joins two levels above its tree's depth
    set entries {}
    foreach iterm [sinks $net] {
        set inst [$iterm getInst]
        if {![string match "*__sdlclkp_*" [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "CLK"} {
            continue
        }
        lassign [build [[$inst findITerm GCLK] getNet] ${port}_gate] levels top
        lassign [item $top] top x y
        if {$levels % 2} {
            set top [driver $settings(inverter) ${port}_gate_l$levels [list $top] $x $y]
            incr levels
        }
        $inst setLocation [expr {round($x * [micron])}] [expr {round($y * [micron])}]
        $inst setPlacementStatus PLACED
        dict set entries [$iterm getId] [expr {$levels + 2}]
    }

    lassign [build $net ${port}_tree $entries] levels top

    # root at the pin, just inside the core; the trunk runs from it to the centre
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set inset [expr {5 * [micron]}]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
    set cell [expr {$levels % 2 ? $settings(root_inverter) : $settings(buffer)}]
    driver $cell ${port}_root [sinks $net] [expr {double($x) / [micron]}] [expr {double($y) / [micron]}]
    puts "clock tree: $port with [expr {$levels + 1}] stages from the pin, [dict size $entries] clock gates"

    # the trunk and the two levels below it get wide, spaced wires
    set upper {}
    foreach candidate [$block getNets] {
        if {[regexp "^${port}_(root|tree_l(\\d+))_net_" [$candidate getName] -> kind level] &&
            ($kind eq "root" || $level >= $levels - 2)} {
            lappend upper [$candidate getName]
        }
    }
    return $upper
}

# latest arrival at the leaves below an inverter's output, at one scene
proc clock_tree::leaf_arrival {inst scene} {
    set latest 0.0
    if {[string match "*_l0_*" [$inst getName]]} {
        set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
        with_output_to_variable text { report_arrival -scene $scene -digits 4 $pin }
        regexp {r ([-0-9.e]+):([-0-9.e]+)} $text -> early late
        return [expr {($early + $late) / 2}]
    }
    set nets [list [[$inst findITerm Y] getNet]]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [sinks $net] {
                set cell [$iterm getInst]
                if {[string match "*__sdlclkp_*" [[$cell getMaster] getName]]} {
                    lappend next [[$cell findITerm GCLK] getNet]
                    continue
                }
                if {![string match "*_l0_*" [$cell getName]]} {
                    if {[string match "*__clkinv_*" [[$cell getMaster] getName]]} {
                        lappend next [[$cell findITerm Y] getNet]
                    }
                    continue
                }
                set pin [get_pins -of_objects [get_cells [$cell getName]] -filter "direction == output"]
                with_output_to_variable text { report_arrival -scene $scene -digits 4 $pin }
                if {[regexp {r ([-0-9.e]+):([-0-9.e]+)} $text -> early late]} {
                    set latest [expr {max($latest, ($early + $late) / 2)}]
                }
            }
        }
        set nets $next
    }
    return $latest
}

# sizes whose drive keeps the slew sharp at the cell's estimated load; leaves keep it sharpest
proc clock_tree::sizes_for {inst table} {
    lassign [load [lmap iterm [sinks [[$inst findITerm Y] getNet]] { item $iterm }]] cap
    set sizes {}
    foreach {size most} $table {
        if {$cap <= $most} {
            lappend sizes $size
        }
    }
    return $sizes
}

# slow the early branches: smaller inverters at the given levels, the upper
# first; leaves only as far as their load allows
proc clock_tree::balance {port levels scene} {
    variable settings
    set block [ord::get_db_block]
    if {![llength [lsearch -all -inline -regexp [lmap inst [$block getInsts] { $inst getName }] "^${port}_(tree|gate)_l0_"]]} {
        return
    }
    foreach level $levels {
        set nodes [lmap inst [$block getInsts] {
            if {![regexp "^${port}_(tree|gate)_l${level}_" [$inst getName]]} continue
            set inst
        }]
        if {![llength $nodes]} {
            continue
        }

        set arrivals [dict create]
        foreach inst $nodes {
            dict set arrivals [$inst getName] [leaf_arrival $inst $scene]
        }
        # the target is the latest leaf of the whole clock
        set target [tcl::mathfunc::max {*}[lmap inst [$block getInsts] {
            if {![regexp "^${port}_(tree|gate)_l0_" [$inst getName]]} continue
            leaf_arrival $inst $scene
        }]]
        set changed 0
        foreach inst $nodes {
            if {$target - [dict get $arrivals [$inst getName]] < $settings(tune_tolerance)} {
                continue
            }
            set sizes [sizes_for $inst [expr {$level == 0 ? $settings(leaf_sizes) : $settings(tune_sizes)}]]
            set best [$inst getMaster]
            foreach size [lrange $sizes 1 end] {
                set original [$inst getMaster]
                $inst swapMaster [[ord::get_db] findMaster $size]
                if {[leaf_arrival $inst $scene] > $target} {
                    $inst swapMaster $original
                    break
                }
                set best [$inst getMaster]
            }
            if {[$best getName] ne [lindex $sizes 0]} {
                incr changed
            }
        }
        puts "clock tree: $port level $level, [llength $nodes] inverters, $changed made smaller to meet [format %.3f $target] ns"
    }
}

# pairs of small inverters ahead of the leaves that stay early after sizing
proc clock_tree::pad {port scene} {
    variable settings
    set block [ord::get_db_block]
    set leaves [lmap inst [$block getInsts] {
        if {![regexp "^${port}_(tree|gate)_l0_" [$inst getName]]} continue
        set inst
    }]
    if {![llength $leaves]} {
        return
    }
    set target [tcl::mathfunc::max {*}[lmap inst $leaves { leaf_arrival $inst $scene }]]
    set pairs 0
    foreach leaf $leaves {
        for {set added 0} {$added < $settings(pad_pairs)} {incr added} {
            if {$target - [leaf_arrival $leaf $scene] < $settings(pad_step)} {
                break
            }
            lassign [$leaf getLocation] x y
            set x [expr {double($x) / [micron]}]
            set y [expr {double($y) / [micron]}]
            set input [$leaf findITerm A]
            set first [driver $settings(pad_cell) ${port}_pad [list $input] $x $y]
            driver $settings(pad_cell) ${port}_pad [list $first] $x $y
            incr pairs
        }
    }
    puts "clock tree: $port, $pairs inverter pairs ahead of early leaves to meet [format %.3f $target] ns"
}
