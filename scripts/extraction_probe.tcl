# measurement only: extraction of a routed DEF at the slow corner's rules,
# with the kit's cut resistance or with none, as the flow extracted before
# release 1.6. It runs in either layout tool, to set their extractors side by
# side; the flow itself extracts only through flow/extract.tcl.
#
# LAYOUT_DEF the layout; PROBE_CUTS nominal or none; SPEF the output

source $::env(TECH_DIR)/tech.tcl
source [file join [file dirname [file dirname [file normalize [info script]]]] flow sky130hd extract.tcl]
set_thread_count $::env(THREADS)

read_lef $::tech_lef
read_lef $::cell_lef
read_lef $::sram_lef
read_def $::env(LAYOUT_DEF)
switch -- $::env(PROBE_CUTS) {
    nominal {}
    none {
        # the flow's technology LEF as it stands: no cut resistance
        set ::cut_resistance [dict map {layer ohms} $::cut_resistance { expr {0.0} }]
    }
    default { error "extraction probe: PROBE_CUTS is nominal or none, not $::env(PROBE_CUTS)" }
}
sky130hd::extract slow $::env(SPEF)
