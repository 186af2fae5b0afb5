Floorplan and power grid
========================

bva is one flat sky130hd block with nine 512x32 SRAM macros
(sky130_sram_2kbyte_1rw1r_32x512_8, 683.10 x 416.54 um each). The floorplan
places eight of them in two rows along the north and south core edges and the
edge RAM in the central band, so that the front end, the vote pipelines and
the analysis units sit between the macros that they read and write. The
floorplan is built by ``flow/floorplan.py`` from a dump of the synthesized
design, and every object in it is found by its master or by a pattern on its
instance name.

Outline
-------

The core is a rectangle 1.5 times as wide as it is tall, sized for a starting
utilization of 45%. Utilization is the synthesized standard-cell area plus the
macro area over the core area, as the floorplan initialization counts it. The
nine macros take 2.561 mm2. ``flow/outline.py`` computes the outline from the
area report of a synthesis. The RTL is frozen, and ``make outline-freeze`` wrote
the outline of its synthesis to ``flow/outline.tcl``, which carries the
netlist's hash. The flow reads that file whenever it exists, so later
syntheses no longer move the outline.

The core height is a whole number of 2.72 um rows, and the bottom margin is a
whole number of rows too. Both are chosen so that the top edge of each SRAM row
lies 0.8 to 1.6 um above a multiple of 6.9 um from the die origin. SRAM pins
were seen to route cleanly in that window and to overflow at 2.5 and 3.6 um.

The table gives the frozen outline, computed from the netlist with sha256
a53679a5247ff20d (32,539 cells, 12,584 of them registers).

.. list-table:: Outline
   :header-rows: 1

   * - Quantity
     - Value
   * - standard cells
     - 414,174 um2
   * - macros
     - 2,560,863 um2
   * - core
     - 3,149.16 x 2,099.84 um (6.613 mm2, aspect 1.500)
   * - die
     - 3,168.48 x 2,105.28 um
   * - starting utilization
     - 44.99%
   * - outer channels
     - 16.32 um (south, 6 rows), 24.48 um (north, 9 rows)
   * - SRAM top edges above the 6.9 um grid
     - 0.88 um (south row), 1.18 um (north row)

Macro rows
----------

Each row holds four macros, tile RAMs to the west, at a step of 743.36 um (the
macro width and a 60 um channel, rounded up to the 0.46 um site), so a row
spans 2,913.2 um and is centred in the core. The north row holds tile RAMs 0
and 1 and vote RAMs 0 and 1, the south row tile RAMs 2 and 3 and vote RAMs 2
and 3. The edge RAM stands about halfway up the central band, its top edge on
the same 6.9 um window, with its east edge 30 um west of the core centre,
which leaves the middle column free for the clock's way in from the south
pin. Soft placement blockages cover the channels between row
macros, so that global placement leaves them to routing and to the SRAM pin
drivers.

.. list-table:: Macro orientation
   :header-rows: 1

   * - Macros
     - Orientation
     - Port 0 faces
   * - north row
     - R0 (DEF N)
     - south, the central band
   * - south row
     - MX (DEF FS)
     - north, the central band
   * - edge RAM
     - R0 (DEF N)
     - port 0 controls west, port 1 controls east

The orientation was checked on the macro's LEF rather than assumed. In R0 all
port 0 pins lie on the bottom edge (din0, dout0, addr0[1:0], wmask0) and the
lower part of the west edge (addr0[8:2], csb0, web0, clk0), and port 1 pins lie
on the top edge (dout1, addr1[1:0], clk1) and the east edge (addr1[6:2], csb1).
R0 in the north row therefore faces port 0 to the central band, and MX in the
south row does the same. ``flow/floorplan.py`` recomputes this from the pin
shapes at every run and stops if no orientation faces port 0 inward.

Outer channels
--------------

Port 1's read data, addr1[1:0] and clk1 leave each row macro on its outer edge.
A macro flush with the core edge would leave those pins on the core boundary,
with no row for the read-capture registers or for the inverters that must
drive addr1[1:0] at the pin. Each row therefore stands off the core edge by an
outer channel of standard-cell rows, at least 14 um deep, since shorter rows
beside a macro get no tap cells. ``flow/outline.py`` picks the two depths,
from 6 to 16 rows, together with the core height, so that both rows' top edges
fall in the 6.9 um window.

