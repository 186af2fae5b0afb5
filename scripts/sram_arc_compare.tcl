# The SRAM read arc (clock pin to dout) on one path of each group, as sign-off's session gives it and as the
# flow's session gives it
#
# ARC_ROLE=signoff: loads sign-off's session of ARC_STA_TCL (its sta.tcl: libraries, database, SPEF, SDC and
#   variables, through scripts/sram_tolerance.tcl, which also checks the worst slacks against sign-off's), takes
#   each group's worst path out of its macros (setup at the slow corner, hold at the fast one) and writes the
#   path's ends and its SRAM arc to ARC_TSV.
# ARC_ROLE=flow: loads the libraries as the flow does, by sourcing ARC_FLOW_LOAD (flow/sky130hd/load.tcl, with
#   TECH_DIR), the same database, the SDC as the flow reads it with ::clock_tree_built 1, and sign-off's SPEF per
#   corner (slow: ARC_SPEF_SLOW, fast: ARC_SPEF_FAST); reports the arcs of the paths in ARC_IN (the signoff runs'
#   files) at the matching corner, and at the fast corner the hold requirement at each group's worst hold check
#   into its macros, and fails if one differs from sign-off's by more than 1 ps.
#
# environment: ARC_ROLE, ARC_THREADS; signoff: ARC_STA_TCL, ARC_SIGNOFF_OUT, ARC_GROUPS (Tcl dict: group ->
#   instances), ARC_TSV; flow: ARC_FLOW_LOAD, TECH_DIR, ARC_ODB, ARC_SDC, ARC_SPEF_SLOW, ARC_SPEF_FAST, ARC_IN

proc fail {message} {
    puts "sram arc compare: FAIL $message"
    exit 1
}
foreach var {ARC_ROLE ARC_THREADS} { if {![info exists ::env($var)]} { fail "$var is not set" } }
if {$::env(ARC_THREADS) < 1 || $::env(ARC_THREADS) > 4} { fail "ARC_THREADS $::env(ARC_THREADS): 1 to 4" }
set script_dir [file dirname [file normalize [info script]]]
proc ns {seconds} { format %.6f [expr {$seconds * 1e9}] }
proc name {object} { sta::get_full_name $object }

# The arc's delay on a path, as the session reports it: the Delay column of the dout line of the path report.
proc arc_on_path {dout end side scene} {
    set where [list -through [get_pins $dout] -to [get_pins $end] -path_delay $side -format full_clock_expanded \
        -digits 6 -no_line_splits]
    if {$scene ne ""} { lappend where -scene $scene }
    sta::redirect_string_begin
    report_checks {*}$where
    set text [sta::redirect_string_end]
    set pattern "^\\s*(-?\[0-9.\]+)\\s+(-?\[0-9.\]+)\\s+\[v^\]\\s+[string map {[ \\[ ] \\] . \\. $ \\$} $dout]\\s+\\("
    set found [regexp -all -inline -line $pattern $text]
    if {[llength $found] != 3} { fail "no single line for $dout in the $side path report to $end[expr {$scene eq "" ? "" : " at $scene"}]:\n$text" }
    return [lindex $found 1]
}

# The hold requirement of the check at a macro input on the worst path to it: the library hold time plus the
# clock uncertainty, from the Delay column of the path report (the flow's copy scales the hold value, sign-off's
# constraints add the same figure as uncertainty at the macros' clock pins).
proc requirement_at {end side scene} {
    set where [list -to [get_pins $end] -path_delay $side -format full_clock_expanded -digits 6 -no_line_splits]
    if {$scene ne ""} { lappend where -scene $scene }
    sta::redirect_string_begin
    report_checks {*}$where
    set text [sta::redirect_string_end]
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set library [regexp -all -inline -line "^\\s*(-?\[0-9.\]+)\\s+(-?\[0-9.\]+)\\s+library $check time\\s*\$" $text]
    if {[llength $library] != 3} { fail "no single library $check time line in the $side path report to $end:\n$text" }
    set uncertainty [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock uncertainty\s*$} $text]
    if {[llength $uncertainty] > 3} { fail "more than one clock uncertainty line in the $side path report to $end" }
    set value [lindex $library 1]
    if {[llength $uncertainty]} { set value [expr {$value + [lindex $uncertainty 1]}] }
    return [format %.6f $value]
}

