# bva: BGA void analyzer

bva is the ball-grid-array void analyzer of an inline X-ray joint-inspection processor. It takes a 64x64-pixel region of interest around each solder ball over a 64-bit AXI4-Stream (two pixel words a beat, at 50 MHz), corrects it for dark offset and gain, finds the ball's edge points with a Sobel gradient, locates the centre by gradient voting into four SRAM accumulator banks, sets the radius from a histogram of edge distances, and measures the voids inside the ball against their local 7x7 mean. For every ball it returns one 64-bit result beat with the ball ID, diameter, void count, total and largest void ratio and status flags, on a second AXI4-Stream at the 75 MHz core clock. It is one flat sky130hd block with nine 512x32 SRAM macros, the first block through the team's sky130 flow.

<img src="doc/layout.png" alt="layout of run bva-20261224-1709" width="480">

Layout of run bva-20261224-1709 (release 1.9's final layout): tile and vote RAMs in rows along the north and south edges, the edge RAM in the central band.

## Targets and results

Figures are from the final layout of release 1.9, run bva-20261224-1709, rebuilt byte for byte by `make signoff` from a clean checkout (runs/release_1_9.rst), its sign-off run and the project's own checks on it, unless a row names another run. The SRAM macro has a typical timing view only. At the slow and fast corners its read delay and checks are scaled by figures taken from the kit's cell libraries, no kinder than the kit's views (read delay 2.40 and setup 2.40 times the view at ss_100C_1v60, read delay 0.25 and hold 0.42 times at ff_n40C_1v95, with the 10% derate on top; doc/closure.rst, section SRAM corner timing). At ff_n40C_1v95 the hold figure reaches sign-off as 0.0825 ns of hold uncertainty at the macros' clock pins, which take the largest setup uncertainty of the mode's clocks with it (0.600 ns in the functional mode, 1.200 ns in scan shift), since an uncertainty on a pin replaces the clock's for both checks and names no clock (`make uncertainty-check`). Figures that involve an SRAM pin rest on that scaling and not on the macro's own characterization, so they are estimates at those corners.

| Target | Limit | Result | Status |
| --- | --- | --- | --- |
| Function, every result beat against the reference model | 12 testbench runs | 12 pass on RTL, synthesized and routed netlists (random and all-ones starts); the extra benches' overflow, nested_voids, borders and short_link_reset runs pass on the RTL | met |
| Resets alone, in mid-traffic and in the cycle of a handshake, with a transfer in the first cycle after each release | no port takes a transfer while its logic is in reset, outcomes as in doc/interface.rst | link_reset, core_reset and short_link_reset (rst_link_n pulses between two clk_link edges) runs pass; the link receiver's unit bench holds the write pointer's and the store's inputs through rst_link_n falling between edges, and the input register's in a cycle without a handshake, and takes no beat while s_axis_tready is low | met |
| Tiles taken at the link rate, one 2,048-beat tile every 3,072 core cycles; tile_cycles, the mean interval between results of the workload case | at most 3,072 | 3,063 (the mean moves with the change in latency over the run; doc/interface.rst, section Throughput and back-pressure) | met |
| Edge points in each measured workload tile | at least 192 | at least 226 | met |
| Standard cells | about 37,000, vote lanes set to the nearer of 3 and 4 (runs/lane_count.rst) | 32,357 after synthesis with 4 lanes (release 1.8: 33,646) | met, within 1.5 times the plan |
| Starting utilization, 1.5:1 outline | 45% | 44.99% at RTL freeze (final 49%) | met |
| clk_core 13.333 ns setup at ss_100C_1v60, both modes | slack at least 0 | +1.679 ns (scan_shift +6.650 ns) with the SRAM at 2.64 times its view (release 1.8: +1.781) | met |
| Hold at ff_n40C_1v95 (and every corner), both modes | slack at least 0 | +0.075 ns (release 1.8: +0.091) | met |
| Port budgets (9.0, 10.0, 5.3 and 5.3 ns), clk_link 20 ns, scan shift 40 ns | as specified | sign-off slack, sdc and clocks checks pass | met |
| clk_core insertion delay, every corner, SRAM pins included (make clock-check) | at most 3.2 ns; since release 1.1 at most 3.05 ns on every draw | ss 2.826, tt 1.597, ff 1.094 ns (2.852 and 2.721 ns at ss on draws 2 and 3) | met |
| clk_core skew, every corner | at most 0.6 ns; since release 1.1 at most 0.5 ns | ss 0.442, tt 0.256, ff 0.185 ns (0.405 and 0.351 ns at ss on draws 2 and 3) | met |
| Slew at every clock pin of clk_core and clk_link (registers, clock gates, tree cell inputs, SRAM clock pins) at tt_025C_1v80, three draws | at most 150 ps | 144.7, 142.5 and 145.3 ps on the three draws | met |
| Clock cells on the technology set-up's list (make clock-cells-check) | every cell of both trees | 1,730 cells of 13 kinds, all on the list (1,816 and 1,698 on draws 2 and 3) | met |
| SRAM address and mask pin slew (make sram-pin-slew-check) | 0.040 ns, the macro view's limit | 0.0444 ns at ss_100C_1v60 (bound 0.046 ns; 8 of 198 pins over 0.040 ns), 0.0307 ns at tt_025C_1v80, 0.0246 ns at ff_n40C_1v95 | **missed** at ss_100C_1v60 (below) |
| Spare cells, every register within reach of a group (make spares-check) | 2 to 4% of the synthesized standard cells, at most 200 um | 1,086 cells (3.36%) in 64 groups, at most 178.9 um (174.4 and 174.6 um on draws 2 and 3) | met |
| Clock power at the sign-off workload (scripts/clock_power.py) | at most 14.0 mW; since release 1.3 not above release 1.2's 15.66 mW | 15.158 mW of 145.47 mW (15.165 and 15.044 mW on draws 2 and 3; release 1.8: 17.222 of 146.47; release 1.6: 15.243 of 145.04) | **missed** at 14.0 mW; within 15.66 mW and release 1.6's 15.243 mW on every draw |
| Static IR drop per rail, 4 mA per SRAM | at most 3% | 0.465% (8.37 mV) at most, fed at the 154 ends of the met5 straps | met |
| Layer RC: global-route against extracted delay, 1,000 worst setup paths | each within 5%, median within 2% | worst -1.96, +4.75 and -4.90%, median 0.35, 0.65 and 0.44% on the three draws | met, within 0.3 points of the limit on draws 2 and 3 |
| Stage guard bands, last three full runs | stage WNS minus routed WNS within the guard | every stage of runs bva-20261224-1709, -d2 and -d3 within its guard | met |
| DRC and LVS, routing and antennas | clean | clean | met |
| Stuck-at test coverage of the hand-off netlist (make atpg) | at least 95% | 96.62%, fault coverage 94.56%, 2,201 patterns, 140.6 ms at 25 MHz; every pattern passes in gate-level simulation (release 1.8: 96.70%) | met |
| Mutants caught | 85% of 30 and 70% of 20 in control logic | 27 of 30 and 18 of 20 with the bound checks of the extra bench; 25 of 30 (83.3%) and 17 of 20 by the main bench alone, which binds at a release | met at sign-off, **missed at a release** |

The outline was fixed at RTL freeze (commit 5d8ae22) at a 3,149.16 x 2,099.84 um core in a 3,168.48 x 2,105.28 um die (doc/spec.rst, section RTL freeze). The clk_core tree is built by the flow's own script with a copy of each clock gate near its registers (doc/floorplan.rst, section Clock tree, and runs/clock_trees.rst).

**The block is signed off.** `signoff`, the installed sign-off command, is the project's sign-off. Release 1.9's layout is run bva-20261224-1709, a new layout with new base layers. `make signoff` from a clean checkout rebuilds it byte for byte and gives SIGNOFF PASS, and every project step passes on it (runs/release_1_9.rst; the SRAM evidence step passed once its generated document was renewed, on the same layout). With the constraints of commit 10eea01, whose SRAM clock pins take a setup uncertainty beside the hold one at ff_n40C_1v95, `make signoff` in a clean clone rebuilt the same layout byte for byte, gave SIGNOFF PASS with 30 checks, and passed every step, the clock uncertainty check among them (runs/sram_pin_uncertainty_1_9.rst). Nothing stands in signoff/pending. The release bars are not all met: at a release only the main bench counts, which catches 25 of 30 mutants over all modules, under 85%, so `signoff run --release` fails on that item. The clock power target of 14.0 mW stands missed, and so does the macro's slew limit at the slow corner.

The SRAM address and mask pins are listed under `[[timing.macro_pin]]` in signoff/bva.toml, so that sign-off holds them to the SDC's design-wide 1.0 ns. The macro view limits them to 0.040 ns, which no sky130hd cell meets on every pin at the slow corner: three drivers were tried (inv_8, inv_16 and clkinv_16 at the pin, runs/sram_pin_drivers.rst), and the clkinv_16 at each pin gives up to 0.0441 ns at ss_100C_1v60 on release 1.8, 14 pins over 0.040 ns. `make sram-pin-slew-check` holds every one of the 198 pins to 0.046 ns at ss_100C_1v60 and to 0.040 ns at tt_025C_1v80 and ff_n40C_1v95, the figures that the entry's reason gives and names the check by, and `make sram-pin-slew-bad` shows it failing on one pin at 0.047 ns.

## Release 1.9

Release 1.9 is commit 0ff2687; later commits add its records. It is a new layout with new base layers, with the outline, pins, macro placement, limits and locked testbench of release 1.8.

- **Link handshake.** A beat is taken only at a clk_link edge at which s_axis_tready is high (rtl/bva_link_rx.sv). After an rst_link_n pulse between two edges, release 1.8 could take a re-offered beat while s_axis_tready was low, give a cut tile a result and let a cut configuration packet take effect. The case short_link_reset in the pulse testbench tb/bva_reset_tb.sv and the link receiver's unit bench failed before the mend and pass after it. The interface no longer asks for resets of two clock periods.
- **Clock power.** No register stands in the strips between the SRAM rows and the die edge (flow/strips.tcl), the tree's centre takes the halo point beside the edge RAM that leaves no child beyond hop_max, and clk_link's last buffers are trimmed (runs/clock_trees.rst, section Release 1.9). The clock group takes 15.158 mW on the final layout, against release 1.8's 17.222 mW, and 15.165 and 15.044 mW on draws 2 and 3, each under release 1.6's 15.243 mW and above the 14.0 mW target.
- **Layer RC.** The first layout with these changes (run bva-20261224-1047) failed the layer RC check at +17.73%, and its draw 3 at +41.58%, on SRAM read paths whose long nets the global route and the router took on different layers or ways. Signal nets whose pins span over 400 um now keep to met3-met4 in both routers, the SRAM read nets are routed first with a greatest length of twice their span, the global route stage ends with two full global routes, and the layer RC table is fitted again (doc/closure.rst, section Release 1.9, with seven attempts). The place-and-route tool's own command for the first two is called through the hooks in tools/. The check reads -1.96, +4.75 and -4.90% on the three draws. The new table's clock wire value costs 0.195 mW of the clock power above.
- **CI placement.** CI's placement checks legalize as the placement stage does, so that no register returns to a strip; CI failed on seven such registers at commit 55fd150.

| Figure | Release 1.8, run bva-20261224-0520 | Release 1.9, run bva-20261224-1709 |
| --- | --- | --- |
| Synthesized cells | 33,646 | 32,357 |
| Setup slack at ss_100C_1v60, func / scan_shift | +1.781 / +8.667 ns | +1.679 / +6.650 ns |
| Hold slack at ff_n40C_1v95 | +0.091 ns | +0.075 ns |
| clk_core insertion / skew at ss_100C_1v60 | 2.917 / 0.399 ns | 2.826 / 0.442 ns |
| Worst clock-pin slew at tt_025C_1v80 | 136.6 ps | 144.7 ps |
| Power at the sign-off workload, clock group | 146.47 mW, 17.222 mW | 145.47 mW, 15.158 mW |
| Static IR drop | 0.467% | 0.465% |
| Wire length | 2,581,384 um | 2,533,920 um |
| Spare cells; farthest register | 1,101 in 65 groups; 175.8 um | 1,086 in 64 groups; 178.9 um |
| Layer RC worst error, median | -2.42%, 0.25% | -1.96%, 0.35% |
| SRAM address and mask pins at ss_100C_1v60, worst | 0.0441 ns (14 of 198 over 0.040 ns) | 0.0444 ns (8 of 198 over 0.040 ns) |
| Stuck-at test coverage, patterns, test time at 25 MHz | 96.70%, 2,173, 138.8 ms | 96.62%, 2,201, 140.6 ms |

`make signoff THREADS=4` in a fresh clone of commit ae62500, which differs from the release commit in documents and records only, rebuilt the layout byte for byte (final.def f316e2a203e0, final.odb 18e884feb524, as in the development build), gave SIGNOFF PASS (30 checks, the record among them; setup +1.679 ns, hold +0.075 ns) and passed 29 of its 30 steps. The SRAM evidence step failed on its document alone, which had been written from release 1.9's first layout; the document was generated again from the clone's evidence (commit 1637487), and `make sram-evidence` then passed in the same clone at that commit. Draws 2 and 3 (runs bva-20261224-1709-d2 and -d3), built in a development tree and found up to date by make in the clone, passed the clock, layer RC, spares, clock-cell, floorplan and stage-margin checks. `signoff run signoff/bva.toml --release` in the same clone failed on the mutant bar alone (25 of 30 caught by the main bench, as at releases 1.0 to 1.8). CI at ae62500 and at the release commit 0ff2687, with the environment emptied, gave 15 passed and 0 failed (runs/release_1_9.rst).

Release 1.9's final database, build/bva/final.odb of run bva-20261224-1709 (DEF hash f316e2a203e0), is the start of later metal-only changes; doc/spare_groups.csv and doc/clock_leaves.csv list its spare groups and clock leaves. Release 1.7's ECO scripts, patches and configuration stay in the tree and run at commit 798ed55; neither make nor CI runs them.

Misses and limits of release 1.9:

- Clock power: 15.158 mW on the final layout, 15.165 and 15.044 mW on draws 2 and 3, above the 14.0 mW target. The layer RC changes cost 0.195 mW of it on the final layout, through 45 more clkbuf_16 leaf buffers.
- SRAM address and mask pins: 8 pins over the macro's 0.040 ns at ss_100C_1v60, at most 0.0444 ns, after three drivers tried; the typical and fast corners meet it.
- Layer RC: the worst errors of draws 2 and 3 (+4.75% and -4.90%) lie within 0.3 points of the 5% limit. The table was fitted to a development layout (final.def 04e54e6f71cf) that no commit rebuilds.
- SRAM read registers: the architecture puts port 1's capture registers in the outer channel, next to the macro. The placer puts most of them on the far side of their macro row (217 of the 256 read bits of the row macros on run bva-20261224-1047), so the half-period read wire goes round the macro. Timing meets with it, and this release does not change it.
- Hold slack at ff_n40C_1v95 fell from +0.091 to +0.075 ns. The worst hold path is now an input, s_axis_tdata[29] to u_link_rx.beat_data[29] on clk_link, at the port budget's minimum of 0.0 ns; why it moved from release 1.8 was not traced.
- The synthesized netlist has 1,289 cells fewer than release 1.8's, far more than the handshake's own logic; the difference was not traced.
- The latency bound's 250 cycles of allowance for the void step rest on bench runs of an instrumented copy of the testbench that is not in the repository.
- The link rate is promised for tiles centred on a ball, as doc/interface.rst (section Throughput and back-pressure) defines them. Tiles whose votes crowd the banks can take longer. The condition rests on simulation of single balls of radius 8 to 30, centred up to 4 pixels off, with up to four voids or parts of their eight neighbours, sent back to back; the script that made those tiles is not in the repository.
- A source that lowers s_axis_tvalid asynchronously with its own reset near an edge is outside the block's timing.
- The locked case framing expects release 1.6's result of its overflowed tile, so the bench runs case limits in its place.
- The SRAM corner figures as estimates, the test-pattern gaps and the mutant bar at a release stand as at release 1.6.
- Release 1.9's sign-off record was made with constraints that gave the macros' clock pins a hold uncertainty alone at ff_n40C_1v95, so that the sign-off timer took no setup uncertainty on the checks into the macros at that corner. With the mended constraints the layout stayed the same, sign-off's record check passed, and the setup slack at each corner and mode is unchanged, since the worst setup path at ff_n40C_1v95 does not end at a macro (runs/sram_pin_uncertainty_1_9.rst).

## Release 1.8

Release 1.8 is commit 3bcb0ed; later commits add its records. It is a new layout with new base layers, built from RTL that holds release 1.7's change and mends two design faults, with the outline, pins, macro placement, limits and locked testbench of release 1.7.

- **Void ratios above the ball area.** A void's area counts its row spans, so nested regions count rows again and an area can exceed the ball area A. The result packer's 10-bit quotient then overflowed to 512 to 1022 where the specification gives 1023. Each ratio now saturates when its area exceeds A. The unit bench of the packer (2,855, 3,594 and 4,095 over 2,629, 2,073 over 50, boundaries and random areas above A) and the case nested_voids (nested rings with total areas up to 4,247 and single voids up to 4,259 over 2,629) failed before the mend and pass after it.
- **rst_link_n between clock edges.** The marker flag and s_axis_tready, cleared at once by the link reset, fed the write pointer's next value, the store's write enable and the input register, which rst_link_n leaves uncleared, so an assertion close to an edge could be captured half-settled. The link reset now reaches the write side through two clk_link flops, which clear the marker flag and the ready that the handshake uses at an edge; only the port's s_axis_tready falls at once. One marker is written after the release, where one was written every cycle while the reset was held, and s_axis_tready rises at the fifth clk_link edge after a release (the third in release 1.7). The link receiver's unit bench checks that write_en, write_bin_next and accept hold from rst_link_n falling 0.15 ns and 10.3 ns before an edge until that edge, in four states, and it failed before the mend.
- **SRAM pin slew.** Timing-driven global placement had buffered two address nets of tile RAM 0 and left 0.385 ns at those pins, which sign-off passed against the eased 1.0 ns. The nets from the pin inverters are now held before placement, and `make sram-pin-slew-check` fails any pin over the reason's figure.
- **Clock-cell list.** The technology set-up's list admits the short-span cells that the tree script uses (clkbuf_4, clkbuf_2, clkbuf_1, clkinv_4, clkinv_2, clkinv_1 within one leaf span, and the pads clkdlybuf4s15_2, 25_2 and 50_2) with their use, and `make clock-cells-check` fails a tree with any other cell (doc/closure.rst, section Technology set-up).
- **SRAM fast figure.** On the new layout an inv_2 that drives the edge RAM's csb0 speeds up 0.281 times at ff_n40C_1v95, below the fast read figure of 0.40, so the figure is now 0.25 (constraints/bva_sram_corners.toml); the layout does not change with it.
- **Documents.** The interface and the specification state the latency bound of a result (13,000 clk_core cycles after its tile's last beat, derived in the specification's Schedule), the link rate for up to 256 edge points without edge_overflow, the clock range, the running link clock, the reset width and the ignored configuration bits, and correct four statements that were not true.

| Figure | Release 1.6, run bva-20261223-0846 | Release 1.8, run bva-20261224-0520 |
| --- | --- | --- |
| Synthesized cells | 32,488 | 33,646 |
| Setup slack at ss_100C_1v60, func / scan_shift | +1.778 / +6.425 ns | +1.781 / +8.667 ns |
| Hold slack at ff_n40C_1v95 | +0.093 ns | +0.091 ns |
| clk_core insertion / skew at ss_100C_1v60 | 2.986 / 0.372 ns | 2.917 / 0.399 ns |
| Worst clock-pin slew at tt_025C_1v80 | 140.8 ps | 136.6 ps |
| Power at the sign-off workload, clock group | 145.04 mW, 15.243 mW | 146.47 mW, 17.222 mW |
| Static IR drop | 0.463% | 0.467% |
| Wire length | 2,474,090 um | 2,581,384 um |
| Spare cells; farthest register | 1,069 in 63 groups; 174.6 um | 1,101 in 65 groups; 175.8 um |
| Layer RC worst error, median | -5.00%, 0.53% | -2.42%, 0.25% |
| SRAM address and mask pins at ss_100C_1v60, worst | no check | 0.0441 ns (14 of 198 over 0.040 ns) |
| Stuck-at test coverage, patterns, test time at 25 MHz | 96.72%, 2,181, 139.2 ms | 96.70%, 2,173, 138.8 ms |

`make signoff THREADS=4` in a fresh clone of commit 1c27bf6, which differs from the release commit in documents, records and the wording of the SRAM pins' reason only, rebuilt run bva-20261224-0520 byte for byte (final.def 2d1832af02fb, final.odb 07a6b66aac98) and gave SIGNOFF PASS (30 checks, the record among them; setup +1.781 ns, hold +0.091 ns), and all 29 steps passed, the clock-cell and SRAM pin slew checks with their bad cases among them. `signoff run signoff/bva.toml --release` in the same clone failed on the mutant bar alone (25 of 30 caught by the main bench, as at releases 1.0 to 1.7). CI at d8cb0dc and at c7b16e0, with the environment emptied, gave 15 passed and 0 failed (runs/release_1_8.rst).

Release 1.8's final database, build/bva/final.odb of run bva-20261224-0520 (DEF hash 2d1832af02fb), is the start of later metal-only changes; doc/spare_groups.csv and doc/clock_leaves.csv list its spare groups and clock leaves. Release 1.7's ECO scripts, patches and configuration stay in the tree and run at commit 798ed55; neither make nor CI runs them.

Misses and limits of release 1.8:

- Clock power: 17.222 mW on the final layout and 15.948 and 15.719 mW on draws 2 and 3, above the 14.0 mW target and release 1.2's 15.66 mW on every draw. Against release 1.6 the top inverters rose from 3.607 to 4.678 mW and the top repeaters from 0.253 to 0.967 mW (38 cells), while the pads fell from 0.862 to 0.532 mW. The new netlist's placement moved the top tree's nodes, and more top hops needed repeaters. No attempt at the tree was made for this release.
- SRAM address and mask pins: 14 pins over the macro's 0.040 ns at ss_100C_1v60, at most 0.0441 ns, after three drivers tried; the typical and fast corners meet it.
- The latency bound rests on counts of each step, except 250 cycles of the void step for starting and draining its passes, which rest on bench runs. The runs that measured latency (up to 11,205 cycles, on tiles whose votes crowd two banks after short packets) used an instrumented copy of the testbench that is not in the repository.
- A source that offers a beat at the first two clk_link edges after asserting rst_link_n, against the interface's rule, can still have it taken, and a source that lowers s_axis_tvalid asynchronously with its own reset near an edge is outside the block's timing.
- The locked case framing expects release 1.6's result of its overflowed tile, so the bench runs case limits, the same packets at the new encoding, in its place.
- The SRAM corner figures as estimates, the test-pattern gaps and the mutant bar at a release stand as at release 1.6.

## Release 1.7

Release 1.7 is commit 0f5f439; later commits add its records. Its ECO steps and release 1.6's rebuild, which this section describes, run at commit 798ed55; from release 1.8 on, make builds release 1.8's layout. It is a metal-only revision of release 1.6: a tile whose void labelling overflows now reports void_count 127 and both ratios 1023, where release 1.6 reported 0, so that a host which reads only the counts can no longer pass such a ball as void-free (doc/interface.rst, section Result beat; doc/integration.rst, section Release 1.7 revision). It is made as an ECO on release 1.6's final database, run bva-20261223-0846, which `make` still rebuilds byte for byte; the ECO's layout is run bva-20261223-0846-eco. Release 1.6's RTL, scripts, testbench and cases are unchanged. The RTL and model changes are patches in eco/, applied by make to a copy under build/eco/src, and the ECO has its own sign-off configuration, signoff/bva_eco.toml, with the same limits, a `[frozen]` table and its own targets (doc/closure.rst, section Release 1.7).

- **Plan.** Synthesis of the patched RTL changes exactly ten register input cones of release 1.6's netlist: the seven void_count bits of the result register, the ratio enable and bit 0 of each quotient (`make eco-cones`). Two gate pins move from label_overflow to the framing net beside them, and 16 spare cells of three groups, 6 to 122 um from what they feed, make void_count | label_overflow for the seven bits and the two quotient shift-ins (eco/netlist_edits.txt, eco/spares_used.txt).
- **Layout.** No cell is added, moved, resized or removed. In a scratch session every other net is held as fixed special wiring, so that the router draws the 32 changed nets alone (0 violations, 0 antenna violations), and their wiring is spliced into release 1.6's DEF. Against release 1.6's GDS the masks of mcon, met1 to met4 and via to via3 differ, and li1 and every base layer are equal (`make eco-masks`); mcon changes because each new connection lands on a cell's li1 pin.
- **Tests.** The patched expected results of the framing case and a new overflow case (seven overflowed tiles, three back to back, two framing errors after overflowed tiles, a core reset during a division, back-pressure) are written by the patched model; the bench on the patched copy passes 15 runs and the same expectations fail on release 1.6's RTL on the overflowed tiles only (`make eco-bench`, `make eco-bench-unpatched`).
- **Review.** A reviewer read the requirements' sections Floorplan and Verification and sign-off, the change and the plan, and found three serious faults, all fixed and run (doc/design_review.rst, section Review of release 1.7's metal-only change).

