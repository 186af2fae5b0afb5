# libraries, corners and constraints shared by every stage

set flow_dir [file dirname [file normalize [info script]]]
set out $::env(OUT)
set design $::env(DESIGN)
source $::env(TECH_DIR)/tech.tcl
source $flow_dir/settings.tcl
set_thread_count $::env(THREADS)

read_lef $::tech_lef
read_lef $::cell_lef
read_lef $::sram_lef

# the flow repairs at the slow and the fast corner; the SRAM view is typical at both
define_corners slow fast
foreach corner {slow fast} {
    read_liberty -corner $corner $::cell_lib($corner)
    read_liberty -corner $corner $::sram_repair_lib
}

proc read_constraints {} {
    read_sdc $::env(SDC)
    source $::rc_script
    set_dont_use $::dont_use
    set_routing_layers -signal $::layers(signal) -clock $::layers(clock)
}

proc report_stage {stage} {
    set report $::out/reports/$stage.txt
    file mkdir [file dirname $report]
    set metrics [dict create stage $stage]
    foreach corner {slow fast} {
        dict set metrics wns_$corner [format %.3f [sta::worst_slack_cmd max]]
    }
    with_output_to_variable setup_text { report_worst_slack -max -digits 3 }
    with_output_to_variable hold_text { report_worst_slack -min -digits 3 }
    with_output_to_variable tns_text { report_tns -digits 3 }
    with_output_to_variable area_text { report_design_area }
    set channel [open $report w]
    puts $channel "stage $stage"
    puts $channel [string trim $setup_text]
    puts $channel [string trim $hold_text]
    puts $channel [string trim $tns_text]
    puts $channel [string trim $area_text]
    puts $channel "instances [llength [[ord::get_db_block] getInsts]]"
    close $channel
    puts [string trim "$setup_text\n$hold_text\n$tns_text\n$area_text"]
}

proc save_stage {stage} {
    write_db $::out/$stage.odb
    write_def $::out/$stage.def
}
