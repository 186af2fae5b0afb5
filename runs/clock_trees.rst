clk_core trees
==============

clk_core must reach every sink, the 18 SRAM clock pins included, within 3.2 ns
of insertion delay and 0.6 ns of skew at every corner. The figures up to the section Trees built by script
are the flow's clock report of that time, which took each sink's arrival
midway between its early and late arrival. From that section on, every figure
is the late arrival that the specification defines (section Clocks, resets and
modes), which reads about 0.2 to 0.35 ns higher at the slow corner.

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

Trees built by script
---------------------

All trials below start from the placement of run bva-20261221-1254's settings
with the clkbuf_8 clock driver (placement draw 1, ``build/base``), and were
judged at the tree and at global route before any was routed. Each is a
setting of ``flow/clock_tree.tcl``. The stock tree on the same placement gave
3.751 ns (midpoint) after the tree, with an SRAM clock pin latest.

.. list-table:: clk_core at ss_100C_1v60, insertion / skew, ns (late arrivals unless marked)
   :header-rows: 1

   * - Structure
     - After the tree
     - Global route
   * - 16 regions by count, a tap each, gate copies of up to 160 sinks, the tool's leaf trees
     - 4.220 / 1.459 (midpoint)
     -
   * - the same with clkinv_16 in the top and a leaf level of its own
     - 3.443 / 1.469 (midpoint)
     -
   * - leaf clusters and gate copies limited in span as well as count
     - 3.287 / 1.272 (midpoint)
     -
   * - built from the sinks up, taps of up to 8 drivers, fanout 4 above
     - 3.393 / 1.112 (midpoint)
     -
   * - the tool's tree above 30 to 40 taps of clkbuf_16
     - 4.216 / 0.498 (midpoint)
     -
   * - inverters from the centre, fanouts 4 and 8, clkinv_16 throughout
     - 3.137 / 0.552
     - 3.527 / 0.721
   * - the same with clkbuf_16 at the root and the taps
     - 3.155 / 0.778 (midpoint)
     -
   * - the same with clkinv_8 taps
     - 3.213 / 0.701
     - 3.715 / 0.971
   * - fanouts 4 and 6
     - 3.135 / 0.642
     - 3.401 / 0.725
   * - fanouts 4 and 4
     - 3.062 / 0.628
     - 3.334 / 0.728
   * - taps over span-limited driver clusters, fanout 4 above
     - 3.521 to 4.489
     - 3.839 to 4.944
   * - fanouts 4 and 4, with clkbuf_16 leaves
     - 3.135 / 0.678
     - 3.418 / 0.526
   * - fanouts 4 and 4, with leaves of up to 14 sinks
     - 3.118 / 0.693
     - 3.425 / 0.564
   * - fanouts 4 and 4, with gate copies over up to 4 leaves
     - 3.114 / 0.644
     - 3.349 / 0.494
   * - fanouts 4 and 4, with gate copies over up to 8, 10 or 12 leaves
     - 3.225 to 3.265
     - 3.507 to 3.606
   * - fanouts 2, 2, 2 and 2 (binary)
     - 2.994 / 0.597
     - 3.305 / 0.508
   * - fanouts 2, 2, 2, 2, 2 and 2
     - 3.091 / 0.594
     - 3.570 / 0.657
   * - fanouts 2, 2, 2, 2 and 2, clkbuf_16 at the root
     - 3.171 / 0.583
     - 3.431 / 0.426
   * - binary, taps split again by span (600 to 1,000 um)
     - 3.236 to 3.525
     - 3.527 to 3.981
   * - fanouts 2, 2, 2 and 4
     - 2.904 / 0.514
     - 3.258 / 0.499
   * - fanouts 2, 2, 2 and 3
     - 2.987 / 0.625
     - 3.211 / 0.477
   * - fanouts 2, 2, 4 and 2 (kept)
     - 3.014 / 0.649
     - 3.209 / 0.484

