# the flow's one extraction: the kit's rules of a corner, with every cut layer's resistance
#
# The flow's technology LEF gives no cut resistance; sign-off sets the kit's
# nominal values before it extracts, and so does every extraction here, so
# that the two agree net by net. No script calls the extractor
# but through sky130hd::extract (make extraction-check holds them to it).

namespace eval sky130hd {}

# each cut layer of the session's technology to the kit's nominal value
# (::cut_resistance from the technology set-up); an error if one is missing
proc sky130hd::set_cut_resistance {} {
    if {![info exists ::cut_resistance] || [dict size $::cut_resistance] == 0} {
        error "extract: the technology set-up gives no cut resistance (::cut_resistance)"
    }
    set tech [ord::get_db_tech]
    dict for {layer ohms} $::cut_resistance {
        set tech_layer [$tech findLayer $layer]
        if {$tech_layer eq "NULL" || [$tech_layer getType] ne "CUT"} {
            error "extract: $layer is not a cut layer of the session's technology"
        }
        $tech_layer setResistance $ohms
    }
}

# extract the loaded layout by the rules of ROLE (slow, typical or fast) and
# write the parasitics to SPEF
proc sky130hd::extract {role spef} {
    if {![info exists ::rcx_rules($role)]} {
        error "extract: no extraction rules for the corner role $role"
    }
    set_cut_resistance
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::rcx_rules($role)
    write_spef $spef
    puts "extract: $role rules, cut resistance [join [dict values $::cut_resistance] /] ohm, $spef"
}
