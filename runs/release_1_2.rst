Release 1.2
===========

``make signoff`` was run once from a clean checkout of commit c2d5e66, the
release commit, in a fresh clone beside a copy of the locked limits, with
``THREADS=8``. It rebuilt the layout from synthesis to GDS and the hand-off
views in 343 s, ran the sign-off command (2,353 s) and then the project's own
checks. Its layout is run bva-20261222-0435 in runs/runs.csv. The rebuilt
final DEF is the same file as that of run bva-20261222-0344 (hash
c4bb117d60f6), so the stage record kept that layout once. The runner ended:

.. code-block:: text

   PASS flow (343 s)
   PASS signoff (2353 s)
   PASS clock_tree (94 s)
   PASS layer_rc (122 s)
   PASS stage_record (7 s)
   FAIL stage_margins (2 s)
       margins check: FAIL bva-20261222-0344 cts setup +0.111 ns over its guard 0.100
   PASS floorplan_targets (13 s)
   PASS spares (6 s)
   PASS scan_shift (3 s)
   PASS four_state (3 s)
   PASS equivalence (12 s)
   failed steps: stage_margins
   10 passed, 1 failed

The sign-off command's own lines in that run:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 2 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  structure    7 of 7 items passed, 37 s
   PASS  equiv        6 of 6 items passed, 57 s
   PASS  bench        16 of 16 items passed, 105 s
   PASS  crossings    7 of 7 items passed, 251 s
   PASS  coverage     3 of 3 items passed, 278 s
   PASS  grid         7 of 7 items passed, 310 s
   PASS  placement    4 of 4 items passed, 321 s
   PASS  antenna      1 of 1 items passed, 346 s
   PASS  parasitics   3 of 3 items passed, 374 s
   PASS  electrical   19 of 19 items passed, 375 s
   PASS  corners      12 of 12 items passed, 380 s
   PASS  slack        45 of 45 items passed, 386 s
   PASS  macros       7 of 7 items passed, 491 s
   PASS  gatesim      24 of 24 items passed, 497 s
   PASS  rtl          6 of 6 items passed, 502 s
   PASS  power        4 of 4 items passed, 505 s
   PASS  constrained  19 of 19 items passed, 608 s
   PASS  clocks       16 of 16 items passed, 608 s
   PASS  exceptions   3 of 3 items passed, 609 s
   PASS  sdc          23 of 23 items passed, 611 s
   PASS  routing      6 of 6 items passed, 627 s
   PASS  mutants      2 of 2 items passed, 824 s
   PASS  ir           2 of 2 items passed, 863 s
   PASS  lvs          10 of 10 items passed, 1284 s
   PASS  drc          3 of 3 items passed, 2339 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bva: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its record check compared the run's figures with runs/signoff.csv, which the
sign-off of run bva-20261222-0344 had written, and passed. The clock check
gave 2.793, 1.580 and 1.083 ns of insertion and 0.391, 0.219 and 0.159 ns of
skew at ss, tt and ff, with every clock pin of both clocks within 143.8 ps at
tt; the layer RC check a median error of 0.52% and a worst of +3.07%; the
floorplan check 39 of 39; the spares check 70 groups with every register
within 175.0 um; the scan shift simulation 8 of 8 chains; the four-state check
and the equivalence of the synthesized netlist passed. The one failed step is
the stage margins on the final draw, 11 ps over the tree stage's setup guard
(doc/closure.rst, section Final layout).

The final database, the start of every metal-only change after this release,
is build/bva/final.odb of run bva-20261222-0344, as rebuilt above:

.. list-table::
   :header-rows: 1

   * - File
     - sha256
   * - build/bva/final.odb
     - fbb6ce51ea3919507a495c538883554d38c23b9dc7598bc93ed7c94f053523dc
   * - build/bva/final.def
     - c4bb117d60f6d831c4de4de7744a937644a5f740b510796b842aa0ab687497c2

Release bars
------------

``signoff run signoff/bva.toml --release -j 5 --out build/signoff/release12``
ran at the same commit on the same layout (build/bva of run
bva-20261222-0344), beside the clean checkout's run, and ended:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 3 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 16 s
   PASS  bench        16 of 16 items passed, 35 s
   PASS  structure    7 of 7 items passed, 56 s
   PASS  coverage     3 of 3 items passed, 82 s
   PASS  equiv        6 of 6 items passed, 82 s
   PASS  crossings    7 of 7 items passed, 266 s
   PASS  placement    4 of 4 items passed, 283 s
   PASS  antenna      1 of 1 items passed, 345 s
   PASS  grid         7 of 7 items passed, 394 s
   PASS  macros       7 of 7 items passed, 466 s
   PASS  rtl          6 of 6 items passed, 527 s
   PASS  electrical   19 of 19 items passed, 531 s
   PASS  parasitics   3 of 3 items passed, 533 s
   PASS  corners      12 of 12 items passed, 536 s
   PASS  slack        45 of 45 items passed, 537 s
   PASS  power        4 of 4 items passed, 540 s
   PASS  exceptions   3 of 3 items passed, 693 s
   PASS  constrained  19 of 19 items passed, 695 s
   PASS  clocks       16 of 16 items passed, 696 s
   PASS  sdc          23 of 23 items passed, 697 s
   PASS  routing      6 of 6 items passed, 881 s
   PASS  gatesim      24 of 24 items passed, 1044 s
   PASS  ir           2 of 2 items passed, 1103 s
   PASS  lvs          10 of 10 items passed, 1481 s
   FAIL  mutants      1 of 2 items passed, 1506 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent); see /var/cache/bva-build/signoff/release12/mutants/mutants.csv
   PASS  drc          3 of 3 items passed, 2424 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL bva (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

The one failure is the mutant bar over all modules, which at a release counts
the main bench alone: 25 of 30 (83.3%) against 85%, the same survivors as at
releases 1.0 and 1.1. The command stopped each survivor's proof at its CPU
limit of 20 s. The project's own proofs (doc/verification.rst, section Proofs
of the survivors) proved 0, 9 and 22 and left 15, 25 and 108 undecided at
their limits, and found that 99 of the control draw delays every result.

CI
--

``bash .ci/run`` ran in a fresh clone of commit 080f388 beside a copy of the
locked limits, with an empty HOME and ``THREADS=4``, and ended with 8 passed
and 0 failed. The commits from it to the release commit change records, the
header of the spares check's group table and formal/survivors, which CI does
not run.

Releases 1.1 and 1.0 stay commits 6c6842d and 56fd480 (runs/release_1_1.rst,
runs/release_1_0.rst).
