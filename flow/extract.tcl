# extraction of a routed DEF by the flow's one extraction procedure (the kit's
# rules of each corner, every cut layer's resistance set): the only session in
# which the flow and its checks extract. It runs in OpenROAD, whose extractor
# is sign-off's (make extraction-check holds the makefiles to that).
#
# LAYOUT_DEF the layout; RC_CORNER one or more corner roles (slow, typical,
# fast); SPEF as many files, in the same order

source $::env(TECH_DIR)/tech.tcl
source [file join [file dirname [file normalize [info script]]] sky130hd extract.tcl]
set_thread_count $::env(THREADS)

if {[llength $::env(RC_CORNER)] != [llength $::env(SPEF)] || [llength $::env(SPEF)] == 0} {
    error "extract: RC_CORNER and SPEF name the same number of corners and files"
}
read_lef $::tech_lef
read_lef $::cell_lef
read_lef $::sram_lef
read_def $::env(LAYOUT_DEF)

foreach role $::env(RC_CORNER) spef $::env(SPEF) {
    sky130hd::extract $role $spef
}
