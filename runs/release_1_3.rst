Release 1.3
===========

Release 1.3 is commit 89d1209. Its final layout is run bva-20261222-0747
(draws 2 and 3: bva-20261222-0747-d2 and -d3), built by the flow of commit
a26fee0, which 89d1209 does not change.

make signoff from a clean checkout
----------------------------------

A fresh clone of 89d1209 ran ``make signoff THREADS=4``. It rebuilt the final
layout byte for byte and gave SIGNOFF PASS with every project step passing:

.. code-block:: text

   PASS flow (231 s)
   PASS signoff (1279 s)
   PASS clock_tree (63 s)
   PASS layer_rc (71 s)
   PASS stage_record (3 s)
   PASS stage_margins (1 s)
   PASS floorplan_targets (7 s)
   PASS spares (4 s)
   PASS scan_shift (1 s)
   PASS four_state (2 s)
   PASS equivalence (9 s)
   failed steps: none
   11 passed, 0 failed

The sign-off command's lines in that run:

.. code-block:: text

   figures: bench_tile_cycles=3063 bench_edge_points=226 synth_cells=32526 die_area_um2=6.6705e+06 core_area_um2=6.6127e+06 cell_area_um2=5.7544e+05 wire_length_um=2.4943e+06 power_mw=145.06 period_ns=13.333 setup_slack_ns=1.8476 hold_slack_ns=0.093183 timed_endpoints=55621 exceptions=16 excepted_endpoints=4268 max_delays_ns=13.333
   SIGNOFF PASS bva: 30 passed; not applicable: frozen, rebuilt, levels, faults

The stage record step found the layout already recorded (run
bva-20261222-0747) and added no row; the margins check passed on runs
bva-20261222-0747, -d2 and -d3.

Final database hashes (sha256):

.. code-block:: text

   58b09795697f7f1c00c1cfac89ea3489b4e693b12ab768a8c49449749168e931  build/bva/final.def
   6b9d2aba859c95c5ac736388c40b63c9e86a3ff1b4fad991e549578aba6e4c8e  build/bva/final.odb

signoff run --release
---------------------

``signoff run signoff/bva.toml --release -j 5 --out build/signoff/release13``
at the same commit, on the same layout, ended:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 907 s
   PASS  drc          3 of 3 items passed, 1317 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL bva (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

Every other item passed. The mutant bar is missed as at releases 1.0 to 1.2.

CI
--

``bash .ci/run`` in a fresh clone of 89d1209 with an empty HOME and
THREADS=4 gave 8 passed and 0 failed.

Clock power by kind
-------------------

``scripts/clock_power.py`` on the power tables of the clean checkout's
sign-off run (build/signoff/bva/power):

.. code-block:: text

   kind                                    cells  internal mW  switching mW  total mW
   top inverters                             159        0.734         4.097     4.831
   pad buffers                                41        0.065         0.018     0.083
   leaf buffers                              920        2.801         3.889     6.690
   free buffers                              158        0.671         0.412     1.083
   gate copies                               261        0.898         0.449     1.348
   clk_link tree and other clock cells       137        0.592         1.048     1.640
   clock group                              1676                               15.674

The scan-shift slack and the IR drop of this run were not read into this
record.