| Figure | Release 1.6, run bva-20261223-0846 | Release 1.7, run bva-20261223-0846-eco |
| --- | --- | --- |
| Overflowed tile: void_count, void_ratio, largest_void_ratio | 0, 0, 0 | 127, 1023, 1023 |
| Cells added, removed, resized, moved; nets routed again | | 0, 0, 0, 0; 32 (target at most 32) |
| Masks that differ from release 1.6's | | mcon, met1 to met4, via to via3 |
| Spare cells used, unused; farthest register from a group | 0, 1,069; 174.6 um | 16 in 3 groups, 1,053; 174.6 um |
| Setup slack at ss_100C_1v60, func / scan_shift | +1.778 / +6.425 ns | +1.778 / +6.426 ns |
| Hold slack at ff_n40C_1v95 | +0.093 ns | +0.093 ns |
| Changed paths: worst setup at ss_100C_1v60, worst hold at ff_n40C_1v95 | +5.192 / +0.277 ns | +4.386 / +0.472 ns |
| clk_core insertion / skew at ss_100C_1v60, worst clock-pin slew at tt_025C_1v80 | 2.986 / 0.372 ns, 140.8 ps | 2.986 / 0.373 ns, 140.6 ps |
| Layer RC worst error, median | -5.00%, 0.53% | -5.00%, 0.53% |
| Power at the sign-off workload, clock group; static IR drop | 145.04 mW, 15.243 mW; 0.463% | 145.04 mW, 15.243 mW; 0.463% |
| Wire length | 2,474,090 um | 2,476,480 um |
| Stuck-at test coverage, patterns, test time at 25 MHz | 96.72%, 2,181, 139.2 ms | 96.72%, 2,170, 138.5 ms |
| Hand-off abstract | | equal to release 1.6's pin for pin |
| Clock-to-output at ss_100C_1v60, largest change | | +36 ps (m_axis_tdata[9]) |

