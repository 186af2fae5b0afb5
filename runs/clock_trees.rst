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

Release 1.1: margin and clock power
-----------------------------------

Release 1.0's tree met the 3.2 ns limit at ss_100C_1v60 with no margin (draw 2
at 3.200 ns) and took 17.9 mW of the block's 147.1 mW. Release 1.1 aims at
3.05 ns of insertion and 0.5 ns of skew at ss_100C_1v60 on every draw, and at
most 14.0 mW of clock power at the sign-off workload.

Where the time went
~~~~~~~~~~~~~~~~~~~

The Floor subsection of the floorplan reference puts the floor at 2.2 to
2.3 ns with the late derate. Draw 2 of release 1.0 reached 3.240 ns by the
flow's routed report, and its latest sink's path (routed, late arrivals at
ss_100C_1v60, flow extraction) shows where the 0.9 ns above the floor went:

.. code-block:: text

   clk_core_root                 clkinv_16   (1584,   22)  in 0.109
   clk_core_top_0_0              clkinv_16   (1388,  835)            out 0.749
   clk_core_top_1_0_1            clkinv_16   (2012,  933)  in 0.814, slew 0.399
   clk_core_top_2_0_1_0          clkinv_16   (2012,  645)            out 1.562
   clk_core_top_3_0_1_0_1        clkinv_16   (1622,  808)  in 1.598, slew 0.417
   clk_core_top_4_0_1_0_1_0      clkinv_16   (1505,  794)            out 2.130
   u_analysis.u_radius...copy_*  sdlclkp_4   (1508,  835)  6 leaves, 0.622
   clk_core_leaf_4_6             clkbuf_8    (1605,  857)  14 flops, 0.477, input slew 0.396
   u_analysis.u_radius.product[0]                           3.240

Three parts stand out, each with what a change could recover:

- The top tree's cells sat at the centroid of what they drove, so the clock
  ran out to a subtree's centre and back. The driver above the latest sink
  lies 120 um from the centre inverter, but its clock travelled about
  1.7 mm. Over all 313 drivers the top paths were 2.65 mm long at the median
  against 1.46 mm in a straight line, at about 0.24 ns a millimetre. Placing
  each cell between its parent and its children can recover 0.1 to 0.2 ns on
  the latest paths.
- A gate copy drove up to six leaves over 300 um, about 70 fF, which took
  0.62 ns against the floor's 0.47 ns, and its 0.40 ns slew slowed the leaf
  behind it by another 0.09 ns. Drivers bounded to about 40 fF can recover
  about 0.25 ns.
- The 665 pad buffers of draw 2 balanced the early leaves at the cost of a
  clkbuf_8 each. They add no insertion, but about 3.3 mW (an estimate of run
  bva-20261221-1543-d2 with the sign-off workload's activities, by a script
  outside the flow; on draw 1 the sign-off gave its 522 pads 2.8 mW), and the early leaves
  were early mainly because the free-running branches had a clkbuf_8 where
  the gated ones had the slower gate copy.

Attempts
~~~~~~~~

Each structure was judged on draw 2 (or on all three) at the tree stage and
at global route, by the flow's clock report (late arrivals at ss_100C_1v60,
the stage's own parasitics), before any was routed. Release 1.0's tree gave
2.967 / 0.574 ns and 3.307 / 0.487 ns there on draw 2.

