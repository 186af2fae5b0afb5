# layout picture of the DEF in DEF_FILE, written to PNG_FILE

source $::env(TECH_DIR)/tech.tcl
read_lef $::tech_lef
read_lef $::cell_lef
read_lef $::sram_lef
read_def $::env(DEF_FILE)
save_image -resolution 6 $::env(PNG_FILE)
