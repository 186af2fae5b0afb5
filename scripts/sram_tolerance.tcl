# The block's tolerance to a slower or faster SRAM macro, measured on one sign-off session (one mode, one corner)
#
# Loads what the sign-off command loaded for that mode and corner (its libraries, database, SPEF, SDC and
# variables, which scripts/sram_tolerance.py parses from the session's sta.tcl), checks that the worst setup
# and hold slacks equal sign-off's, then, for each group of macros on its own, scales the macro view's read
# delay (clk0->dout0, clk1->dout1) with an instance derate and the view's setup or hold constraints with an
# instance check derate, and finds where the group's paths cross zero slack. The other groups keep the view
# as the SDC gives it.
#
# environment:
#   SRAM_LIBS SRAM_SDC SRAM_VARS  Tcl lists: the session's libraries, SDC files, and variable name/value pairs
#   SRAM_ODB SRAM_SPEF            the session's database and parasitics
#   SRAM_ROOT                     project root, where the SDC is read
#   SRAM_HELPER                   the sign-off helper that the SDC sources (sourced first, as sign-off does)
#   SRAM_MASTER                   the macro's master name
#   SRAM_GROUPS                   Tcl dict: group name -> instance names
#   SRAM_MEASURE                  setup (slow corner: late read delay, setup constraints) or hold (fast corner)
#   SRAM_EXPECT                   sign-off's worst setup and hold slack of this session, ns
#   SRAM_OUT                      result lines, tab separated, read by scripts/sram_tolerance.py
#   SRAM_THREADS                  timer threads (at most 4)
# Times are in ns in the output.

proc fail {message} {
    puts "sram tolerance: FAIL $message"
    if {[info exists ::out]} { emit fail $message; close $::out }
    exit 1
}
proc emit {args} {
    puts $::out [join [lmap word $args { string map {\t { } \n { }} $word }] \t]
    flush $::out
}
proc ns {seconds} {
    set value [format %.6f [expr {$seconds * 1e9}]]
    if {$value == 0} { return 0.000000 }
    return $value
}
proc name {object} { sta::get_full_name $object }

foreach var {SRAM_LIBS SRAM_ODB SRAM_SPEF SRAM_SDC SRAM_VARS SRAM_ROOT SRAM_HELPER SRAM_MASTER SRAM_GROUPS
             SRAM_MEASURE SRAM_EXPECT SRAM_OUT} {
    if {![info exists ::env($var)]} { fail "$var is not set" }
}
set threads [expr {[info exists ::env(SRAM_THREADS)] ? $::env(SRAM_THREADS) : 1}]
if {$threads < 1 || $threads > 4} { fail "SRAM_THREADS $threads: 1 to 4" }
set_thread_count $threads
set measure $::env(SRAM_MEASURE)
if {$measure ni {setup hold}} { fail "SRAM_MEASURE $measure: setup or hold" }
foreach file [concat $::env(SRAM_LIBS) [list $::env(SRAM_ODB) $::env(SRAM_SPEF) $::env(SRAM_HELPER)] $::env(SRAM_SDC)] {
    if {![file readable $file]} { fail "$file is missing" }
}
set out [open $::env(SRAM_OUT) w]
set started [clock seconds]

# ---- the session, as sign-off's sta.tcl builds it ----------------------------------------------------------
suppress_message STA 1212
foreach lib $::env(SRAM_LIBS) { read_liberty $lib }
read_db $::env(SRAM_ODB)

