include = ["signoff/bva.limits.toml", "signoff/bva_power.toml"]
design = "design.json"
patience = 3

[vars]
layout = "build/bva"

[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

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
  "+case=smoke",
  "+case=smoke +gaps=1 +stall=1 +seed=1",
  "+case=config +gaps=1 +stall=1 +seed=2",
  "+case=limits +gaps=1 +stall=1 +seed=3",
  "+case=review",
  "+case=review +stall=1 +seed=4",
  "+case=link_reset",
  "+case=link_reset +gaps=1 +stall=1 +seed=5",
  "+case=core_reset",
  "+case=core_reset +gaps=1 +stall=1 +seed=6",
  "+case=edges",
  "+case=workload +test=workload",
  "+case=overflow",
  "+case=overflow +stall=1 +seed=7",
  "+case=overflow +gaps=1 +stall=1 +seed=8",
  "+case=nested_voids",
  "+case=nested_voids +gaps=1 +stall=1 +seed=9",
  "+case=borders",
  "+case=borders +gaps=1 +stall=1 +seed=11",
]

# rst_link_n pulses between two clk_link edges, whose timings the main bench refuses
[[extra_bench]]
top = "bva_reset_tb"
files = ["tb/bva_reset_tb.sv"]
plusargs = [
  "+case=short_link_reset",
  "+case=short_link_reset +gaps=1 +stall=1 +seed=10",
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
reason = "the SRAM view limits addr and wmask to 0.04 ns from 10 to 90% of the swing, which no sky130hd cell meets on every pin at the slow corner (with a clkinv_16 at each pin, 14 of the 198 pins read 0.0400 to 0.0441 ns there on run bva-20261224-0520); sign-off holds the pins to the SDC's design-wide 1.0 ns, and make sram-pin-slew-check holds every one to 0.046 ns at ss_100C_1v60 and to 0.040 ns at tt_025C_1v80 and ff_n40C_1v95"
