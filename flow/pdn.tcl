# met4 straps every 54.4 um leave most met4 tracks to signals; met5 carries the current across
set pdn(rail_width) 0.48
set pdn(met4_width) 1.6
set pdn(met4_pitch) 54.4
set pdn(met5_width) 1.6
set pdn(met5_pitch) 27.2

# supplies
add_global_connection -net VPWR -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net VGND -pin_pattern {^(VGND|VNB)$} -ground
add_global_connection -net VPWR -pin_pattern {^vccd1$} -power
add_global_connection -net VGND -pin_pattern {^vssd1$} -ground
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# core grid: rails, met4 straps between the macros, met5 straps across the block
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $pdn(rail_width) -followpins
add_pdn_stripe -grid core -layer met4 -width $pdn(met4_width) -pitch $pdn(met4_pitch) -offset [expr {$pdn(met4_pitch) / 2}]
add_pdn_stripe -grid core -layer met5 -width $pdn(met5_width) -pitch $pdn(met5_pitch) -offset [expr {$pdn(met5_pitch) / 2}] -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM rings on met4, joined to the met5 straps that cross them
define_pdn_grid -name sram -macro -cells $::sram_master -voltage_domains CORE -halo $floorplan(macro_halo) -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen
