Sign-off of the release 1.2 layout
==================================

The sign-off command ran on run bva-20261222-0344 (build/bva, built from the
flow of commit 080f388) with ``signoff run signoff/bva.toml -j 8 --record
--out build/signoff/final12``. It took 43 minutes, most of them in DRC, and
ended:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 2 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  structure    7 of 7 items passed, 41 s
   PASS  equiv        6 of 6 items passed, 65 s
   PASS  coverage     3 of 3 items passed, 192 s
   PASS  crossings    7 of 7 items passed, 214 s
   PASS  placement    4 of 4 items passed, 239 s
   PASS  bench        16 of 16 items passed, 267 s
   PASS  grid         7 of 7 items passed, 329 s
   PASS  antenna      1 of 1 items passed, 390 s
   PASS  parasitics   3 of 3 items passed, 485 s
   PASS  electrical   19 of 19 items passed, 490 s
   PASS  corners      12 of 12 items passed, 492 s
   PASS  slack        45 of 45 items passed, 494 s
   PASS  power        4 of 4 items passed, 664 s
   PASS  macros       7 of 7 items passed, 667 s
   PASS  exceptions   3 of 3 items passed, 669 s
   PASS  constrained  19 of 19 items passed, 670 s
   PASS  clocks       16 of 16 items passed, 670 s
   PASS  sdc          23 of 23 items passed, 674 s
   PASS  rtl          6 of 6 items passed, 680 s
   PASS  gatesim      24 of 24 items passed, 690 s
   PASS  routing      6 of 6 items passed, 726 s
   PASS  mutants      2 of 2 items passed, 951 s
   PASS  ir           2 of 2 items passed, 967 s
   PASS  lvs          10 of 10 items passed, 1412 s
   PASS  drc          3 of 3 items passed, 2523 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bva: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record item wrote the run's 15 figures to runs/signoff.csv, against which
the sign-off of the clean checkout compares. Against release 1.1 (run
bva-20261221-2119, runs/final_layout_signoff_1_1.rst), with the clock power
by ``scripts/clock_power.py`` on each run's power tables:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - setup slack, func, ss_100C_1v60
     - +1.908 ns
     - +1.624 ns
   * - setup slack, scan_shift, ss_100C_1v60
     - +7.787 ns
     - +7.423 ns
   * - hold slack, func and scan_shift, ff_n40C_1v95
     - +0.081 ns
     - +0.080 ns
   * - standard cell area
     - 566,127 um2
     - 570,590 um2
   * - total power, workload at tt_025C_1v80
     - 144.4 mW
     - 144.9 mW
   * - clock power
     - 15.05 mW
     - 15.66 mW
   * - static IR drop, worse rail
     - 0.464%
     - 0.465% (8.37 mV)

Clock power by kind of cell (mW):

.. list-table::
   :header-rows: 1

   * - Kind
     - Release 1.1
     - Release 1.2
   * - top inverters
     - 116 cells, 3.889
     - 158 cells, 4.816
   * - gate copies
     - 263 cells, 1.331
     - 261 cells, 1.341
   * - free buffers
     - 146 cells, 1.062
     - 158 cells, 1.093
   * - leaf buffers
     - 917 cells, 6.565
     - 920 cells, 6.689
   * - pad buffers
     - 212 cells, 0.390
     - 42 cells, 0.088
   * - clk_link tree and other clock cells
     - 160 cells, 1.811
     - 137 cells, 1.633
   * - clock total
     - 15.048
     - 15.659

Worst setup path
----------------

Release 1.1's worst path, u_analysis.u_void_label.close_at[1] to head[2],
had a data path of 10.264 ns from the launch clock pin, a launch clock
0.119 ns after the capture clock once the common path's pessimism is taken
off, and 0.641 ns of setup time. The new worst path is
u_analysis.u_void_label.head[2] to base_area[2], in the same unit: 10.464 ns
of data path, the launch clock 0.193 ns after the capture clock (2.652 ns
against 2.309 ns, less 0.149 ns of common path), and 0.653 ns of setup. Of the
0.285 ns lost, 0.200 ns is the longer data path of another register pair of
the labeller's area arithmetic, 0.074 ns the clock and 0.012 ns the setup
time. The launch register hangs below a clkinv_16 tap with 12 loads (0.260 ns)
and a gate copy at 0.450 ns, the capture register below a clkinv_8 tap with 6
loads (0.179 ns) and a gate copy at 0.382 ns, both under the same level-3
inverter: the balance holds the whole tree within its window, not the pairs of
registers that a path joins.

The worst hold path is no longer inside clk_core: s_axis_tdata[55] to
u_link_rx.beat_data[55] on clk_link at ff_n40C_1v95 holds by 0.080 ns, where
the port's hold budget counts from clk_link's mean register arrival (0.462 ns
at ff, against 0.550 ns in release 1.1, since clk_link's tree was rebuilt at
the slew aim of 0.150 ns). clk_core's worst hold path holds by 0.090 ns.

Not checked by this run: the clock pins of the tree's own cells at the
typical corner (the sign-off counts the registers' clock pins only), which
``make clock-check`` holds to 150 ps (at most 143.8 ps on this run).
