# hand-off views: netlists, abstract, parasitics and constraints

source [file join [file dirname [file normalize [info script]]] load.tcl]
read_db $out/final.odb
set views $out/views
file mkdir $views

# netlists
write_verilog -remove_cells [concat $::fill_cells $::tap_cell $::endcap_cell $::decap_cells] $views/$design.v
write_verilog -include_pwr_gnd -remove_cells $::fill_cells $views/${design}_pg.v

# parasitics for each corner: written before this session by flow/extract.tcl
foreach corner {slow typical fast} {
    if {![file exists $views/${design}_$::corner_name($corner).spef]} {
        error "views: no parasitics for $corner in $views"
    }
}

# supply pins
# The grid's block pins are the met5 straps alone. The met4 straps are added
# as a second port of each supply in this session only, so that the abstract
# offers them too. The database on disk keeps its pins.
set block [ord::get_db_block]
foreach supply {VPWR VGND} {
    set pin [odb::dbBPin_create [$block findBTerm $supply]]
    foreach swire [[$block findNet $supply] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "met4" || [$box getWireShapeType] ne "STRIPE"} {
                continue
            }
            odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }
    if {![llength [$pin getBoxes]]} {
        error "views: no met4 strap found on $supply"
    }
    $pin setPlacementStatus FIRM
}

# abstract
# Every layer that the block uses is blocked over the whole die. met5 holds
# only the supply straps, which are pins, so its obstruction is taken out to
# let the top reach them and route between them.
write_abstract_lef -bloat_occupied_layers $views/$design.lef
set channel [open $views/$design.lef]
set lef [read $channel]
close $channel
set lifted [regsub {\n    LAYER met5 ;\n     RECT [^\n]*;} $lef "" lef]
if {$lifted != 1} {
    error "views: expected one met5 obstruction in $design.lef, found $lifted"
}
set channel [open $views/$design.lef w]
puts -nonewline $channel $lef
close $channel

# constraints by mode, as sign-off reads them
# The copies take the clock tree as built and hold the test controls low in
# the functional mode, in place of the switches that the flow and sign-off set.
# ::clock_tree_built stays set, because the layout tool's copy of the sign-off
# helper adds the reference pins of the port delays only when it is.
foreach {mode source} [list func $::env(SDC) scan_shift $::env(SCAN_SDC)] {
    set channel [open $source]
    set sdc [read $channel]
    close $channel
    set found [regsub {if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{\n\s*(set_propagated_clock [^\n]*)\n\}} $sdc "set ::clock_tree_built 1\n\\1" sdc]
    if {$found != 1} {
        error "views: $mode constraints have no clock tree switch"
    }
    if {$mode eq "func"} {
        set held "# test controls, low in functional mode\nset_case_analysis 0 \[get_ports scan_en\]\nset_case_analysis 0 \[get_ports test_mode\]\n"
        set found [regsub {# test controls\n(#[^\n]*\n)*if \{\[info exists ::env\(SIGNOFF_MODE\)\][^\n]*\{\n(\s+set_case_analysis 0 [^\n]*\n)+\}\n} $sdc $held sdc]
        if {$found != 1} {
            error "views: func constraints have no test mode switch"
        }
    }
    # the SRAM's corner derates belong to sign-off's sessions of one corner; the
    # copies keep the other branch, for readers of the scaled SRAM views
    set pattern {set sram_corner \[expr[^\n]*\n.*?\n\} else \{\n(.*?)\n\}\n}
    if {![regexp $pattern $sdc -> typical_branch]} {
        error "views: $mode constraints have no SRAM corner switch"
    }
    set note "# the SRAM is timed here by its views scaled to each corner; read with its typical\n# view alone at the slow or fast corner, it needs the corner derates of the integration notes\n"
    regsub $pattern $sdc "$note[regsub -all -line {^    } $typical_branch {}]\n" sdc
    if {[regexp {::env|info exists|hold_test_ports} $sdc word]} {
        error "views: $mode constraints still hold a switch ($word)"
    }
    set channel [open $views/${design}_$mode.sdc w]
    puts -nonewline $channel $sdc
    close $channel
}
