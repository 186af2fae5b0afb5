# functional ECO: the edit list on release 1.6's final database, spare cells only

source [file join [file dirname [file normalize [info script]]] load.tcl]
read_db $::env(ECO_START)
set block [ord::get_db_block]
set instances_before [llength [$block getInsts]]

# read the edit list
set edits {}
set channel [open $::env(ECO_EDITS)]
foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    if {[llength $line] != 3} {
        error "eco: malformed edit '$line'"
    }
    lappend edits $line
}
close $channel

# a spare keeps its place and master; only its pins and the pins of the
# gates that it feeds move to other nets
set changed [dict create]
set created {}
foreach edit $edits {
    lassign $edit inst_name pin_name net_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "eco: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "eco: $inst_name has no pin $pin_name"
    }
    # the database keeps a bus bit's brackets escaped
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {\[ \\\[ \] \\\]} $net_name]]
    }
    if {$net eq "NULL"} {
        if {![string match eco_* $net_name]} {
            error "eco: no net $net_name, and only eco_* nets are new"
        }
        set net [odb::dbNet_create $block $net_name]
        $net setSigType SIGNAL
        lappend created $net_name
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {$old eq $net} {
            error "eco: $inst_name/$pin_name is already on $net_name"
        }
        dict set changed [$old getName] 1
        $old setDoNotTouch 0
    }
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    dict set changed [$net getName] 1
}

# the changed nets lose their wires; the routing stage draws them again
foreach net_name [dict keys $changed] {
    set net [$block findNet $net_name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

if {[llength [$block getInsts]] != $instances_before} {
    error "eco: the instance count changed"
}

set channel [open $out/eco_nets.txt w]
puts $channel [join [lsort [dict keys $changed]] "\n"]
close $channel
puts "eco: [llength $edits] pin edits, [llength $created] new nets, [dict size $changed] nets to route"
save_stage eco_1_netlist

# release 1.6's global routes, which the layer RC check reads on the final database
write_guides $out/eco_1_netlist.guide
