clk_core trees, runs up to bva-20261221-1231
============================================

clk_core must reach every sink, the 18 SRAM clock pins included, within 3.2 ns
of insertion delay and 0.6 ns of skew at every corner. The flow's clock report
(``build/bva/reports/STAGE_clock.txt``) gives both at the slow and the fast
corner, taking each sink's arrival midway between its early and late arrival.

Earlier trees
-------------

Three trees were built on one placement of the 31,169-cell netlist, before the
runs were named in this table. The figures are those of the floorplan and power
grid reference (section Clock tree).

.. list-table:: insertion / skew, ns
   :header-rows: 1

   * - Tree
     - ss, after the tree
     - ss, routed
     - ff, routed
   * - tool's tree, clock buffers only
     - 3.71 / 0.20
     - 3.68 / 0.32
     - 1.44 / 0.11
   * - tool's tree, clock buffers and inverters
     - 3.58 / 0.13
     - 3.54 / 0.31
     - 1.44 / 0.12
   * - tree built by location (``flow/clock_tree.tcl``)
     - 3.67 / 0.59
     - 3.68 / 0.61
     - 1.56 / 0.32

The tool's tree with inverters was kept. On the netlist of the frozen RTL it
reached 4.079 ns with 0.433 ns of skew at ss after routing (run
bva-20261221-1153).

Where the delay goes
--------------------

The tree of run bva-20261221-1153 was 12 to 15 levels deep, with 663 cells
and 500 leaf buffers. The latest sink's clock path at ss_100C_1v60 (routed,
extracted) shows three parts:

.. code-block:: text

     2    0.031    0.245    0.188    0.188 ^ clk_core (in)
     1    0.113    0.197    0.424    0.612 ^ clkbuf_0_clk_core/X (sky130_fd_sc_hd__clkbuf_16)
     ...  four inverter levels, 0.20 to 0.28 ns each                        1.599
     1    0.005    0.048    0.291    1.900 ^ clkbuf_5_1_0_clk_core/X (sky130_fd_sc_hd__clkbuf_16)
     1    0.009    0.059    0.210    2.110 ^ clkbuf_6_0_0_clk_core/X (sky130_fd_sc_hd__clkbuf_8)
     1    0.005    0.047    0.202    2.312 ^ clkbuf_7_1_0_clk_core/X (sky130_fd_sc_hd__clkbuf_16)
     1    0.027    0.100    0.253    2.564 ^ clkbuf_8_1_0_clk_core/X (sky130_fd_sc_hd__clkbuf_8)
     ...  three levels and the leaf, 0.34 to 0.40 ns each                   4.120

Levels 5 to 8 drive a single cell over a few microns: about 1 ns of padding
that balances this branch against a later one. The later branches are the
gated ones. Six clock gates feed 9,475 of the 11,162 sinks (3,836 behind
u_front_end.u_step_gate alone), each through a tree of its own below the gate.
The gates were reached at 2.30 to 2.91 ns and their outputs left at 2.66 to
3.38 ns, and the tool reported that clk_core reached a gate 1,776 ps before its
last register. The clock is spread over the die twice in a row, once to the
gate and once below it, and every free branch is padded to match.

Attempts on the frozen RTL
--------------------------

.. list-table:: clk_core, flow's report (insertion / skew, ns)
   :header-rows: 1

   * - Run
     - Change
     - Depth
     - ss, after the tree
     - ss, global route
     - ss, routed
     - ff, routed
   * - bva-20261221-1153
     - none (leaves aim at 162.8 ps)
     - 12 to 15
     - 4.059 / 0.126
     - 4.227 / 0.435
     - 4.079 / 0.433
     - 1.668 / 0.196
   * - bva-20261221-1207
     - slew aim of 150 ps
     - 10 to 12
     - 3.636 / 0.187
     - 4.120 / 0.708
     - 3.843 / 0.549
     - 1.618 / 0.285
   * - bva-20261221-1222
     - and copies of the clock gates
     - 12 to 14
     - 3.759 / 0.142
     - 3.872 / 0.323
     - 3.739 / 0.340
     - 1.519 / 0.136
   * - bva-20261221-1231
     - the same tree, placement setup guard 0.40 ns
     - 9 to 11
     - 3.615 / 0.209
     - 3.838 / 0.420
     - 3.633 / 0.412
     - 1.490 / 0.202

