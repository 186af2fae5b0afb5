Integration
===========

bva is delivered as a hard block of 3168.48 x 2105.28 um with nine SRAM macros
(sky130_sram_2kbyte_1rw1r_32x512_8) inside it. This section gives what a chip
that places the block must provide and what it can rely on. Port functions and
the result format are in :doc:`interface`. Unless a figure names another run,
it comes from the final layout, run bva-20261224-1709 (release 1.9).

Changes by release
------------------

Release 1.9 is a new layout of the block, with new base layers, because the
link receiver's handshake changed; the placement, the clock tree and the
global route changed with it (README, section Release 1.9). Outline, pins (box
for box), ports, clocks and constraints are those of release 1.8, and so is
every result. The clock arrives earlier: the mean register arrival of clk_core
fell by 0.123 ns at ss_100C_1v60 and that of clk_link by 0.030 ns (section
Clocks). A beat is
now taken only at a clk_link edge at which s_axis_tready is high, also after a
reset pulse that falls and rises between two edges, so resets need no longer
last two clock periods. After such a pulse release 1.8 could take the beat that
the source offered again while s_axis_tready was low, and give a cut tile a
result or let a cut configuration packet take effect.

Release 1.8 is a new layout of the block, with new base layers, from RTL that
holds release 1.7's change. Outline, pins (box for box), ports, clocks and
constraints are those of release 1.7. The results differ as follows. The link
side writes one marker after a link reset, and s_axis_tready rises at the fifth
clk_link edge after rst_link_n is released, where release 1.7 raised it at the
third (unit bench bva_link_ready_tb). After rst_core_n it rises at the fifth
edge at the rated clocks, and later when clk_core is slower, because the core
domain's release must also cross into clk_link.

.. list-table::
   :header-rows: 1

   * - Result of a tile
     - Release 1.6
     - Release 1.7
     - Release 1.8
   * - label_overflow set, no framing error
     - void_count 0, both ratios 0
     - void_count 127, both ratios 1023
     - void_count 127, both ratios 1023
   * - total or largest void area above the ball area
     - that ratio between 512 and 1022
     - that ratio between 512 and 1022
     - that ratio 1023
   * - framing error
     - ball_id, framing_error and sequence, every other field 0
     - the same
     - the same

A host that reads bit 60 (label_overflow) needs no change for the first row. A
host that judges a ball by void_count or the ratios alone passed an overflowed
ball as void-free with release 1.6. A ratio above 511 with releases up to 1.7
may stand for a void area above the ball area, which release 1.8 reports as
1023. The release of a part cannot be read from the block, so a system that
mixes parts must know it from the part's marking.

Hand-off views
--------------

``make views`` writes the views under build/bva/views/ from the final layout
and then reads each of them back.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Content
   * - layout
     - bva.gds
     - the block with the cells' and the SRAMs' layout merged in
   * - abstract
     - bva.lef
     - size, pins with antenna figures, supply pins, obstructions
   * - timing
     - bva_ss_100C_1v60.lib, bva_tt_025C_1v80.lib, bva_ff_n40C_1v95.lib
     - one cell, bva, at each corner
   * - netlist
     - bva.v
     - routed netlist without supply pins, and without fill, tap, end cap and decap cells
   * - netlist with supplies
     - bva_pg.v
     - the same with VPWR and VGND as ports and on every cell, taps and decaps included
   * - parasitics
     - bva_ss_100C_1v60.spef, bva_tt_025C_1v80.spef, bva_ff_n40C_1v95.spef
     - extracted with the kit's max, nominal and min rules and cut resistance, as sign-off extracts
   * - constraints
     - bva_func.sdc, bva_scan_shift.sdc
     - the two modes as sign-off reads them