SRAM pin drivers
----------------

Each addr0, addr1 and wmask0 pin of every macro (198 pins) is driven by an
inverter of its wrapper, with an inverter ahead of it. The macro's Liberty
limits their transition to 0.04 ns, measured from 10% to 90% of the swing. The
sky130hd cells measure from 20% to 80%, so the limit is 0.030 ns in their terms,
which only a strong, balanced inverter right at the pin reaches at the slow
corner. The floorplan keeps both inverters as built (dont_touch). After global
placement the flow swaps both to clkinv_16, moves the last one into the first
row or site column outside the macro's 2 um halo, in line with its pin, with
the one ahead a step further out, and fixes both. A buf_4 placed beside them
takes the long wire from the logic.

.. list-table:: Worst transition at the SRAM address and mask pins, slow corner, routed
   :header-rows: 1

   * - Arrangement
     - Worst
     - Pins over 0.040 ns
   * - inv_8 moved up to 48 um from the pin by legalization, inv_2 ahead of it
     - 0.211 ns
     - 198
   * - inv_8 at the pin, inv_8 and buf_4 ahead (run bva-20261221-1153)
     - 0.051 ns
     - 178
   * - inv_16 at the pin, inv_16 and buf_4 ahead (run bva-20261221-1207)
     - 0.046 ns
     - 178
   * - clkinv_16 at the pin, clkinv_16 and buf_4 ahead (run bva-20261221-1222)
     - 0.042 ns
     - 15
   * - the same, final run bva-20261221-1231
     - 0.042 ns
     - 14

