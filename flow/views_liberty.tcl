# Liberty of the block at one corner, in a session of its own

set flow_dir [file dirname [file normalize [info script]]]
set out $::env(OUT)
set design $::env(DESIGN)
set corner $::env(VIEW_CORNER)
source $::env(TECH_DIR)/tech.tcl
source $flow_dir/sky130hd/settings.tcl
source $flow_dir/settings.tcl
set_thread_count $::env(THREADS)

read_lef $::tech_lef
read_lef $::cell_lef
read_lef $::sram_lef
read_liberty $::cell_lib($corner)
read_liberty -max $::sram_view_max($corner)
read_liberty -min $::sram_view_min($corner)
read_db $out/final.odb

# functional constraints without the drivers
# A driving cell on the clock port would be counted into every arc of the
# model, and the top adds its own. scan_en and test_mode stay free, so that
# the model keeps arcs on the test ports too.
set channel [open $::env(SDC)]
set sdc_text [read $channel]
close $channel
set work $out/views_work
file mkdir $work
set view_sdc $work/${design}_liberty.sdc
set channel [open $view_sdc w]
foreach line [split $sdc_text "\n"] {
    if {![string match "set_driving_cell*" [string trim $line]]} {
        puts $channel $line
    }
}
close $channel
set ::clock_tree_built 1
read_sdc $view_sdc

read_spef $out/views/${design}_$::corner_name($corner).spef
write_timing_model -library_name ${design}_$::corner_name($corner) -cell_name $design \
    $out/views/${design}_$::corner_name($corner).lib
