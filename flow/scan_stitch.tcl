namespace eval bva_scan {}

proc bva_scan::driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc bva_scan::lib_cell {inst} {
    return [sta::find_liberty_cell [[$inst getMaster] getName]]
}

proc bva_scan::is_buffer {inst} {
    set cell [lib_cell $inst]
    return [expr {$cell ne "NULL" && [sta::liberty_cell_property $cell is_buffer]}]
}

proc bva_scan::is_inverter {inst} {
    set cell [lib_cell $inst]
    return [expr {$cell ne "NULL" && [sta::liberty_cell_property $cell is_inverter]}]
}

proc bva_scan::input_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# clock port behind a clock pin, through buffers, inverters and clock gates
proc bva_scan::clock_port {iterm} {
    set inverted 0
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $inverted]
            }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {[$inst findITerm GCLK] ne "NULL"} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[is_buffer $inst]} {
            set net [[input_of $inst] getNet]
        } elseif {[is_inverter $inst]} {
            set inverted [expr {!$inverted}]
            set net [[input_of $inst] getNet]
        } else {
            error "scan_stitch: clock of [[$iterm getInst] getName] comes from [$inst getName] ([[$inst getMaster] getName])"
        }
    }
    error "scan_stitch: clock of [[$iterm getInst] getName] has no driver"
}

# what D takes through buffers and inverters: a register, a constant or neither
proc bva_scan::data_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {[$inst findITerm SCD] ne "NULL"} {
            return [list register $inst]
        }
        if {[string match *__conb_* [[$inst getMaster] getName]]} {
            return [list constant $inst]
        }
        if {![is_buffer $inst] && ![is_inverter $inst]} {
            break
        }
        set net [[input_of $inst] getNet]
    }
    return {other {}}
}

proc bva_scan::center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc bva_scan::port_center {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return {}
}

proc bva_scan::distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# removes a cell whose outputs nothing reads, then its drivers that end up the same way
proc bva_scan::remove_dead {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"
                && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
            return
        }
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isInputSignal]} {
            lappend inputs $net
        }
    }
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend outputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    foreach net $outputs {
        odb::dbNet_destroy $net
    }
    foreach net $inputs {
        set driver [driver_of $net]
        if {$driver ne "NULL"} {
            remove_dead [$driver getInst]
        }
    }
}

