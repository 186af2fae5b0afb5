# release 1.7: the metal-only ECO on release 1.6's final database, with the patched RTL
include = ["signoff/bva.limits.toml", "signoff/bva_power.toml"]
name = "bva_eco"
design = "build/eco/src/design.json"
patience = 3

[vars]
layout = "build/eco"
cases = "../../build/eco/src/tests/cases"

[files]
synth = "build/eco/synth/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# release 1.6's base layers, clock tree, pins and outline stay as they are;
# only metal and via shapes of the changed nets may differ
[frozen]
start = "build/bva/final.def"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline", "ports"]
reason = "release 1.7 is a metal-only change made from release 1.6's spare cells"

# no cell may be added, removed, resized or moved, and only the 32 nets of the
# plan may be routed again (doc/closure.rst, section Release 1.7)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 32

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[mode]]
name = "func"
sdc = ["constraints/bva_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/bva_scan_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and the chains are stitched by location after global placement"

# the bound checks reach inside the design, which the main bench must not do
[[extra_bench]]
top = "bva_tb"
files = ["tb/bva_tb.sv", "tb/bva_unit_checks.sv"]
plusargs = [
  "+case=$cases/smoke",
  "+case=$cases/smoke +gaps=1 +stall=1 +seed=1",
  "+case=$cases/config +gaps=1 +stall=1 +seed=2",
  "+case=$cases/framing +gaps=1 +stall=1 +seed=3",
  "+case=$cases/review",
  "+case=$cases/review +stall=1 +seed=4",
  "+case=$cases/link_reset",
  "+case=$cases/link_reset +gaps=1 +stall=1 +seed=5",
  "+case=$cases/core_reset",
  "+case=$cases/core_reset +gaps=1 +stall=1 +seed=6",
  "+case=$cases/edges",
  "+case=$cases/workload +test=workload",
  "+case=$cases/overflow",
  "+case=$cases/overflow +stall=1 +seed=7",
  "+case=$cases/overflow +gaps=1 +stall=1 +seed=8",
]

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_link_n"]
modes = ["func"]
reason = "board resets, asserted asynchronously and released through bva_reset_sync in each domain they clear"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_link_n"]
modes = ["scan_shift"]
reason = "in test mode the reset synchronizers are bypassed and the tester holds both resets inactive through the shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_link_rx.read_gray", "u_link_rx.write_gray"]
reason = "Gray-coded pointers of the link FIFO, each through a two-flop bva_sync into the other clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_link_rx.core_up"]
reason = "level flag of the core side, set one cycle after the core reset releases, through a two-flop bva_sync into clk_link"

[[crossing]]
scheme = "qualified"
from = ["u_link_rx.store"]
to = ["u_link_rx.rd_data"]
reason = "link FIFO words, loaded into clk_core only when the synchronized write pointer shows the entry written"

[[allow]]
what = "constant_output"
names = ["m_axis_tlast"]
reason = "every result is a one-beat packet, so tlast is high on every beat"

# scan ports: chain 0 on clk_link, chains 1 to 7 on clk_core
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

# scan shift: the functional budgets at the ports, and a fifth of the 40 ns shift period on the scan ports
[[timing.port]]
name = "scan_*"
modes = ["scan_shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "s_axis_tready"
modes = ["scan_shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "s_axis_t*"
modes = ["scan_shift"]
input_ns = [0.0, 9.0]

[[timing.port]]
name = "m_axis_tready"
modes = ["scan_shift"]
input_ns = [0.0, 5.3]

[[timing.port]]
name = "m_axis_t*"
modes = ["scan_shift"]
output_ns = [0.0, 5.3]

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAM view limits addr and wmask to 0.04 ns from 10 to 90% of the swing, which no sky130hd cell meets on every pin at the slow corner (an inv_16 at the pin reaches 0.042 to 0.046 ns); the pins are held to the SDC's design-wide 1.0 ns instead, reach at most 0.046 ns at the slow corner, and meet 0.04 ns at the typical and fast corners"