proc read_parasitics {} {
    set spef $::env(SRAM_SPEF)
    set divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    if {$divider eq ""} { fail "$spef has no *DIVIDER line" }
    sta::set_path_divider $divider
    read_spef $spef
    sta::set_path_divider /
}
read_parasitics
source $::env(SRAM_HELPER)
set ::clock_tree_built 1
dict for {name value} $::env(SRAM_VARS) { set ::$name $value; set ::env($name) $value }
set here [pwd]
cd $::env(SRAM_ROOT)
foreach file $::env(SRAM_SDC) {
    if {[catch { uplevel #0 [list source $file] } message]} { fail "$file: $message" }
}
cd $here
# what sign-off's session sets after the SDC: propagated clocks, on-chip variation, the recovery, removal and
# clock-gating checks, and the parasitics read again (a net's reduced model outlives a later set_load)
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_parasitics
set_cmd_units -time ns -capacitance fF -resistance kohm

# ---- baseline: the same worst slacks as sign-off ---------------------------------------------------------
lassign $::env(SRAM_EXPECT) expect_setup expect_hold
set base_setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set base_hold [expr {[sta::worst_slack_cmd min] * 1e9}]
emit baseline [format %.6f $base_setup] [format %.6f $base_hold] $expect_setup $expect_hold
if {abs($base_setup - $expect_setup) > 0.001 || abs($base_hold - $expect_hold) > 0.001} {
    fail "baseline worst setup [format %.6f $base_setup] / hold [format %.6f $base_hold] ns differ from sign-off's $expect_setup / $expect_hold ns by more than 1 ps"
}
puts "sram tolerance: baseline matches sign-off (setup [format %.6f $base_setup], hold [format %.6f $base_hold] ns), loaded in [expr {[clock seconds] - $started}] s"
# scripts/sram_arc_compare.tcl sources this file for the session alone
if {[info exists ::sram_load_only] && $::sram_load_only} {
    close $out
    return
}

# ---- groups ----------------------------------------------------------------------------------------------
set master $::env(SRAM_MASTER)
set groups {}
set grouped {}
dict for {group names} $::env(SRAM_GROUPS) {
    set cells {}
    foreach inst $names {
        set cell [get_cells -quiet $inst]
        if {[llength $cell] != 1} { fail "group $group: no instance $inst in the database" }
        if {[get_property $cell ref_name] ne $master} { fail "group $group: $inst is a [get_property $cell ref_name], not $master" }
        lappend cells $cell
        dict set grouped [name $cell] $group
    }
    if {![llength $cells]} { fail "group $group has no instance" }
    dict set groups $group $cells
    emit group $group {*}[lmap cell $cells { name $cell }]
}
foreach cell [get_cells -hierarchical -filter "ref_name == $master"] {
    if {![dict exists $grouped [name $cell]]} { emit ungrouped [name $cell] }
}

proc clock_pins {cells} { get_pins -of_objects $cells -filter "is_clock == 1 && direction == input" }
proc data_pins {cells} {
    set found {}
    foreach pin [get_pins -of_objects $cells -filter "direction == input"] {
        if {![get_property $pin is_clock]} { lappend found $pin }
    }
    return $found
}
# path ends of paths launched by the group's macros (out) or captured at their inputs (in)
proc ends {dir side cells {count 1} {per_end 1}} {
    set where [expr {$dir eq "out" ? [list -from [clock_pins $cells]] : [list -to [data_pins $cells]]}]
    sta::find_timing_paths {*}$where -path_delay $side -group_path_count $count -endpoint_path_count $per_end
}
proc worst_end {dir side cells} {
    set worst ""
    foreach end [ends $dir $side $cells] {
        if {$worst eq "" || [$end slack] < [$worst slack]} { set worst $end }
    }
    return $worst
}
proc launch_pin {end} { [lindex [get_property $end points] 0] pin }
proc start_name {end} { name [get_property $end startpoint] }
# the clock uncertainty on a check, as the path report of the worst path to the pin gives it (seconds; 0 without
# such a line): the SDC may put the fast hold figure on the macros' clock pins as hold uncertainty
proc check_uncertainty {pin side} {
    sta::redirect_string_begin
    report_checks -to $pin -path_delay $side -format full_clock_expanded -digits 6 -no_line_splits
    set text [sta::redirect_string_end]
    set found [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock uncertainty\s*$} $text]
    if {[llength $found] > 3} { fail "more than one clock uncertainty line on the path to [name $pin]:\n$text" }
    if {![regexp -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+library (setup|hold) time\s*$} $text]} {
        fail "no library check line on the path to [name $pin]:\n$text"
    }
    if {![llength $found]} { return 0.0 }
    return [expr {abs([lindex $found 1]) * 1e-9}]
}

# the raw arc delay of the view (no derate) from the macro's clock pin to a dout pin, for the dout transition
proc raw_arc {dout rf side} {
    set vertex [lindex [$dout vertices] 0]
    set found {}
    set edges [$vertex in_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] ne "Reg Clk to Q"} continue
        foreach arc [$edge timing_arcs] {
            if {[$arc to_edge_name] eq $rf} { lappend found {*}[$edge arc_delays $arc] }
        }
    }
    $edges finish
    if {![llength $found]} { fail "no clock-to-output arc into [name $dout]" }
    return [expr {$side eq "max" ? [tcl::mathfunc::max {*}$found] : [tcl::mathfunc::min {*}$found]}]
}
# the view's raw setup or hold value at a data pin (its tables are flat over slew)
proc raw_check {pin side} {
    set vertex [lindex [$pin vertices] 0]
    set role [expr {$side eq "max" ? "setup" : "hold"}]
    set found {}
    set edges [$vertex in_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] ne $role} continue
        foreach arc [$edge timing_arcs] { lappend found {*}[$edge arc_delays $arc] }
    }
    $edges finish
    if {![llength $found]} { fail "no $role check at [name $pin]" }
    return $found
}
proc rf_name {point} { expr {[$point edge] in {^ rise} ? "rise" : "fall"} }
# the clock arrival at the macro's clock pin that launches a path, from its first point
proc clock_arrival {end side} {
    set dout [launch_pin $end]
    set clock_pin ""
    foreach pin [clock_pins [$dout instance]] {
        if {[string index [get_property $pin lib_pin_name] end] eq [string index [regsub {\[.*} [get_property $dout lib_pin_name] {}] end]} { set clock_pin $pin }
    }
    if {$clock_pin eq ""} { fail "no clock pin for [name $dout]" }
    set path [sta::vertex_worst_arrival_path_rf [lindex [$clock_pin vertices] 0] fall $side]
    if {$path eq "NULL"} { fail "no falling clock arrival at [name $clock_pin]" }
    list $clock_pin [$path arrival]
}
proc fall_time {end} { [get_property $end startpoint_clock] time fall }

proc derate_read {cells side factor} {
    set word [expr {$side eq "max" ? "-late" : "-early"}]
    set_timing_derate $word $factor -cell_delay $cells
}
proc derate_check {cells side factor} {
    set word [expr {$side eq "max" ? "-late" : "-early"}]
    set_timing_derate $word $factor -cell_check $cells
}

# ---- how an instance derate meets the library cell's -------------------------------------------------------
set side [expr {$measure eq "setup" ? "max" : "min"}]
set first_group [lindex [dict keys $groups] 0]
set probe_cells [dict get $groups $first_group]
set probe_end [worst_end out $side $probe_cells]
if {$probe_end eq ""} { fail "group $first_group: no $side path out of its macros" }
set probe_point [lindex [get_property $probe_end points] 0]
set probe_dout [$probe_point pin]
set probe_cell [$probe_dout instance]
set probe_rf [rf_name $probe_point]
set probe_raw [raw_arc $probe_dout $probe_rf $side]
proc arc_on_path {dout side} {
    set end [lindex [sta::find_timing_paths -through $dout -path_delay $side -group_path_count 1] 0]
    if {$end eq ""} { fail "no $side path through [name $dout]" }
    lassign [clock_arrival $end $side] clock_pin clock_at
    expr {[[lindex [get_property $end points] 0] arrival] - $clock_at}
}
set other [expr {$side eq "max" ? "min" : "max"}]
set today_arc [arc_on_path $probe_dout $side]
set today_other [arc_on_path $probe_dout $other]
set today_factor [expr {round($today_arc / $probe_raw * 1e4) / 1e4}]
derate_read $probe_cell $side 1.0
set at_one [arc_on_path $probe_dout $side]
set other_at_one [arc_on_path $probe_dout $other]
derate_read $probe_cell $side 2.0
set at_two [arc_on_path $probe_dout $side]
if {abs($at_one - $probe_raw) < 1e-13 && abs($at_two - 2 * $probe_raw) < 1e-13} {
    set combine replaces
} elseif {abs($at_one - $today_arc) < 1e-13 && abs($at_two - 2 * $today_arc) < 1e-13} {
    set combine multiplies
} else {
    fail "an instance derate of 1 and 2 gives [ns $at_one] and [ns $at_two] ns on [name $probe_dout], raw [ns $probe_raw], today [ns $today_arc]: neither replaces nor multiplies the library cell's derate"
}
if {abs($other_at_one - $today_other) > 1e-13} {
    fail "an instance derate of [lindex {-late -early} [expr {$side eq "min"}]] changed the other side's arc on [name $probe_dout] from [ns $today_other] to [ns $other_at_one] ns"
}
# K is the scale of the view's arc; the instance derate that gives it
proc applied {k} { expr {$::combine eq "replaces" ? $k : $k / $::today_factor} }
derate_read $probe_cell $side [applied $today_factor]
set restored [arc_on_path $probe_dout $side]
if {abs($restored - $today_arc) > 1e-13} { fail "restoring [name $probe_cell]'s derate gives [ns $restored] ns, not [ns $today_arc]" }
emit derate_read [name $probe_dout] $probe_rf $side [ns $probe_raw] [ns $today_arc] [ns $at_one] [ns $at_two] \
    [ns $today_other] [ns $other_at_one] $today_factor $combine

# a check derate on the macro's setup (slow) or hold (fast) constraints
set probe_in [worst_end in $side $probe_cells]
if {$probe_in eq ""} { fail "group $first_group: no $side path into its macros" }
set check_pin [$probe_in pin]
set check_cell [$check_pin instance]
set check_view [tcl::mathfunc::[expr {$side eq "max" ? "max" : "min"}] {*}[raw_check $check_pin $side]]
proc margin_at {pin side} {
    set end [lindex [sta::find_timing_paths -to $pin -path_delay $side -group_path_count 1] 0]
    if {$end eq ""} { fail "no $side path to [name $pin]" }
    $end margin
}
set margin_today [margin_at $check_pin $side]
set check_factor [expr {round($margin_today / $check_view * 1e4) / 1e4}]
derate_check $check_cell $side 2.0
set margin_two [margin_at $check_pin $side]
if {abs($margin_two - 2 * $check_view) < 1e-13} {
    set check_combine applies
} elseif {abs($margin_two - $margin_today) < 1e-13} {
    set check_combine ignored
} else {
    fail "a check derate of 2 gives a margin of [ns $margin_two] ns at [name $check_pin], view [ns $check_view], today [ns $margin_today]"
}
derate_check $check_cell $side $check_factor
if {abs([margin_at $check_pin $side] - $margin_today) > 1e-13} { fail "restoring the check derate at [name $check_cell] failed" }
emit derate_check [name $check_pin] $side [ns $check_view] [ns $margin_today] [ns $margin_two] $check_factor $check_combine
if {$check_combine ne "applies"} { fail "OpenSTA does not apply -cell_check to the macro's checks" }

set check_now [expr {[sta::worst_slack_cmd max] * 1e9}]
if {abs($check_now - $base_setup) > 1e-6 || abs([sta::worst_slack_cmd min] * 1e9 - $base_hold) > 1e-6} {
    fail "the session's worst slacks moved after the derate probes"
}

# ---- today's worst SRAM paths of each group ------------------------------------------------------------
foreach {group cells} $groups {
    foreach dir {out in} {
        foreach {check s} {setup max hold min} {
            set end [worst_end $dir $s $cells]
            if {$end eq ""} { fail "group $group: no $check path $dir" }
            emit worst $group $dir $check [ns [$end slack]] [start_name $end] [name [$end pin]]
        }
    }
}

# ---- the group's worst slack with the group's derate at k ------------------------------------------------
proc group_worst {cells dir side} {
    set end [worst_end $dir $side $cells]
    if {$end eq ""} { fail "no $side path $dir" }
    return $end
}
proc floor2 {x} { expr {floor($x * 100.0 + 1e-9) / 100.0} }
proc ceil2 {x} { expr {ceil($x * 100.0 - 1e-9) / 100.0} }

# Read delay: slack is linear in K on each path with the slope of the view's arc. Solve over the paths, then
# confirm at K and one step (0.01) beyond; bisect if the confirmation disagrees.
proc read_scale {group cells side} {
    set today $::today_factor
    set bound ""
    foreach end [ends out $side $cells 100000 8] {
        set point [lindex [get_property $end points] 0]
        set raw [raw_arc [$point pin] [rf_name $point] $side]
        set k [expr {$side eq "max" ? $today + [$end slack] / $raw : $today - [$end slack] / $raw}]
        if {$bound eq "" || ($side eq "max" ? $k < $bound : $k > $bound)} { set bound $k }
    }
    if {$bound eq ""} { fail "group $group: no paths out" }
    set step [expr {$side eq "max" ? 0.01 : -0.01}]
    set k [expr {$side eq "max" ? [floor2 $bound] : [ceil2 $bound]}]
    set floor_reached 0
    if {$side eq "min" && $k <= 0.0} { set k 0.0; set floor_reached 1 }
    set method solved
    set ok [read_meets $cells $side $k]
    set beyond [expr {$floor_reached ? "" : [expr {$k + $step}]}]
    set past [expr {$floor_reached ? 0 : ![read_meets $cells $side $beyond]}]
    if {!$ok || !($past || $floor_reached)} {
        set method bisected
        lassign [bisect_read $cells $side] k floor_reached
    }
    # everything of the binding path is read before the next search, which frees its path ends
    derate_read $cells $side [applied $k]
    set end [group_worst $cells out $side]
    set slack_k [$end slack]
    set point [lindex [get_property $end points] 0]
    set dout [name [$point pin]]
    set raw [raw_arc [$point pin] [rf_name $point] $side]
    lassign [clock_arrival $end $side] clock_pin clock_at
    set arc [expr {[$point arrival] - $clock_at}]
    if {abs($arc - [applied_delay $k $raw]) > 1e-12} {
        fail "group $group: the arc on the binding path is [ns $arc] ns at K $k, not K times the view's [ns $raw] ns"
    }
    set fall [fall_time $end]
    set figures [list [ns $slack_k] $dout [start_name $end] [name [$end pin]] [name $clock_pin] [ns $raw] [ns $arc] \
        [ns [expr {$clock_at - $fall}]] [ns [expr {[$end data_arrival_time] - $fall}]] \
        [ns [expr {[$end data_required_time] - $fall}]]]
    set all_ok [expr {[sta::worst_slack_cmd $side] >= 0}]
    set past_slack ""
    if {!$floor_reached} {
        derate_read $cells $side [applied [expr {$k + $step}]]
        set past_slack [ns [[group_worst $cells out $side] slack]]
    }
    derate_read $cells $side [applied $::today_factor]
    emit read_[expr {$side eq "max" ? "setup" : "hold"}] $group [format %.2f $today] [format %.2f $k] $method $floor_reached \
        $past_slack [format %.4f $bound] $all_ok {*}$figures
}
proc applied_delay {k raw} { expr {$k * $raw} }
proc read_meets {cells side k} {
    derate_read $cells $side [applied $k]
    set ok [expr {[[group_worst $cells out $side] slack] >= 0}]
    return $ok
}
proc bisect_read {cells side} {
    set today $::today_factor
    if {$side eq "max"} {
        set lo [expr {[read_meets $cells max $today] ? $today : 0.01}]
        set hi [expr {$lo + 1.0}]
        while {[read_meets $cells max $hi]} { set lo $hi; set hi [expr {$hi + 1.0}]; if {$hi > 1000} { fail "read delay tolerance above 1000" } }
        while {$hi - $lo > 0.0100001} {
            set mid [expr {round(($lo + $hi) / 2 * 100) / 100.0}]
            if {$mid <= $lo || $mid >= $hi} break
            if {[read_meets $cells max $mid]} { set lo $mid } else { set hi $mid }
        }
        return [list $lo 0]
    }
    if {[read_meets $cells min 0.0]} { return [list 0.0 1] }
    set hi $today
    while {![read_meets $cells min $hi]} { set hi [expr {$hi + 1.0}]; if {$hi > 1000} { fail "no read delay meets hold" } }
    set lo 0.0
    while {$hi - $lo > 0.0100001} {
        set mid [expr {round(($lo + $hi) / 2 * 100) / 100.0}]
        if {$mid <= $lo || $mid >= $hi} break
        if {[read_meets $cells min $mid]} { set hi $mid } else { set lo $mid }
    }
    return [list $hi 0]
}

# Setup (slow) and hold (fast) constraints at the macro's inputs: slack is linear in the scale of the
# constraint, with the slope of the view's value. A setup value scales up to the slack; a hold value is
# negative, so a larger scale eases it and the bound is a smallest scale, negative once the slack is larger than
# the view's value: then no scale of the view reaches it and the margin is the hold requirement in ns that
# the slack allows on top of the view's.
proc check_scale {group cells side} {
    set today $::check_factor
    set bound ""
    set worst_slack ""
    foreach end [ends in $side $cells 100000 8] {
        set view [tcl::mathfunc::[expr {$side eq "max" ? "max" : "min"}] {*}[raw_check [$end pin] $side]]
        set k [expr {$today + [$end slack] / $view}]
        if {$bound eq "" || ($side eq "max" ? $k < $bound : $k > $bound)} { set bound $k; set bound_view $view }
        if {$worst_slack eq "" || [$end slack] < $worst_slack} {
            set worst_slack [$end slack]
            set worst_pin [name [$end pin]]
            set worst_pin_object [$end pin]
            set worst_view $view
        }
    }
    if {$bound eq ""} { fail "group $group: no paths in" }
    if {$side eq "max"} {
        set k [floor2 $bound]
        derate_check $cells max $k
        set end [group_worst $cells in max]
        set slack_k [$end slack]
        set figures [list [start_name $end] [name [$end pin]] [ns $bound_view] [ns [$end margin]] [ns $worst_slack]]
        set all_ok [expr {[sta::worst_slack_cmd max] >= 0}]
        derate_check $cells max [expr {$k + 0.01}]
        set past [[group_worst $cells in max] slack]
        if {$slack_k < 0 || $past >= 0} { fail "group $group: setup constraint scale $k does not confirm ([ns $slack_k], [ns $past] ns)" }
        derate_check $cells max $today
        emit check_setup $group [format %.2f $today] [format %.2f $k] solved [ns $slack_k] [ns $past] [format %.4f $bound] $all_ok {*}$figures
        return
    }
    # hold: a scale that reaches zero slack exists only while it stays positive
    set worst_unc [check_uncertainty $worst_pin_object min]
    set meaningful [expr {$bound > 0}]
    set k [expr {$meaningful ? [ceil2 $bound] : 0.0}]
    derate_check $cells min $k
    set end [group_worst $cells in min]
    set slack_k [$end slack]
    set figures [list [start_name $end] [name [$end pin]] [ns $bound_view] [ns [$end margin]] [ns $worst_slack] \
        [ns [expr {$worst_view + $worst_unc + $worst_slack}]] [ns $worst_unc]]
    if {!$meaningful} {
        # at a zero constraint the worst path loses exactly the view's value
        set expected [expr {$worst_slack - $worst_view * ($k - $today)}]
        if {$slack_k < 0 || ([name [$end pin]] eq $worst_pin && abs($slack_k - $expected) > 1e-12)} {
            fail "group $group: the hold slack at a zero constraint is [ns $slack_k], expected [ns $expected] ns"
        }
    }
    set all_ok [expr {[sta::worst_slack_cmd min] >= 0}]
    set past ""
    if {$meaningful} {
        derate_check $cells min [expr {$k - 0.01}]
        set past [[group_worst $cells in min] slack]
        if {$slack_k < 0 || $past >= 0} { fail "group $group: hold constraint scale $k does not confirm" }
        set past [ns $past]
    }
    derate_check $cells min $today
    emit check_hold $group [format %.2f $today] [format %.2f $k] $meaningful [ns $slack_k] $past [format %.4f $bound] $all_ok {*}$figures
}

foreach {group cells} $groups {
    read_scale $group $cells $side
    check_scale $group $cells $side
    puts "sram tolerance: $group done, [expr {[clock seconds] - $started}] s"
}

# every derate back as the SDC gave it
if {abs([sta::worst_slack_cmd max] * 1e9 - $base_setup) > 1e-6 || abs([sta::worst_slack_cmd min] * 1e9 - $base_hold) > 1e-6} {
    fail "the session's worst slacks differ from the baseline after the measurement"
}
emit end [expr {[clock seconds] - $started}]
close $out
puts "sram tolerance: done in [expr {[clock seconds] - $started}] s"