The GDS contains the layout of every cell it uses, so a top level needs no
other file to stream it. The SRAM macros are merged in under their own name,
sky130_sram_2kbyte_1rw1r_32x512_8, with the same shapes as the kit's
libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds, and
the standard cells under their names in the kit's sky130_fd_sc_hd.gds. A top
that uses the same cells will meet these names twice when it merges, and must
keep one copy rather than rename them, because the contents are equal. Pin
shapes lie on the pin datatype (16) and on drawing (20), with a label on each
signal pin. The top cell also holds six boxes on layer 14/0, which the kit's
layer map does not name. They are the soft placement blockages of the
channels between the macros, which the GDS merge carried over from the DEF.
They make no mask, and a top level can delete them.

The abstract blocks li1 and met1 to met4 over the whole block. met5 carries
only the supply straps, which are pins, so it has no obstruction. Signal pins
are on met2 and met3 at the block edge, and each has its gate or diffusion
area and the partial metal areas of the routed net behind it for the top's
antenna check.

Since release 1.6 the parasitics are OpenROAD's extraction of the final
layout with the kit's nominal cut resistance (mcon 9.3, via 4.5, via2 and
via3 3.41, via4 0.38 ohm), the extraction that sign-off makes; each file
equals sign-off's parasitics of that corner net by net (``make
views-spef-signoff``). Up to release 1.5 the files came from the layout
tool's own extractor without cut resistance, which read the block's
capacitance 7.2% heavier and its longest top clock net 20.8% lighter than
sign-off's, so a top level that timed the block on them saw a different
clock than sign-off did. The Liberty views are timed on the new files. On release 1.5's own layout
the corrected extraction alone moved the views' arcs as below, at
ss_100C_1v60 (runs/views_1_6.rst gives every class at every corner, and the
release 1.6 views against release 1.5's, which also hold the new tree):

.. list-table:: Worst change of the views on release 1.5's layout, corrected extraction against the old, ss_100C_1v60, ns
   :header-rows: 1

   * - Class of arc
     - Largest rise
     - Largest fall
   * - clock tree path, clk_core, max / min
     - +0.046 / +0.017
     - none
   * - clock to output (cell delay)
     - +0.208 (m_axis_tdata[49])
     - -0.205 (m_axis_tdata[10])
   * - setup constraint
     - +0.069 (rst_link_n)
     - -0.168 (rst_core_n)
   * - hold constraint
     - +0.067 (scan_in[1])
     - -0.066 (scan_en)
   * - minimum period
     - none
     - -0.212 (clk_link)

The Liberty views are written one corner a session, so that each holds its
own corner's clock-to-output delays. They are made from the functional
constraints without the set_driving_cell lines, because a driver on the clock
port would be counted into every arc. scan_en and test_mode are left free for
the views, which therefore carry arcs on the test ports too. The views give
the clock tree's minimum and maximum path for each clock input, against which
a top's clock tree can be balanced.

The constraint files are copies of constraints/bva_func.sdc and
constraints/bva_scan_shift.sdc in which the switches that the flow and
sign-off set are resolved. Clocks are propagated, and the functional mode
holds scan_en and test_mode at 0. The copies still source the sign-off helper
(/opt/signoff/sdc.tcl), whose at_mean_arrival places every port budget on the
block's mean register clock arrival, and they set ``::clock_tree_built``,
without which the layout tool's copy of that helper adds no reference pin.

Pins
----

The pins are release 1.4's, on the same layer and box each: since release
1.5 the floorplan places them from flow/pins.tcl, written from release 1.4's
final DEF, and not from the netlist.

.. list-table:: Pins by edge, coordinates of the pin centres from the block origin
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Count
     - Span
   * - west
     - met3
     - s_axis_tdata, s_axis_tuser, s_axis_tlast, s_axis_tvalid, s_axis_tready, clk_link
     - 85
     - y = 718.4 to 883.0 um, clk_link at y = 1048.2 um
   * - east
     - met3
     - m_axis_tdata, m_axis_tvalid, m_axis_tready, m_axis_tlast
     - 67
     - y = 740.2 to 831.3 um, m_axis_tlast at y = 955.1 um
   * - south
     - met2
     - clk_core, rst_core_n, rst_link_n, scan_en, test_mode, scan_in, scan_out
     - 21
     - x = 1559.2 to 1600.6 um, clk_core at x = 1584.5 um

The north edge has no pins. The supply pins are described under Power.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
   * - clk_core
     - 13.333 ns
     - chip clock, shared with the classifier and the DRAM interface
   * - clk_link
     - 20.000 ns
     - frame grabber, asynchronous to clk_core
   * - both, scan shift
     - 40.000 ns
     - tester

Each clock can run at any frequency up to its rated one and at any ratio to
the other. At the rated frequencies the block takes tiles at the link rate
under the conditions of :doc:`interface` (Throughput and back-pressure).
clk_link must
keep running, because an accepted beat reaches the core only at the next
clk_link edge after it is accepted, and either clock can start after the
resets are released.

The specification limits clk_core to 3.2 ns of insertion delay and 0.6 ns of
skew over every sink, the 18 SRAM clock pins included, so that the chip can
balance the block with the classifier and the DRAM interface. Its definition
(late arrivals with the 5% derate, from a clkbuf_8-driven port, on extracted
wires) is in :doc:`spec`, section Clocks, resets and modes. The project's clock
check (``make clock-check``) gave the figures below on the final layout, run
bva-20261224-1709. Insertion and skew are within the release's own limits of
3.05 ns and 0.5 ns at every corner, and every clock pin of both clocks is
within 150 ps of slew at tt_025C_1v80 (144.7 ps at the worst, the input of the
top inverter clk_core_top_0_0_r1_r1, 515 um from the trunk's clkinv_16). The earliest arrival is the
earliest early arrival over the same sinks, which the chip needs to balance
hold against the block.

.. csv-table:: clk_core on run bva-20261224-1709, ns
   :header: "Corner", "Insertion (latest late arrival)", "Earliest early arrival", "Skew", "SRAM clock pins, late", "Mean register arrival", "clk_link mean register arrival"

   ss_100C_1v60, 2.826, 2.157, 0.442, 2.452 to 2.727, 2.465, 1.224
   tt_025C_1v80, 1.597, 1.214, 0.256, 1.386 to 1.548, 1.389, 0.701
   ff_n40C_1v95, 1.094, 0.823, 0.185, 0.946 to 1.056, 0.947, 0.482

Against release 1.8 the mean register arrival of clk_core fell by 0.123 ns at
ss_100C_1v60 and that of clk_link by 0.030 ns. A top that balanced
release 1.8 must move its clocks by that much.

The SRAM macros start a read at the falling edge of their clock, which the
check holds to the insertion limit as well. The falling edge reaches the SRAM
clock pins 2.461 to 2.745 ns after the clock's fall at ss_100C_1v60, 1.397 to
1.558 ns at tt_025C_1v80 and 0.956 to 1.067 ns at ff_n40C_1v95.

The mean register arrival, midway between early and late, is the time from
which the port budgets count. ``make views`` measures it
(build/bva/reports/views_arcs_CORNER_routed.txt) with the constraints' derates
and drivers, over the registers alone. The tree is built by the flow's own
script (:doc:`floorplan`, section Clock tree): a copy of a clock gate sits
within about 100 um of each register it clocks, so the chip sees no clock gate
at the block's edge, and every sink is nine to ten cells from the pin.

The constraints assume a sky130_fd_sc_hd__clkbuf_8 driving clk_core and
clk_link, which stands for the chip's clock tree, a sky130_fd_sc_hd__buf_2
driving every other input, and a 20 fF load on every output.

Port timing
-----------

The budgets below are the time the chip may take outside the block. Each is
measured at the block's pin from the clock edge at the mean register arrival
of its clock (above), at every corner, and the block meets setup and hold for
any arrival between the minimum and the maximum.

.. list-table:: Budgets in functional mode
   :header-rows: 1

   * - Ports
     - Clock
     - Minimum
     - Maximum
   * - s_axis_tdata, s_axis_tuser, s_axis_tlast, s_axis_tvalid (input)
     - clk_link
     - 0.0 ns
     - 9.0 ns
   * - s_axis_tready (output)
     - clk_link
     - 0.0 ns
     - 10.0 ns
   * - m_axis_tdata, m_axis_tlast, m_axis_tvalid (output)
     - clk_core
     - 0.0 ns
     - 5.3 ns
   * - m_axis_tready (input)
     - clk_core
     - 0.0 ns
     - 5.3 ns
   * - scan_in[0], scan_out[0]
     - clk_link
     - 0.0 ns
     - 5.0 ns
   * - scan_in[7:1], scan_out[7:1]
     - clk_core
     - 0.0 ns
     - 3.3 ns

In scan shift the scan ports have 8.0 ns and the stream ports keep their
functional budgets. rst_core_n and rst_link_n have no clock. Their paths to
the clear pins are bounded to 13.333 ns and carry no hold check.

Liberty views against the routed block
--------------------------------------

``make views`` times a few port arcs twice at each corner (flow/views_arcs.tcl):
once on the routed database with that corner's SPEF, and once on the Liberty
view with the abstract, in a wrapper of the same ports. Both take the drivers
and load above and budgets of zero. The clock-to-output figure is the arrival
at the pin after the clock edge at the clock pin, the setup figure is the
period less the setup slack, and the hold figure is the negated hold slack.

.. csv-table:: Port arcs on run bva-20261224-1709, ns
   :header: Corner, Arc, Liberty view, Routed block, Difference

   ss_100C_1v60, "clk_core to m_axis_tdata[0], late", 4.097, 4.298, -0.201
   ss_100C_1v60, "clk_core to m_axis_tdata[0], early", 4.093, 3.887, +0.206
   ss_100C_1v60, "s_axis_tdata[0] setup to clk_link", 0.462, 0.474, -0.012
   ss_100C_1v60, "s_axis_tdata[0] hold to clk_link", 0.711, 0.717, -0.006
   tt_025C_1v80, "clk_core to m_axis_tdata[0], late", 2.284, 2.397, -0.113
   tt_025C_1v80, "clk_core to m_axis_tdata[0], early", 2.228, 2.116, +0.112
   tt_025C_1v80, "s_axis_tdata[0] setup to clk_link", 0.445, 0.452, -0.007
   tt_025C_1v80, "s_axis_tdata[0] hold to clk_link", 0.479, 0.483, -0.004
   ff_n40C_1v95, "clk_core to m_axis_tdata[0], late", 1.531, 1.607, -0.075
   ff_n40C_1v95, "clk_core to m_axis_tdata[0], early", 1.485, 1.410, +0.074
   ff_n40C_1v95, "s_axis_tdata[0] setup to clk_link", 0.429, 0.433, -0.004
   ff_n40C_1v95, "s_axis_tdata[0] hold to clk_link", 0.371, 0.374, -0.003

The setup and hold arcs of the views agree with the routed block within 14 ps
at every corner, and so do those of m_axis_tready and s_axis_tvalid, which the
check also times. The largest difference, 13.8 ps, is on the setup of
m_axis_tready at ss_100C_1v60, and the Liberty view is the earlier on every
check arc. The clock-to-output arcs hold delays without the
constraints' 5% derate. The late arc is the block's own figure divided by
1.05, and the early arc the block's figure divided by 0.95, within 10 ps at
every corner. A top that gives the bva instance the same 5% cell-delay derate
as its own cells therefore gets the block's own clock-to-output figures. It
must not derate the check arcs, which already hold the derate. The layout tool
writes the views without the path exceptions that name -through or -to
points. In bva these are the link FIFO crossings, which stay inside the block,
so no port arc changes.

Resets
------

rst_core_n and rst_link_n are asynchronous, active low, and can be driven from
any source without synchronizing them first. Each is released inside the
block through a two-flop synchronizer in every clock domain that it clears.
Either can be asserted alone while the other clock runs, for any length down
to the registers' minimum clear pulse (0.37 ns at ss_100C_1v60 for a sharp
edge). The Resets section of
:doc:`interface` is the reference.

.. list-table::
   :header-rows: 1

   * - Reset asserted alone
     - At the ports
     - Kept
   * - rst_core_n
     - s_axis_tready and m_axis_tvalid fall at once. Every tile not yet sent as a result, the results waiting for m_axis_tready, a configuration packet in progress and the beats in the link FIFO are discarded.
     - none (the configuration returns to its reset values and sequence to 0)
   * - rst_link_n
     - s_axis_tready falls at once. A tile or configuration packet in progress is discarded and gives no result.
     - every beat accepted before the assertion, the results of earlier tiles, and the configuration in effect

After either reset, s_axis_tready rises only when both domains are out of
reset and the block can take a beat, and m_axis_tvalid stays low while the
core domain is in reset. The first beat accepted after a reset starts a new
packet. The source must hold s_axis_tvalid low at every clk_link edge while
rst_link_n is asserted, and must start a new packet after either reset. A packet that it resumes
instead is read as a new packet from its first beat after the reset, so the
rest of a cut tile gives one result with framing_error set, and the rest of a
cut configuration packet is read as a packet of its own. The first result
after rst_core_n carries sequence 0.

Power
-----

The block has one supply pair, VPWR and VGND, which the SRAM supply pins vccd1
and vssd1 join. The grid is described in :doc:`floorplan` (section Power grid).

.. list-table:: Supply pins in the abstract
   :header-rows: 1

   * - Layer
     - Shapes
     - Width and pitch
     - Access
   * - met5
     - 77 straps of each net, east to west from edge to edge, VGND from y = 16.32 um and VPWR from y = 29.92 um
     - 1.6 um wide, 27.2 um pitch for each net
     - from the west and east edges, or from met5 above the block
   * - met4
     - straps between the macros, north to south, cut at the macro halos (173 segments of VPWR and 172 of VGND)
     - 1.6 um wide, 54.4 um pitch
     - only by via4 from met5 in the gaps between the met5 straps, since met4 is obstructed

The sign-off's IR drop analysis fed each net at the west and east ends of its
77 met5 straps (signoff/bva_power.toml) and found a static drop of at most
0.465% (8.37 mV) on each net, at 145.5 mW of workload power including 7.2 mW
on each SRAM. The block's budget is 3% of 1.80 V (54 mV) on each net. A top level must
feed both ends of every met5 strap, as the analysis did, and hold its own drop
to those points within the chip's budget less the block's 3%, because the
drops of the levels add. It must route no wire over the block on li1 to met4,
and on met5 only between the straps.

Test
----

Eight scan chains run from scan_in[i] to scan_out[i], all on the south edge.
In the final layout chain 0 holds the 1,440 clk_link registers and chains 1 to
7 hold 1,592 clk_core registers each. In functional mode scan_en and
test_mode must be held low, which bva_func.sdc does by case analysis. In scan
shift both are high and both clocks run at 40 ns with no phase relation,
because no chain crosses between them. test_mode bypasses the reset
synchronizers, so rst_core_n and rst_link_n act straight on the registers and
must be held high through the shift. Chain order and the shift simulation are
in :doc:`dft`.

Manufacturing test
~~~~~~~~~~~~~~~~~~

The block comes with stuck-at test patterns for its scan chains, made by
``make atpg`` for the hand-off netlist and written to build/atpg/bva.pat, a
documented text format (:doc:`dft`, section Pattern file). The tester runs
a 40 ns cycle: inputs change at 0 ns, outputs are strobed at 15 ns, and clock
pulses are high from 20 to 30 ns. test_mode stays high for the whole test and
both resets stay high outside the reset patterns. Each pattern shifts all eight
chains for 1,592 cycles with scan_en high (chain 0's 1,440 registers take 152
pad bits first), then takes one cycle with scan_en low and the outputs strobed,
one capture cycle with a single pulse of clk_core or clk_link, or a single low
cycle of one reset port with both clocks stopped, and one cycle with scan_en
high and no clock before the unload. The chip must give the tester direct
control of clk_core, clk_link, both resets, scan_en, test_mode, scan_in and the
stream inputs, and direct observation of scan_out and the stream outputs,
or translate the file to the paths it provides.

.. list-table:: Test figures on run bva-20261224-1709's netlist
   :header-rows: 1

   * - Figure
     - Value
   * - stuck-at faults
     - 334,344 (262,990 collapsed)
   * - test coverage
     - 96.62% (95.44% without faults shown by the shift test only from random states)
   * - fault coverage
     - 94.56%
   * - patterns
     - 2,201
   * - tester cycles, time at 25 MHz
     - 3,514,389, 140.6 ms

The SRAM arrays are not tested, and neither are at-speed faults. The full list
of what the patterns leave out is in :doc:`dft`, section What the test does not
cover. A netlist change, a metal-only change included, needs the patterns made
again.

Spare cells
-----------

The block carries 64 spare groups for metal-only changes, 1,086 cells and 128
ties in all, placed where the registers are, so that every register of the
final layout lies within 200 um of a group (at most 178.9 um, at
u_accum.g_bank[0].u_bank.written_data[4]). Each group holds the same base mix
(:doc:`floorplan`, section Spare cells): an inv_2, an inv_4, a buf_4, two
nand2_1, two nor2_1, a nand3_1, a nor3_1, an a21oi_1, an o21ai_1, an xor2_1, a
mux2_1, an sdfxtp_1 and an sdfrtp_1, with two conb_1 ties. The 63 groups
within 75 um of a top clock wire (62 of them within 60 um, as the spares
check counts) also hold a clkbuf_16 and a clkinv_16, the
cells of the top tree, so that a change can repeat a weak or long clock net
or strengthen a top inverter by metal alone. The hand-off netlist and the
GDS contain them.

.. list-table::
   :header-rows: 1

   * - Object
     - Name
   * - spare cell
     - spare_G_KIND_N, for example spare_12_nand2_1_0
   * - tie of the gates, and its net
     - spare_G_tie_gates, spare_G_tie_gates_lo
   * - tie of the flops, and its net
     - spare_G_tie_flops, spare_G_tie_flops_lo

Every spare input is on its group's LO net and every output is open. The
spare flops have CLK, D, SCD, SCE and, for sdfrtp_1, RESET_B tied low, so they
are never clocked: an sdfrtp_1 spare is held at 0 by RESET_B, an sdfxtp_1
spare keeps its power-up value, and neither belongs to a scan chain. ``doc/spare_groups.csv``
lists each group's centre and cell count on the final layout, written by
``make spares-check`` (``scripts/check_spares.py``) from run bva-20261224-1709.

A metal-only change that takes a spare must rewire it as follows:

- Clear its dont_touch (the gates and ties carry it, the flops do not), move
  each input from the tie net to its new driver and route the output. Inputs
  that the change leaves unused stay on the tie net.
- Clock a spare flop from a leaf buffer under the same clock gate as the
  registers that it joins, or from a free-running leaf if they are
  free-running. ``doc/clock_leaves.csv`` (``make clock-leaves``, written by
  ``scripts/clock_leaves.py`` from run bva-20261224-1709) gives every leaf buffer of
  clk_core (919 of them) with its output net, place, sink count and the gate
  above it. A leaf under another unit's gate stops the flop whenever that unit
  is idle.
- Take RESET_B from the same reset net as the registers that it joins, which
  is the reset after the test_mode bypass of bva_reset_sync.
- Put the flop on a scan chain of its clock: SCE on scan_en, and SCD spliced
  between two neighbouring registers of the chain, whose lengths and order in
  scan_chains.json then change by one. ``make scan-sim`` must pass on the
  changed netlist and list. A flop left out of the chains is a loss of scan
  coverage that the change must state.
- List every spare taken, one name a line, in a file of the change (release
  1.7's, on release 1.6's layout, is ``eco/spares_used.txt``) and give it to
  the spares check as ``SPARES_USED``. The check then exempts those cells from
  its tie check, fails if a listed cell is still fully tied, and reports the
  spares left in each group (``make spares-check-used`` shows each case).
- Sign the change off with a ``[frozen]`` table in its own sign-off
  configuration, whose start is release 1.9's final DEF and which keeps
  base_layers, pins and outline, with the spares taken under except. That is
  the sign-off command's test that the change is metal-only.

The ECO round (``flow/eco.tcl``) routes a change incrementally after its
edits, then places filler cells again. In release 1.9 it carries only the
hold repair of :doc:`closure`, section Hold ECO, which is a base-layer change.

SRAM timing
-----------

The SRAM macro has a typical Liberty view only (TT, 1.80 V, 25 C). Its read
data follow the falling edge of clk0 or clk1, and its inputs are checked at the
rising edge. The block times it at the slow and fast corners with figures
taken from the kit's other views (:doc:`closure`, section SRAM corner timing),
listed with their reasons in constraints/bva_sram_corners.toml:

.. list-table::
   :header-rows: 1

   * - Corner
     - Read arcs, late / early
     - Setup checks
     - Hold checks
   * - ss_100C_1v60
     - 2.64 / 0.90 of the view
     - 2.40 of the view
     - as the view
   * - tt_025C_1v80
     - 1.10 / 0.90
     - as the view
     - as the view
   * - ff_n40C_1v95
     - 1.10 / 0.225
     - as the view
     - 0.42 of the view

Each figure includes the 10% on-chip-variation derate of the constraints. The
slow and fast figures rest on the cells' own ratios between corners, up to 2.11
for delay and 2.36 for setup at the slow corner and down to 0.281 for delay
and 0.43 for hold at the fast corner, since the kit characterizes no macro of this
family at those corners. They are estimates, and sign-off marks the paths that
touch the macro as such. The macro's slews, pin capacitance and power are the
typical view's at every corner.

Sign-off's constraint check reads an early check derate below 1 as relief, so
the fast hold figure reaches sign-off's ff_n40C_1v95 session as hold
uncertainty at the macros' clock pins: 0.0825 ns, the clocks' own 0.050 ns
(which an uncertainty on a pin replaces there) plus 0.0325 ns, the view's
-0.056 ns hold times (0.42 - 1). The flow reads the scaled copy of the view
instead. Both give the same hold requirement, +0.0265 ns at every macro input
(``make sram-arc-compare``). This holds while every hold value of the view is
one number, as in the kit's typical view; with corner views of the macro, time
hold from them and drop the uncertainty.

An uncertainty on a pin replaces the clock's there for setup as well as for
hold in the sign-off timer, and a pin given -hold alone is timed for setup with
no uncertainty at all. A pin's uncertainty names no clock, so the same branch
also gives the macros' clock pins the largest setup uncertainty of the mode's
clocks: clk_link's 0.600 ns in the functional mode (clk_core's is 0.400 ns, and
only clk_core reaches the pins), 1.200 ns in scan shift. A chip that adds the
hold uncertainty at these pins must add the setup uncertainty with it. ``make uncertainty-check`` reads, in
each mode and corner as sign-off's session reads the constraints, the
uncertainty of the worst setup and hold path into each macro port and of each
clock's worst path, and requires at least the specification's least.