.. list-table:: clk_core at ss_100C_1v60, insertion / skew, ns
   :header-rows: 1

   * - Structure
     - Draw
     - After the tree
     - Global route
   * - A: leaf clusters of up to 20 sinks in 80 um split into equal parts;
       gate copies and free buffers over up to 4 leaves in 150 um; clkbuf_4
       free buffers; top cells at the median of parent and children;
       balancing by slower cells before any pad
     - 2
     - 2.852 / 0.399
     - 3.217 / 0.399
   * - A with leaf clusters within 120 um
     - 2
     - 2.838 / 0.402
     - 3.181 / 0.400
   * - A with gate copies over up to 6 leaves in 200 um
     - 2
     - 3.025 / 0.402
     - 3.438 / 0.401
   * - B: A within 120 um, the latest branches' leaf and free buffers made
       stronger first, and balancing after the tree held 0.15 ns under the
       latest
     - 2
     - 2.863 / 0.400
     - 3.159 / 0.387
   * - B with leaves of up to 16 sinks
     - 2
     - 2.823 / 0.404
     - 3.073 / 0.381
   * - C: B with 16 sinks, gate copies made stronger too
     - 1, 2, 3
     - 2.799, 2.823, 2.719
     - 3.275, 3.060, 3.202
   * - C with taps split to 400 um
     - 1, 2, 3
     - 3.291, 3.366, 3.418
     - 3.522 to 3.697
   * - C with taps split where their drivers lie more than 150 um apart
     - 1, 2, 3
     - 3.291, 3.239, 3.194
     - 3.522, 3.446, 3.426
   * - C with groups of up to 12 drivers beyond a 200 um gap on a branch of
       their own from the level above the taps
     - 1, 2, 3
     - 3.287, 3.310, 3.286
     - 3.574, 3.502, 3.559
   * - D: the same beyond a 350 um gap, the parent placed without them
     - 1, 2, 3
     - 2.883, 3.010, 2.981
     - 3.119, 3.208, 3.184
   * - D with the top nets at twice the spacing only
     - 1, 2, 3
     - 2.895, 3.061, 3.035
     - 2.962, 3.099, 3.100
   * - E: that with each tap at the centre of its drivers' box
     - 1, 2, 3
     - 2.927, 3.001, 2.973
     - 3.002, 3.067, 3.079


Structure E read faster than D at global route, but E's routed layouts
(runs bva-20261221-2027, -d2 and -d3) read 3.093, 3.070 and 3.079 ns at the
clock check, 0.02 to 0.04 ns over the target. The kit's extraction gave the
top tree 0.08 ns more than the flow's own on draw 1, 0.05 ns of it before the
first level. On the latest path the quadrant inverter's net also carried the
wire out to three remote branches (fanout 7, 0.53 ns slew at the next
inputs). The
same runs with the top nets at twice the width and spacing read 3.143,
3.109 and 3.111 ns, so the wider wire is slower at the kit's extraction on
every draw, and the flow keeps twice the spacing alone.

Structure F places each remote branch's first inverter beside its parent, so
that the parent's net carries only that inverter's input and the branch's own
inverter drives the wire round the macro. Routed on the three draws (runs
bva-20261221-2040, -d2 and -d3) it read 3.020, 2.950 and 2.975 ns with 0.457,
0.449 and 0.402 ns of skew at the clock check, within both targets, and
12.3 mW of clock power on draw 1. The sign-off run of draw 1 (``--out
build/signoff/final5``, stopped after the clocks check) failed on clock-pin
slew at the typical corner:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 576 s
           fail slew/func/tt_025C_1v80: 284.13 ps (at most 150), u_front_end.u_suppress.level[33][13]$_DFF_P_/CLK; 1742 of 12584 pins over

The slowed cells were allowed 0.45 ns of slew at the slow corner, which is
about 0.29 ns at the typical corner, and the flow judges neither the typical
corner nor this limit. Every clock pin over 150 ps lay behind a leaf buffer
slowed to clkbuf_1, clkbuf_2 or clkbuf_4, behind a gate copy slowed to
sdlclkp_2 or sdlclkp_1, behind a gate copy driving four leaves, or on a top
net: the quarter inverter's net with its remote branches, and taps of nine or
ten drivers. The clk_link tree, built by the tool with a slew aim of 0.150 ns
at the slow corner, had pins at up to 170 ps too.

