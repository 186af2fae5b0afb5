# spare cell groups for metal-only changes, placed where the registers are

namespace eval spares {
    variable settings
    array set settings {
        reach 180
        bin 20
        prefix spare
    }
    # one group's mix, by master and count
    variable mix {
        sky130_fd_sc_hd__inv_2 2
        sky130_fd_sc_hd__buf_2 1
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
}

proc spares::is_register {inst} {
    set master [$inst getMaster]
    expr {[$master isSequential] && ![string match *dlclkp* [$master getName]]
          && ![string match $::spares::settings(prefix)_* [$inst getName]]}
}

# register counts in square bins
proc spares::register_bins {} {
    variable settings
    set step [expr {$settings(bin) * [[ord::get_db_tech] getDbUnitsPerMicron]}]
    set bins [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_register $inst]} {
            continue
        }
        set box [$inst getBBox]
        set key [list [expr {([$box xMin] + [$box xMax]) / 2 / $step}] [expr {([$box yMin] + [$box yMax]) / 2 / $step}]]
        dict incr bins $key
    }
    return $bins
}

# Greedy cover: each site is the centre of a register bin, and covers every
# bin whose farthest corner lies within reach of it. Gains only fall as bins
# are covered, so a site whose gain holds after a recount is the best.
proc spares::sites {} {
    variable settings
    set bins [register_bins]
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

# the groups, each in two short rows about its site; the legalizer takes them
# into the rows nearby
proc spares::insert {} {
    variable settings
    variable mix
    set block [ord::get_db_block]
    set height [[[lindex [$block getRows] 0] getSite] getHeight]
    set groups 0
    set cells 0
    foreach site [sites] {
        lassign $site x y
        set name $settings(prefix)_$groups
        set gate_net [tie ${name}_tie_gates $x $y]
        set flop_net [tie ${name}_tie_flops $x [expr {$y + $height}]]
        set offset 0
        set row 0
        foreach {master_name count} $mix {
            set master [[ord::get_db] findMaster $master_name]
            if {$master eq "NULL"} {
                error "spares: no master $master_name"
            }
            set flop [$master isSequential]
            for {set index 0} {$index < $count} {incr index} {
                set kind [string map {sky130_fd_sc_hd__ {}} $master_name]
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
        $gate_net setDoNotTouch 1
        $flop_net setDoNotTouch 1
        incr groups
    }
    global_connect
    return [list $groups $cells]
}