proc bva_scan::quoted {text} {
    return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

# the database escapes brackets in flat names; the netlist and the record do not
proc bva_scan::verilog_name {inst} {
    return [regsub -all {\\(.)} [$inst getName] {\1}]
}

proc bva_scan::stitch_chains {} {
    set block [ord::get_db_block]
    set chains {clk_link {0} clk_core {1 2 3 4 5 6 7}}

    # scan flops by domain
    set domains [dict create]
    set domain_of [dict create]
    foreach cell [all_registers -edge_triggered -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[[$inst getMaster] getType] ne "CORE"} {
            continue
        }
        if {[$inst findITerm SCD] eq "NULL"} {
            error "scan_stitch: [$inst getName] ([[$inst getMaster] getName]) is no scan flop"
        }
        lassign [clock_port [$inst findITerm CLK]] port inverted
        if {$inverted} {
            error "scan_stitch: [$inst getName] takes the falling edge of $port"
        }
        if {![dict exists $chains $port]} {
            error "scan_stitch: [$inst getName] is clocked by $port, which has no chain"
        }
        dict lappend domains $port $inst
        dict set domain_of $inst $port
    }

    # synchronizer first stages: D from a constant or from the other domain's registers
    set first_stages [dict create]
    dict for {inst port} $domain_of {
        lassign [data_source [$inst findITerm D]] kind source
        if {$kind eq "constant" || ($kind eq "register" && [dict get $domain_of $source] ne $port)} {
            dict set first_stages $inst 1
        }
    }

    # order: serpentine over columns about two flop pitches wide, then cut into balanced chains
    set micron [[ord::get_db_tech] getDbUnitsPerMicron]
    set plan {}
    dict for {port flops} $domains {
        set places [dict create]
        foreach inst $flops {
            dict set places $inst [center $inst]
        }
        set xs [lmap inst $flops {lindex [dict get $places $inst] 0}]
        set ys [lmap inst $flops {lindex [dict get $places $inst] 1}]
        set x_min [tcl::mathfunc::min {*}$xs]
        set area [expr {max(1.0, double([tcl::mathfunc::max {*}$xs] - $x_min) * ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]))}]
        set column_width [expr {max(2.0 * sqrt($area / [llength $flops]), 10.0 * $micron)}]

        set keyed {}
        foreach inst $flops {
            lassign [dict get $places $inst] x y
            set column [expr {int(($x - $x_min) / $column_width)}]
            lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $x $inst]
        }
        set order [lmap item [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 -integer $keyed]]] {lindex $item 3}]

        # chain numbers from west to east, as their scan_in pins stand on the edge
        set indices [dict get $chains $port]
        set keyed {}
        foreach index $indices {
            set pin [port_center "scan_in\[$index\]"]
            lappend keyed [list [expr {[llength $pin] ? [lindex $pin 0] : $index}] $index]
        }
        set indices [lmap item [lsort -index 0 -real $keyed] {lindex $item 1}]

        set count [llength $indices]
        set total [llength $order]
        set start 0
        for {set k 0} {$k < $count} {incr k} {
            set length [expr {$total / $count + ($k < $total % $count ? 1 : 0)}]
            set chain [lrange $order $start [expr {$start + $length - 1}]]
            incr start $length
            set index [lindex $indices $k]
            if {!$length} {
                error "scan_stitch: $port has too few flops for chain $index"
            }

            # start at the end nearer scan_in
            set in_pin [port_center "scan_in\[$index\]"]
            set out_pin [port_center "scan_out\[$index\]"]
            if {[llength $in_pin] && [llength $out_pin]} {
                set head [dict get $places [lindex $chain 0]]
                set tail [dict get $places [lindex $chain end]]
                if {[distance $tail $in_pin] + [distance $head $out_pin] < [distance $head $in_pin] + [distance $tail $out_pin]} {
                    set chain [lreverse $chain]
                }
            }

            # no chain ends on a synchronizer's first stage: the nearest other flop moves to the end
            for {set last [expr {[llength $chain] - 1}]} {$last >= 0} {incr last -1} {
                if {![dict exists $first_stages [lindex $chain $last]]} {
                    break
                }
            }
            if {$last < 0} {
                error "scan_stitch: chain $index holds only synchronizer first stages"
            }
            set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]

            lappend plan [list $index $port $chain]
        }
    }
    set plan [lsort -index 0 -integer $plan]

    # stitch
    set buffer [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
    set wire_length [dict create]
    foreach entry $plan {
        lassign $entry index port chain

        set scan_in [$block findBTerm "scan_in\[$index\]"]
        set previous [$scan_in getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in\[$index\]"]
            $scan_in connect $previous
        }
        set length 0
        set place [port_center "scan_in\[$index\]"]
        foreach inst $chain {
            set scd [$inst findITerm SCD]
            $scd disconnect
            $scd connect $previous
            set previous [[$inst findITerm Q] getNet]
            if {[llength $place]} {
                set length [expr {$length + [distance $place [center $inst]]}]
            }
            set place [center $inst]
        }

        # the RTL ties scan_out low: the port leaves the tie net, which goes
        # with its drivers once nothing else reads it
        set scan_out [$block findBTerm "scan_out\[$index\]"]
        set tie [$scan_out getNet]
        if {$tie ne "NULL"} {
            $scan_out disconnect
            $tie rename "[$tie getName]_tie"
            set driver [driver_of $tie]
            if {$driver ne "NULL" && [llength [$tie getITerms]] == 1 && ![llength [$tie getBTerms]]} {
                set inst [$driver getInst]
                $driver disconnect
                remove_dead $inst
            }
            if {![llength [$tie getITerms]] && ![llength [$tie getBTerms]]} {
                odb::dbNet_destroy $tie
            }
        }
        set net [odb::dbNet_create $block "scan_out\[$index\]"]
        $scan_out connect $net
        set last [lindex $chain end]
        set cell [odb::dbInst_create $block $buffer "scan_out_buffer_$index"]
        $cell setLocation {*}[$last getLocation]
        $cell setPlacementStatus PLACED
        [$cell findITerm A] connect $previous
        [$cell findITerm X] connect $net
        set pin [port_center "scan_out\[$index\]"]
        if {[llength $pin]} {
            set length [expr {$length + [distance $place $pin]}]
        }
        dict set wire_length $index [expr {double($length) / $micron}]
    }

    # supplies of the new buffers, by the grid's connection rules
    global_connect

    # chain record for the checks and the shift simulation
    set records {}
    foreach entry $plan {
        lassign $entry index port chain
        set names [lmap inst $chain {quoted [verilog_name $inst]}]
        lappend records [join [list \
            "  \{\"index\": $index, \"clock\": [quoted $port], \"length\": [llength $chain]," \
            "   \"scan_in\": [quoted "scan_in\[$index\]"], \"scan_out\": [quoted "scan_out\[$index\]"]," \
            "   \"first\": [lindex $names 0], \"last\": [lindex $names end]," \
            "   \"wire_um\": [format %.1f [dict get $wire_length $index]]," \
            "   \"flops\": \[[join $names {, }]\]\}"] "\n"]
    }
    set channel [open $::env(OUT)/scan_chains.json w]
    puts $channel "\{\"generated_by\": \"flow/scan_stitch.tcl\", \"design\": [quoted [$block getName]],"
    puts $channel " \"chains\": \[\n[join $records ",\n"]\n \]\}"
    close $channel

    file mkdir $::env(OUT)/reports
    set channel [open $::env(OUT)/reports/scan_stitch.txt w]
    puts $channel [format "%-6s %-9s %7s %11s  %s" chain clock length wire_um last]
    foreach entry $plan {
        lassign $entry index port chain
        set line [format "%-6d %-9s %7d %11.1f  %s" $index $port [llength $chain] [dict get $wire_length $index] [verilog_name [lindex $chain end]]]
        puts $channel $line
        puts "scan_stitch: $line"
    }
    puts $channel "synchronizer first stages kept off the chain ends: [dict size $first_stages]"
    close $channel
}

bva_scan::stitch_chains