`make signoff THREADS=4` in a fresh clone of commit 74f3a19, which differs from the release commit in the ECO bench's PDK_ROOT default and documents only, rebuilt release 1.6's final layout byte for byte and then the ECO (final.def 2122a55fc736), and gave SIGNOFF PASS on both configurations (30 checks on release 1.6's, 31 on the ECO's, `[frozen]` and equivalence with the patched RTL included); every project step passed on both layouts, 48 in all. `signoff run --release` on each configuration at the same commit failed on the mutant bar alone (25 of 30 caught by the main bench, as at releases 1.0 to 1.6). CI at 10d09e9, with the environment emptied, gave 19 passed and 0 failed (runs/release_1_7.rst).

Release 1.6's base layers (run bva-20261223-0846, DEF hash 1487b91092f2) are the masks that release 1.7 keeps. The ECO's final database, build/eco/final.odb of run bva-20261223-0846-eco (DEF hash 2122a55fc736), is the start of the next metal-only change; it still holds 1,053 unused spare cells.

Misses and limits of release 1.7:

- The change needs new mcon cuts on the cells' li1 pins, so a re-spin makes the mcon mask again with the metal and via masks; li1 and every layer below it are equal.
- Moving a pin onto a net that the gate already reads, and the OR made of a mux2 with A1 and S on one net, leave four stuck-at faults without a test (_23445_/A and _40229_/A3 stuck at 0, A1 of each mux2 stuck at 1); coverage stays at 96.72%.
- No case asserts rst_link_n, or rst_core_n while an overflowed tile's result waits in the queue (review finding E6).
- Release 1.6's misses stand: clock power 15.243 mW against 14.0 mW, the layer RC worst path on the 5% limit, the clock spare mix, the SRAM corner figures as estimates, the test-pattern gaps and the mutant bar at a release.

