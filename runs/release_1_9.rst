Release 1.9
===========

Release 1.9 is commit 0ff2687, a new layout with new base layers. Its RTL
mends the link receiver's handshake, and the layout changes the placement, the
clock tree and the global route. Its final layout is run bva-20261224-1709
(final.def f316e2a203e0), with draws 2 and 3 as runs bva-20261224-1709-d2 and
-d3 (final.def 167827ce0fa9 and 975a403f7a84).

Link handshake
--------------

After an rst_link_n pulse that fell and rose between two clk_link edges,
release 1.8's link receiver could take a beat that the source offered again
while s_axis_tready was low, because accept used an internal ready and
link_run that fell two edges after the port's s_axis_tready. accept is now
s_axis_tvalid & s_axis_tready (commit 4ee60fe). The case short_link_reset in
the pulse testbench tb/bva_reset_tb.sv (retry, held and given-up pulses, on a
tile and on a configuration packet) failed before the mend:

.. code-block:: text

   BENCH FAIL at 61458464: result beat 0, tile 1: got 0x052000000029b0a0, expected 0x200000000000b0a0
   BENCH FAIL at 61618460: result beat 1, tile 3: got 0x600000000000b0a0, expected 0x600000000000b0a2

and passes after it, plain and with gaps and stalls (doc/verification.rst,
section Release 1.9). The link receiver's unit bench, which offers a beat with
s_axis_tready high as rst_link_n falls, found accept at 1 0.01 ns after the
fall before the mend.

Clock power
-----------

Release 1.8's layout took 17.222 mW in the clock group. Registers in the
strips between the SRAM rows and the die edge, reached down channels on
repeated branches, and a tree centre pushed east of the edge RAM caused most
of it; runs/clock_trees.rst, section Release 1.9, has the diagnosis and
attempts A to E. The changes (commits 1242165 and fd5cc81) gave 14.963 mW on
run bva-20261224-1047, whose layout failed the layer RC check.

Layer RC
--------

On run bva-20261224-1047 the layer RC check failed at +17.73% (vote RAM 1's
port 1 to p1_rdata[17]) and at +41.58% on draw 3:

.. code-block:: text

   layer RC check: 1000 worst setup paths at the slow corner, table flow/sky130hd/layer_rc.tcl
     data path delay error: median 0.38 % (limit 2), signed median +0.35 %, worst +17.73 % (limit 5)
       +17.73 %  2.323 ns extracted, 2.735 estimated, u_accum.u_vote_ram1.u_macro/clk1 to u_accum.u_vote_ram1.p1_rdata[17]$_DFFE_PP_/D
   layer RC check: FAIL worst error +17.73 % over 5 %

The global route had taken the path's 1.6 mm net on met1 and met2, the
router on met3 and met4, and the table's met3 and met4 resistance was three
times the routed wire's. Seven attempts (A to G) are in doc/closure.rst,
section Release 1.9. The kept one (commit 46cba1c) holds signal nets over
400 um of pin span to met3-met4 in both routers, routes the SRAM read nets
first, ends the global route stage with two full global routes, and fits the
layer RC table again. Its cost in clock power is 0.195 mW: the new table's
clock wire value made the tree builder choose 45 more clkbuf_16 leaves.

CI at 55fd150
-------------

CI failed at commit 55fd150 on the floorplan targets of its placed DEF:

.. code-block:: text

   FAIL  7 registers in the strips beyond the SRAM rows (u_accum.u_vote_ram1.p1_rdata\[0\]$_DFFE_PP_, ...)
   check_floorplan: 39 passed, 1 failed

CI's placement checks legalized the global placement with a plain
detailed_placement, which put seven registers back into a strip. They now
legalize as the placement stage does (strips::legalize, commit 0fa9643), and
the check passes on CI's placed DEF.

make signoff from a clean checkout
----------------------------------