switch $::env(ARC_ROLE) {
    signoff {
        foreach var {ARC_STA_TCL ARC_SIGNOFF_OUT ARC_GROUPS ARC_TSV} { if {![info exists ::env($var)]} { fail "$var is not set" } }
        set sta_tcl $::env(ARC_STA_TCL)
        if {![file readable $sta_tcl]} { fail "$sta_tcl is missing" }
        # the session's values, from its 'set ::so::NAME VALUE' lines, evaluated where no command but list runs
        set reader [interp create -safe]
        set found {}
        set channel [open $sta_tcl]
        while {[gets $channel line] >= 0} {
            if {![regexp {^set ::so::(libs|odb|spef|sdc|vars|root|helper|here) (.*)$} $line -> key value]} continue
            if {![regexp {^(\[list( "[^"$\[\\]*")*\]|"[^"$\[\\]*")$} $value]} { fail "$sta_tcl: cannot parse: $line" }
            dict set found $key [$reader eval "set value $value"]
        }
        close $channel
        foreach key {libs odb spef sdc vars root helper here} {
            if {![dict exists $found $key]} { fail "$sta_tcl: no line sets ::so::$key" }
        }
        # files under the folder that sign-off wrote then are read from ARC_SIGNOFF_OUT
        set old_out [file dirname [file dirname [file dirname [dict get $found here]]]]
        set new_out [file normalize $::env(ARC_SIGNOFF_OUT)]
        proc rebase {path} {
            upvar old_out old_out new_out new_out
            if {[string first $old_out/ $path] == 0} { return $new_out/[string range $path [string length $old_out/] end] }
            return $path
        }
        set vars [dict get $found vars]
        set corner [dict get $vars SIGNOFF_CORNER]
        set mode [dict get $vars SIGNOFF_MODE]
        set report [rebase $old_out/report.json]
        if {![file readable $report]} { fail "$report is missing" }
        set channel [open $report]
        set json [read $channel]
        close $channel
        set expect {}
        foreach check {setup hold} {
            if {![regexp "\"${check}_slack_${mode}_${corner}_ns\": (-?\[0-9.eE+-\]+)" $json -> value]} {
                fail "$report has no ${check}_slack_${mode}_${corner}_ns"
            }
            lappend expect $value
        }
        array set ::env [list SRAM_LIBS [lmap lib [dict get $found libs] { rebase $lib }] \
            SRAM_ODB [rebase [dict get $found odb]] SRAM_SPEF [rebase [dict get $found spef]] \
            SRAM_SDC [dict get $found sdc] SRAM_VARS $vars SRAM_ROOT [dict get $found root] \
            SRAM_HELPER [dict get $found helper] SRAM_MASTER sky130_sram_2kbyte_1rw1r_32x512_8 \
            SRAM_GROUPS $::env(ARC_GROUPS) SRAM_MEASURE setup SRAM_EXPECT $expect \
            SRAM_OUT $::env(ARC_TSV).session SRAM_THREADS $::env(ARC_THREADS)]
        set ::sram_load_only 1
        source $script_dir/sram_tolerance.tcl

        set role [dict get $vars SIGNOFF_ROLE]
        if {$role ni {slow fast}} { fail "$sta_tcl: role $role, not slow or fast" }
        set side [expr {$role eq "slow" ? "max" : "min"}]
        set out [open $::env(ARC_TSV).tmp w]
        dict for {group names} $::env(ARC_GROUPS) {
            set cells [get_cells -quiet $names]
            if {[llength $cells] != [llength $names]} { fail "group $group: not every one of $names is in the database" }
            set pins [get_pins -of_objects $cells -filter "is_clock == 1 && direction == input"]
            set worst ""
            foreach end [sta::find_timing_paths -from $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
                if {$worst eq "" || [$end slack] < [lindex $worst 0]} {
                    set worst [list [$end slack] [name [[lindex [get_property $end points] 0] pin]] [name [$end pin]]]
                }
            }
            if {$worst eq ""} { fail "group $group: no $side path out of its macros" }
            lassign $worst slack dout end
            set arc [arc_on_path $dout $end $side ""]
            puts $out [join [list arc $group $role $side $corner $dout $end [ns $slack] $arc] \t]
            puts "sram arc compare: $group, sign-off $corner $side: $dout -> $end, arc $arc ns"
            if {$side eq "min"} {
                # and the hold requirement at the group's worst hold check into its macros' inputs
                set data [lmap pin [get_pins -of_objects $cells -filter "direction == input"] {
                    if {[get_property $pin is_clock]} continue
                    set pin
                }]
                set in ""
                foreach end [sta::find_timing_paths -to $data -path_delay min -group_path_count 1 -endpoint_path_count 1] {
                    if {$in eq "" || [$end slack] < [$in slack]} { set in $end }
                }
                if {$in eq ""} { fail "group $group: no hold path into its macros" }
                # the path end lives only until the next report, so its figures are taken first
                set pin [name [$in pin]]
                set start [name [get_property $in startpoint]]
                set in_slack [ns [$in slack]]
                set requirement [requirement_at $pin min ""]
                puts $out [join [list check $group $role $side $corner $start $pin $in_slack $requirement] \t]
                puts "sram arc compare: $group, sign-off $corner hold check at $pin: requirement $requirement ns"
            }
        }
        close $out
        file rename -force $::env(ARC_TSV).tmp $::env(ARC_TSV)
    }
    flow {
        foreach var {ARC_FLOW_LOAD TECH_DIR ARC_ODB ARC_SDC ARC_SPEF_SLOW ARC_SPEF_FAST ARC_IN} {
            if {![info exists ::env($var)]} { fail "$var is not set" }
        }
        foreach file [concat [list $::env(ARC_FLOW_LOAD) $::env(TECH_DIR)/tech.tcl $::env(ARC_ODB) $::env(ARC_SDC) \
                                   $::env(ARC_SPEF_SLOW) $::env(ARC_SPEF_FAST)] $::env(ARC_IN)] {
            if {![file readable $file]} { fail "$file is missing" }
        }
        set_thread_count $::env(ARC_THREADS)
        suppress_message STA 1212
        # the flow's views, as its layout sessions read them
        if {[catch { source $::env(ARC_FLOW_LOAD) } message]} {
            fail "$::env(ARC_FLOW_LOAD) does not load with $::env(TECH_DIR)/tech.tcl (make tech writes it): $message"
        }
        read_db $::env(ARC_ODB)
        set ::clock_tree_built 1
        read_sdc $::env(ARC_SDC)
        sky130hd::apply_settings
        foreach {scene spef} [list slow $::env(ARC_SPEF_SLOW) fast $::env(ARC_SPEF_FAST)] {
            sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
            read_spef -corner $scene $spef
            sta::set_path_divider /
        }
        set rows 0
        set checks 0
        set worst 0.0
        foreach file $::env(ARC_IN) {
            set channel [open $file]
            while {[gets $channel line] >= 0} {
                set words [split $line \t]
                if {[llength $words] != 9 || [lindex $words 0] ni {arc check}} { fail "$file: unparsed line: $line" }
                lassign $words what group role side corner dout end slack signoff_value
                if {$what eq "arc"} {
                    set flow_value [arc_on_path $dout $end $side $role]
                    set shown $dout
                    incr rows
                } else {
                    set flow_value [requirement_at $end $side $role]
                    set shown "hold requirement at $end"
                    incr checks
                }
                set difference [expr {abs($flow_value - $signoff_value)}]
                set worst [expr {max($worst, $difference)}]
                puts [format "sram arc compare: %-5s %-4s %-13s %s: sign-off %s ns, flow %s ns, difference %.1f ps" \
                    $group [expr {$side eq "max" ? "setup" : "hold"}] $corner $shown $signoff_value $flow_value [expr {$difference * 1000}]]
                if {$difference > 0.001} { lappend differ "$group $corner $shown" }
            }
            close $channel
        }
        if {!$rows || !$checks} { fail "no arc or no hold check to compare in $::env(ARC_IN)" }
        if {[info exists differ]} { fail "the flow's figures differ from sign-off's by more than 1 ps on [join $differ {, }]" }
        puts "sram arc compare: PASS, $rows arcs and $checks hold requirements, the flow's agree with sign-off's within [format %.2f [expr {$worst * 1000}]] ps"
    }
    default { fail "ARC_ROLE $::env(ARC_ROLE): signoff or flow" }
}
