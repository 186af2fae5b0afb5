# wire lengths and via counts of each net as the estimates see them
#
# Each probe gives one layer a capacitance of 1 fF/um and one cut layer a
# resistance of 1 kohm, all else zero, and writes the estimates as SPEF. A
# net's capacitance in pF is then its length on that layer in mm, and its
# resistance in kohm its number of those cuts.

source $::env(TECH_DIR)/tech.tcl
set_thread_count $::env(THREADS)

read_lef $::tech_lef
read_lef $::cell_lef
read_lef $::sram_lef
read_liberty $::cell_lib(slow)
read_liberty -max $::sram_view_max(slow)
read_liberty -min $::sram_view_min(slow)
read_db $::env(LAYOUT_ODB)

set layers {met1 met2 met3 met4}
set cuts {mcon via via2 via3}
set out $::env(PROBE_DIR)
file mkdir $out

proc clear_rc {} {
    foreach layer $::layers {
        set_layer_rc -layer $layer -resistance 0 -capacitance 0
    }
    foreach cut $::cuts {
        set_layer_rc -via $cut -resistance 0
    }
    set_wire_rc -signal -resistance 0 -capacitance 0
    set_wire_rc -clock -resistance 0 -capacitance 0
}

# global routes, a layer and a cut layer a probe
foreach layer $layers cut {via via2 via3 mcon} {
    clear_rc
    set_layer_rc -layer $layer -resistance 0 -capacitance 1e-3
    set_layer_rc -via $cut -resistance 1
    estimate_parasitics -global_routing -spef_file $out/global_${layer}_$cut.spef
}

# placement, by the wire values alone
clear_rc
set_wire_rc -signal -resistance 0 -capacitance 1e-3
set_wire_rc -clock -resistance 0 -capacitance 1e-3
estimate_parasitics -placement -spef_file $out/placement.spef
