# globals of a stage and the technology commands that its loading and read_constraints run, on an empty design

namespace eval settings_dump {
    variable lines {}
    variable skipped {env errorInfo errorCode auto_index auto_path argv argc argv0 tcl_platform tcl_pkgPath
                      tcl_library tcl_patchLevel tcl_version tcl_interactive}
}

# commands are logged as they run; read_sdc is logged only, since no design is read
foreach name {set_thread_count read_lef read_liberty define_corners make_tracks read_sdc set_layer_rc set_wire_rc
              set_dont_use set_routing_layers} {
    rename $name settings_dump::original_$name
    proc $name {args} [string map [list @name@ $name] {
        lappend settings_dump::lines [list command @name@ {*}$args]
        if {"@name@" ne "read_sdc"} {
            uplevel 1 [list settings_dump::original_@name@ {*}$args]
        }
    }]
}
unset name

source [file join $::env(FLOW_DIR) load.tcl]

# an empty design with tracks, which the routing layers need
set settings_dump::netlist [file join [file dirname $::env(DUMP_FILE)] settings_dump.v]
set channel [open $settings_dump::netlist w]
puts $channel "module settings_dump;\nendmodule"
close $channel
unset channel
read_verilog $settings_dump::netlist
link_design settings_dump
[ord::get_db_block] setDieArea [odb::Rect settings_dump::die 0 0 100000 100000]
source $::env(TECH_DIR)/tracks.tcl
read_constraints

foreach name [lsort [info globals]] {
    if {$name in $settings_dump::skipped} {
        continue
    }
    if {[array exists ::$name]} {
        foreach {key value} [lsort -stride 2 -index 0 [array get ::$name]] {
            lappend settings_dump::lines [list array $name $key $value]
        }
    } else {
        lappend settings_dump::lines [list variable $name [set ::$name]]
    }
}

set channel [open $::env(DUMP_FILE) w]
puts $channel [join $settings_dump::lines "\n"]
close $channel
puts "settings dump: [llength $settings_dump::lines] lines in $::env(DUMP_FILE)"
