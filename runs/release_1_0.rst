Release 1.0
===========

``make signoff`` was run once from a clean checkout of commit 56fd480, the
release commit, in a fresh clone beside a copy of the locked limits, with
``THREADS=8``. It rebuilt the layout from synthesis to GDS and the hand-off
views in 239 s, ran the sign-off command (2,736 s) and then the project's own
checks. Its layout is run bva-20261221-1641 in runs/runs.csv. The rebuilt
final DEF is the same file as that of run bva-20261221-1543 (hash
8c9fbc4025b6), so the stage record kept that layout once.
The runner ended:

.. code-block:: text

   PASS flow (239 s)
   PASS signoff (2736 s)
   PASS clock_tree (120 s)
   PASS layer_rc (102 s)
   PASS stage_record (7 s)
   PASS stage_margins (1 s)
   PASS floorplan_targets (14 s)
   PASS scan_shift (3 s)
   PASS four_state (3 s)
   PASS equivalence (12 s)
   failed steps: none
   10 passed, 0 failed

The sign-off command's own lines in that run:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 13 s
   PASS  structure    7 of 7 items passed, 49 s
   PASS  coverage     3 of 3 items passed, 74 s
   PASS  equiv        6 of 6 items passed, 75 s
   PASS  crossings    7 of 7 items passed, 175 s
   PASS  bench        16 of 16 items passed, 262 s
   PASS  placement    4 of 4 items passed, 286 s
   PASS  grid         7 of 7 items passed, 348 s
   PASS  antenna      1 of 1 items passed, 383 s
   PASS  macros       7 of 7 items passed, 384 s
   PASS  electrical   19 of 19 items passed, 392 s
   PASS  parasitics   3 of 3 items passed, 392 s
   PASS  corners      12 of 12 items passed, 402 s
   PASS  slack        45 of 45 items passed, 403 s
   PASS  power        4 of 4 items passed, 438 s
   PASS  constrained  19 of 19 items passed, 552 s
   PASS  exceptions   3 of 3 items passed, 552 s
   PASS  clocks       16 of 16 items passed, 552 s
   PASS  sdc          23 of 23 items passed, 553 s
   PASS  rtl          6 of 6 items passed, 652 s
   PASS  gatesim      24 of 24 items passed, 663 s
   PASS  routing      6 of 6 items passed, 694 s
   PASS  mutants      2 of 2 items passed, 907 s
   PASS  ir           2 of 2 items passed, 977 s
   PASS  lvs          10 of 10 items passed, 1469 s
   PASS  drc          3 of 3 items passed, 2720 s
   N/A   levels       no macro is a hardened block with a gds a
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bva: 30 passed; not applicable: frozen, rebuilt

Its record check compared the run's figures with runs/signoff.csv, which the
sign-off of run bva-20261221-1543 had written, and passed. Against the
README's table at the release commit, every figure came out the same: 32,526
cells, 3,063 cycles a tile, at least 226 edge points, setup slack +1.613 ns at
ss_100C_1v60, hold slack +0.080 ns at ff_n40C_1v95, IR drop 0.467%, 147.1 mW,
clean DRC and LVS, mutants 27 of 30 and 18 of 20 with the extra bench. The
clock check gave 3.128, 1.795 and 1.224 ns of insertion and 0.444, 0.252 and
0.169 ns of skew at ss, tt and ff, the layer RC check a median error of 0.50%
and a worst of -3.62%, the margins check passed on runs bva-20261221-1543, -d2
and -d3, the floorplan check 39 of 39, the scan shift simulation 8 of 8
chains, the four-state check and the equivalence of the synthesized netlist
passed.

The release bars
----------------

Because the verdict was SIGNOFF PASS, ``signoff run signoff/bva.toml
--release -j 6`` was run at the same commit on the same layout (build/bva). It
ended:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1275 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL bva (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

At a release only the design's own bench counts, and it catches 25 of the 30
mutants over all modules, one short of 85%. The bound checks of the extra bench,
which catch mutants 22 and 25 through the clock-gate cells and the SRAM
macros, are left out there, because a release bench may watch the ports
alone. Mutants 0, 9, 15, 22 and 25 survive it. Each breaks a rule of the
specification that a bound check of the extra bench sees (22 and 25 in the
mutant runs as well, 0, 9 and 15 in the RTL runs only), and none changes a
port as far as the RTL could be read (doc/verification.rst). The command's
proof that they change no output does not finish on this design.
