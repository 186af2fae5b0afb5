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
read_liberty $::sram_lib
read_db $out/final.odb

# the driving cell of the clock port would count into every arc of the model
set sdc_text [read [open $::env(SDC)]]
set view_sdc $out/views/${design}_view.sdc
set channel [open $view_sdc w]
foreach line [split $sdc_text "\n"] {
    if {![string match "set_driving_cell*" [string trim $line]]} {
        puts $channel $line
    }
}
close $channel
set ::clock_tree_built 1
read_sdc $view_sdc
source $::rc_script

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::rcx_rules($corner)
write_spef $out/views/${design}_$::corner_name($corner)_view.spef
read_spef $out/views/${design}_$::corner_name($corner)_view.spef
write_timing_model -library_name ${design}_$::corner_name($corner) -cell_name $design \
    $out/views/${design}_$::corner_name($corner).lib
