Release 1.6
===========

Release 1.6 is commit 7acef00. It makes every extraction of the flow the one
that sign-off makes, writes the hand-off SPEF and Liberty views from it, and
fixes the clock tree and the spares at their causes (doc/closure.rst, section
Release 1.6). The RTL, outline, pins, macro placement, SRAM corner figures,
limits and testbench are release 1.5's. The final layout is run
bva-20261223-0846, first built with its draws 2 and 3 in a clean clone of
commit 7f48b2d, whose layout inputs the release commit keeps.

make signoff from a clean checkout
----------------------------------

A fresh clone of 7acef00, beside the specification's locked limits so that
the sign-off command compares them, ran ``make signoff THREADS=4``. It rebuilt
the final layout byte for byte and gave SIGNOFF PASS, and all 25 project steps
passed:

.. code-block:: text

   PASS flow (457 s)
   PASS signoff (1456 s)
   PASS extraction_calls (0 s)
   PASS extraction_calls_bad (1 s)
   PASS views_spef_signoff (13 s)
   PASS views_spef_bad (37 s)
   PASS clock_tree (64 s)
   PASS layer_rc (38 s)
   PASS stage_record (3 s)
   PASS stage_margins (1 s)
   PASS floorplan_targets (7 s)
   PASS spares (3 s)
   PASS sram_evidence (4 s)
   PASS sram_evidence_check (2 s)
   PASS sram_evidence_bad (10 s)
   PASS sram_arc_compare (58 s)
   PASS sram_tolerance (67 s)
   PASS scan_shift (2 s)
   PASS four_state (1 s)
   PASS equivalence (9 s)
   PASS atpg (546 s)
   PASS scan_patterns (142 s)
   PASS scan_patterns_bad (5 s)
   PASS atpg_crosscheck (70 s)
   PASS atpg_crosscheck_bad (11 s)
   failed steps: none
   25 passed, 0 failed

The sign-off command's lines in that run:

.. code-block:: text

   figures: bench_tile_cycles=3063 bench_edge_points=226 synth_cells=32488 die_area_um2=6.6705e+06 core_area_um2=6.6127e+06 cell_area_um2=5.8428e+05 wire_length_um=2.4741e+06 power_mw=145.04 period_ns=13.333 setup_slack_ns=1.7784 hold_slack_ns=0.093465 timed_endpoints=55599 exceptions=16 excepted_endpoints=4256 max_delays_ns=13.333
   SIGNOFF PASS bva: 30 passed; not applicable: frozen, rebuilt, levels, faults

The clock check at the typical corner, the miss of release 1.5:

.. code-block:: text

   clock check tt_025C_1v80: clk_core, 11162 sinks (18 SRAM clock pins)
     insertion 1.690 ns (limit 3.050) at u_analysis.u_void_seg.phase[3]$_DFF_PP0_/CLK
     clock pins 14636 on clk_core and clk_link, worst slew 0.1408 ns (limit 0.150)
   clock check tt_025C_1v80: PASS

The first clean clone, of commit c53659d, had rebuilt the same layout and
given SIGNOFF PASS, but its sram_evidence step failed: the committed evidence
table still held release 1.5's register counts and SRAM pin drivers. Commit
7acef00 writes the table again from the new layout; nothing that the layout
reads changed. The tolerance report of the clean run is
runs/sram_tolerance_1_6.rst.

Placement draws 2 and 3
-----------------------

In the clone of c53659d, ``make flow BUILD=build/d2 PLACE_SEED=2 THREADS=4``
and the same with ``build/d3`` and ``PLACE_SEED=3`` rebuilt draws 2 and 3 byte
for byte (final.def 7a2bef2dfc28 and 94c22308df95), as runs
bva-20261223-0846-d2 and -d3. Their checks are in doc/closure.rst, section
Release 1.6.

Release run and CI
------------------

``signoff run signoff/bva.toml --release`` at 7acef00, in the same clone and
with its own output folder, failed on the mutant bar alone (25 of 30 caught
by the main bench, as at releases 1.0 to 1.5); every other item passed, the
lock and the record among them:

.. code-block:: text

   SIGNOFF FAIL bva (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

CI at 7acef00 (``bash .ci/run`` in a fresh clone, HOME an empty folder, four
threads) gave 15 passed and 0 failed. A first CI run at c53659d with the whole
environment emptied had failed the unit benches on the unset PDK_ROOT; the
unit bench script now takes its default as the makefiles do.

Final database and pattern hashes (sha256):

.. code-block:: text

   1487b91092f281b277822935be816f3d1efd8f3684a1f7e1ddadb644f7b245db  build/bva/final.def
   fc505d54a6ea7803a060a340d50c2c6fcaf7ab9b9f6541c3b72a48cd038c9e58  build/bva/final.odb
   2fd39a85867b390436fdfb762139d9b663bb73fe5458082bed338066e0b1d4c5  build/atpg/bva.pat
   5000084a3d5104385e4b18bf19b2f380fe89ad3ba21c5376241b78a9254c176f  build/atpg/faults.txt
   77f11ea65ec98031d49d66f67501bd21dbe8e83613dcc1808a3e35716987d389  build/bva/views/bva.v

The pattern and fault files equal those of the clone of 7f48b2d. Release
1.6's final database is the start of later metal-only changes.
