Release 1.4
===========

Release 1.4 is commit 858be10. It adds manufacturing test to release 1.3's
final layout, run bva-20261222-0747, which it rebuilds unchanged: the stuck-at
pattern generator, the pattern bench, the cross-check of the fault classes and
the test's own path timing (doc/dft.rst, section Manufacturing test).

make signoff from a clean checkout
----------------------------------

A fresh clone of 858be10, placed beside the specification's locked limits so
that the sign-off command compares them, ran ``make signoff THREADS=4``. It
rebuilt the final layout byte for byte, gave SIGNOFF PASS, and every project
step passed, the five test-pattern steps included:

.. code-block:: text

   PASS flow (222 s)
   PASS signoff (1632 s)
   PASS clock_tree (82 s)
   PASS layer_rc (74 s)
   PASS stage_record (4 s)
   PASS stage_margins (1 s)
   PASS floorplan_targets (7 s)
   PASS spares (3 s)
   PASS scan_shift (2 s)
   PASS four_state (2 s)
   PASS equivalence (8 s)
   PASS atpg (589 s)
   PASS scan_patterns (166 s)
   PASS scan_patterns_bad (6 s)
   PASS atpg_crosscheck (105 s)
   PASS atpg_crosscheck_bad (14 s)
   failed steps: none
   16 passed, 0 failed

The sign-off command's lines in that run:

.. code-block:: text

   figures: bench_tile_cycles=3063 bench_edge_points=226 synth_cells=32526 die_area_um2=6.6705e+06 core_area_um2=6.6127e+06 cell_area_um2=5.7544e+05 wire_length_um=2.4943e+06 power_mw=145.06 period_ns=13.333 setup_slack_ns=1.8476 hold_slack_ns=0.093183 timed_endpoints=55621 exceptions=16 excepted_endpoints=4268 max_delays_ns=13.333
   SIGNOFF PASS bva: 30 passed; not applicable: frozen, rebuilt, levels, faults

Final database and pattern hashes (sha256):

.. code-block:: text

   58b09795697f7f1c00c1cfac89ea3489b4e693b12ab768a8c49449749168e931  build/bva/final.def
   6b9d2aba859c95c5ac736388c40b63c9e86a3ff1b4fad991e549578aba6e4c8e  build/bva/final.odb
   56465ec6e07794f2047314e8f251844d826ef2b25054fc20bb2758e1a5ed7130  build/atpg/bva.pat
   908152aa9e8c2a6c284ebd7d89dede68df77904d2385bad9e0d514d219aca689  build/atpg/faults.txt

Two earlier clean clones of the same commit, in a folder with no locked
limits beside it, gave the same hashes:

- In the first, every project step passed, and the sign-off step failed at
  once: a run of commit a5c917e, stopped and deleted to restart at 858be10,
  had left its driver script running in the same path, and it wrote into
  build/signoff/bva, a folder that the sign-off command then refused.
- In the second, ``make signoff`` gave SIGNOFF PASS with 29 checks, the lock
  check not applicable, and all 16 steps passed.

The run above is the one that counts.

Figures that release 1.3's record left out
------------------------------------------

From the sign-off report of the run above (build/signoff/bva/report.json):

.. list-table::
   :header-rows: 1

   * - Figure
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - scan_shift setup slack
     - +6.020 ns
     - +9.442 ns
     - +10.850 ns
   * - scan_shift hold slack
     - +0.494 ns
     - +0.195 ns
     - +0.093 ns

Static IR drop: 0.465% (8.374 mV) at most, against 3%, with the supplies fed
at the 154 points of the power sources. Clock power 15.674 mW of 145.06 mW, as
in release 1.3.

``make scan-test-timing`` reads the hand-off views, whose SPEF comes from the
flow's own extraction, and gives 5.956 ns as the worst scan_shift setup slack
there (rst_core_n through the bypass to a clock-gate copy's GATE); the
sign-off's own extraction gives 6.020 ns on the same path group.

Test patterns
-------------

``make atpg`` in that run, seed 1, 8 threads, 587 s:

.. code-block:: text

   atpg: faults: 332884 uncollapsed, 262530 collapsed
   atpg: deterministic step: 588 patterns, 8139 SAT calls, 11 at the conflict limit, 0 timeouts, 0 errors, 0 disagreements, 255 s
   atpg: compaction: 3862 -> 2161 patterns, 5 s
   atpg: shift test: 14411 scan-enable targets simulated, 5332 shown from an unknown state, 3984 by the unload with the register at 0 and 1, 4604 more from 3 random states, 275 s
   atpg: faults 332884 (262530 collapsed): detected 215778, shift 98942, tied 5652, redundant 1604, untestable 10404, undetected 504
   atpg: fault coverage 94.54%, test coverage 96.65% (collapsed 95.60% and 98.23%)
   atpg: 2162 patterns, 3449982 tester cycles, 138.00 ms at 25 MHz; 587 s

The pattern and fault files were byte-identical in four runs on the same
netlist: two in the development checkout (one of them with other work
loading the machine) and the two clean clones.

.. code-block:: text

   pattern_sim: 2162 patterns, 26943138 bits compared, 0 mismatches, 0 patterns failed; 3454758 cycles in 163.0 s (21201 cycles/s)
   pattern 0 fails: 1 mismatches, first at chain 3 flop 0 expected 1 got 0
   pattern_sim: _21578_/A stuck at 0: detected by pattern 3 (chain 2 flop 1479 expected 0 got 1)
   scan-patterns-bad: the inverted bit and the fault at _21578_/A:0 both failed the patterns
   pattern_sim: 240 faults, 240 detected, 0 not detected, 0 errors
   crosscheck: every sampled class agrees
   crosscheck: both planted claims disagree and nothing else does: the check works

The cross-check's sample (seed 7): 200 detected faults and 40 of the shift
test's class simulated with the fault injected, and 60 redundant and
untestable faults with their reasons checked again (23 sources only SRAM read
data, 23 loads only SRAM inputs, 7 needs SRAM data, 5 no test in the full-scan
model, 1 reaches no register, 1 clock of SRAM macros only). In development its
first run disagreed once, on clk_core_free_1_10/X, because the check took a
cell named clk\_... for a port; the check was fixed and no claim of the
generator was found wrong.

The protocol was reviewed before the released patterns were made, but after
trial runs of development versions of the generator had begun
(doc/design_review.rst, section Review of the scan test protocol). No finding
changed a cycle or port value of the protocol. The reviewer did not read the
generator or the patterns.

signoff run --release
---------------------

``signoff run signoff/bva.toml --release -j 5 --out build/signoff/release14``
at the same commit, in the same clone, on the same layout, ended:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   FAIL  mutants      1 of 2 items passed, 1006 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   PASS  drc          3 of 3 items passed, 1591 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL bva (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

Every other item passed, the lock among them. The mutant bar is missed as at
releases 1.0 to 1.3, with the same survivors (0, 9, 15, 22, 25).

CI
--

``bash .ci/run`` in a fresh clone of 858be10, with an empty HOME and
THREADS=4, gave 13 passed and 0 failed in 14 minutes, the five short
test-pattern steps on the placed netlist included (atpg_short 273 s).

What was not run or is not met
------------------------------

- 4,607 scan-enable faults are counted as detected on the evidence of three
  random power-up states; without them the test coverage is 95.24%.
- 504 faults are not detected (493 scan-enable faults that the shift test does
  not show, 11 aborted at the SAT conflict limit).
- No memory test, no at-speed test, no tester run of the patterns.
- The release 1.3 misses stand: clock power, layer RC on draws 2 and 3, and
  the mutant bar at a release.
