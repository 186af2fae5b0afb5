# layout picture of a DEF: openroad -exit picture.tcl, with DEF_FILE and PNG_FILE set

source $::env(TECH_DIR)/tech.tcl
read_lef $::tech_lef
read_lef $::cell_lef
read_lef $::sram_lef
read_def $::env(DEF_FILE)
save_image -resolution 2.5 $::env(PNG_FILE)