The first structures put the SRAM port-1 capture registers, which sit at the
die's outer edges beside the port-1 pins, in clusters with registers of the
band, so a leaf or tap drove 0.2 to 0.7 pF over 500 um and its sinks came
last. Limiting each cluster's span and building the tree from the sinks up
cured that. The tool's own tree above the taps was 11 to 13 levels deep. clkbuf_16
takes about 0.35 ns at ss_100C_1v60 even lightly loaded, so the top tree is
built of clkinv_16, whose 38 fF input in turn makes every branching stage
heavy. The kept tree has seven stages from the pin to every sink.

The early sinks are the port-1 capture registers in clusters of one to three.
A clkbuf_8 ahead of each leaf that is more than 0.40 ns early, after the tree
and again after global routing, brought the skew at global route from 0.728 to
0.526 ns with fanouts 4 and 4, and from 0.685 to 0.484 ns on the kept tree.

With fanouts 4 and 4, three draws routed (trial builds, not named runs, flow
report) at 3.323, 3.289 and 3.302 ns, 0.1 ns over the target. The path to the
latest sink showed why: the sixteenth's inverter drove 20 gate copies over
0.7 pF at a 0.7 ns slew, which took 0.84 ns, and the gate copies behind it
took 0.64 ns at that slew. Binary levels lighten every stage (0.15 to 0.2 pF,
0.2 ns of slew) but add one, and a fifth and sixth level cost more than they
saved. The kept tree splits the drivers in two, two, four and two, so that
the last inverters drive about ten drivers each.

The latest sink's clock path, before (run bva-20261221-1254, the tool's tree,
flow report of that time) and after (run bva-20261221-1543, routed and
extracted by the flow, late arrivals at ss_100C_1v60):

.. code-block:: text

   before: clk_core -> clkbuf_0 (0.474) -> ten levels of clkbuf_8/16 and
           clkinv_8/16, four of them with a fanout of 1 or 2 -> leaf (3.937),
           latest sink g_tile[0].u_tile_ram.u_macro/clk1

   after:  clk_core_root      clkinv_16  at 1584,22
           clk_core_top_0_0   clkinv_16  at 1414,835, two halves
           three more levels of clkinv_16, then a tap over about ten drivers
           u_analysis.u_void_seg.u_clock_gate.u_cell_copy_*   sdlclkp_4
           clk_core_leaf_*    clkbuf_8, 20 flops
           latest sink u_analysis.u_void_seg.column_sum[464]   3.198 (flow), 3.128 (clock check)

Three placement draws at the kept settings, full runs to GDS:

.. list-table:: clk_core at ss_100C_1v60, late arrivals (insertion / skew, ns)
   :header-rows: 1

   * - Run
     - Draw
     - After the tree
     - Global route
     - Routed, flow
     - Clock check
   * - bva-20261221-1543
     - 1
     - 3.014 / 0.649
     - 3.209 / 0.484
     - 3.198 / 0.460
     - 3.128 / 0.444
   * - bva-20261221-1543-d2
     - 2
     - 2.967 / 0.574
     - 3.307 / 0.487
     - 3.240 / 0.420
     - 3.200 / 0.426
   * - bva-20261221-1543-d3
     - 3
     - 2.958 / 0.558
     - 3.254 / 0.455
     - 3.196 / 0.461
     - 3.127 / 0.455

The clock check passes at all three corners on every draw (typical corner
1.772 to 1.835 ns and 0.235 to 0.252 ns, fast corner 1.195 to 1.247 ns and
0.151 to 0.169 ns). The draws move the slow corner's insertion by 0.07 ns,
against 0.635 ns for the tool's tree over three draws (guard_band_runs.rst).
Draw 2 meets the limit with no margin. Its latest sink
(u_analysis.u_radius.product[0]) sits behind a tap whose slew slows its gate
copies, as on the trial tree above. The three runs share one name stem because
they were laid out side by side and wrote their final DEF in the same minute.

What was not tried: giving the free buffers the gate copies' delay instead of
padding, a placement that gathers each unit next to its macros (item e of the
plan), since the tree already moves by less than 0.1 ns between draws, and a
split of the top levels by span as well as count, which made the tree worse at
the tap level (above).