A fresh clone of commit ae62500, beside the specification's locked limits so
that the sign-off command compares them, ran ``make signoff THREADS=4`` from
17:04 to 18:06 UTC. It rebuilt the final layout byte for byte (final.def
f316e2a203e0 and final.odb 18e884feb524, each equal to the development
build's, run bva-20261224-1620), gave SIGNOFF PASS with 30 checks passing and
the record among them, and passed 29 of its 30 steps:

.. code-block:: text

   PASS flow (510 s)
   PASS signoff (1777 s)
   PASS extraction_calls (2 s)
   PASS extraction_calls_bad (1 s)
   PASS views_spef_signoff (20 s)
   PASS views_spef_bad (53 s)
   PASS clock_tree (82 s)
   PASS clock_cells (5 s)
   PASS clock_cells_bad (6 s)
   PASS layer_rc (88 s)
   PASS stage_record (5 s)
   PASS stage_margins (1 s)
   PASS floorplan_targets (11 s)
   PASS floorplan_strips_bad (14 s)
   PASS spares (6 s)
   FAIL sram_evidence (6 s)
   PASS sram_evidence_check (3 s)
   PASS sram_evidence_bad (16 s)
   PASS sram_arc_compare (83 s)
   PASS sram_tolerance (85 s)
   PASS sram_pin_slew (12 s)
   PASS sram_pin_slew_bad (9 s)
   PASS scan_shift (2 s)
   PASS four_state (2 s)
   PASS equivalence (10 s)
   PASS atpg (572 s)
   PASS scan_patterns (201 s)
   PASS scan_patterns_bad (8 s)
   PASS atpg_crosscheck (105 s)
   PASS atpg_crosscheck_bad (17 s)

.. code-block:: text

   PASS  slack        45 of 45 items passed, 590 s
   PASS  lvs          10 of 10 items passed, 1408 s
   PASS  drc          3 of 3 items passed, 1768 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bva: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record rows were written by ``signoff run signoff/bva.toml --record`` on
the development build of the same layout (commit ae62500). The SRAM evidence
step failed on its document alone:

.. code-block:: text

   sram evidence: build/sram/evidence.rst differs from doc/sram_corner_evidence.inc

The document had been written from run bva-20261224-1047 (42,107 register
instances of 10 kinds; this layout has 42,264 of 11). It was generated again
from the clone's build/sram/evidence.rst (commit 1637487), and ``make
sram-evidence`` in the same clone, pulled to that commit, then passed on the
same layout; the corner figures and the evidence check did not change. The
layer RC check on the final layout:

.. code-block:: text

   layer RC check: 1000 worst setup paths at the slow corner, table flow/sky130hd/layer_rc.tcl
     data path delay error: median 0.35 % (limit 2), signed median -0.19 %, worst -1.96 % (limit 5)
     paths over 5 %: 0
   layer RC check: PASS

The commits after ae62500 change documents and records only.

Placement draws 2 and 3
-----------------------

``make flow BUILD=build/d2 PLACE_SEED=2 THREADS=4`` and the same with
``build/d3`` and ``PLACE_SEED=3`` built draws 2 and 3 in the development tree
of attempt G, whose layout files equal commit 46cba1c's (final.def
167827ce0fa9 and 975a403f7a84). Copied into the clone, both were up to date
for make there, which compares the content of every stage's inputs. The
clock, spares and clock-cell checks and the floorplan check ran in the
development tree, the layer RC check with the flow, and the stage records in
the clone under the run names bva-20261224-1709-d2 and -d3; ``make
margins-check`` then passed on the last three runs. The draws' clock power
comes from ``signoff run signoff/bva.toml --only power -D layout=...`` in the
development tree and ``scripts/clock_power.py``.

.. list-table::
   :header-rows: 1

   * - Figure
     - bva-20261224-1709
     - -d2
     - -d3
   * - Routed setup / hold slack (stage record)
     - +1.678 / +0.091 ns
     - +1.816 / +0.091 ns
     - +1.562 / +0.091 ns
   * - clk_core insertion / skew at ss_100C_1v60
     - 2.826 / 0.442 ns
     - 2.852 / 0.405 ns
     - 2.721 / 0.351 ns
   * - Worst clock-pin slew at tt_025C_1v80
     - 144.7 ps
     - 142.5 ps
     - 145.3 ps
   * - Layer RC worst error, median
     - -1.96%, 0.35%
     - +4.75%, 0.65%
     - -4.90%, 0.44%
   * - Spare cells; farthest register from a group
     - 1,086 in 64 groups; 178.9 um
     - 1,152 in 68 groups; 174.4 um
     - 1,137 in 67 groups; 174.6 um
   * - Clock cells on the list
     - 1,730
     - 1,816
     - 1,698
   * - Clock group power at the sign-off workload
     - 15.158 mW
     - 15.165 mW
     - 15.044 mW

Release run and CI
------------------

``signoff run signoff/bva.toml --release -j 6 --out build/signoff/release``
in the same clone at commit 1637487 failed on the mutant bar alone, as at
releases 1.0 to 1.8; every other item passed, the lock and the record among
them:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 952 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   SIGNOFF FAIL bva (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

``bash .ci/run`` in a fresh clone of ae62500, under ``env -i`` with only
PATH, an empty HOME and THREADS=4, gave 15 passed and 0 failed from 17:04 to
17:21 UTC, the floorplan targets of CI's placed DEF among them, and the same at the release commit 0ff2687 from 18:50 to 19:05 UTC.

Not run or not met
------------------

- Clock power misses 14.0 mW on every draw (15.044 to 15.165 mW); it is under
  release 1.6's 15.243 mW and release 1.2's 15.66 mW on every draw.
- 8 SRAM address and mask pins exceed the macro's 0.040 ns at
  ss_100C_1v60, at most 0.0444 ns, within the check's 0.046 ns.
- The layer RC worst errors of draws 2 and 3 lie within 0.3 points of the
  limit, and the table was fitted to a development layout that no commit
  rebuilds (doc/closure.rst, section Release 1.9).
- Port 1's capture registers stand on the far side of their macro row for
  most read bits, against the architecture's outer channel; not changed.
- The cause of the lower hold slack (+0.075 ns, an input path of clk_link)
  and of the 1,289 fewer synthesized cells was not traced.
- The latency bound's 250 cycles of allowance for the void step rest on
  bench runs of an instrumented copy of the testbench that is not in the
  repository.
- Release 1.7's ECO steps were not run at this release; they run at commit
  798ed55.
