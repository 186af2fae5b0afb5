# OpenRCX extraction of a routed DEF at one corner's rules

source $::env(TECH_DIR)/tech.tcl
set_thread_count $::env(THREADS)

read_lef $::tech_lef
read_lef $::cell_lef
read_lef $::sram_lef
read_def $::env(LAYOUT_DEF)

# The flow's technology LEF gives no cut resistance, so the extractor would
# count vias as shorts. Take each cut layer's value from the kit's nominal LEF.
set cut_lef [open $::env(CUT_LEF)]
set layer ""
set cuts 0
while {[gets $cut_lef line] >= 0} {
    if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
        set layer $name
    } elseif {[regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms] && $layer ne ""} {
        set tech_layer [[ord::get_db_tech] findLayer $layer]
        if {$tech_layer ne "NULL" && [$tech_layer getType] eq "CUT"} {
            $tech_layer setResistance $ohms
            incr cuts
        }
    }
}
close $cut_lef
if {$cuts == 0} {
    puts "layer_rc_extract: no cut resistance found in $::env(CUT_LEF)"
    exit 1
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::rcx_rules($::env(RC_CORNER))
write_spef $::env(SPEF)