The inv_16 pulls up more weakly than it pulls down, and its rise into the pin
(0.034 ns in the cells' terms) sets the figure. The clkinv_16 rises in about
0.030 ns into the same load. The pins still over see a slower input or lie
further from the pin, and the limit is not met at the slow corner. The
typical and fast corners pass (0.029 and 0.023 ns on run bva-20261221-1231).

Pins
----

.. list-table:: Pins by edge
   :header-rows: 1

   * - Edge
     - Ports
     - Count
     - Layer
   * - west
     - s_axis_* (ingress), clk_link at the middle of the central band
     - 85
     - met3
   * - east
     - m_axis_* (egress)
     - 67
     - met3
   * - south
     - scan_*, rst_*, test_mode, clk_core at the middle of the edge
     - 21
     - met2

The stream pins are restricted to the central band, 60 um clear of the macro
rows, and the south pins to the middle channel of the south row, through which
clk_core also enters. Signals are routed on met1 to met4 only.

Power grid
----------

The supplies are VPWR and VGND, which the SRAM supply pins vccd1 and vssd1 join.

.. list-table:: Grid
   :header-rows: 1

   * - Layer
     - Use
     - Width
     - Pitch
   * - met1
     - rails along every row
     - 0.48 um
     - 2.72 um
   * - met4
     - straps between the macros, cut at their halos
     - 1.6 um
     - 54.4 um
   * - met5
     - straps across the whole block, block pins
     - 1.6 um
     - 27.2 um

Each SRAM has a supply ring on met3 and met4. The met5 straps pass over the
macros, which have no met5 obstruction, and join the ring's met4 sides by
via4, about 15 straps of each net over every macro. The met4 pitch leaves
about 94% of the met4 tracks between the macros to signals.

The block is fed where a chip's grid meets it. Its own met4 routing keeps a
chip's met4 from crossing it, so current enters at the west and east ends of
each met5 strap, and these points are given to the sign-off's IR drop analysis
(``make eco`` writes them to ``build/bva/power_sources.toml``, and
``make power-sources`` copies them to ``signoff/bva_power.toml``, which the
sign-off configuration includes).

The static drop is held to 3% of 1.80 V, 54 mV on each rail. A met5 strap has
0.0178 ohm/um (0.0285 ohm/sq at 1.6 um) and 56.4 ohm over the 3,167 um die;
fed at both ends and loaded evenly with a current I, it drops I x 56.4 / 8 at
its middle, 7.0 mV per mA. The SRAMs draw 4 mA each at 1.80 V, 36 mA in all,
spread over about 15 straps each, which adds about 0.27 mA to a strap that
crosses a macro. The met5 drop stays under 14 mV while a strap carries under
2 mA, which the 77 straps of each net allow up to about 150 mA in all, four
times the SRAMs' share, and that leaves most of the budget for the via stacks,
the met4 straps and the rails. The sign-off's IR check, with the workload's power and the feed
points above, gives the figure that counts.

Clock tree
----------

clk_core enters at the middle of the south edge and serves 11,162 sinks: 1,669
free-running registers, 9,475 registers behind the six clock gates, and the 18
SRAM clock pins. Its targets are an insertion delay of at most 3.2 ns and a
skew of at most 0.6 ns at every corner, as the specification defines them
(section Clocks, resets and modes). ``flow/clock_report.tcl`` measures both at
the slow and the fast corner after each stage, on the stage's own parasitics,
and writes ``build/bva/reports/STAGE_clock.txt``. ``make clock-check`` measures
them on the routed layout at all three corners with the kit's extraction rules,
and its figures are the ones that count.

Floor
~~~~~

The farthest sinks lie about 3.6 mm of Manhattan distance from the pin (the
north-east registers at 3,130 x 2,090 um). At ss_100C_1v60 a clkinv_16
repeating a met4 wire every 0.8 to 1.2 mm takes 0.27 to 0.37 ns a stage, or
0.31 to 0.33 ns a millimetre, with a slew of 0.19 to 0.25 ns. These came from
the library's tables and the met4 values of 0.464 ohm and 0.165 fF a micron
that the layer RC table (``flow/sky130hd/layer_rc.tcl``) held until release
1.9, which hold for a minimum-width wire, as the top nets are. The table now
holds 0.193 ohm and 0.156 fF, nearer the routed wire's 0.23 ohm
(doc/closure.rst, section Release 1.9), and the figures were not worked out
again. The wire alone then costs
1.1 to 1.2 ns in four stages. Below it every gated register needs its clock
gate (sdlclkp_4, 0.47 ns from CLK to GCLK at a 0.25 ns slew and 35 fF) and a
leaf buffer (clkbuf_8 driving 20 flops, 0.38 ns), and the port's clkbuf_8
driver adds 0.11 ns. The floor is therefore about 2.1 to 2.2 ns, or 2.2 to
2.3 ns with the 5% late derate, which leaves about 0.9 ns of the 3.2 ns for
fanning the clock out from one wire to some 300 gate copies and free buffers.
Every branching stage carries more than a repeater's 0.17 pF, since the
clkinv_16 input alone is 38 fF, and that is where the tree's time above the
floor goes.

Structure
~~~~~~~~~

``flow/clock_tree.tcl`` builds the clk_core tree from the placed sinks up, in
the clock stage before the tool's tree builder, which then builds clk_link's
tree alone. No register stands in the strips that the SRAM rows leave at the
north and south die edges, which the clock reaches only through a channel on a
repeated branch of its own: ``flow/strips.tcl`` moves every register that
global placement puts there to the nearest channel or row end, one a row down
its middle, and again after each legalizing of the placement stage, and the
floorplan check counts registers in the strips. Only the SRAMs' port-1 clock
pins remain there.

1. The sinks of each clock gate and the free-running sinks are split by
   medians into as few clusters of at most 16 sinks as their count allows,
   each then split again until it lies within 120 um of half-perimeter, and
   each SRAM clock pin gets a cluster of its own. Each cluster gets a
   clkbuf_8 leaf buffer at its centre. This gives 919 leaves on the final
   layout (run bva-20261224-1709).
2. The leaves of each gate are split in the same way into groups of at most
   three within 100 um, about 30 fF, and each group gets its own copy of the
   gate, with the gate's enable and scan_en. The free-running leaves and the
   SRAM leaves get a clkbuf_4, whose delay at that load is close to the gate
   copy's. The original gates are removed. This gives 426 gate copies and free
   buffers at the build, and 283 gate copies and 154 free buffers on the final
   layout after the slew repair's copies, so that every register sees its
   gate close by, and the clock crosses the die once, above the gates.
3. clkinv_16 inverters split the gate copies and free buffers by medians: two
   halves, four quarters, then sixteen parts, and three taps in each, so that
   a tap drives about eight drivers. Each inverter sits at the median of its
   parent and its children, so that the clock runs along a shortest path to
   each child rather than out to a subtree's centre and back, and each tap at
   the centre of its drivers. The centre is the exception: it lies midway
   between its two children, because the trunk has an inverter of its own and
   the longest hop from the centre then falls from about 850 um to about
   600 um. Small groups of drivers that lie more than 350 um from the rest of
   their quarter, beyond a macro row, get a branch of their own from the
   quarter's inverter, whose first inverter stands beside it, with a tap for
   each 250 um of the row, halfway out. An inverter whose children load it
   with more than 0.17 pF (their inputs and 0.2 fF a micron of wire out to
   them) is split into cells side by side, each driving a share of the
   children. A clkbuf_16 beside the pin and a clkinv_16 halfway up the trunk
   drive the trunk to the centre. The six inverting levels from the pin
   cancel, and every sink is nine cells from the pin, ten behind a pad.

   Since release 1.6 the top levels are planned against sign-off's
   extraction, on which a top wire weighs about 0.19 fF a micron and a
   clkinv_16's slew is set by its load rather than by the wire's resistance.
   A node that the medians put inside a macro goes to the point on the
   macro's 10 um halo from which its wires to its parent and children are
   shortest, among the points that leave the fewest children beyond hop_max.
   The centre, whose midpoint lies in the edge RAM, thus stands below it
   rather than east of it, and neither half of the die starts behind a pair
   of repeaters that the balancing would pay for with pads in the other. A child farther than hop_max, 735 um, or one whose load alone
   passes 0.17 pF, gets an inverter of its own halfway out along the hop, as
   a repeater would stand, so that no stage is added. hop_max is the wire
   that a clkinv_16 drives to one input within 0.21 ns at the slow corner
   from a 0.2 ns input (0.185 pF by the library, at 0.2 fF a micron and
   38 fF of input). A hop still longer, measured around any macro that
   blocks both L-shaped routes, as between the core and the strips that the
   SRAMs leave at the north and south edges, is cut into an odd number of
   equal parts by pairs of clkinv_16 (clk_core_rep_N_K), placed clear of the
   macros, so that the clock keeps its sense. A clkbuf_16 rises too slowly
   to repeat such a hop. Top inverters on long wires, with a load beyond
   half of hop_max or around a macro, are neither trimmed nor slowed.
4. After the tree, and again after global routing, every clock cell of both
   clocks is held to a slew at its loads of 0.21 ns at the slow corner (0.22 ns
   for the top inverters): a weaker cell gets the next stronger master of its
   kind, and a cell at its strongest gets a copy beside it, on the same input,
   that takes the part of its loads that leaves the smaller estimated load,
   where the two parts lie apart or where one cell drives the wire out to any
   single load. Cells nearest the sinks go first, since each copy loads the
   net above. Top inverters whose loads stay under 0.19 ns take clkinv_8 or
   clkinv_4. Then the latest branches get a clkbuf_16 leaf or a stronger free
   buffer or gate copy where that makes them earlier. The balancing slows
   every top inverter whose leaves are all more than 0.25 ns early, then every
   such gate copy or free buffer, then every early leaf buffer, down to
   clkbuf_1, while the slew at the loads stays within its bound and no sink
   passes the latest. Only a leaf still more than 0.40 ns early gets a pad
   (clkbuf_2 or a clock delay cell). The balancing is done at the slow corner,
   and the fast and typical corners follow it with less skew (below).
5. clk_link's tree is the tool's, at a slew aim of 0.150 ns; its first buffer
   is moved halfway to the clk_link pin. The tool gives every last buffer a
   clkbuf_16 for some 20 registers, so each takes the weakest clkbuf whose
   loads stay within 0.19 ns at the slow corner, and the slew repair of step 4
   holds its cells too.

The bounds at the slow corner stand for the limit of 150 ps on every clock
pin at the typical corner: there a top net's slew is 0.60 to 0.66 of the slow
corner's and a leaf net's up to 0.72, and the flow's estimate after global
routing reads within 3% of the kit's extraction. The top nets are routed at
twice the spacing on met3 and met4, and at the minimum width, since at the
kit's extraction the wider wire read 0.03 to 0.05 ns slower on every draw
(runs/clock_trees.rst). Each cell is placed where step 3 puts it and then
legalized. The gate copies are proved equal to the RTL by the sign-off
command's equivalence check of the routed netlist.

.. list-table:: clk_core by the clock check on three placement draws (insertion / skew, ns)
   :header-rows: 1

   * - Run
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - bva-20261221-1254, the tool's tree (buf_2 at the port)
     - 4.245 / 0.607
     - 2.397 / 0.355
     - 1.619 / 0.250
   * - bva-20261221-1543, release 1.0, draw 1
     - 3.128 / 0.444
     - 1.795 / 0.252
     - 1.224 / 0.169
   * - bva-20261221-1543-d2, release 1.0, draw 2
     - 3.200 / 0.426
     - 1.835 / 0.236
     - 1.247 / 0.166
   * - bva-20261221-1543-d3, release 1.0, draw 3
     - 3.127 / 0.455
     - 1.772 / 0.235
     - 1.195 / 0.151
   * - bva-20261221-2119, release 1.1, draw 1
     - 2.640 / 0.423
     - 1.485 / 0.233
     - 1.020 / 0.159
   * - bva-20261221-2119-d2, release 1.1, draw 2
     - 2.641 / 0.430
     - 1.488 / 0.234
     - 1.020 / 0.160
   * - bva-20261221-2119-d3, release 1.1, draw 3
     - 2.595 / 0.435
     - 1.460 / 0.226
     - 1.005 / 0.155
   * - bva-20261222-0344, draw 1 (final)
     - 2.793 / 0.391
     - 1.580 / 0.219
     - 1.083 / 0.159
   * - bva-20261222-0344-d2, draw 2
     - 2.795 / 0.426
     - 1.581 / 0.233
     - 1.077 / 0.160
   * - bva-20261222-0344-d3, draw 3
     - 2.756 / 0.439
     - 1.566 / 0.244
     - 1.080 / 0.177
   * - bva-20261222-0747, release 1.3, draw 1 (final)
     - 2.734 / 0.349
     - 1.545 / 0.191
     - 1.049 / 0.131
   * - bva-20261222-0747-d2, release 1.3, draw 2
     - 2.757 / 0.428
     - 1.564 / 0.225
     - 1.069 / 0.158
   * - bva-20261222-0747-d3, release 1.3, draw 3
     - 2.740 / 0.413
     - 1.539 / 0.217
     - 1.057 / 0.159
   * - bva-20261223-0103, release 1.5, draw 1 (final)
     - 2.789 / 0.462
     - 1.583 / 0.252
     - 1.084 / 0.176
   * - bva-20261223-0103-d2, release 1.5, draw 2
     - 2.732 / 0.373
     - 1.550 / 0.218
     - 1.062 / 0.156
   * - bva-20261223-0103-d3, release 1.5, draw 3
     - 2.763 / 0.382
     - 1.577 / 0.235
     - 1.076 / 0.161

Both targets are met at every corner on the three draws, and so are the
release's own targets of 3.05 ns and 0.5 ns at the slow corner, by 0.255 ns
and 0.061 ns at the least. Release 1.3 keeps the tree and meets them on its three
draws by 0.293 ns and 0.072 ns at the least; its tree stage times the tree on
global routes, and detoured top clock nets are routed again (:doc:`closure`,
section Release 1.3). Every clock pin is within 150 ps at tt on its draws
(141.6, 144.8 and 142.1 ps). The trunk's second cell and the slew repair's
copies cost about 0.15 ns of insertion against release 1.1. The flow's own
report after routing reads 0.05 ns lower than the clock check (2.746 ns on
draw 1), because it extracts with the layout tool's model. The SRAM clock
pins' loads come from the typical-only SRAM view, so their arrivals at
ss_100C_1v60 and ff_n40C_1v95 are estimates. Release 1.5 keeps the tree on a new netlist and meets them on its three draws by 0.261 ns and 0.038 ns at the least; on its final draw one top inverter's input misses the 150 ps slew at the typical corner by 4.8 ps (:doc:`closure`, section Release 1.5).

Every clock pin of both clocks (14,278, 14,292 and 14,222 pins on the three
draws: tree cell inputs, clock gates, registers and the SRAM clock pins) sees
at most 143.8, 145.6 and 141.9 ps of slew at the typical corner, within the
limit of 150 ps that ``make clock-check`` holds; the registers' own pins see
at most 140.5, 134.1 and 139.8 ps. The worst pins are a free buffer at the end
of a 1,307 um remote tap wire (draw 1), a trunk inverter's copy (draw 2) and a
remote tap (draw 3). Release 1.1 had 30, 33 and 20 pins over 150 ps, at most
202 ps (runs/clock_trees.rst, section Release 1.2).

Spare cells
-----------

The block carries spare cells so that a logic fix after tape-out costs metal
masks only. ``flow/spares.tcl`` inserts them in the placement stage, after the
first legalization and the tie fan-out repair, as groups of one fixed mix. The
mix follows the synthesized netlist's own cell usage:

.. list-table:: One spare group
   :header-rows: 1

   * - Cell
     - Count
     - Use in a fix (cells of the kind in the synthesized netlist)
   * - inv_2, inv_4
     - 1 each
     - an inverted condition, or a repeater on a long or heavy net (inv_1 to inv_16, 2,219)
   * - buf_4
     - 1
     - a buffer or hold delay on a rerouted net, strong enough for a long one
   * - nand2_1, nor2_1
     - 2 each
     - any two-input term with the inverters (1,941 and 801)
   * - nand3_1, nor3_1
     - 1 each
     - a three-input decode of a state or count (162 and 106)
   * - a21oi_1, o21ai_1
     - 1 each
     - an AND-OR or OR-AND term added to a condition (523 and 1,078)
   * - xor2_1
     - 1
     - a compare, parity or count bit (388, with 344 xnor2_1)
   * - mux2_1
     - 1
     - a two-way select on a data path (synthesis maps most selects into a22o)
   * - sdfxtp_1
     - 1
     - a register without reset, the kind of 10,361 of the design's registers
   * - sdfrtp_1
     - 1
     - a register with asynchronous reset, the kind of 1,657 registers
   * - conb_1
     - 2
     - the group's own ties, one for the gates and one for the flops

Groups within 75 um of a top clock net's wire (either L-shaped route from
its driver to a load) also hold a clkbuf_16 and a clkinv_16, the cells that
the top tree is built of, so that a metal-only change can repeat a weak or
long clock net or strengthen one of its inverters. The top wires pass near
nearly every group. The balancing's slower inverters (clkinv_8, clkinv_4)
are left out of that mix, since two more cells in each such group would take
the spares past 4% of the synthesized cells, and a clkinv_16 can stand in for
them at some cost in delay.

