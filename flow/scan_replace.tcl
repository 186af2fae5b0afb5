namespace eval bva_scan {}

# a procedure of its own keeps the flow's variables (block, place) untouched
proc bva_scan::replace_flops {} {
    set db [ord::get_db]
    set block [ord::get_db_block]

    # flip-flops by their library cells; the SRAM macros keep their own registers
    set flops {}
    foreach cell [all_registers -edge_triggered -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[[$inst getMaster] getType] eq "CORE"} {
            lappend flops $inst
        }
    }

    # scan twin of each master: sky130_fd_sc_hd__dfrtp_2 -> sky130_fd_sc_hd__sdfrtp_2
    set twins [dict create]
    set missing {}
    foreach inst $flops {
        set master [$inst getMaster]
        set name [$master getName]
        if {[dict exists $twins $name] || $name in $missing} {
            continue
        }
        set twin [$db findMaster [regsub {__} $name {__s}]]
        set pins {}
        if {$twin ne "NULL"} {
            foreach mterm [$twin getMTerms] {
                lappend pins [$mterm getName]
            }
        }
        set needed {SCD SCE}
        foreach mterm [$master getMTerms] {
            lappend needed [$mterm getName]
        }
        set absent {}
        foreach pin $needed {
            if {$pin ni $pins} {
                lappend absent $pin
            }
        }
        if {$twin eq "NULL" || [llength $absent]} {
            lappend missing $name
        } else {
            dict set twins $name $twin
        }
    }
    if {[llength $missing]} {
        error "scan_replace: no scan twin with the same pins for [join [lsort $missing] {, }]"
    }

    # scan enable net, behind a port buffer if the floorplan added one
    set scan_en [[$block findBTerm scan_en] getNet]
    while {[llength [$scan_en getITerms]] == 1} {
        set buffer [[lindex [$scan_en getITerms] 0] getInst]
        set cell [sta::find_liberty_cell [[$buffer getMaster] getName]]
        if {$cell eq "NULL" || ![sta::liberty_cell_property $cell is_buffer]} {
            break
        }
        set scan_en [[$buffer getFirstOutput] getNet]
    }

    # swap
    # odb refuses swapMaster between masters with different pins, so each flop
    # is rebuilt under its own name with every connection carried over.
    set counts [dict create]
    foreach inst $flops {
        set name [$inst getName]
        set master [$inst getMaster]
        set twin [dict get $twins [$master getName]]
        set module [$inst getModule]

        $inst rename "${name}__plain"
        set scan [odb::dbInst_create $block $twin $name]
        if {$module ne [$block getTopModule]} {
            $module addInst $scan
        }
        if {[$inst isPlaced]} {
            $scan setOrient [$inst getOrient]
            $scan setLocation {*}[$inst getLocation]
            $scan setPlacementStatus [$inst getPlacementStatus]
        }

        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            set pin [$scan findITerm [[$iterm getMTerm] getName]]
            $pin connect $net
            if {[$iterm isSpecial]} {
                $pin setSpecial
            }
        }
        odb::dbInst_destroy $inst

        # SCD holds the flop's own Q until the chains are stitched, so that no
        # shared tie net pulls the flops together in global placement
        set q [$scan findITerm Q]
        if {[$q getNet] eq "NULL"} {
            $q connect [odb::dbNet_create $block "${name}__q"]
        }
        [$scan findITerm SCD] connect [$q getNet]
        [$scan findITerm SCE] connect $scan_en

        dict incr counts "[$master getName] [$twin getName]"
    }

    # report
    file mkdir $::env(OUT)/reports
    set channel [open $::env(OUT)/reports/scan_replace.txt w]
    set total 0
    foreach key [lsort [dict keys $counts]] {
        lassign $key plain twin
        set line [format "%-28s -> %-28s %6d" $plain $twin [dict get $counts $key]]
        puts $channel $line
        puts "scan_replace: $line"
        incr total [dict get $counts $key]
    }
    puts $channel [format "%-60s %6d" total $total]
    puts $channel "scan enable net [$scan_en getName]"
    close $channel
    puts "scan_replace: $total flops on scan enable net [$scan_en getName]"
}

bva_scan::replace_flops
