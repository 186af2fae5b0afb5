# port arcs at one corner, from the routed block or from its Liberty view

set flow_dir [file dirname [file normalize [info script]]]
set out $::env(OUT)
set design $::env(DESIGN)
set corner $::env(VIEW_CORNER)
set side $::env(VIEW_SIDE)
source $::env(TECH_DIR)/tech.tcl
source $flow_dir/settings.tcl
set_thread_count $::env(THREADS)
set views $out/views
set label $::corner_name($corner)

read_lef $::tech_lef
read_lef $::cell_lef
read_lef $::sram_lef
read_liberty $::cell_lib($corner)
read_liberty -max $::sram_view_max($corner)
read_liberty -min $::sram_view_min($corner)

# the block itself, or its abstract and model in a wrapper of the same ports
if {$side eq "routed"} {
    read_db $out/final.odb
    read_spef $views/${design}_$label.spef
} else {
    read_lef $views/$design.lef
    read_liberty $views/${design}_$label.lib
    set channel [open $views/$design.v]
    set netlist [read $channel]
    close $channel
    set header [string range $netlist 0 [string first "\n wire " $netlist]]
    set names {}
    set declarations {}
    foreach {line direction range name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+);} $header] {
        lappend names $name
        lappend declarations "  $direction $range$name;"
    }
    if {![llength $names]} {
        error "views_arcs: no ports found in $design.v"
    }
    set wrapper $out/views_work/${design}_wrapper.v
    file mkdir [file dirname $wrapper]
    set channel [open $wrapper w]
    puts $channel "module ${design}_wrapper ([join $names {, }]);"
    puts $channel [join $declarations "\n"]
    puts $channel "  $design u_$design ([join [lmap name $names {format .%s(%s) $name $name}] {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $wrapper
    link_design ${design}_wrapper
}

# clocks and derates as the block's hand-off constraints give them
# The routed block is derated as at sign-off and the model is timed as
# written, so that a derate missing from the model shows as a difference.
set channel [open $views/${design}_func.sdc]
foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {[regexp {^(create_clock|set_clock_uncertainty|set sram_master|set sram_cells) } $line]
        || ($side eq "routed" && [string match "set_timing_derate *" $line])} {
        eval $line
    }
}
close $channel
set_propagated_clock [all_clocks]

# drivers and load of the constraints, budgets of zero
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {clk_core clk_link}]
set_load 0.020 [all_outputs]
set_input_delay 0 -clock clk_link [get_ports {s_axis_tdata[0] s_axis_tvalid}]
set_input_delay 0 -clock clk_core [get_ports m_axis_tready]
set_output_delay 0 -clock clk_link [get_ports s_axis_tready]
set_output_delay 0 -clock clk_core [get_ports {m_axis_tdata[0] m_axis_tvalid}]

proc path_figure {label args} {
    with_output_to_variable text { report_checks {*}$args -digits 4 -format full }
    if {![regexp {(-?[0-9.]+)\s+data arrival time} $text -> arrival]
        || ![regexp {\n\s*(-?[0-9.]+)\s+slack} $text -> slack]} {
        error "views_arcs: no path for $label"
    }
    return [list $arrival $slack]
}

# port arcs in ns
# An output's figure is its arrival after the clock edge at the clock port.
# An input's setup is the period less the setup slack, and its hold the
# negated hold slack.
set lines {}
foreach port {m_axis_tdata[0] m_axis_tvalid s_axis_tready} {
    lassign [path_figure $port -to [get_ports $port] -path_delay max] arrival
    lappend lines "$port clock_to_output_max $arrival"
    lassign [path_figure $port -to [get_ports $port] -path_delay min] arrival
    lappend lines "$port clock_to_output_min $arrival"
}
foreach {port clock} {s_axis_tdata[0] clk_link s_axis_tvalid clk_link m_axis_tready clk_core} {
    set period [get_property [get_clocks $clock] period]
    lassign [path_figure $port -from [get_ports $port] -path_delay max] arrival slack
    lappend lines "$port setup [format %.4f [expr {$period - $slack}]]"
    lassign [path_figure $port -from [get_ports $port] -path_delay min] arrival slack
    lappend lines "$port hold [format %.4f [expr {-$slack}]]"
}

# mean register clock arrival, from which the port budgets count
if {$side eq "routed"} {
    set ::clock_tree_built 1
    source /opt/signoff/sdc.tcl
    foreach clock {clk_core clk_link} {
        lappend lines "$clock mean_arrival [format %.4f [mean_clock_arrival $clock]]"
    }
}

file mkdir $out/reports
set channel [open $out/reports/views_arcs_${label}_$side.txt w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
