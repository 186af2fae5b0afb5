# die, core, rows and tracks; then a dump of macros, drivers and ports for flow/floorplan.py

source [file join [file dirname [file normalize [info script]]] load.tcl]
read_verilog $out/synth.v
link_design $design

source $::env(OUTLINE)
initialize_floorplan -die_area $::outline(die) -core_area $::outline(core) -site unithd
source $::env(TECH_DIR)/tracks.tcl
read_constraints

set block [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]

proc um {value} {
    format %.3f [expr {double($value) / $::micron}]
}

proc box_json {box} {
    return "\[[um [$box xMin]], [um [$box yMin]], [um [$box xMax]], [um [$box yMax]]\]"
}

proc quoted {text} {
    return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

set masters {}
set macros {}
set drivers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    dict set masters [$master getName] $master
    lappend macros "{\"name\": [quoted [$inst getName]], \"master\": [quoted [$master getName]]}"

    # the cell that drives each signal input of the macro
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} {
            continue
        }
        foreach other [$net getITerms] {
            if {![$other isOutputSignal]} {
                continue
            }
            # and the cell ahead of it, if that drives it alone
            set cell [$other getInst]
            set before ""
            set before_width 0
            foreach input [$cell getITerms] {
                if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
                    continue
                }
                foreach source [[$input getNet] getITerms] {
                    if {[$source isOutputSignal] && [llength [[$input getNet] getITerms]] == 2} {
                        set before [[$source getInst] getName]
                        set before_width [um [[[$source getInst] getMaster] getWidth]]
                    }
                }
            }
            lappend drivers "{\"name\": [quoted [$cell getName]], \"master\": [quoted [[$cell getMaster] getName]], \"macro\": [quoted [$inst getName]], \"pin\": [quoted [[$iterm getMTerm] getName]], \"fanout\": [llength [$net getITerms]], \"width\": [um [[$cell getMaster] getWidth]], \"before\": [quoted $before], \"before_width\": $before_width}"
        }
    }
}

set master_json {}
dict for {name master} $masters {
    set pins {}
    foreach mterm [$master getMTerms] {
        set shapes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes "{\"layer\": [quoted [[$box getTechLayer] getName]], \"box\": [box_json $box]}"
            }
        }
        lappend pins "[quoted [$mterm getName]]: {\"direction\": [quoted [$mterm getIoType]], \"use\": [quoted [$mterm getSigType]], \"shapes\": \[[join $shapes {, }]\]}"
    }
    lappend master_json "[quoted $name]: {\"width\": [um [$master getWidth]], \"height\": [um [$master getHeight]], \"pins\": {[join $pins {, }]}}"
}

set ports {}
foreach bterm [$block getBTerms] {
    lappend ports "{\"name\": [quoted [$bterm getName]], \"direction\": [quoted [$bterm getIoType]], \"use\": [quoted [$bterm getSigType]]}"
}

set row [lindex [$block getRows] 0]
set site [$row getSite]
set channel [open $out/floorplan_dump.json w]
puts $channel "{"
puts $channel "\"die\": [box_json [$block getDieArea]],"
puts $channel "\"core\": [box_json [$block getCoreArea]],"
puts $channel "\"row_height\": [um [$site getHeight]], \"site_width\": [um [$site getWidth]],"
puts $channel "\"outer_south\": $::outline(outer_south), \"outer_north\": $::outline(outer_north),"
puts $channel "\"pin_layers\": {\"horizontal\": [quoted $::pin_layer_hor], \"vertical\": [quoted $::pin_layer_ver]},"
puts $channel "\"masters\": {[join $master_json {, }]},"
puts $channel "\"macros\": \[[join $macros {, }]\],"
puts $channel "\"drivers\": \[[join $drivers {, }]\],"
puts $channel "\"ports\": \[[join $ports {, }]\]"
puts $channel "}"
close $channel

write_db $out/2_1_init.odb