The hand-off constraints (views/bva_func.sdc and bva_scan_shift.sdc) keep only
the typical branch of these derates, because they come with Liberty views of
the block that already hold the macro's corner timing. A chip that times the
block flat with the kit's typical view must apply the derates of the table at
each corner itself, or read the scaled copies of the view that ``make tech``
writes (build/tech/sram/), the slow one as the late library of the slow corner
and the fast one as the early library of the fast corner.

Tolerance
~~~~~~~~~

``make sram-tolerance`` measured, on the final layout and in sign-off's own
sessions, how far each group of macros can move before a path fails
(runs/sram_tolerance_1_5.rst). A scale is a multiple of the kit's typical view.

.. list-table:: Tolerance on run bva-20261223-0103, functional mode
   :header-rows: 1

   * - Group
     - Read delay at ss_100C_1v60, largest
     - Setup of the inputs at ss_100C_1v60, largest
     - Hold added at the inputs at ff_n40C_1v95, on top of the 0.42 hold figure and the 0.050 ns clock uncertainty
   * - tile RAMs (g_tile[0..3].u_tile_ram)
     - 9.28 times the view (4.53 ns after the falling edge at the macro)
     - 63.7 times (6.56 ns)
     - 0.265 ns
   * - vote banks (u_accum.u_vote_ram0..3)
     - 9.36 times (4.47 ns)
     - 39.7 times (4.09 ns)
     - 0.241 ns
   * - edge RAM (u_edge_ram)
     - 10.66 times (5.05 ns)
     - 49.3 times (5.07 ns)
     - 0.154 ns

