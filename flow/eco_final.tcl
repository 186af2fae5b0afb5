# functional ECO: the spliced DEF becomes the ECO's final database

source [file join [file dirname [file normalize [info script]]] load.tcl]
read_def $out/eco_3_spliced.def
read_guides $out/eco_3_spliced.guide
read_constraints

check_placement -verbose
check_antennas
save_stage final