## Release 1.6

Release 1.6 is commit 7acef00; later commits add its records. It re-spins the base layers once, so that the flow extracts as sign-off does, and fixes the clock tree and the spares at their causes. The RTL, outline, pins, macro placement, SRAM corner figures, limits and locked testbench are release 1.5's.

- **One extraction.** Measured on release 1.5's final layout, the route stage and the hand-off views had extracted with the layout tool's own extractor and without cut resistance. The cut resistance explains 0.002 ns of the 0.041 ns by which the failing clock pin's slew differed from sign-off's. The extractor explains the rest: it read that net 20.8% lighter than OpenRCX, which with the kit's cut resistance equals sign-off's parasitics on every net (runs/extraction_1_6.rst). Every extraction now runs flow/extract.tcl in OpenROAD through one procedure that sets the cut resistance, `make extraction-check` fails a script that extracts any other way, and the hand-off SPEF files equal sign-off's net by net (`make views-spef-signoff`). The views check compares each hand-off SPEF with a second extraction of the same layout and fails one written without cut resistance (`make views-spef-bad`).
- **Hand-off views.** The SPEF and Liberty views are written again from that extraction. On release 1.5's own layout the corrected extraction alone moved clk_core's clock tree path by up to +46 ps and the port arcs by up to 0.21 ns at ss_100C_1v60; release 1.6's views move the clock tree path by up to 0.38 ns, with the new tree (runs/views_1_6.rst, doc/integration.rst).
- **Clock tree.** The failing net's clkinv_16 drove 0.174 pF of wire to one input, and its slew came from that load, which a copy of the driver cannot split. The tree stage now plans each top hop against sign-off's extraction: nodes out of the macros, a far or heavy single child's inverter halfway out along the hop, clkinv_16 pairs on hops still longer than 735 um measured around the SRAMs, and no trimming or slowing of cells on long wires (doc/floorplan.rst, section Structure). Eight versions were run on three draws (runs/clock_trees.rst, section Release 1.6).
- **Spares.** Groups are no longer drawn to the SRAMs' centres, the global-route stage adds a group over any register beyond 180 um after the tree and the repairs have moved registers, every group holds an inv_4 and a buf_4, and the 60 to 63 groups along the top clock wires hold a clkbuf_16 and a clkinv_16.
- **Review.** A reviewer read the requirements' clock sections, the extraction measurements, the tree change and the spare mix before the release's layouts and found five serious faults, among them repeaters that the legalizer pushed out of SRAMs and a hop limit taken from a clkinv_16 for a clkbuf_16 repeater. All ten findings are in doc/design_review.rst, section Review of release 1.6's extraction, tree and spares, with their fixes.

