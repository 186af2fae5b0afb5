Release 1.9's layout with both uncertainties at the SRAM clock pins
==================================================================

What changed
------------

Both mode constraint files give the nine macros' clk0 and clk1 pins, in the
ff_n40C_1v95 branch, a setup uncertainty beside the hold uncertainty of
0.0825 ns: 0.600 ns in the functional mode, 1.200 ns in scan shift (commits
682d1ae and 10eea01). An uncertainty on a pin replaces the clock's there. In
OpenROAD, the sign-off timer, a pin given -hold alone takes no setup
uncertainty at all, so with the earlier files the setup checks into the
macros at that corner carried none. A pin's uncertainty names no clock, and
sign-off's constraint check fails 0.400 ns there against clk_link's least of
0.6 ns, so the functional file gives the largest of its clocks' setup
uncertainties. Only clk_core reaches the pins.

The layout does not take the fast branch. The RTL, the outline, the pins,
the macro placement, the limits and the locked testbench are release 1.9's.
New tests: ``make uncertainty-check`` and ``make uncertainty-check-bad``, a
seventh bad case of ``make sram-evidence-bad``, and the case borders in the
extra bench (doc/verification.rst, section Mutants and coverage).

make signoff from a clean checkout
----------------------------------

A fresh clone of commit 10eea01, beside the specification's locked limits so
that the sign-off command compares them, ran ``make signoff THREADS=4`` from
16:21 to 17:54 UTC on 2026-12-25. It rebuilt release 1.9's layout,
run bva-20261224-1709, byte for byte (final.def f316e2a203e0, final.odb
18e884feb524). Its picture is runs/bva-20261224-1709_layout.png, which
``make picture`` in the clone wrote again with the same hash (43e9c0bc33c6).
The sign-off command gave SIGNOFF PASS with 30 checks passing, the record
among them, and every step passed:

.. code-block:: text

   PASS flow (706 s)
   PASS signoff (2462 s)
   PASS extraction_calls (2 s)
   PASS extraction_calls_bad (1 s)
   PASS views_spef_signoff (20 s)
   PASS views_spef_bad (65 s)
   PASS uncertainty (139 s)
   PASS uncertainty_bad (127 s)
   PASS clock_tree (112 s)
   PASS clock_cells (6 s)
   PASS clock_cells_bad (7 s)
   PASS layer_rc (147 s)
   PASS stage_record (6 s)
   PASS stage_margins (2 s)
   PASS floorplan_targets (12 s)
   PASS floorplan_strips_bad (15 s)
   PASS spares (6 s)
   PASS sram_evidence (8 s)
   PASS sram_evidence_check (4 s)
   PASS sram_evidence_bad (22 s)
   PASS sram_arc_compare (98 s)
   PASS sram_tolerance (117 s)
   PASS sram_pin_slew (13 s)
   PASS sram_pin_slew_bad (12 s)
   PASS scan_shift (3 s)
   PASS four_state (3 s)
   PASS equivalence (11 s)
   PASS atpg (866 s)
   PASS scan_patterns (273 s)
   PASS scan_patterns_bad (10 s)
   PASS atpg_crosscheck (174 s)
   PASS atpg_crosscheck_bad (23 s)
   failed steps: none
   32 passed, 0 failed

Excerpts of the sign-off report (build/signoff/bva):

.. code-block:: text

   PASS  slack        45 of 45 items passed, 849 s
   PASS  sdc          23 of 23 items passed, 1234 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=145.47 period_ns=13.333 setup_slack_ns=1.6788 hold_slack_ns=0.075092 timed_endpoints=55686 exceptions=16 excepted_endpoints=4292 max_delays_ns=13.333
   SIGNOFF PASS bva: 30 passed; not applicable: frozen, rebuilt, levels, faults

The setup slack by mode and corner is release 1.9's: func +1.679, +4.687 and
+5.111 ns at ss, tt and ff, scan_shift +6.650, +9.804 and +11.118 ns; the
worst setup path at ff_n40C_1v95 does not end at a macro. Hold is +0.075 ns at
ff_n40C_1v95 in both modes. Clock power 15.158 mW.

The clock uncertainty check and its bad case on the final layout:

.. code-block:: text

   uncertainty check: func ff_n40C_1v95 SRAM ports setup on clk_core: least applied 0.6000 ns, specification's least 0.4000 ns: ok
   uncertainty check: scan_shift ff_n40C_1v95 SRAM ports setup on clk_core: least applied 1.2000 ns, specification's least 1.2000 ns: ok
   uncertainty check: PASS (0 failures over 240 rows)
   uncertainty check: the -hold-alone constraints fail on 36 SRAM setup rows at ff_n40C_1v95 and on nothing else

and the SRAM evidence check's new case:

.. code-block:: text

   case sdc_hold_alone: build/sram/bad/hold_alone/bva_func.sdc ff_n40C_1v95 setup uncertainty at the SRAM clock pins: none, expected one of 0.6000 ns (the largest of the clocks', which a pin's uncertainty replaces): FAIL
   sram evidence: all seven bad cases fail, each for its reason

CI
--

``bash .ci/run`` in a fresh clone of 10eea01, under ``env -i`` with only
PATH, an empty HOME and THREADS=4, gave 17 passed and 0 failed, the
uncertainty check and its bad case on CI's placed layout among them. At
commit 2b9f954, with 0.400 ns at the functional file's pins, it failed the
early sign-off on ``uncertainty/func: clk_link setup: 0.4 ns (above 0 and at
least 0.6)`` alone (16 passed, 1 failed).

The border faults
-----------------

Each of the six one-line faults of the window sums' border clamps
(bva_void_seg, left_1 to left_3 reading column 1 and right_0 to right_2
reading column 62 in the word at the edge) was built into a copy of the RTL
and run in the main bench's Verilator binary, outside the repository's
build: both runs of the case borders fail on each, on the border tile's
void_ratio (46 in place of 73), the case edges passes on each, and the RTL
passes both borders runs.

Not run or not met
------------------

- No ``--release`` run was made; at release 1.9 it failed on the mutant bar
  alone, and the main bench's mutant figures are unchanged (83.3% and 85.0%).
- Release 1.9's misses stand (README, section Release 1.9).
