# spare cell groups for metal-only changes, placed where the registers are

namespace eval spares {
    variable settings
    array set settings {
        reach 180
        bin 20
        prefix spare
        along 75
    }
    # one group's mix, by master and count; an inverter and a buffer of drive
    # 4, which can take a long net or a heavy load, where drive 2 could not
    variable mix {
        sky130_fd_sc_hd__inv_2 1
        sky130_fd_sc_hd__inv_4 1
        sky130_fd_sc_hd__buf_4 1
        sky130_fd_sc_hd__nand2_1 2
        sky130_fd_sc_hd__nor2_1 2
        sky130_fd_sc_hd__nand3_1 1
        sky130_fd_sc_hd__nor3_1 1
        sky130_fd_sc_hd__a21oi_1 1
        sky130_fd_sc_hd__o21ai_1 1
        sky130_fd_sc_hd__xor2_1 1
        sky130_fd_sc_hd__mux2_1 1
        sky130_fd_sc_hd__sdfxtp_1 1
        sky130_fd_sc_hd__sdfrtp_1 1
    }
    # added to each group within `along` of a top clock net's wire (75 um,
    # where the check asks 60, since later legalization moves pins and cells a
    # little): the sizes
    # that the top tree is built of, so that a metal-only change can repeat a
    # weak or long clock net (clkbuf_16, the root's and the repeaters' cell)
    # or strengthen or copy one of its inverters (clkinv_16). The balancing's
    # slower inverters (clkinv_8, clkinv_4) are left out: the top wires pass
    # within reach of nearly every group, and two more cells in each would
    # take the spares past 4% of the synthesized cells
    variable clock_mix {
        sky130_fd_sc_hd__clkbuf_16 1
        sky130_fd_sc_hd__clkinv_16 1
    }
}

# a register of the logic: not a clock gate, not a spare, and not a macro,
# whose master also reads as sequential (the groups once went to the SRAMs'
# centres, from where the legalizer pushed them out)
proc spares::is_register {inst} {
    set master [$inst getMaster]
    expr {[$master isSequential] && ![$master isBlock] && ![string match *dlclkp* [$master getName]]
          && ![string match $::spares::settings(prefix)_* [$inst getName]]}
}

# register counts in square bins
proc spares::register_bins {{registers {}}} {
    variable settings
    set step [expr {$settings(bin) * [[ord::get_db_tech] getDbUnitsPerMicron]}]
    set bins [dict create]
    if {![llength $registers]} {
        set registers [lmap inst [[ord::get_db_block] getInsts] { expr {[is_register $inst] ? $inst : [continue]} }]
    }
    foreach inst $registers {
        set box [$inst getBBox]
        set key [list [expr {([$box xMin] + [$box xMax]) / 2 / $step}] [expr {([$box yMin] + [$box yMax]) / 2 / $step}]]
        dict incr bins $key
    }
    return $bins
}

