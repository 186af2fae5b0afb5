Sign-off of the final layout
============================

The sign-off command ran on run bva-20261221-1254 (synth.v, final.def and final.gds copied to build/final2) with ``signoff run signoff/bva.toml -D layout=build/final2 --record -j 8``. It took 40 minutes, most of them in DRC, and ended:

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    7 of 7 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        45 of 45 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          23 of 23 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed, 2364 s
   OPEN  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   figures: bench_tile_cycles=3063 bench_edge_points=226 synth_cells=32530 power_mw=141.34
            setup_slack_ns=2.1378 hold_slack_ns=0.072782 ir_drop_pct=0.459
   SIGNOFF OPEN bva (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

The worst paths by mode and corner:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup slack
     - Setup path
     - Hold slack
     - Hold path
   * - func, ss_100C_1v60
     - 2.138 ns
     - void segmenter update_new to column_sum[703]
     - 0.447 ns
     - s_axis_tdata[24] to the link input register
   * - func, tt_025C_1v80
     - 4.704 ns
     - tile RAM 3 dout1[27] to its capture register
     - 0.171 ns
     - the same input
   * - func, ff_n40C_1v95
     - 5.129 ns
     - tile RAM 3 dout1[27] to its capture register
     - 0.073 ns
     - the same input
   * - scan_shift, ss to ff
     - 8.498 to 11.839 ns
     - rst_core_n to the void segmenter's clock gate
     - 0.447 to 0.073 ns
     - as in func

The sign-off's own clock figures are a mean clk_core arrival of 3.746 ns at ss with 0.579 ns of skew over the registers (macro pins left out), and 97.99 ps of clock-pin slew at tt. The project's clock check, with the 18 SRAM clock pins included, reads 4.245 ns and 0.607 ns at ss (make clock-check), over the specification's 3.2 and 0.6 ns, which stays in signoff/pending. The layer RC check passed on this layout (median 0.53%, worst -3.30%), and the margins check on it and the two other draws (see guard_band_runs.rst). IR drop is 0.459% (8.26 mV) on VPWR and VGND, fed at the 154 ends of the met5 straps, with 141.3 mW of workload power including 7.2 mW on each SRAM.

Electrical passes with the SRAM address and mask pins listed under [[timing.macro_pin]]: at ss the inv_16 drivers give up to 0.046 ns against the macro view's 0.040 ns, at tt and ff they meet it.

The sign-off's bench, gate simulation and mutant runs used the test cases of the freeze, before two packets resumed after rst_core_n were added to the core_reset case. The mutant check is open with the reason in signoff/pending and in the Verification section of the reference manual.

The record's figures went to runs/signoff.csv (--record), which the next run's record check compares with.

From a clean checkout
---------------------

``make signoff THREADS=6`` ran end to end in a fresh clone (commit 45e9a33, with a copy of the specification's locked limits beside it and an empty build folder). The flow rebuilt the same layout in 163 s, and the sign-off command gave the same figures as above (setup slack 2.1378 ns, hold 0.072782 ns, 32,530 synthesized cells, 141.34 mW) with 28 checks passing and the mutant check open. Its record check failed, because that commit did not yet hold runs/signoff.csv, which the run above wrote and which was committed after it. The project's own checks:

.. code-block:: text

   PASS flow (163 s)
   FAIL signoff (2821 s)         ERROR record: runs/signoff.csv has no row for bva
   FAIL clock_tree (112 s)       insertion 4.245 ns over 3.200, skew 0.607 ns over 0.600 at ss_100C_1v60
   PASS layer_rc (101 s)
   PASS stage_record (7 s)
   PASS stage_margins (1 s)
   PASS floorplan_targets (17 s)
   PASS scan_shift (3 s)
   PASS four_state (3 s)
   PASS equivalence (13 s)
   8 passed, 2 failed

Congestion
----------

.. image:: bva-20261221-1254_congestion.png
   :width: 480

The global route's last report (build/bva/reports/5_grt_congestion.rpt) lists 10 gcells over their adjusted capacity by one or two tracks, all with free tracks left, drawn in red over the macros by ``python3 scripts/congestion_map.py build/bva/final.def build/bva/reports/5_grt_congestion.rpt PNG``. They sit at the two lower corners of the edge RAM, where the front end's and the void segmenter's buses pass it. The detailed route left no violation.

What to fix next, by class
--------------------------

.. list-table::
   :header-rows: 1

   * - Class
     - Item
     - Next step
   * - clock tree
     - clk_core insertion 4.245 ns and skew 0.607 ns at ss
     - split the clock at the root by hand (the six gates and one buffer for the ungated registers) and build only the trees below them, with their depths matched by cluster size (runs/clock_trees.rst)
   * - verification
     - five mutants that change no output
     - none by test; the command's proof does not finish on this design
   * - routing
     - 10 gcells over capacity at the edge RAM's lower corners
     - a soft blockage or a wider channel below the edge RAM, if a later change adds wires there
   * - specification
     - the locked cell count of 74,000
     - none in the design; the locked limit is twice the requirements' plan
