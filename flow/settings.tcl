# bva settings shared by the stages, after those of flow/sky130hd/settings.tcl

# keep-out round the macros, for rows, taps and the grid
set floorplan(macro_halo) 2.0