# Greedy cover: each site is the centre of a register bin, and covers every
# bin whose farthest corner lies within reach of it. Gains only fall as bins
# are covered, so a site whose gain holds after a recount is the best.
proc spares::sites {{registers {}}} {
    variable settings
    set bins [register_bins $registers]
    set radius [expr {int(($settings(reach) - $settings(bin)) / $settings(bin))}]
    set offsets {}
    for {set dx -$radius} {$dx <= $radius} {incr dx} {
        for {set dy -$radius} {$dy <= $radius} {incr dy} {
            if {abs($dx) + abs($dy) <= $radius} {
                lappend offsets [list $dx $dy]
            }
        }
    }
    set uncovered $bins
    set queue {}
    dict for {key count} $bins {
        lappend queue [list [gain $uncovered $key $offsets] $key]
    }
    set queue [lsort -integer -decreasing -index 0 $queue]
    set chosen {}
    while {[dict size $uncovered] > 0} {
        set head [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set key [lindex $head 1]
        set now [gain $uncovered $key $offsets]
        if {[llength $queue] && $now < [lindex $queue 0 0]} {
            set queue [lsort -integer -decreasing -index 0 [lappend queue [list $now $key]]]
            continue
        }
        lappend chosen $key
        lassign $key bx by
        foreach offset $offsets {
            dict unset uncovered [list [expr {$bx + [lindex $offset 0]}] [expr {$by + [lindex $offset 1]}]]
        }
    }
    set step [expr {$settings(bin) * [[ord::get_db_tech] getDbUnitsPerMicron]}]
    lmap key $chosen { list [expr {[lindex $key 0] * $step + $step / 2}] [expr {[lindex $key 1] * $step + $step / 2}] }
}

proc spares::gain {uncovered key offsets} {
    lassign $key bx by
    set total 0
    foreach offset $offsets {
        set other [list [expr {$bx + [lindex $offset 0]}] [expr {$by + [lindex $offset 1]}]]
        if {[dict exists $uncovered $other]} {
            incr total [dict get $uncovered $other]
        }
    }
    return $total
}

proc spares::tie {name x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::tie_cell] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_lo]
    [$inst findITerm LO] connect $net
    $inst setDoNotTouch 1
    return $net
}

# cells of a mix beside x y, in two short rows, their inputs on the group's
# ties; the legalizer takes them into the rows nearby
proc spares::add_cells {name x y mix gate_net flop_net} {
    set block [ord::get_db_block]
    set height [[[lindex [$block getRows] 0] getSite] getHeight]
    set offset 0
    set row 0
    set cells 0
    foreach {master_name count} $mix {
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares: no master $master_name"
        }
        set flop [$master isSequential]
        set kind [string map {sky130_fd_sc_hd__ {}} $master_name]
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block $master ${name}_${kind}_$index]
            $inst setLocation [expr {$x + $offset}] [expr {$y + $row * $height}]
            $inst setPlacementStatus PLACED
            set row [expr {1 - $row}]
            if {$row == 0} {
                incr offset [$master getWidth]
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect [expr {$flop ? $flop_net : $gate_net}]
                }
            }
            # spare flops stay free of dont_touch, which stops the tree builder
            if {!$flop} {
                $inst setDoNotTouch 1
            }
            incr cells
        }
    }
    return $cells
}

# a new group at x y: its two ties and the base mix
proc spares::new_group {index x y} {
    variable settings
    variable mix
    set height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
    set name $settings(prefix)_$index
    set gate_net [tie ${name}_tie_gates $x $y]
    set flop_net [tie ${name}_tie_flops $x [expr {$y + $height}]]
    set cells [add_cells $name $x $y $mix $gate_net $flop_net]
    $gate_net setDoNotTouch 1
    $flop_net setDoNotTouch 1
    return $cells
}

# the groups where the legal registers lie
proc spares::insert {} {
    set groups 0
    set cells 0
    foreach site [sites] {
        incr cells [new_group $groups {*}$site]
        incr groups
    }
    global_connect
    return [list $groups $cells]
}

# each group's cells by group index, and the centre of each group as
# make spares-check takes it: the mean of its cells' centres
proc spares::groups {} {
    variable settings
    set members [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp "^$settings(prefix)_(\\d+)_" [$inst getName] -> group]} {
            dict lappend members $group $inst
        }
    }
    set centres [dict create]
    dict for {group insts} $members {
        set xs [lmap inst $insts { set box [$inst getBBox]; expr {([$box xMin] + [$box xMax]) / 2.0} }]
        set ys [lmap inst $insts { set box [$inst getBBox]; expr {([$box yMin] + [$box yMax]) / 2.0} }]
        dict set centres $group [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
    list $members $centres
}

# registers farther than reach from every group's centre, on the layout as it
# stands; later stages move registers (the tree's leaf buffers, the repairs),
# so the route stage calls this before its last placement change
proc spares::out_of_reach {centres} {
    variable settings
    set limit [expr {$settings(reach) * [[ord::get_db_tech] getDbUnitsPerMicron]}]
    set far {}
    set worst 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_register $inst]} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set nearest Inf
        dict for {group centre} $centres {
            lassign $centre cx cy
            set nearest [expr {min($nearest, abs($x - $cx) + abs($y - $cy))}]
        }
        set worst [expr {max($worst, $nearest)}]
        if {$nearest > $limit} {
            lappend far $inst
        }
    }
    list $far [expr {$worst / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# new groups over the registers out of reach, until none is, at most three rounds
proc spares::cover {} {
    set added 0
    set cells 0
    for {set round 0} {$round < 3} {incr round} {
        lassign [groups] members centres
        lassign [out_of_reach $centres] far worst
        puts [format "spares: %d registers beyond reach, farthest %.1f um from a group's centre" [llength $far] $worst]
        if {![llength $far]} {
            break
        }
        set next [expr {[tcl::mathfunc::max {*}[dict keys $members]] + 1}]
        foreach site [sites $far] {
            incr cells [new_group $next {*}$site]
            incr next
            incr added
        }
        global_connect
        detailed_placement
    }
    list $added $cells
}

# the top clock nets' wires, from the driver to each load
proc spares::clock_wires {} {
    set wires {}
    foreach net [[ord::get_db_block] getNets] {
        if {![regexp {^clk_core_(root|trunk|top_|rep_)} [$net getName]]} {
            continue
        }
        set driver {}
        set loads {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] ok x y
            if {!$ok} {
                lassign [[$iterm getInst] getLocation] x y
            }
            if {[$iterm isOutputSignal]} {
                set driver [list $x $y]
            } else {
                lappend loads [list $x $y]
            }
        }
        if {$driver eq ""} {
            continue
        }
        foreach load $loads {
            lappend wires [concat $driver $load]
        }
    }
    return $wires
}

# Manhattan distance from a point to an axis-parallel segment
proc spares::segment_distance {px py x0 y0 x1 y1} {
    expr {max(0, min($x0, $x1) - $px, $px - max($x0, $x1)) + max(0, min($y0, $y1) - $py, $py - max($y0, $y1))}
}

# distance from a point to the nearer of a wire's two L-shaped routes
proc spares::wire_distance {px py wire} {
    lassign $wire x0 y0 x1 y1
    set first [expr {min([segment_distance $px $py $x0 $y0 $x1 $y0], [segment_distance $px $py $x1 $y0 $x1 $y1])}]
    set second [expr {min([segment_distance $px $py $x0 $y0 $x0 $y1], [segment_distance $px $py $x0 $y1 $x1 $y1])}]
    expr {min($first, $second)}
}

# the clock mix in each group within `along` of a top clock wire that has none yet
proc spares::add_clock {} {
    variable settings
    variable clock_mix
    set along [expr {$settings(along) * [[ord::get_db_tech] getDbUnitsPerMicron]}]
    set wires [clock_wires]
    if {![llength $wires]} {
        error "spares: no top clock nets to place clock spares along"
    }
    lassign [groups] members centres
    set groups 0
    set cells 0
    dict for {group centre} $centres {
        set name $settings(prefix)_$group
        if {[[ord::get_db_block] findInst ${name}_clkbuf_16_0] ne "NULL"} {
            continue
        }
        lassign $centre x y
        set near 0
        foreach wire $wires {
            if {[wire_distance $x $y $wire] <= $along} {
                set near 1
                break
            }
        }
        if {!$near} {
            continue
        }
        set gate_net [[ord::get_db_block] findNet ${name}_tie_gates_lo]
        if {$gate_net eq "NULL"} {
            error "spares: group $group has no tie net"
        }
        # beside the group, whose cells keep their places
        set height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
        $gate_net setDoNotTouch 0
        incr cells [add_cells $name [expr {round($x)}] [expr {round($y) - 2 * $height}] $clock_mix $gate_net $gate_net]
        $gate_net setDoNotTouch 1
        incr groups
    }
    global_connect
    list $groups $cells
}