Every input of a spare is tied low through its group's tie cells, and every
output is open. The flops' clock, data, scan and reset pins are tied low too,
so a spare flop is held in reset, is no clock sink, toggles nothing and is in
no scan chain, since the chains are stitched before the spares exist. Spare
gates and the tie cells and nets are dont_touch. Spare flops are not, because
a dont_touch flop stops the tree builder. The spares check finds every group's mix and ties unchanged on the final layout.

The groups go where the legalized registers are, the SRAMs not counted
among them (up to release 1.5 they were, and drew groups to their centres,
from where the legalizer pushed them out). The registers are counted in
20 um bins, and a greedy cover picks the bin centre that reaches most
uncovered registers within 160 um of Manhattan distance, bin by bin, until
every register is reached. With the bin's own size that puts every register
within 180 um of a group's site before legalization. The tree stage's leaf
buffers and the repairs then move registers, so the global-route stage
measures every register's distance to the centre of the nearest group again
and places a new group over any beyond 180 um, before its last placement
change. ``make spares-check``
holds the final layout to 200 um from each register to the centre of the
nearest group. The check also counts the spares by kind with their area,
their share of the synthesized standard cells (2 to 4%), each group's mix, and
every spare pin's tie, and it reads the local density that the spares add.
``make spares-check-bad`` removes the groups of the die's west third from a
copy of the final DEF and sees the check fail.