The figures in use are 2.64 for the read delay and 2.40 for setup at the slow
corner. In the scan_shift mode the read delay may grow 34.9 to 37.1 times. The
read paths that bind end at the port 1 read registers (p1_rdata), whose data
arrive 8.0 to 8.2 ns after the falling edge at the limit.
Paths launched by the macros keep their hold at the fast corner even with no
read delay at all, because they start half a period before the edge that
captures them.

When the macro's own corner views arrive
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The receiving team must check the new views against these figures before it
relies on the block:

- the read delay (dout after the falling edge of clk0 and clk1) at
  ss_100C_1v60, against the largest scale above for each group, and at
  ff_n40C_1v95 against nothing, since the read paths hold at zero delay
- the setup of the inputs at ss_100C_1v60 against the setup scale above, and
  their hold at ff_n40C_1v95 against the hold margin above, which counts
  from 0.42 times the view's -0.056 ns; with real corner views, the hold
  uncertainty at the macros' clock pins in the fast branch of both constraint
  files goes back to the clocks' 0.050 ns, or both the pins' setup and hold
  uncertainty are dropped together
- the clk0 and clk1 pin capacitance at each corner, which moves the SRAM clock
  pins' arrival (2.504 to 2.676 ns for the falling edge at ss_100C_1v60 on the
  final layout) and the insertion figures of this section