| Figure | Release 1.5, run bva-20261223-0103 | Release 1.6, run bva-20261223-0846 |
| --- | --- | --- |
| Flow's extraction of the failing net, slow corner | 0.2089 ns (layout tool's extractor) against sign-off's 0.2495 ns | equal to sign-off's on every net |
| Worst clock-pin slew at tt_025C_1v80, draws 1, 2, 3 | 154.8, 141.9, 141.9 ps | 140.8, 134.6, 134.0 ps |
| clk_core insertion at ss_100C_1v60, draws 1, 2, 3 | 2.789, 2.732, 2.763 ns | 2.986, 2.942, 2.866 ns |
| clk_core skew at ss_100C_1v60, draws 1, 2, 3 | 0.462, 0.373, 0.382 ns | 0.372, 0.371, 0.387 ns |
| SRAM clock pins, falling edge, at ss_100C_1v60, latest over three draws | 2.681 ns | 2.918 ns |
| Spares, farthest register, draws 1, 2, 3 | 176.5, 206.5, 175.2 um | 174.6, 175.9, 176.7 um |
| Spare cells, final layout | 1,065 (3.28%) in 71 groups | 1,069 (3.29%) in 63 groups |
| Layer RC worst error, draws 1, 2, 3 | -3.85, -3.90, +5.52% | -5.00, +3.60, +3.10% |
| Setup slack at ss_100C_1v60, func / scan_shift | +1.718 / +7.504 ns | +1.778 / +6.425 ns |
| Hold slack at ff_n40C_1v95, func / scan_shift | +0.095 / +0.095 ns | +0.093 / +0.093 ns |
| Power at the sign-off workload, clock group | 145.37 mW, 15.505 mW | 145.04 mW, 15.243 mW (top inverters and repeaters 3.860, pads 0.862) |
| Static IR drop | 0.465% (8.36 mV) | 0.463% (8.34 mV) |
| Stuck-at test coverage (without the faults shown only from random states), patterns, test time at 25 MHz | 96.73% (95.42%), 2,183, 139.3 ms | 96.72% (95.42%), 2,181, 139.2 ms |

`make signoff THREADS=4` in a fresh clone of commit 7acef00 rebuilt run bva-20261223-0846 byte for byte (final.def 1487b91092f2) and gave SIGNOFF PASS (30 checks passed; setup +1.778 ns, hold +0.093 ns), and all 25 project steps passed, the clock check at all three corners, the extraction and hand-off SPEF checks, the spares, the SRAM evidence, arc comparison and tolerance and the test-pattern steps among them. Draws 2 and 3 were rebuilt byte for byte in a clean clone of the same layout inputs. `signoff run signoff/bva.toml --release` at the same commit failed on the mutant bar alone (25 of 30 caught by the main bench, as at releases 1.0 to 1.5), with every other item passing, the lock and the record among them. CI at 7acef00, with an empty HOME, gave 15 passed and 0 failed (runs/release_1_6.rst).

Release 1.6's final database, build/bva/final.odb of run bva-20261223-0846 (DEF hash 1487b91092f2), replaces release 1.5's as the start of later metal-only changes; doc/spare_groups.csv and doc/clock_leaves.csv list its spare groups and clock leaves.

Misses and limits of release 1.6:

- Clock power: 15.243 mW against the 14.0 mW target, which stays missed; it is under release 1.5's 15.505 mW and the 15.66 mW bound. The top inverters fell from 4.531 to 3.607 mW and the repeaters take 0.253 mW, while the pads that bring the early leaves up to the repeated branches rose from 36 cells and 0.079 mW to 497 cells and 0.862 mW.
- Insertion at ss_100C_1v60 rose to 2.866 to 2.986 ns on the three draws (release 1.5: 2.732 to 2.789 ns), 64 ps under the 3.05 ns target at the worst, and the mean register arrival, from which the port budgets count, by 0.234 ns; a top that balanced release 1.5 must move its clock by that much (doc/integration.rst, section Clocks).
- Layer RC on the final layout: the worst of the 1,000 paths sits at -5.00%, on the 5% limit (a pass by the check's rounding of its own figure); draws 2 and 3 give +3.60 and +3.10%.
- The clock mix of the spares holds clkbuf_16 and clkinv_16, not the balancing's clkinv_8 and clkinv_4, which a fix would replace by a clkinv_16 at some cost in delay; two more cells in each of the 60 to 63 clock groups would pass 4% of the synthesized cells.
- The top tree's plan measures a detour around one macro at a time and takes the SRAMs' 10 um halo as the legal edge; the route stage kept 1, 1 and 5 straight top nets over its 0.22 ns aim at the slow corner on the three draws, none over 150 ps at the typical corner.
- Balancing reads the rising edge only; the clock check reads the falling edge at the SRAM clock pins and finds it within the insertion target (review finding R4).
- The SRAM corner figures, the test-pattern misses (4,248 scan-enable faults counted from three random states, 502 not detected) and the mutant bar at a release stand as at release 1.5.

## Release 1.5

Release 1.5 is commit ef0732f; later commits add its records. It times the SRAM macro at the slow and fast corners from the kit's own data and measures how far the block tolerates a slower macro. The RTL, outline, pins, macro placement, limits and testbench are release 1.4's.

- **Basis.** The kit gives the macro a typical view only, and views of a sibling macro of the same family at other conditions. `scripts/sram_corner_evidence.py` writes the ratios of the kit's views to typical (the block's register kinds, the cells that drive the SRAM pins, the sibling's process, voltage and temperature views), and `make sram-evidence-check` holds the figures of constraints/bva_sram_corners.toml to them and to what the flow and sign-off read. The cells give up to 2.11 at ss_100C_1v60 and down to 0.46 at ff_n40C_1v95, the sibling only 1.16 at SS and 1.7 V, and the sibling's 100 C view is one scale factor of 13 over the whole view and is left out, with what it would mean stated (doc/closure.rst, section SRAM corner timing).
- **Constraints.** Both modes' constraint files give the macro, in sign-off's session of each corner, the read delay and setup at 2.40 times the view at the slow corner and the read delay at 0.40 times at the fast corner, with the 10% derate on top. The fast hold figure of 0.42 reaches sign-off as 0.0325 ns more hold uncertainty at the macros' clock pins (0.0825 ns with the clocks' own 0.050), since its constraint check reads an early check derate below 1 as relief. The flow's sessions hold both corners and read copies of the view scaled by the same figures. `make sram-arc-compare` shows the flow's and sign-off's read arcs equal to 0.0 ps on one path of each group, and their hold requirements at each group's worst hold check into its macros equal to 0.02 ps.
- **Layout.** Synthesis reads the slow copy, so the netlist and layout changed. The floorplan now keeps release 1.4's pins, box for box (flow/pins.tcl), since the netlist-driven pin placement had moved 163 of 173 pins. With the read delay at 2.64 times the view the port 1 read paths joined the 1,000 worst setup paths, and their long nets failed the layer RC target on every draw of the first build (worst -7.04 to -9.15%). The global-route stage now sizes the repeaters on the read nets to their span; every read path is within 3.9% on the release's draws (doc/closure.rst, section Release 1.5).
- **Review.** A reviewer read the evidence, the tolerance and the first version of the constraints before the layouts were run and found five serious faults, among them copies given to sign-off as real corner views, which hid its typical-only note, and a check that passed figures kinder than the evidence. All were fixed (doc/design_review.rst, section Review of the SRAM corner timing).

