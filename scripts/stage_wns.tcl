# worst setup and hold slack of the routed layout on extracted parasitics, timed and reported as the stages do

source [file join $::env(FLOW_DIR) load.tcl]
read_db $::env(LAYOUT_ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)

source [file join [file dirname [file normalize [info script]]] layer_rc_annotation.tcl]
set unannotated [unannotated_drivers]
if {[llength $unannotated] > 0} {
    puts "stage_wns: [llength $unannotated] loaded nets without parasitics, driven by [lindex $unannotated 0] first"
    exit 1
}

# the stages' own report, into the closure folder
set ::out $::env(ROUTED_DIR)
report_stage routed