The slew at the typical corner is about 0.64 of that at the slow corner for
these cells (the library's tables), so the flow now holds every clock cell's
output to 0.21 ns at the slow corner when it slows or sizes it, and gives a
cell that exceeds it a stronger master first; the gate copies drive at most
three leaves within 100 um; and clk_link's tree aims at 0.120 ns. Each routed
trial was then read by a script outside the flow with the typical library and
the kit's typical extraction, as the sign-off reads it, over every pin that
carries a clock. The sign-off's slew item counts the registers' clock pins
(12,584 of them); the table gives those where they were read apart, and
every clock pin, the inputs of the tree's own cells and the SRAM clock pins
included.

.. list-table:: Trials on draw 1 to the routed layout (insertion / skew at ss_100C_1v60 by the clock check, ns; clock-pin slew at tt_025C_1v80)
   :header-rows: 1

   * - Structure
     - Clock check
     - Register clock pins, worst
     - Clock pins of any kind over 150 ps, worst
   * - G: F with the slew bound, gate copies over up to 3 leaves in 100 um,
       48 taps (fanouts 2, 2, 4 and 3)
     - 2.994 / 0.400
     - not read
     - 83, 291 ps, the quarter inverters' nets
   * - H: G with each top inverter split into cells beside each other, each
       driving children of at most 0.17 pF of estimated load (kept)
     - 2.640 / 0.423
     - 138 ps
     - 30, 202 ps, inputs of top inverters, gate copies and free buffers
   * - H with the taps split by load too
     - 2.613 / 0.415
     - not read
     - 16, 192 ps
   * - the same at twice the width and spacing
     - 2.608 / 0.409
     - not read
     - 19, 201 ps
   * - the same with a level of one child after the centre and a clkbuf_16
       at the root
     - 2.837 / 0.415
     - not read
     - 14, 207 ps
   * - H with taps split and a load of 0.21 pF
     - 2.583 / 0.388
     - not read
     - 5, 196 ps
   * - H with at most two cells to a node
     - 2.770 / 0.438
     - not read
     - 47, 312 ps
   * - the same at twice the width and spacing
     - 2.750 / 0.416
     - not read
     - 52, 322 ps
   * - H with at most two cells to a node and to a tap
     - 2.829 / 0.436
     - not read
     - 40, 311 ps
   * - the same at twice the width and spacing
     - 2.787 / 0.409
     - not read
     - 47, 319 ps
   * - H with taps split and a load of 0.25 pF
     - 2.803 / 0.434
     - not read
     - 15, 193 ps
   * - the same at twice the width and spacing
     - 2.800 / 0.508
     - not read
     - 19, 188 ps
   * - H with taps split and a load of 0.21 pF at twice the width and spacing
     - 2.597 / 0.422
     - not read
     - 14, 220 ps
   * - H with taps split and a load of 0.13 pF at twice the width and spacing
     - 2.653 / 0.417
     - not read
     - 43, 227 ps
   * - the level of one child after the centre at twice the width and spacing
     - 2.827 / 0.411
     - not read
     - 20, 207 ps
   * - H with a node's cells limited by the wire that reaches it
     - 3.018 / 0.460
     - 153 ps (an SRAM clock pin)
     - 21, 267 ps
   * - the same at twice the width and spacing
     - 2.957 / 0.384
     - not read
     - 23, 275 ps
   * - the top tree of release 1.0 (cells at their drivers' centroid, one
       cell a node, twice the width) over the new gate copies
     - 3.162 / 0.433
     - not read
     - 99, 275 ps, the taps
   * - the same with 48 taps (draw 2; the draw 1 run stopped when the disk
       filled)
     - 3.285 / 0.427
     - not read
     - 104, 266 ps

Splitting a heavy inverter into cells side by side shortens the tree by about
0.35 ns, since no cell drives more than its share, but every cell adds 38 fF
at the far end of the wire that reaches it, and on the longest wires the
inputs of the split cells reach 150 to 200 ps at the typical corner. No
variant brought every clock pin under 150 ps, and the registers' pins, which
the sign-off holds to 150 ps, stay at 142 ps or less with H on all three
draws. H is kept. The inputs of the tree's own cells and the SRAM clock pins
over 150 ps (30, 33 and 20 pins on the three draws, at most 202 ps) are
listed as a weakness in the floorplan reference. Routed on the three draws:

.. list-table:: clk_core by the clock check (insertion / skew, ns)
   :header-rows: 1

   * - Run
     - Draw
     - Global route (flow)
     - Routed (flow)
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - bva-20261221-2119
     - 1
     - 2.648 / 0.412
     - 2.595 / 0.425
     - 2.640 / 0.423
     - 1.485 / 0.233
     - 1.020 / 0.159
   * - bva-20261221-2119-d2
     - 2
     - 2.689 / 0.415
     - 2.618 / 0.440
     - 2.641 / 0.430
     - 1.488 / 0.234
     - 1.020 / 0.160
   * - bva-20261221-2119-d3
     - 3
     - 2.589 / 0.417
     - 2.537 / 0.423
     - 2.595 / 0.435
     - 1.460 / 0.226
     - 1.005 / 0.155

Every draw meets 3.05 ns and 0.5 ns at the slow corner, by 0.409 ns and
0.065 ns at the least. The three runs share one name stem because they were
laid out side by side and wrote their final DEF in the same minute. The
register clock pins reach at most 138, 131 and 142 ps at the typical corner
on the three draws.

The latest sink's clock path on draw 1, routed, at the kit's extraction
(late arrivals at ss_100C_1v60, ns):

.. code-block:: text

   clk_core_root                  clkinv_16   (1584,   22)  in 0.109
   clk_core_top_0_0               clkinv_16   (1584,  794)  one of 2 cells   out 0.636
   clk_core_top_1_0_1             clkinv_16   (1918,  802)  in 0.652
   clk_core_top_2_0_1_0_s3        clkinv_16   (1928,  702)  one of 5 cells   out 1.132
   clk_core_top_3_0_1_0_2         clkinv_16   (1940,  705)  in 1.135
   clk_core_top_4_0_1_0_2_0       clkinv_16   (1933,  541)  11 drivers       out 1.492
   u_analysis.u_void_label.u_clock_gate.u_cell_copy_25
                                  sdlclkp_4   (1873,  555)  3 leaves, 0.428
   clk_core_leaf_3_60_pad         clkdlybuf4s15_2           pad, 0.419
   clk_core_leaf_3_60             clkbuf_8    (1869,  530)  16 flops, 0.296
   u_analysis.u_void_label.slot_first[167]                    2.640

The clock reaches the gate copies and free buffers at 1.5 ns, against 2.0 to
2.1 ns on release 1.0's latest paths, and the latest sink is now a branch
that the balancing slowed to meet the others. The top paths run 2.11 mm at
the median against 1.46 mm in a straight line (2.65 mm before).

Balancing and clock power
~~~~~~~~~~~~~~~~~~~~~~~~~

After the tree and again after global routing the flow gives the latest
branches stronger cells where that makes them earlier, gives any clock cell
over 0.21 ns of slew a stronger master, then slows every gate copy or free
buffer whose leaves are all more than 0.25 ns early (to sdlclkp_2 or
sdlclkp_1, or clkbuf_2 and the clock delay cells), then every early leaf
buffer (down to clkbuf_1), each only while its output slew stays within
0.21 ns and its sinks stay under the latest. After the tree the latest is held
0.15 ns off, since global routing moves the branches by up to that much. Only
a leaf still more than 0.40 ns early gets a pad. On draw 1 this made 60 and 48
cells stronger, and 22 more for slew after global routing, slowed 248 and 36
drivers and 217 and 21 leaf buffers, and padded 191 and 21 leaves.

Clock power at the sign-off workload, by kind of cell (``scripts/clock_power.py``
on the sign-off runs' power tables, tt_025C_1v80, mW):

.. list-table::
   :header-rows: 1

   * - Kind
     - Release 1.0 (bva-20261221-1543)
     - Structure F (bva-20261221-2040)
     - Release 1.1 (bva-20261221-2119)
   * - top inverters
     - 56 cells, 2.783
     - 66 cells, 2.688
     - 116 cells, 3.889
   * - gate copies
     - 187 cells, 1.299
     - 179 cells, 1.005
     - 263 cells, 1.331
   * - free buffers
     - 126 cells, 1.535
     - 129 cells, 1.013
     - 146 cells, 1.062
   * - leaf buffers
     - 1,160 cells, 7.944
     - 917 cells, 5.922
     - 917 cells, 6.565
   * - pad buffers
     - 522 cells, 2.788
     - 58 cells, 0.165
     - 212 cells, 0.390
   * - clk_link tree and other clock cells
     - 69 cells, 1.530
     - 71 cells, 1.553
     - 160 cells, 1.811
   * - clock total
     - 17.880
     - 12.346
     - 15.048

Structure F met the 14.0 mW target with 12.3 mW, mostly by slowing the early
leaf buffers and gate copies instead of padding them, and by building 243
fewer leaves. The slew bound that the sign-off calls for gives back part of
it: fewer cells can be slowed (the leaf buffers' power rose by 0.64 mW), the
split top inverters add 50 cells and 1.2 mW, and clk_link's tree at a slew aim
of 0.120 ns grew from 71 to 160 cells (0.26 mW). Release 1.1 therefore misses
the power target by 1.0 mW, at 15.0 mW against release 1.0's 17.9 mW. A split
of the top tree that bounds the slew with fewer cells than H's, and a leaf
buffer between clkbuf_4 and clkbuf_8 in strength (the library has none), were
not tried.

Release 1.2: every clock pin within slew
----------------------------------------

Release 1.1 held the registers' clock pins to 150 ps at tt_025C_1v80, but 30,
33 and 20 other clock pins per draw were over it: inputs of the tree's own
cells and SRAM clock pins, up to 202 ps. ``make clock-check`` now reads every
pin of both clock networks at the typical corner and fails any over 150 ps; on
release 1.1's final layout (run bva-20261221-2119) it fails 30 pins.

Where the slew came from
~~~~~~~~~~~~~~~~~~~~~~~~

The worst pins of release 1.1, draw 1, at the kit's extraction (slow and
typical corner, ns):

.. list-table::
   :header-rows: 1

   * - Net
     - Wire
     - Loads
     - ss_100C_1v60
     - tt_025C_1v80
   * - clk_core_top_4_0_1_1_3_2, remote tap
     - 1,667 um
     - 7 free buffers in two rows 450 um apart
     - 0.324
     - 0.202
   * - clk_core_top_2_0_1_1_s1, level 2 to 3
     - 925 um
     - 3 clkinv_16 side by side
     - 0.279
     - 0.178
   * - clk_core_top_0_0_s1, centre to west half
     - 853 um
     - 2 clkinv_16 side by side
     - 0.273
     - 0.172
   * - clk_core_top_1_0_1, level 1 to 2
     - 134 um
     - 5 clkinv_16 side by side
     - 0.233
     - 0.154
   * - clk_core_leaf_1_16, SRAM clock pin
     - short
     - 1 SRAM clk0
     - 0.246
     - 0.149

Two causes cover them. The flow's slew repair swapped a leaf, gate copy or
free buffer for a stronger one when its output pin passed 0.21 ns, but it
never looked at the top inverters, which are all clkinv_16 already, and it
read the driver's pin rather than the loads'. The top inverters' nets, long
wires out to several clkinv_16 inputs side by side (38 fF each), therefore
kept whatever slew the build gave them. The flow's own estimate after global
routing read these nets within 3% of the kit's extraction (median ratio 0.97),
so the flow could see every one of them. At the typical corner the slew of a
top net is 0.60 to 0.66 of the slow corner's, and of a leaf net up to 0.72.

The fix
~~~~~~~

The slew repair now reads the worst slew at each cell's loads and covers every
clock cell of both clocks, top inverters and the clk_link tree included, with
a bound of 0.21 ns at the slow corner for leaves, gate copies, free buffers
and the clk_link cells, and 0.22 ns for top inverters. A cell that is already
at its strongest gets a copy beside it, on the same input, that takes the part
of its loads that leaves the smaller estimated load. Copies load the net
above, so cells nearest the sinks are repaired first and the passes repeat. A
copy is made only where it helps: where the two parts lie apart, or where one
cell can drive the wire out to any single load. The repair runs after the tree
and again after global routing, once more on the new copies' routes.

Three changes of structure took the long top wires that no copy shortens:

- The root is a clkbuf_16 beside the pin and a clkinv_16 stands halfway up the
  trunk, and the centre lies midway between its two children instead of at
  their median with the trunk, so that the west hop falls from about 850 um to
  about 600 um.
- A remote row of drivers beyond a macro row gets a tap for each 250 um of the
  row, each halfway out.
- clk_link's first buffer moves halfway to its pin, since the tree builder
  left it 473 um from the pin on one draw.

The copies cost clock power, which two further steps give back: top inverters
whose loads stay under 0.19 ns take clkinv_8 or clkinv_4, which also lightens
the nets above them, and the balance slows whole early branches at their top
inverters before it touches gate copies, free buffers and leaves. The
clk_link tree's slew aim went back from 0.120 to 0.150 ns (tools/README.rst),
since the repair now holds its pins, which saved about 40 cells and 0.35 mW.

Attempts
~~~~~~~~

Each row was routed on the three placement draws of release 1.1 with the
flow's files at that state (trial builds, not named runs), and measured by
``make clock-check`` and by a clock power estimate at tt_025C_1v80 with the
sign-off's activities (kit extraction), which read 15.03 mW on release 1.1's
layout against the sign-off's 15.05 mW. Attempts B to J carry the spare cells.

.. list-table:: Clock pins over 150 ps at tt, worst pin, and clock figures at ss (draws 1 / 2 / 3)
   :header-rows: 1

   * - Attempt
     - Pins over
     - Worst (ps)
     - Insertion (ns)
     - Skew (ns)
     - Clock power (mW)
   * - release 1.1
     - 30 / 33 / 20
     - 202 / 182 / 175
     - 2.640 / 2.641 / 2.595
     - 0.423 / 0.430 / 0.435
     - 15.03 (draw 1)
   * - A: repair on load pins, copies, buffer root and trunk inverter
     - 2 / 8 / 6
     - 168 / 170 / 162
     - 2.827 / 2.747 / 2.718
     - 0.474 / 0.471 / 0.410
     - clk_core only 14.48 / 14.38 / 13.92
   * - B: A, spares, centre between its children, remote taps per 400 um
     - 11 / 4 / 5
     - 184 / 158 / 180
     - 2.866 / 2.801 / 2.771
     - 0.431 / 0.449 / 0.422
     - clk_core only 13.61 / 13.77 / 14.07
   * - C: B, early top inverters slowed first, copies down to 0.21 pF
     - 6 / 3 / 2
     - 260 / 156 / 164
     - 2.881 / 2.775 / 2.724
     - 0.444 / 0.467 / 0.424
     - clk_core only 14.03 / 14.01 / 13.90
   * - D: C, light top inverters made smaller, remote taps nearer their row
     - 12 / 3 / 2
     - 175 / 202 / 162
     - 2.811 / 2.796 / 2.714
     - 0.420 / 0.430 / 0.456
     - clk_core only 13.73 / 13.69 / 13.69
   * - E: D, remote taps halfway again, per 250 um, top bound 0.22 ns
     - 8 / 0 / 0
     - 179 / 145 / 141
     - 2.798 / 2.843 / 2.799
     - 0.449 / 0.471 / 0.462
     - 15.70 (draw 2)
   * - F: E, wire priced at 0.16 fF/um for copies, clk_link aim 0.150 ns
     - 1 / 0 / 2
     - 172 / 147 / 151
     - 2.781 / 2.792 / 2.801
     - 0.405 / 0.436 / 0.474
     - 15.71 / 15.63 / 15.28
   * - G: F, copies halfway to their part, clk_link's first buffer beside its pin, one speed-up round, light top inverters down to 0.205 ns
     - 13 / 4 / 5
     - 253 / 173 / 177
     - 3.230 / 3.027 / 2.998
     - 0.544 / 0.542 / 0.534
     - 15.34 / 15.35 / 15.34
   * - H: F, copies halfway only where their part lies over 500 um off and no port feeds them, clk_link's first buffer beside its pin
     - 7 / 1 / 2
     - 299 / 154 / 175
     - 2.866 / 2.884 / 2.818
     - 0.483 / 0.542 / 0.542
     - 15.97 / 15.37 / 15.38
   * - I: F, clk_link's first buffer beside its pin
     - 0 / 0 / 2
     - 147 / 149 / 164
     - 2.760 / 2.766 / 2.785
     - 0.375 / 0.449 / 0.454
     - 15.68 / 15.71 / 15.34

A copy moved out along its wire (G, H) took the wire onto the net above it,
where the trunk and the centre then split again into parallel wires, and the
skew limit was missed. Moving clk_link's first buffer all the way to its pin
(I) moved its 690 um onto the buffer's own output, which a clkbuf_16 drives
more slowly than the port's clkbuf_8 drives a short stub, so the kept flow
moves it halfway. Remote taps for each 150 um of a row instead of 250 um
changed only draw 3 of I (2 pins, 166 ps, skew 0.385 ns) and were not kept.

Release 1.3: tree stage on global routes
----------------------------------------

Release 1.3 keeps release 1.2's tree structure (flow/clock_tree.tcl is
unchanged) and changes how the tree stage times it, how its top wires are
routed and how global route repairs (doc/closure.rst, section Release 1.3).
The attempts below were each built on draw 1, and the kept ones on all three
draws; pins over means clock pins over 150 ps at tt_025C_1v80 by
``make clock-check``. Clock power is the scratch estimate of the analysis
flow on the typical extracted SPEF with the sign-off workload's activities,
which read 15.637 mW on release 1.2's final layout against 15.66 mW at its
sign-off; it is not a sign-off figure.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Attempt
     - Outcome
   * - A: tree stage times the tree and repairs on global routes of every
       net, clock nets included (kept)
     - the stage margins hold on three draws; on draw 1 the tree stage's
       local skew on the worst pairs is within -0.103 to +0.051 ns of routed
   * - B: detailed route of the non-default-rule clock nets first
       (``-first_nets``)
     - no effect: the routed database was byte for byte the same, the
       top net kept 407 um of met1 and the top inverter's loads missed
       150 ps at tt
   * - C: a clock-path transition limit of 0.22 ns set before routing
     - the router moved the met1 detour to another trunk: 0.190 ns at tt
   * - D: nets whose load slew at ss exceeds 0.22 ns routed again without
       timing-driven layer choice, rule kept
     - an 878 um detour remained: 0.157 ns at tt
   * - E: as D, with the non-default rule taken off those nets (kept)
     - every clock pin within 150 ps: 141.6, 144.8 and 142.1 ps on the
       three draws
   * - F: a clkbuf_16 repeater at the far end of top wires over 400 um, in
       place of side-by-side copies
     - insertion read 3.795 and 3.108 ns at ss, over the 3.05 ns limit,
       with 902 pads; reverted. The stage-path analysis had
       placed the setup loss in sibling-tap skew, not in the top wires, so
       it gave no support for the repeater beyond this one trial
   * - G: no upsizing for speed after global route's repair (kept)
     - 199 fewer upsized cells on draw 1 for 15 ps of setup; about
       -0.35 mW in the scratch estimate
   * - H: as G, and no upsizing for speed in the tree stage's routed pass
     - clock power 15.53, 15.44 and 15.11 mW, but setup on draw 1 fell to
       1.695 ns and skew on draw 3 rose to 0.506 ns, over 0.5 ns; reverted

.. list-table:: Kept flow on three draws (runs bva-20261222-0747, -d2, -d3)
   :header-rows: 1

   * - Figure
     - Draw 1
     - Draw 2
     - Draw 3
   * - Insertion at ss, ns
     - 2.734
     - 2.757
     - 2.740
   * - Skew at ss, ns
     - 0.349
     - 0.428
     - 0.413
   * - Worst clock pin slew at tt, ps
     - 141.6
     - 144.8
     - 142.1
   * - Clock power, scratch estimate, mW
     - 15.669
     - 15.649
     - 15.331

On draw 1 the scratch estimate splits as leaf buffers 6.690 mW, top
inverters 4.831, gate copies 1.348, free buffers 1.083, clk_link's tree
1.635 and pads 0.083. The sign-off figure of the final layout, by kind, is in
runs/final_layout_signoff_1_3.rst.

Release 1.6: top tree planned against sign-off's extraction
------------------------------------------------------------

Release 1.5 missed 150 ps at tt_025C_1v80 at one pin on its final draw
(154.8 ps), at the end of a 901 um top net from a clkinv_16 to one inverter.
On sign-off's extraction the driver's own output read 0.2388 ns at
ss_100C_1v60 and the far end 0.2495 ns, so the load, not the wire's
resistance, set the slew, and a copy of the driver could not split a net of
one load. The flow's own extraction had read the net 20.8% lighter
(runs/extraction_1_6.rst), so neither the tree stage's estimates nor the
route stage saw the miss. Every attempt below ran on the three placement
draws with four threads, one clean clone a version except the first two.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Attempt
     - Change
     - Result
   * - A
     - clkbuf_16 repeaters every 500 um of a top hop
     - 34 hops repeated on draw 1, insertion 4.13 ns at the tree stage on placement estimates; stopped there
   * - B
     - the same every 750 um
     - 5 hops repeated on draw 1, insertion 3.94 ns at the tree stage after balancing, with 777 leaves padded behind the repeated branches; stopped there
   * - C
     - a far or heavy single child's inverter moved halfway out, clkbuf_16 repeaters beyond 785 um (the version reviewed)
     - routed: insertion 3.083, 2.957, 2.872 ns; worst clock-pin slew at tt 176.1, 199.0, 192.1 ps, behind repeaters that the legalizer had pushed out of SRAMs
   * - D (commit d22f187)
     - review fixes: clkinv_16 pairs beyond 735 um, points clear of the macros, no move at the centre
     - insertion 2.749, 2.823, 2.866 ns; skew 0.432, 0.474, 0.418 ns; slew 165.3, 158.9, 181.7 ps, on pairs whose inverters stood on opposite sides of an SRAM and on clkinv_8 copies of long wires
   * - E (commit 1d2a127)
     - hops measured around macros that block both L-shaped routes; top cells on long wires neither trimmed nor slowed
     - 17, 13 and 11 hops repeated, insertion 3.115 ns on draw 2 at global route, since nodes that the medians had put inside macros read every hop as a detour; stopped there
   * - F (commit 7ee88c4)
     - a node inside a macro goes to the halo point from which its wires are shortest
     - insertion 2.980, 2.939, 2.883 ns; skew 0.467, 0.510, 0.424 ns; slew 191.8, 149.3, 143.0 ps, the worst on a pair split across an SRAM
   * - G (commit 58492b0)
     - a hop's repeaters keep to one clear route; slowed cells keep to 0.20 ns; pads for leaves over 0.35 ns early
     - slew 138.8, 134.7, 135.6 ps and skew 0.432, 0.406, 0.444 ns, all met; insertion 3.057, 2.976, 2.926 ns, draw 1 over 3.05 ns by 7 ps at a twice-padded leaf that the estimates had put at 2.998 ns
   * - H (commit 7f48b2d), kept
     - on global routes slowed cells and pads stop 0.08 ns short of the latest leaf (was 0.02)
     - runs bva-20261223-0846, -d2, -d3: insertion 2.986, 2.942, 2.866 ns; skew 0.372, 0.371, 0.387 ns; slew 140.8, 134.6, 134.0 ps; every clock check passes at all three corners

Release 1.9: registers out of the strips, and the centre beside the edge RAM
----------------------------------------------------------------------------

Release 1.8's final layout gave 17.222 mW of clock power against release 1.6's
15.243 mW. Traced on its final database, the top tree held 196 nets and
75.2 mm of routed wire against 140 nets and 45.7 mm of half-perimeter on
release 1.6's tree stage, and 71 of its top cells, with 28.5 mm of wire, served
only gate copies and free buffers in the strips between the SRAM rows and the
die's north and south edges. Global placement had put 114 registers there, most
of them the port-1 read registers of vote RAMs 1 to 3 and tile RAM 3, beside
the read buffers at the macros' outer edges (release 1.6: 36, all of vote
RAM 1). Each group of them was reached down a channel by a hop of its own, and
19 hops took 38 repeaters. A second cause showed once the strips were clear:
every pad of the tree lay in the east half. The centre's midpoint falls inside
the edge RAM, and the halo point with the shortest wires, east of it, left the
west child 790 um away, behind a pair of repeaters, so the balancing padded
the whole east half up to the west (479 pads on release 1.6's tree as well).

Each attempt ran the whole flow on draw 1 with eight threads and was judged by
``signoff run signoff/bva.toml --only power`` and ``scripts/clock_power.py``.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Attempt
     - Change
     - Result
   * - A
     - registers moved out of the strips after global placement
     - 91 registers back in the strips after improve_placement and legalizing, 11 hops repeated; 15.595 mW
   * - B
     - A, again after every legalizing of the placement stage, one a row down the middle of the channel (flow/strips.tcl)
     - no register in the strips, 5 hops repeated; 15.316 mW (top 3.553, repeaters 0.250, pads 0.782, clk_link 1.733 mW)
   * - C
     - B, cells of one node beyond hop_max sharing one chain of repeaters, and clk_link's last buffers trimmed within 0.19 ns
     - 15.340 mW: the shared chain's last repeater drove two inputs and left the west half later, and the pads rose to 564 (1.027 mW); the link tree fell to 1.589 mW
   * - D
     - B with the link trim alone
     - 15.221 mW, insertion 2.925 ns
   * - E (commit fd5cc81), kept
     - D, a node pushed out of a macro taking the halo point with the fewest children beyond hop_max
     - 14.963 mW: 2 hops repeated, 4 repeaters, 187 pads (0.333 mW); insertion 2.811 ns, skew 0.358 ns at ss_100C_1v60, worst clock-pin slew 142.9 ps at tt_025C_1v80, on the centre's 871 um hop to the west

The layout with attempt E failed the layer RC check, and the global route
stage and the layer RC table were changed for it (doc/closure.rst, section
Release 1.9). The new table's clock wire resistance for the placement
estimates is 1.211 ohm/um against 1.028, and the tree builder chose 125
clkbuf_16 leaf buffers against 80 on attempt E. On the development layout
that release 1.9's final layout equals, run bva-20261224-1620 (final.def
f316e2a203e0), the clock group takes 15.158 mW (top inverters 3.754,
repeaters 0.142 with 6 cells, pads 0.218 with 105 cells, leaf buffers 6.920,
free buffers 1.071, gate copies 1.455, clk_link and other clock cells
1.597 mW), 0.195 mW above attempt E, 0.085 mW under release 1.6's 15.243 mW
and above the 14.0 mW target.