| Figure | Release 1.4, run bva-20261222-0747 | Release 1.5, run bva-20261223-0103 |
| --- | --- | --- |
| SRAM read arcs at ss_100C_1v60, late, with the 10% derate | 1.10 times the view | 2.64 times the view |
| SRAM setup checks at ss_100C_1v60 | as the view | 2.40 times the view |
| SRAM read arcs at ff_n40C_1v95, early | 0.90 times the view | 0.36 times the view |
| SRAM hold checks at ff_n40C_1v95 | as the view | 0.42 times the view (sign-off: as 0.0325 ns more hold uncertainty at the macros' clock pins) |
| Synthesized cells | 32,526 | 32,488 |
| Signal pins | release 1.3's | identical, box for box |
| Setup slack at ss_100C_1v60, func / scan_shift | +1.848 / +6.020 ns | +1.718 / +7.504 ns |
| Hold slack at ff_n40C_1v95 | +0.093 ns | +0.095 ns |
| Power at the sign-off workload, clock group | 145.06 mW, 15.674 mW | 145.37 mW, 15.505 mW |
| Static IR drop | 0.465% (8.37 mV) | 0.465% (8.36 mV) |
| clk_core insertion / skew at ss_100C_1v60 | 2.734 / 0.349 ns | 2.789 / 0.462 ns |
| Worst clock-pin slew at tt_025C_1v80, draws 1, 2, 3 | 141.6, 144.8, 142.1 ps | 154.8, 141.9, 141.9 ps |
| Spares, farthest register, draws 1, 2, 3 | 174.9, 181.6, 180.1 um | 176.5, 206.5, 175.2 um |
| Layer RC worst error, draws 1, 2, 3 | +2.48, -6.31, +5.59% | -3.85, -3.90, +5.52% |
| Largest SRAM read-delay scale at ss_100C_1v60 with setup met: tile RAMs, vote banks, edge RAM | 9.49, 8.03, 10.98 times the view | 9.28, 9.36, 10.66 times the view |
| Largest setup-check scale at ss_100C_1v60: tile, vote, edge | 62.0, 34.8, 53.1 | 63.7, 39.7, 49.3 |
| Hold that the macros' inputs can add at ff_n40C_1v95: tile, vote, edge | 0.258, 0.357, 0.179 ns (typical hold) | 0.265, 0.241, 0.154 ns (hold at 0.42 times the view) |
| Stuck-at test coverage, patterns, test time at 25 MHz | 96.65%, 2,162, 138.0 ms | 96.73%, 2,183, 139.3 ms |

Release 1.5's final database, build/bva/final.odb of run bva-20261223-0103 (DEF hash 5f8eb22f1018), replaces release 1.3's as the start of later metal-only changes; doc/spare_groups.csv and doc/clock_leaves.csv list its spare groups and clock leaves. The integration notes give the derates, the tolerance and what the receiving team must check when the macro's own corner views arrive (doc/integration.rst, section SRAM timing).

`make signoff THREADS=4` in a fresh clone of commit ef0732f (and, before it, of 98b7a01, the commit before the fast hold figure reached sign-off) rebuilt run bva-20261223-0103 byte for byte (final.def 5f8eb22f1018) and gave SIGNOFF PASS (30 checks passed; setup +1.718 ns, hold +0.095 ns). 20 of its 21 project steps passed: the clock check failed on the one clock pin over 150 ps listed below, and the five SRAM steps (evidence, its check and bad cases, the arc comparison and the tolerance) passed. In the same clone, placement draws 2 and 3 were rebuilt byte for byte. `signoff run signoff/bva.toml --release` at the same commit failed on the mutant bar alone (25 of 30 caught by the main bench, as at releases 1.0 to 1.4), with every other item passing, the lock and the record among them. CI at the same commit, with an empty HOME, gave 13 passed and 0 failed (runs/release_1_5.rst).

Misses and limits of release 1.5:

- Clock-pin slew on the final layout: one pin at 154.8 ps at tt_025C_1v80 against 150, the input of the top inverter clk_core_top_4_0_1_1_3_2. The net runs nearly straight over 896 um from its clkinv_16 driver; the flow's extraction read 0.209 ns at the slow corner, under the route stage's 0.22 ns threshold, where sign-off's reads 0.2495 ns. A repeater or a second driver on the net was not tried, since either moves the tree's insertion at 0.462 ns of skew against 0.5 ns and needs three new draws (doc/closure.rst, section Release 1.5). Draws 2 and 3 pass.
- Layer RC on draw 3: 37 paths from m_axis_tready to result registers at up to +5.52%, the kind of path that missed on release 1.3's draw 3. The final layout and draw 2 pass (-3.85 and -3.90%).
- Spares on draw 2: one register 206.5 um from the nearest group against 200 um. The final layout and draw 3 pass (176.5 and 175.2 um).
- Clock power: 15.505 mW against 14.0 mW (release 1.4: 15.674 mW); top inverters 4.531 mW, leaf buffers 6.760 mW, the rest in free buffers, gate copies, pad buffers and the clk_link tree.
- The first build with pins placed anew (run bva-20261223-0008) gave SIGNOFF PASS but missed layer RC by 0.07% on its final draw and the clock-pin slew on its draw 2 (178.8 ps); a refitted table, read registers moved to their dout pins, detailed routing without timing-driven layer choice and an ECO repair of clock slew were tried and not kept (doc/closure.rst, section Release 1.5).
- The corner figures rest on the cells' ratios, not on the macro's own characterization; figures at the slow and fast corners that involve an SRAM pin stay estimates, and sign-off still notes that the macro is typical-only. Sign-off takes the fast hold figure as hold uncertainty at the macros' clock pins, because its constraint check reads an early check derate below 1 as relief; that equals the scaled hold only while every hold value of the view is one number (-0.056 ns), which `make sram-evidence-check` requires, and a receiving team with corner views must time hold from them instead. The tolerance leaves 0.154 ns of hold at the macros' inputs at the least.
- The macro's slews, pin capacitance and power stay typical at every corner (review findings C7 and C8).
- The test-pattern and mutant misses of release 1.4 stand in kind: 4,240 scan-enable faults are counted from three random states (95.42% without them), 530 faults are not detected, and the main bench catches 25 of 30 mutants.

## Release 1.4

Release 1.4 is commit 858be10. It adds manufacturing test to release 1.3's layout, whose final database (run bva-20261222-0747, DEF hash 58b09795697f) stays the start of later metal-only changes. The RTL, layout, constraints, limits and testbench are release 1.3's. The release defines the test protocol (doc/dft.rst, section Manufacturing test), which a reviewer read before the released patterns were made, though after trial runs of the generator had begun (doc/design_review.rst, section Review of the scan test protocol: six minor findings, fixed or measured), and adds the project's stuck-at pattern generator, the pattern bench and the cross-check, with the tester notes in doc/integration.rst.

| Figure | Release 1.4, run bva-20261222-0747's hand-off netlist |
| --- | --- |
| stuck-at faults, uncollapsed / collapsed | 332,884 / 262,530 |
| test coverage (target at least 95%) | 96.65%; 95.24% without the 4,607 faults shown by the shift test only from random power-up states |
| fault coverage | 94.54% |
| patterns | 2,162 (shift test, 1,973 clk_core and 177 clk_link captures, 11 reset patterns) |
| tester cycles, time at 25 MHz | 3,449,982, 138.0 ms |
| gate-level simulation of every pattern, fully serial | 26,943,138 bits compared, 0 mismatches |
| cross-check, fixed-seed sample | 200 of 200 detections and 40 of 40 shift-test claims simulated, 60 of 60 reasons checked again, no disagreement |
| largest class not detected | 10,404 faults at the SRAM boundary, untestable under the protocol |

`make signoff` from a clean checkout of 858be10 rebuilt run bva-20261222-0747 byte for byte (final.def 58b09795697f…, final.odb 6b9d2aba859c…), gave **SIGNOFF PASS** (30 checks) and passed all 16 project steps, the five test-pattern steps included; the pattern file came out byte-identical to the development runs'. `signoff run signoff/bva.toml --release` at the same commit gave SIGNOFF FAIL with 29 passed, the mutant bar alone failing as before. CI (`bash .ci/run`, fresh clone, empty HOME, 4 threads) gave 13 passed, 0 failed, in 14 minutes.

The release's sign-off records add the scan-shift slack (+6.020 ns setup at ss, +0.093 ns hold at ff) and the IR drop (0.465%, 8.37 mV) that release 1.3's left out (runs/release_1_4.rst), and the count of clock-gate copies is 261 (review finding R5, closed).

Misses and limits of release 1.4:

- 4,607 scan-enable faults are counted as detected by the shift test on the evidence of three random power-up states, not proven from every state; without them the test coverage is 95.24%.
- 504 faults are not detected: 493 scan-enable faults the shift test does not show and 11 that the SAT step abandoned at its conflict limit.
- The SRAM arrays and at-speed faults are not tested, and the patterns have not been run on a tester (doc/dft.rst, section What the test does not cover).
- The release 1.3 misses stand: clock power, layer RC on draws 2 and 3, and the mutant bar at a release.

## Release 1.3

Release 1.3 is commit 89d1209. Its final database is build/bva/final.odb of run bva-20261222-0747 (DEF hash 58b09795697f, runs/release_1_3.rst), and every later metal-only change starts from it, in place of release 1.2's. It keeps release 1.2's RTL, outline, pins, macro placement, constraints, spare groups and testbench. The tree stage now times the tree on global routes, detoured top clock nets are routed again, and the ECO stage repairs hold on extracted wires (doc/closure.rst, section Release 1.3).

`make signoff` from a clean checkout of it gave **SIGNOFF PASS** (30 checks) and rebuilt run bva-20261222-0747 byte for byte, and all eleven project checks passed, stage margins included. `signoff run signoff/bva.toml --release` at the same commit gave SIGNOFF FAIL with 29 passed, the mutant bar alone failing as before. CI (`bash .ci/run`, fresh clone, empty HOME, 4 threads) gave 8 passed, 0 failed.

| Figure | Release 1.2 (run bva-20261222-0344) | Release 1.3 (run bva-20261222-0747) |
| --- | --- | --- |
| stage margins, three draws | tree stage 11 ps over its setup guard | every stage within its guard (tree stage setup 0.23 to 0.67 ns below routed) |
| setup / hold slack | +1.624 / +0.080 ns | +1.848 / +0.093 ns |
| local skew, 100 worst routed setup paths, median / worst (draw 1) | 0.103 / 0.314 ns | 0.127 / 0.347 ns |
| insertion / skew at ss, three draws | 2.756 to 2.795 / 0.391 to 0.439 ns | 2.734 to 2.757 / 0.349 to 0.428 ns |
| worst clock-pin slew at tt, three draws | 143.8, 145.6, 141.9 ps | 141.6, 144.8, 142.1 ps |
| clock / total power | 15.66 / 144.9 mW | 15.67 / 145.1 mW |
| spares, farthest register | 1,050 cells, 175.0 um | 1,050 cells, 174.9 um |
| utilization, final | 49% | 49% |

Misses of release 1.3:

- Clock power 15.674 mW, 0.014 mW above release 1.2's 15.66 mW, and above the 15.05 and 14.0 mW targets. Attempts A to H are in runs/clock_trees.rst, section Release 1.3; the far-end repeater (F) broke the insertion limit.
- Layer RC fails on draws 2 and 3 (-6.31% and +5.59%, one SRAM read path and three m_axis_tready paths); it passes on the final layout. A refit table still failed draw 2 (doc/closure.rst, section Release 1.3).
- Setup did not reach release 1.1's +1.908 ns; local skew on the worst paths rose, since the tree's sibling taps were not rebalanced.
- Review findings R2 and R3 are open in part, R4 and R6 open (doc/design_review.rst).
- Mutant bar at a release, as before.

## Release 1.2

Release 1.2 is commit c2d5e66. It re-spins the base layers once, so that later fixes cost metal masks only: spare cells go in, and the clock tree is rebuilt so that every clock pin is within slew. The RTL, outline, pins, macro placement, constraints and testbench are those of release 1.1. Its final database is build/bva/final.odb of run bva-20261222-0344 (DEF hash c4bb117d60f6, runs/release_1_2.rst), the start of metal-only changes until release 1.3, with the spare groups listed in doc/integration.rst, section Spare cells.

`make signoff` from a clean checkout of it gave **SIGNOFF PASS** (30 checks passed, nothing pending) and rebuilt the final database of run bva-20261222-0344 byte for byte. Ten of the project's eleven checks passed: clock tree at all three corners with every clock pin within 150 ps at tt, layer RC, stage record, floorplan targets, spares, scan shift, the four-state reset check and the equivalence of the synthesized netlist. The stage margins check failed, 11 ps over the tree stage's setup guard on the final draw (below).

`signoff run signoff/bva.toml --release` at the same commit gave SIGNOFF FAIL with 29 passed and one miss, the mutants over all modules by the main bench alone (25 of 30, 83.3%, against at least 85%), as at releases 1.0 and 1.1 (runs/release_1_2.rst). CI (`bash .ci/run` in a fresh clone of commit 080f388, with an empty HOME and 4 threads) gave 8 passed and 0 failed; the commits after it up to the release change records, the spares check's table header and formal/survivors, none of which CI runs.

| Figure | Release 1.1 (run bva-20261221-2119) | Release 1.2 (run bva-20261222-0344) |
| --- | --- | --- |
| spare cells | none | 1,050 in 70 groups: 140 inv_2, 70 buf_2, 140 nand2_1, 140 nor2_1, 70 nand3_1, 70 nor3_1, 70 a21oi_1, 70 o21ai_1, 70 xor2_1, 70 mux2_1, 70 sdfxtp_1, 70 sdfrtp_1, with 140 conb_1 ties |
| spare area | none | 9,284 um2 with the ties (8,758 without) |
| farthest register from a spare group | none | 175.0 um (180.1 and 181.6 um on draws 2 and 3; limit 200) |
| utilization, final | 49% (3,215,179 um2) | 49% (3,219,641 um2) |
| worst clock-pin slew at tt_025C_1v80, every pin of both clocks | 202 ps, 30 pins over 150 | 143.8 ps (145.6 and 141.9 ps on draws 2 and 3) |
| clk_core insertion / skew at ss_100C_1v60, three draws | 2.595 to 2.641 / 0.423 to 0.435 ns | 2.756 to 2.795 / 0.391 to 0.439 ns |
| clk_core insertion / skew at tt and ff, final layout | 1.485 / 0.233 and 1.020 / 0.159 ns | 1.580 / 0.219 and 1.083 / 0.159 ns |
| clock power | 15.05 mW | 15.66 mW |
| total power | 144.4 mW | 144.9 mW |
| setup slack, func, ss_100C_1v60 | +1.908 ns | +1.624 ns |
| hold slack, ff_n40C_1v95 | +0.081 ns | +0.080 ns |

Misses of release 1.2, each with its best figure and what limits it:

- Clock power: 15.66 mW, above release 1.1's 15.05 mW and the 14.0 mW target. The slew repair's copies and the trunk's second cell took the top inverters from 116 to 158 cells and from 3.89 to 4.82 mW; fewer pads (0.30 mW) and clk_link's tree at its old slew aim (0.18 mW) gave part of it back. Nine routed attempts on three draws each are in runs/clock_trees.rst, section Release 1.2; the best that met the slew on every draw is the kept one, and the lowest clock power, 15.28 mW on draw 3 of attempt F, left two clock pins at 151 ps. A split of a long top wire by a repeater at its far end, which would end the parallel wires of the copies, was not tried, since it adds a stage to every path.
- Stage guard bands: on the final layout the tree stage read 1.734 ns of setup slack against 1.623 ns routed, 11 ps over its 0.100 ns guard (doc/closure.rst, section Final layout). The tree stage times the rebuilt tree on placement estimates; no ECO of the final database was tried.
- Setup fell from +1.908 to +1.624 ns. The worst path is now u_analysis.u_void_label.head[2] to base_area[2], 0.200 ns longer in its data path than release 1.1's worst and with 0.074 ns more local skew between two taps under one inverter (runs/final_layout_signoff_1_2.rst).
- Mutants at a release: the command still proves no survivor within its 20 s CPU limit. The project's own proofs (doc/verification.rst, section Proofs of the survivors) proved that mutants 0, 9 and 22 change no port, left 15, 25 and 108 undecided at limits of up to 9,000 s of CPU, which is not a pass, and found that mutant 99 of the control draw delays every result by 15 clk_core cycles with the same values. The specification fixes the results' rate and not the cycle of each result, so no bench case was added for it.

## Release 1.1

Release 1.1 is commit 6c6842d. It changes only the clk_core tree and its balancing (flow/clock_tree.tcl) and the slew aim of clk_link's tree; the RTL, outline, pins, macro placement, constraints and testbench are those of release 1.0. `make signoff` from a clean checkout of it gave **SIGNOFF PASS** (30 checks passed, nothing pending), rebuilt the final DEF of run bva-20261221-2119 byte for byte, and every project check passed: clock tree at all three corners against release 1.1's limits, layer RC, stage margins, floorplan targets, scan shift through all eight chains, the four-state reset check and the equivalence of the synthesized netlist.

`signoff run signoff/bva.toml --release` at the same commit gave SIGNOFF FAIL with 29 passed and one miss, the mutants over all modules by the main bench alone (25 of 30, 83.3%, against at least 85%), as at release 1.0 (runs/release_1_1.rst).

| Figure | Release 1.0 (run bva-20261221-1543) | Release 1.1 (run bva-20261221-2119) |
| --- | --- | --- |
| clk_core insertion at ss_100C_1v60, three placement draws | 3.127 to 3.200 ns | 2.595 to 2.641 ns (target at most 3.05) |
| clk_core skew at ss_100C_1v60, three draws | 0.426 to 0.455 ns | 0.423 to 0.435 ns (target at most 0.5) |
| clk_core insertion and skew at tt and ff (final layout) | 1.795 / 0.252 and 1.224 / 0.169 ns | 1.485 / 0.233 and 1.020 / 0.159 ns |
| clock power at the sign-off workload | 17.9 mW | 15.0 mW (target at most 14.0: missed) |
| total power | 147.1 mW | 144.4 mW |
| setup slack, func, ss_100C_1v60 | +1.613 ns | +1.908 ns |
| hold slack, ff_n40C_1v95 | +0.080 ns | +0.081 ns |
| register clock-pin slew at tt_025C_1v80 | 110.6 ps | 137.7 ps (limit 150) |
| pad buffers in the tree | 522 | 212 |
| static IR drop | 0.467% | 0.464% |

Setup gained 0.30 ns and hold held within 1 ps (runs/final_layout_signoff_1_1.rst). The layer RC and stage guard-band targets hold on runs bva-20261221-2119, -d2 and -d3: layer RC median 0.31% and worst +3.93% with the existing table, and every stage within its guard with no guard changed.

Misses of release 1.1, each with its best figure and what limits it (runs/clock_trees.rst, section Release 1.1):

- Clock power: 15.0 mW against 14.0 mW. An earlier tree (structure F, runs bva-20261221-2040, -d2 and -d3) reached 12.3 mW and 2.95 to 3.02 ns, but its sign-off failed on clock-pin slew at the typical corner (1,742 register pins over 150 ps), because its balancing slowed cells to 0.45 ns of slew. Holding every clock cell to 0.21 ns at the slow corner allows fewer slowed cells, the top inverters split to bound their load add 50 cells, and clk_link's tree at a slew aim of 0.120 ns grew by 89 cells. Nineteen variants of the top tree were routed on draw 1 to find a slew-bounded tree (runs/clock_trees.rst lists them); the power of those other than the kept one was not measured.
- Mutants at a release: unchanged from release 1.0, 25 of 30 by the main bench alone. Every survivor's proof is stopped by a 20 s CPU limit of the sign-off command that `patience` does not reach (3, 30 and 100 were run), and none of the five changes a port (doc/verification.rst, section Proofs of the survivors). This is a limitation of the command for this design; the project lists it here, since a pending row can only hold an item that fails in a normal run.

Some inputs of the tree's own cells and some SRAM clock pins see more than 150 ps of slew at the typical corner (30, 33 and 20 pins on the three draws, at most 202 ps); the sign-off holds only the registers' clock pins to that limit (doc/floorplan.rst, section Structure).

## Release 1.0

Release 1.0 is commit 56fd480. `make signoff` from a clean checkout of it gave **SIGNOFF PASS** (30 checks passed, nothing pending), and the project's own checks passed: clock tree at all three corners, layer RC, stage margins, floorplan targets, scan shift through all eight chains, the four-state reset check and the equivalence of the synthesized netlist. Its figures are in runs/release_1_0.rst and in the release 1.0 column above.

`signoff run signoff/bva.toml --release` at the same commit gave SIGNOFF FAIL with one miss:

- Mutants over all modules, main bench alone: 25 of 30 (83.3%) against at least 85%. The surviving mutants 0, 9, 15, 22 and 25 each break a rule of the specification that the bound checks of the extra bench see, and none changes a port as far as the RTL could be read. The command's proof that they change no output does not finish on this design. The other release items, 29 in all, pass.

Not in the release: metal fill (the top level must fill the block's area, doc/integration.rst), a top-level trial of the abstract, and simulation of the 3-lane variant.

## Building and testing

The project needs these tools on the PATH: the sign-off command `signoff`, the team's synthesis, place-and-route, simulation and equivalence tools (named, with their versions and the step each runs, in [tools/README.rst](tools/README.rst)), OpenROAD with sta, Yosys, KLayout, Magic, Netgen and Verilator, the SAT solvers z3 and yices-sat and a C compiler for the pattern generator, the sky130A kit in `$PDK_ROOT` with its SRAM macros, Python 3 with numpy and pytest, and rumur for `make model`. `bash tools/required.sh` checks them.

The test command is `make ci`, which `.ci/run` calls after installing pytest. It runs the sign-off command on the sources (lock, design, testbench, coverage and mutants), the reference model's tests, the unit benches, the flow through global placement, the equivalence check of that netlist, the scan shift simulation, a short run of the test-pattern steps on the placed netlist, the clock uncertainty check and its bad case on the placed layout, the early sign-off of the placed layout and the floorplan targets, and ends with a line of passed and failed steps.

| Command | What it does |
| --- | --- |
| `make ci` | the landing checks above, about 17 minutes at 4 threads in a fresh clone |
| `make bench`, `make bench-sim` | the testbench runs in Verilator and in the simulator |
| `make reset-bench` | the link reset pulse testbench (tb/bva_reset_tb.sv) in Verilator, with the runs of its extra bench in signoff/bva.toml |
| `make unit` | the unit benches in tests/unit |
| `make model` | the Murphi models of the vote crossbar and bank pipeline (not in CI) |
| `make flow` | synthesis to routed GDS and the hand-off views in build/bva/views |
| `make views` | the hand-off views of the final layout, each read back, with the report in build/bva/reports/views_check.txt |
| `make signoff` | the layout from this checkout, the sign-off command, then the project's own checks of clock uncertainty, clock tree, clock cells, layer RC, stage margins, floorplan, spares, SRAM corner timing and pin slew, scan shift, four-state reset, equivalence and the test patterns |
| `make clock-cells-check`, `make clock-cells-bad` | both clock trees against the technology set-up's clock-cell list, and a tree with an excluded cell, which must fail |
| `make sram-pin-slew-check`, `make sram-pin-slew-bad` | the SRAM address and mask pins' slew at each corner against the bounds of their sign-off reason, and one pin over, which must fail |
| `make atpg` | stuck-at test patterns and the fault list of the hand-off netlist in build/atpg (doc/dft.rst, section Manufacturing test) |
| `make scan-patterns`, `make scan-patterns-bad` | every pattern simulated on the routed netlist, and the two cases that must fail |
| `make atpg-crosscheck`, `make atpg-crosscheck-bad` | a sample of the fault classes checked again, and the case with planted wrong claims |
| `make scan-test-timing` | timing of scan_in, the reset bypass and scan_en on the hand-off views |
| `make sram-evidence`, `make sram-evidence-check`, `make sram-evidence-bad` | the SRAM corner evidence table against its copy in doc/, the corner figures held to the evidence, the constraints and the scaled views, and seven bad cases that must fail |
| `make uncertainty-check`, `make uncertainty-check-bad` | the clock uncertainty that the sign-off timer applies on the worst setup and hold path into each SRAM port and on each clock's worst path, in every mode and corner, against the specification's least, and constraints whose SRAM clock pins have -hold alone, which must fail |
| `make sram-tolerance`, `make sram-tolerance-bad` | the read-delay and constraint tolerance of each group of SRAMs in a sign-off run's sessions (`SIGNOFF_OUT`), and two cases that must fail |
| `make sram-arc-compare` | the SRAM read arcs in the flow's and in sign-off's sessions, one path of each group |

build/ is where every result goes. Sign-off reads the layout from build/bva by default (`-D layout=FOLDER` points it elsewhere).

## Repository

| Folder | Contents |
| --- | --- |
| rtl/ | SystemVerilog, one module per file, top module `bva` |
| tb/, tests/ | top-level testbench, unit benches, generated test cases (tests/cases) and the model's tests |
| model/ | Python reference model, cycle model and case generator |
| formal/ | Murphi models of the vote crossbar and bank pipeline |
| constraints/ | SDC for the func and scan_shift modes, and the SRAM's corner figures |
| eco/ | release 1.7's patches to the RTL and the model, the expected results that change, the netlist edits, the spares taken and the planned cones; with flow/eco_*.tcl, scripts/eco*.py, scripts/eco*.mk and signoff/bva_eco.toml they run at commit 798ed55, and neither make nor CI runs them |
| flow/ | technology set-up, floorplan, power grid, scan, placement, clock tree, routing, fill, ECO, GDS and views |
| scripts/ | CI and sign-off drivers and the project's own checks |
| signoff/ | sign-off configuration, the specification's locked limits, feed points and the pending list |
| runs/ | the table of runs, stage slack records and a record of each run that decided something |
| doc/ | specification, interface, floorplan, integration notes, design review, verification, model, DFT and closure |
| tools/ | everything that names the team's tools |

The specification is [doc/spec.rst](doc/spec.rst), the ports, packets, registers and result beat are in [doc/interface.rst](doc/interface.rst), and the integration notes in [doc/integration.rst](doc/integration.rst).
