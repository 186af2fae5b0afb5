# gatesyn script: gatesyn tools/synth.tcl DESIGN_JSON TECH_DIR SDC OUT_DIR THREADS

lassign $argv design_json tech_dir sdc out_dir threads
file mkdir $out_dir

proc json_list {text key} {
    if {![regexp "\"$key\"\\s*:\\s*\\\[(\[^\\\]\]*)\\\]" $text -> body]} {
        return {}
    }
    set items {}
    foreach {match item} [regexp -all -inline {"([^"]*)"} $body] {
        lappend items $item
    }
    return $items
}

proc lines_of {path} {
    set channel [open $path]
    set items [split [string trim [read $channel]] "\n"]
    close $channel
    return $items
}

# design files
set channel [open $design_json]
set design_text [read $channel]
close $channel
set rtl_files [json_list $design_text files]
if {![llength $rtl_files]} {
    error "no files listed in $design_json"
}
set top bva
regexp {"top"\s*:\s*"([^"]+)"} $design_text -> top

# libraries: slow corner first, it sets the units; the macro's last
source $tech_dir/tech.tcl
set_thread_count $threads
read_liberty -dont_use [lines_of $tech_dir/synth_dont_use.txt] $::cell_lib(slow)
read_liberty $::sram_view_max(slow)
read_lef $::tech_lef $::cell_lef $::sram_lef

# settings
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
foreach include [json_list $design_text inc] {
    read_rtl -include $include
}
read_rtl -top $top {*}$rtl_files
link_design $top

read_sdc -read_dir /opt/signoff $sdc

synthesize

# netlist and reports
write_netlist $out_dir/synth.v
report_results > $out_dir/synth_results.txt
report_cell_usage -flat > $out_dir/synth_cells.txt
report_design_area > $out_dir/synth_area.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
report_wns > $out_dir/synth_wns.txt
report_tns > $out_dir/synth_tns.txt
report_estimate > $out_dir/synth_estimate.txt
