Sign-off of the final layout with the built clock tree
======================================================

The sign-off command ran on run bva-20261221-1543 (build/bva, built from the
flow of commit 3cd7c24) with ``signoff run signoff/bva.toml --record -j 8
--out build/signoff/final3``. It took 46 minutes, most of them in DRC (2,768 s
into the run), and ended:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 11 s
   PASS  structure    7 of 7 items passed, 39 s
   PASS  equiv        6 of 6 items passed, 64 s
   PASS  crossings    7 of 7 items passed, 131 s
   PASS  bench        16 of 16 items passed, 193 s
   PASS  coverage     3 of 3 items passed, 261 s
   PASS  antenna      1 of 1 items passed, 327 s
   PASS  placement    4 of 4 items passed, 331 s
   PASS  grid         7 of 7 items passed, 346 s
   PASS  parasitics   3 of 3 items passed, 393 s
   PASS  electrical   19 of 19 items passed, 394 s
   PASS  corners      12 of 12 items passed, 398 s
   PASS  slack        45 of 45 items passed, 400 s
   PASS  macros       7 of 7 items passed, 511 s
   PASS  rtl          6 of 6 items passed, 546 s
   PASS  gatesim      24 of 24 items passed, 557 s
   PASS  exceptions   3 of 3 items passed, 632 s
   PASS  constrained  19 of 19 items passed, 633 s
   PASS  clocks       16 of 16 items passed, 634 s
   PASS  sdc          23 of 23 items passed, 636 s
   PASS  power        4 of 4 items passed, 645 s
   PASS  routing      6 of 6 items passed, 733 s
   PASS  mutants      2 of 2 items passed, 922 s
   PASS  ir           2 of 2 items passed, 1007 s
   PASS  lvs          10 of 10 items passed, 1545 s
   PASS  drc          3 of 3 items passed, 2768 s
   N/A   levels       no macro is a hardened block with a gds a
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.c
   figures: bench_tile_cycles=3063 bench_edge_points=226 synth_cells=32526 power_mw=147.12
            setup_slack_ns=1.6135 hold_slack_ns=0.079902
   SIGNOFF PASS bva: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The run wrote its figures to runs/signoff.csv. It is the first SIGNOFF PASS of
the block. The run before it, on run bva-20261221-1254 with the tool's clock
tree (final_signoff.rst), was OPEN on the mutant check alone, and the clock
tree then missed the specification by the project's clock check.

.. list-table:: Worst paths
   :header-rows: 1

   * - Mode and corner
     - Setup slack
     - Setup path
     - Hold slack
     - Hold path
   * - func, ss_100C_1v60
     - 1.613 ns
     - void labeller head[3] to base_area[10]
     - 0.432 ns
     - s_axis_tdata[50] to the link input register
   * - func, tt_025C_1v80
     - 4.577 ns
     - vote RAM 3 port 1 to p1_rdata[31]
     - 0.173 ns
     - the same input
   * - func, ff_n40C_1v95
     - 5.056 ns
     - vote RAM 3 port 1 to p1_rdata[31]
     - 0.080 ns
     - the same input
   * - scan_shift, ss to ff
     - 7.846 to 11.591 ns
     - rst_core_n to a copy of the void segmenter's clock gate
     - 0.432 to 0.080 ns
     - as in func

Setup at ss fell from 2.138 ns on run bva-20261221-1254 to 1.613 ns. The
built tree arrives 0.98 ns earlier (sign-off's mean clk_core arrival 2.764 ns
against 3.746 ns), and the port budgets count from the mean arrival, and the
worst path at ss is now an internal one of the void labeller (head[3] to
base_area[10]), which was not looked into further. Hold at ff rose from 0.073
to 0.080 ns.

Other figures of the run: the mutant check caught 27 of 30 mutants over all
modules and 18 of 20 in control logic with the extra bench of bound checks,
and 25 of 30 (83.3%) and 17 of 20 by the main bench alone, which is what
binds at a release. Lines were covered 99.0% and branches 97.7% by the main
bench alone. IR drop is 0.467% (8.41 mV) on each rail, with 147.1 mW of
workload power, of which 17.9 mW is clock power (12.0 mW with the tool's
tree) and 102.4 mW the SRAMs' share. DRC, LVS and the router's checks are
clean, with the SRAMs as black boxes and density not checked.

The project's own checks on the same layout: ``make clock-check`` passes at
every corner (ss 3.128 ns and 0.444 ns, tt 1.795 and 0.252 ns, ff 1.224 and
0.169 ns), ``make layer-rc-check`` passes (median 0.50%, worst -3.62%),
``make margins-check`` passes on this run and its two other draws
(bva-20261221-1543-d2 and -d3), and ``make views`` read back every hand-off
view (34 items). The CI of commit 64fedf6 (``bash .ci/run`` in a fresh clone
beside a copy of the locked limits, empty HOME, 4 threads) gave 8 passed and
0 failed in about 15 minutes.

Not run on this layout by the project: the scan shift simulation of the
routed netlist and the equivalence of the synthesized netlist, which ``make
signoff`` runs (release_1_0.rst).