The sharper slew aim made every stage faster and took two levels off. Copies
of the clock gates (``-clone_clock_gates``) were aimed at the gated branches,
but the tool made only three copies (two on run bva-20261221-1231), and the gate was still reached 1,659 ps
before the last register. It lengthened the tree before routing and shortened
it after, and it held the routed skew at 0.34 ns where the slew aim alone had
let it grow to 0.55 ns. Sign-off check3 measured a mean clk_core arrival of
3.737 ns at ss_100C_1v60 on run bva-20261221-1207.

Run bva-20261221-1231 changed only the placement's setup guard, which moved
cells, and its tree came out three levels shallower. The spread between it and
run bva-20261221-1222 (0.11 ns of insertion) shows how much the same settings
vary with placement.

Still failing
-------------

The best routed figure is 3.633 ns at the slow corner (run
bva-20261221-1231), 0.43 ns over the 3.2 ns target. The final layout, run
bva-20261221-1254, has 3.895 ns by the flow's report and 4.245 ns with 0.607 ns
of skew by the project's clock check (see guard_band_runs.rst). Skew
(0.41 ns) and the fast corner (1.49 ns) meet their targets. What limits it is the gates' own
subtrees: a tree in which each gate drives its registers from near them would
spread the clock once. The tool copies too few gates for that, so the next
step is a copy of each gate per leaf cluster, made in the flow before the tree
is built, and proved equal to the RTL. That was not tried.

Gates at the root
-----------------

One more trial, in a scratch build of the final settings and not kept in the
flow, placed the six clock gates beside the clk_core pin before the tree and
built it without gate copies. At the clock-tree stage it gave 3.623 ns of
insertion and 0.185 ns of skew at the slow corner, against 3.737 ns and 0.198 ns
for the final settings at the same stage, so too little to keep. The clock path
to the latest register shows why: the tool still reaches each gate through six
levels (2.22 ns, of which 0.43 ns in the root buffer), because it balances the
gates against the ungated registers spread over the die, and the gate and its
own four levels add 1.58 ns below that.

.. code-block:: text

   0.183    0.183 ^ clk_core (in)
   0.429    0.612 ^ clkbuf_0_clk_core/X (sky130_fd_sc_hd__clkbuf_16)
   0.402    1.014 ^ clkbuf_1_1_0_clk_core/X (sky130_fd_sc_hd__clkbuf_16)
   0.295    1.309 ^ clkbuf_2_2_0_clk_core/X (sky130_fd_sc_hd__clkbuf_16)
   0.336    1.645 ^ clkbuf_3_3_0_clk_core/X (sky130_fd_sc_hd__clkbuf_16)
   0.339    1.984 ^ clkbuf_4_6__f_clk_core/X (sky130_fd_sc_hd__clkbuf_16)
   0.237    2.222 ^ clkbuf_leaf_5_clk_core/X (sky130_fd_sc_hd__clkbuf_8)
   0.336    2.558 ^ u_analysis.u_void_seg.u_clock_gate.u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_4)
   0.402    2.960 ^ clkbuf_0__00579_/X (sky130_fd_sc_hd__clkbuf_16)
   0.260    3.220 v clkbuf_2_0_0__00579_/Y (sky130_fd_sc_hd__clkinv_16)
   0.232    3.452 ^ clkbuf_3_1__f__00579_/Y (sky130_fd_sc_hd__clkinv_16)
   0.351    3.803 ^ clkbuf_leaf_15__00579_/X (sky130_fd_sc_hd__clkbuf_16)

The next step follows from it: split the clock at the root by hand (the gates
and one buffer for the ungated registers on the root net), and build only the
trees below them (``clock_tree_synthesis -clk_nets``), which the tool then
does not balance against each other, so their depths must be matched by
cluster size. That was not tried.