On release 1.5's final layout, run bva-20261223-0103, the 71 groups hold
1,065 spare cells (3.28% of the synthesized standard cells, 3.72% with the 142
ties), and the farthest register lies 176.5 um from a group. On draw 3 it is
175.2 um; on draw 2 one register, u_edge_ram.p1_read_q, lies 206.5 um from
the nearest group, over the 200 um target. The router's DRC after the ECO
round is clean on all three.

On release 1.3's final layout, run bva-20261222-0747, the 70 groups hold
1,050 spare cells (3.23% of the synthesized standard cells, 3.66% with the 140
ties) in 9,284 um2, and the farthest register lies 174.9 um from a group;
draws 2 and 3 reach 181.6 and 180.1 um. In 40 um bins of logic area over free
row area, its most crowded bin holds 71.4% and the most crowded 5% of bins
start at 58.7%; 107 bins hold spares, 5 of them among the most crowded 5%, and
the spares add at most 16.0 points to a bin. The densest bin with spares, in
the void labeller, goes from 64.3% to 72.6%, above the most crowded bin
without spares. The router's DRC after the ECO round is clean on it.
The table below was read on release 1.2's final layout, run
bva-20261222-0344 (70 groups, 175.0 um, 72 and 65 groups and 181.6 and 180.1 um
on draws 2 and 3); it was not read again by module on run bva-20261222-0747:

