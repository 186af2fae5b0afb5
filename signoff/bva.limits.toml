# BGA void analyzer: limits from its specification
kind = "block"
kit = "sky130hd"
cells = 37000                     # planned standard cells

[[corner]]
name = "ss_100C_1v60"
role = "slow"
[[corner]]
name = "tt_025C_1v80"
role = "typical"
[[corner]]
name = "ff_n40C_1v95"
role = "fast"

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 7.2 }   # 4 mA per active SRAM at 1.80 V

[timing]
max_delay_ns = 13.333

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "clk_link"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "*"
modes = ["scan_shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = "s_axis_tready"
modes = ["func"]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "s_axis_t*"
modes = ["func"]
input_ns = [0.0, 9.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "m_axis_tready"
modes = ["func"]
input_ns = [0.0, 5.3]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "m_axis_t*"
modes = ["func"]
output_ns = [0.0, 5.3]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[goal]]
figure = "bench_tile_cycles"
max = 3072

[[goal]]
figure = "bench_edge_points"
min = 192

# both clocks come from the chip's clock tree, not from logic
[[timing.port]]
name = "clk_*"
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# outline fixed at RTL freeze: 3,168.48 x 2,105.28 um die
[[goal]]
figure = "die_area_um2"
min = 6670000
max = 6671000