- the minimum period and pulse width, against 13.333 ns and half of it
- the power at each corner, against the 4 mA a macro on which the IR drop
  figure rests

The kit's views of the sibling 32x256 macro contradict themselves at 100 C
(read delay and minimum period 13.17 times the typical view, clock energy 13.18
times smaller). If the macro behaved so, its read delay at the slow corner would
be about 15 times the view, past every group's tolerance, and the block would
fail setup on its read paths.

Metal fill
----------

The block carries no metal fill. Its top cell has only the drawing, pin and
label shapes of met1 to met5 and the block boundary, and the filler and decap
cells in its rows are not density fill. The sign-off's DRC ran without the
kit's density rules. The top level must fill every layer that the kit's
density rules cover over the block's area too, keeping the kit's spacing to
the block's shapes, and must run the density rules on the merged GDS.

What was run
------------

``make views`` ran as part of ``make flow`` on the final layout of run
bva-20261224-1709. The read-back (flow/views_check.py, written to
build/bva/reports/views_check.txt) passed all 37 items. These cover the 173
port bits in the netlist, the LEF and each Liberty view, the supply pins on
met4 and met5, the corner of each view, 42,570 nets in each SPEF against the
netlist's nets of two or more pins and, net by net, against a second
extraction of the same layout, and the nine SRAMs in both netlists and in the
GDS with the kit's shapes. Both constraint files were read back on the
routed block, with 1.68 ns of worst setup slack (func, ss_100C_1v60, on
sign-off's extraction) and 0.08 ns of worst hold slack (ff_n40C_1v95).
After sign-off, ``make views-spef-signoff`` found each hand-off SPEF equal to
sign-off's parasitics of its corner on every net, and ``make views-spef-bad``
gave the check a slow SPEF extracted without cut resistance, which failed on
all 42,570 nets.
The read-back lists the 128 spare flops' clock pins as unclocked, which they
are by design, and rst_core_n and rst_link_n without an input delay, since
they are asynchronous resets.
``make views-check-bad`` gives the
check a fast view and a fast arc report taken from the slow corner, and the
check failed on the view's conditions, its arcs and the corner order, as it
should.

The abstract was not placed and routed in a top level, and the merged GDS was
not checked for density.
