# hand-off views: netlist, abstract, parasitics and constraints

source [file join [file dirname [file normalize [info script]]] load.tcl]
read_db $out/final.odb
set ::clock_tree_built 1
read_constraints
set views $out/views
file mkdir $views

write_verilog -remove_cells [concat $::fill_cells $::tap_cell $::endcap_cell $::decap_cells] $views/$design.v
write_abstract_lef -bloat_occupied_layers $views/$design.lef
write_sdc $views/$design.sdc

# parasitics for each corner, by the kit's extraction rules
foreach corner {slow typical fast} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::rcx_rules($corner)
    write_spef $views/${design}_$::corner_name($corner).spef
}