.. list-table:: Local density on run bva-20261222-0344
   :header-rows: 1

   * - Bins
     - Count
     - Densest
     - Bins with spares
     - Densest with spares, before and after
     - Most added
   * - all
     - 1,232
     - 69.6%
     - 107, 5 of them in the densest 5% (from 58.2%)
     - 60.5% to 68.8% (void labeller)
     - 16.0 points
   * - mostly vote accumulator cells (vote generator, lanes, queues, banks, peak finder)
     - 245
     - 69.6%
     - 25, 3 of them in the group's densest 10% (from 55.3%)
     - up to 66.3% after
     - 16.0 points
   * - three or more clock leaf buffers
     - 80
     - 63.3%
     - 14, 3 of them in the group's densest 10% (from 59.2%)
     - up to 66.3% after
     - 13.1 points

No bin with spares passes the layout's densest bin, which holds no spare.
Global routing ends with 33 gcell edges 35 tracks over their adjusted
capacity, all with free tracks left and none short of tracks, in the south
outer channel under vote RAM 3, where the remote taps' wires meet the port-1
data, and at the west side of the edge RAM; the nearest group centre lies
49 um from any of them. The detailed route and the sign-off's routing and DRC
checks are clean.

Checks
------

``scripts/check_floorplan.py`` holds a placed DEF and the flow's settings
(``flow/sky130hd/settings.tcl``, then ``flow/settings.tcl``) to this
floorplan: the aspect ratio and utilization, the nine macros and their row
orientations, the outer channels, the 60 um channels and the 2 um keep-out,
the side and layer of every pin, the routing layers, and the eight scan
chains, chain 0 on clk_link and chains 1 to 7 on clk_core, balanced to one
register. CI runs it on ``build/bva/ci/placed.def``.
``tests/cases/floorplan_bad/make_case.py`` writes a placed DEF with a
mirrored north macro, a 40 um channel, an ingress pin on the east edge and no
scan chains, which the check fails.
