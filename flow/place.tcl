# global placement, then scan stitching by location

source [file join [file dirname [file normalize [info script]]] load.tcl]
read_db $out/2_floorplan.odb
read_constraints

set place(density) 0.60
set place(pad_left) 1
set place(pad_right) 1

# the layout tool's own options, among them the placement draw
set place(options) [expr {[info exists ::env(PLACE_OPTIONS)] ? $::env(PLACE_OPTIONS) : {}}]

# conb_1 beside some cells breaks npc.2
set_placement_padding -masters $::tie_cell -left 1 -right 1

# the nets into the SRAM pins stay as they are, since a buffer that timing-driven
# placement puts on one leaves the pin far from its inverter (0.385 ns, where the
# macro allows 0.04 ns)
source $out/floorplan_drivers.tcl
foreach name $::sram_pin_drivers {
    foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
        if {[$iterm isOutputSignal]} {
            [$iterm getNet] setDoNotTouch 1
        }
    }
}

global_placement -timing_driven -density $place(density) \
    -pad_left $place(pad_left) -pad_right $place(pad_right) {*}$place(options)

# registers out of the strips beyond the SRAM rows (flow/strips.tcl)
source $flow_dir/strips.tcl
puts "placement: [strips::clear 0] registers moved out of the strips beyond the SRAM rows"

if {[file exists $flow_dir/scan_stitch.tcl]} {
    source $flow_dir/scan_stitch.tcl
}

report_stage 3_1_global_place
save_stage 3_1_global_place
