# sky130hd views, corners and settings for a layout session

namespace eval sky130hd {
    variable dir [file dirname [file normalize [info script]]]
}
source $::env(TECH_DIR)/tech.tcl
source $sky130hd::dir/settings.tcl
source $sky130hd::dir/extract.tcl

read_lef $::tech_lef
read_lef $::cell_lef
if {[info exists ::sram_lef]} {
    read_lef $::sram_lef
}

# the flow repairs at the slow and the fast corner; the SRAM's scaled copy times
# the late side at slow and the early side at fast, its typical view the other
define_corners slow fast
foreach corner {slow fast} {
    read_liberty -corner $corner $::cell_lib($corner)
    if {[info exists ::sram_lef]} {
        read_liberty -corner $corner -max $::sram_repair_max($corner)
        read_liberty -corner $corner -min $::sram_repair_min($corner)
    }
}

# estimate RC, excluded cells and routing layers; each read of the constraints calls it again
proc sky130hd::apply_settings {} {
    variable dir
    source $dir/layer_rc.tcl
    set_dont_use $::dont_use
    set_routing_layers -signal $::layers(signal) -clock $::layers(clock)
}
