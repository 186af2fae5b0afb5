Sign-off of the release 1.1 layout
==================================

The sign-off command ran on run bva-20261221-2119 (build/bva, built from the
flow of commit 9d4bcab) with ``signoff run signoff/bva.toml -j 8 --record
--out build/signoff/final6``. It took 43 minutes, most of them in DRC, and
ended:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 3 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 11 s
   PASS  structure    7 of 7 items passed, 51 s
   PASS  equiv        6 of 6 items passed, 74 s
   PASS  bench        16 of 16 items passed, 125 s
   PASS  crossings    7 of 7 items passed, 163 s
   PASS  coverage     3 of 3 items passed, 219 s
   PASS  grid         7 of 7 items passed, 276 s
   PASS  placement    4 of 4 items passed, 294 s
   PASS  antenna      1 of 1 items passed, 330 s
   PASS  parasitics   3 of 3 items passed, 361 s
   PASS  electrical   19 of 19 items passed, 362 s
   PASS  corners      12 of 12 items passed, 364 s
   PASS  slack        45 of 45 items passed, 364 s
   PASS  power        4 of 4 items passed, 444 s
   PASS  macros       7 of 7 items passed, 447 s
   PASS  rtl          6 of 6 items passed, 561 s
   PASS  gatesim      24 of 24 items passed, 563 s
   PASS  clocks       16 of 16 items passed, 565 s
   PASS  exceptions   3 of 3 items passed, 565 s
   PASS  constrained  19 of 19 items passed, 566 s
   PASS  sdc          23 of 23 items passed, 568 s
   PASS  routing      6 of 6 items passed, 585 s
   PASS  mutants      2 of 2 items passed, 797 s
   PASS  ir           2 of 2 items passed, 829 s
   PASS  lvs          10 of 10 items passed, 1298 s
   PASS  drc          3 of 3 items passed, 2271 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bva: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record item wrote the run's 15 figures to runs/signoff.csv, against which
the sign-off of the clean checkout compares. Against release 1.0 (run
bva-20261221-1543, runs/final_layout_signoff.rst):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - setup slack, func, ss_100C_1v60
     - +1.613 ns
     - +1.908 ns
   * - hold slack, ff_n40C_1v95
     - +0.080 ns
     - +0.081 ns
   * - clock latency (mean register arrival, ss_100C_1v60)
     - 2.764 ns
     - 2.279 ns
   * - clock-pin slew at tt_025C_1v80, register pins
     - 110.6 ps
     - 137.7 ps
   * - port skew of clk_core at ss_100C_1v60
     - 0.174 ns
     - 0.200 ns
   * - total power, workload at tt_025C_1v80
     - 147.1 mW
     - 144.4 mW
   * - clock power
     - 17.88 mW
     - 15.05 mW
   * - static IR drop, worse rail
     - 0.467%
     - 0.464%
   * - synthesized cells
     - 32,526
     - 32,526

Setup gained 0.30 ns. The worst path now runs from
u_analysis.u_void_label.close_at[1] to head[2], where release 1.0's ran from
head[3] to base_area[10]; how much of the gain comes from the clock arrivals
at those registers was not analysed. Hold moved by 1 ps. The clock-pin slew rose by 27 ps, since the
balancing now slows leaf buffers and gate copies up to 0.21 ns of slew at the
slow corner where release 1.0 added a clkbuf_8 ahead of them; it stays under
the 150 ps limit. The mutant check passed as before (27 of 30 and 18 of 20 with
the extra bench); the release bar is a separate run (runs/release_1_1.rst).
