# drivers of loaded nets that the extraction left without parasitics
#
# The timer also lists drivers of no net or of nets without loads (unused
# carry outputs, spare tie outputs, unread ports), which the extractor skips,
# so those are dropped here.

proc unannotated_drivers {} {
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found \d+ unannotated drivers} $text]} {
        error "parasitic annotation report not understood"
    }
    set block [ord::get_db_block]
    set found {}
    set listing 0
    foreach line [split $text "\n"] {
        if {[regexp {^Found \d+ (partially )?unannotated drivers} $line]} {
            set listing 1
            continue
        }
        set name [string trim $line]
        if {!$listing || $name eq ""} {
            continue
        }
        set split [string last / $name]
        if {$split < 0} {
            set term [$block findBTerm $name]
        } else {
            set inst [$block findInst [string range $name 0 $split-1]]
            set term [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $name $split+1 end]]}]
        }
        if {$term eq "NULL"} {
            lappend found $name
            continue
        }
        set net [$term getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend found $name
        }
    }
    return $found
}
