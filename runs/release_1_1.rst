Release 1.1
===========

``make signoff`` was run once from a clean checkout of commit 6c6842d, the
release commit, in a fresh clone beside a copy of the locked limits, with
``THREADS=8``. It rebuilt the layout from synthesis to GDS and the hand-off
views in 313 s, ran the sign-off command (2,688 s) and then the project's own
checks. Its layout is run bva-20261221-2255 in runs/runs.csv. The rebuilt
final DEF is the same file as that of run bva-20261221-2119 (hash
a0d8e3055550), so the stage record kept that layout once. The runner ended:

.. code-block:: text

   PASS flow (313 s)
   PASS signoff (2688 s)
   PASS clock_tree (134 s)
   PASS layer_rc (109 s)
   PASS stage_record (7 s)
   PASS stage_margins (2 s)
   PASS floorplan_targets (14 s)
   PASS scan_shift (3 s)
   PASS four_state (3 s)
   PASS equivalence (13 s)
   failed steps: none
   10 passed, 0 failed

The sign-off command's own lines in that run:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 2 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  structure    7 of 7 items passed, 38 s
   PASS  coverage     3 of 3 items passed, 66 s
   PASS  equiv        6 of 6 items passed, 68 s
   PASS  bench        16 of 16 items passed, 99 s
   PASS  crossings    7 of 7 items passed, 247 s
   PASS  placement    4 of 4 items passed, 292 s
   PASS  grid         7 of 7 items passed, 300 s
   PASS  antenna      1 of 1 items passed, 320 s
   PASS  macros       7 of 7 items passed, 334 s
   PASS  power        4 of 4 items passed, 376 s
   PASS  parasitics   3 of 3 items passed, 392 s
   PASS  electrical   19 of 19 items passed, 393 s
   PASS  corners      12 of 12 items passed, 395 s
   PASS  slack        45 of 45 items passed, 396 s
   PASS  rtl          6 of 6 items passed, 501 s
   PASS  gatesim      24 of 24 items passed, 512 s
   PASS  exceptions   3 of 3 items passed, 616 s
   PASS  constrained  19 of 19 items passed, 616 s
   PASS  clocks       16 of 16 items passed, 616 s
   PASS  sdc          23 of 23 items passed, 619 s
   PASS  routing      6 of 6 items passed, 651 s
   PASS  ir           2 of 2 items passed, 802 s
   PASS  mutants      2 of 2 items passed, 842 s
   PASS  lvs          10 of 10 items passed, 1370 s
   PASS  drc          3 of 3 items passed, 2671 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bva: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its record check compared the run's figures with runs/signoff.csv, which the
sign-off of run bva-20261221-2119 had written, and passed. Against the
README's table at the release commit, every figure came out the same: 32,526
cells, 3,063 cycles a tile, at least 226 edge points, setup slack +1.908 ns at
ss_100C_1v60, hold slack +0.081 ns at ff_n40C_1v95, IR drop 0.464%, 144.4 mW,
clean DRC and LVS, mutants 27 of 30 and 18 of 20 with the extra bench. The
clock check gave 2.640, 1.485 and 1.020 ns of insertion and 0.423, 0.233 and
0.159 ns of skew at ss, tt and ff against release 1.1's limits of 3.05 and
0.5 ns, the layer RC check a median error of 0.31% and a worst of +3.93%, the
margins check passed on runs bva-20261221-2119, -d2 and -d3, the floorplan
check 39 of 39, the scan shift simulation 8 of 8 chains, the four-state check
and the equivalence of the synthesized netlist passed.

Release bars
------------

``signoff run signoff/bva.toml --release -j 6 --out build/signoff/release11``
ran at the same commit on the same layout (build/bva of run
bva-20261221-2119) and ended:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 2 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 11 s
   PASS  bench        16 of 16 items passed, 27 s
   PASS  structure    7 of 7 items passed, 43 s
   PASS  equiv        6 of 6 items passed, 63 s
   PASS  crossings    7 of 7 items passed, 136 s
   PASS  coverage     3 of 3 items passed, 248 s
   PASS  grid         7 of 7 items passed, 301 s
   PASS  macros       7 of 7 items passed, 361 s
   PASS  antenna      1 of 1 items passed, 372 s
   PASS  parasitics   3 of 3 items passed, 391 s
   PASS  electrical   19 of 19 items passed, 392 s
   PASS  corners      12 of 12 items passed, 395 s
   PASS  slack        45 of 45 items passed, 397 s
   PASS  placement    4 of 4 items passed, 426 s
   PASS  power        4 of 4 items passed, 431 s
   PASS  rtl          6 of 6 items passed, 603 s
   PASS  routing      6 of 6 items passed, 751 s
   PASS  gatesim      24 of 24 items passed, 758 s
   PASS  constrained  19 of 19 items passed, 793 s
   PASS  clocks       16 of 16 items passed, 793 s
   PASS  exceptions   3 of 3 items passed, 793 s
   PASS  sdc          23 of 23 items passed, 793 s
   PASS  ir           2 of 2 items passed, 957 s
   FAIL  mutants      1 of 2 items passed, 1147 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent); see /var/cache/bva-build/signoff/release11/mutants/mutants.csv
   PASS  lvs          10 of 10 items passed, 1397 s
   PASS  drc          3 of 3 items passed, 2728 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL bva (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

The one failure is the mutant bar over all modules, which at a release counts
the main bench alone: 25 of 30 (83.3%) against 85%, the same survivors as at
release 1.0 (0, 9, 15, 22 and 25; 96, 99 and 108 of the control draw, which
passes with 17 of 20). Each survivor's proof ran under ``prlimit --cpu=20`` and
was stopped undecided, and none changes a port (doc/verification.rst, section
Proofs of the survivors). The other 29 items pass.

Release 1.0 stays commit 56fd480 (runs/release_1_0.rst).
