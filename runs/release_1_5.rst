Release 1.5
===========

Release 1.5 is commit ef0732f. It times the SRAM macro at the slow and fast
corners from the kit's own data (doc/closure.rst, section SRAM corner timing),
measures the block's tolerance to a slower macro, and closes the block under
the new figures. Synthesis reads the slow copy of the macro view, so the
netlist and the layout changed; the RTL, outline, pins, macro placement,
limits and testbench are release 1.4's. The final layout is run
bva-20261223-0103.

make signoff from a clean checkout
----------------------------------

A fresh clone of ef0732f, placed beside the specification's locked limits so
that the sign-off command compares them, ran ``make signoff THREADS=4``. It
rebuilt the final layout byte for byte and gave SIGNOFF PASS. 20 of its 21
project steps passed; the clock check failed at the typical corner on one
clock pin, 154.8 ps against 150 ps, the miss that the README lists. An earlier
clean clone of 98b7a01, the commit before the fast hold figure reached
sign-off's constraints, gave the same layout, the same sign-off figures and
the same steps:

.. code-block:: text

   PASS flow (318 s)
   PASS signoff (1840 s)
   FAIL clock_tree (89 s), last lines of build/signoff_checks/clock_tree.log:
   PASS layer_rc (60 s)
   PASS stage_record (4 s)
   PASS stage_margins (1 s)
   PASS floorplan_targets (8 s)
   PASS spares (3 s)
   PASS sram_evidence (6 s)
   PASS sram_evidence_check (2 s)
   PASS sram_evidence_bad (12 s)
   PASS sram_arc_compare (70 s)
   PASS sram_tolerance (76 s)
   PASS scan_shift (2 s)
   PASS four_state (1 s)
   PASS equivalence (10 s)
   PASS atpg (655 s)
   PASS scan_patterns (183 s)
   PASS scan_patterns_bad (6 s)
   PASS atpg_crosscheck (97 s)
   PASS atpg_crosscheck_bad (14 s)
   failed steps: clock_tree
   20 passed, 1 failed

The sign-off command's lines in that run:

.. code-block:: text

   figures: bench_tile_cycles=3063 bench_edge_points=226 synth_cells=32488 die_area_um2=6.6705e+06 core_area_um2=6.6127e+06 cell_area_um2=5.7997e+05 wire_length_um=2.4907e+06 power_mw=145.37 period_ns=13.333 setup_slack_ns=1.718 hold_slack_ns=0.094997 timed_endpoints=55625 exceptions=16 excepted_endpoints=4268 max_delays_ns=13.333
   SIGNOFF PASS bva: 30 passed; not applicable: frozen, rebuilt, levels, faults

The clock check's lines at the three corners:

.. code-block:: text

   clock check ss_100C_1v60: clk_core, 11162 sinks (18 SRAM clock pins)
     insertion 2.789 ns (limit 3.050), skew 0.462 ns (limit 0.500)
     SRAM clock pins, falling edge, 2.504 to 2.676 ns after the clock's fall
     clock pins 14267 on clk_core and clk_link, worst slew 0.2495 ns
   clock check ss_100C_1v60: PASS
   clock check tt_025C_1v80: clk_core, 11162 sinks (18 SRAM clock pins)
     clock pins 14267 on clk_core and clk_link, worst slew 0.1548 ns (limit 0.150)
       0.1548 clk_core_top_4_0_1_1_3_2/A on clk_core_top_3_0_1_1_3_s1_out, 938 um, from clk_core_top_3_0_1_1_3_s1 (sky130_fd_sc_hd__clkinv_16)
       0.1466 clk_core_top_4_0_1_1_3_2_r2_r1/A on clk_core_top_3_0_1_1_3_s1_r2_r1_out, 900 um, from clk_core_top_3_0_1_1_3_s1_r2_r1 (sky130_fd_sc_hd__clkinv_16)
   clock check tt_025C_1v80: FAIL 1 clock pins over 0.150 ns, clk_core_top_4_0_1_1_3_2/A at 0.1548 ns
   clock check ff_n40C_1v95: clk_core, 11162 sinks (18 SRAM clock pins)
     insertion 1.084 ns (limit 3.050), skew 0.176 ns (limit 0.500)
     clock pins 14267 on clk_core and clk_link, worst slew 0.1157 ns
   clock check ff_n40C_1v95: PASS

The pin over the limit is the input of a top inverter near the die's north
edge. Its driver, a clkinv_16, stands 433 um west and 463 um south of it, and
the net runs nearly the shortest way, 490 um of met4, 432 um of met3 and 15 um of met2 and met1 for 896 um between the pins. The route
stage routes a top clock net again when its slew on the flow's own extraction
at the slow corner exceeds 0.22 ns; this net read 0.209 ns there (a probe of
the routed stage's database and SPEF, not part of the flow), while sign-off's
extraction gives it 0.2495 ns at the slow corner and 0.1548 ns at the typical
one, 19% more at the slow corner. Rerouting would not shorten it; a repeater or a second driver
would, and neither was tried in this release (README, section Release 1.5).

The sign-off report's figures by mode and corner (build/signoff/bva/report.json):

.. list-table::
   :header-rows: 1

   * - Figure
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - func setup slack
     - +1.718 ns
     - +4.616 ns
     - +5.151 ns
   * - func hold slack
     - +0.510 ns
     - +0.205 ns
     - +0.095 ns
   * - scan_shift setup slack
     - +7.504 ns
     - +10.081 ns
     - +11.212 ns
   * - scan_shift hold slack
     - +0.510 ns
     - +0.205 ns
     - +0.095 ns

Static IR drop: 0.465% (8.36 mV on VPWR at g_tile[3].u_tile_ram.u_macro)
at most, against 3%, with the supplies fed at the 154 points of the power
sources. Power 145.37 mW at the sign-off workload, of which the clock group
takes 15.505 mW (``scripts/clock_power.py`` on the run's power report):

.. code-block:: text

   kind                                    cells  internal mW  switching mW  total mW
   top inverters                             148        0.676         3.855     4.531
   pad buffers                                36        0.062         0.017     0.079
   leaf buffers                              920        2.876         3.884     6.760
   free buffers                              161        0.670         0.423     1.092
   gate copies                               263        0.913         0.464     1.377
   clk_link tree and other clock cells       137        0.608         1.058     1.666
   clock group                              1665                               15.505

SRAM steps
----------

.. code-block:: text

   sram evidence check: constraints/bva_func.sdc ff_n40C_1v95 hold uncertainty at the SRAM clock pins: 0.0825, expected 0.0825 ns (clk_core's 0.050 + 0.056 x (1 - constraint 0.42)): ok
   sram evidence check: constraints/bva_scan_shift.sdc ff_n40C_1v95 hold uncertainty at the SRAM clock pins: 0.0825, expected 0.0825 ns (clk_core's 0.050 + 0.056 x (1 - constraint 0.42)): ok
   sram evidence check: PASS constraints/bva_sram_corners.toml
   case sdc_hold_0_0325: build/sram/bad/hold/bva_func.sdc ff_n40C_1v95 hold uncertainty at the SRAM clock pins: 0.0325, expected 0.0825 ns (clk_core's 0.050 + 0.056 x (1 - constraint 0.42)): FAIL
   sram evidence: all six bad cases fail, each for its reason
   sram arc compare: tile  setup ss_100C_1v60  g_tile[3].u_tile_ram.u_macro/dout1[24]: sign-off 1.250037 ns, flow 1.250037 ns, difference 0.0 ps
   sram arc compare: vote  setup ss_100C_1v60  u_accum.u_vote_ram0.u_macro/dout1[20]: sign-off 1.261590 ns, flow 1.261590 ns, difference 0.0 ps
   sram arc compare: edge  setup ss_100C_1v60  u_edge_ram.u_macro/dout1[12]: sign-off 1.135611 ns, flow 1.135611 ns, difference 0.0 ps
   sram arc compare: tile  hold ff_n40C_1v95  g_tile[2].u_tile_ram.u_macro/dout1[7]: sign-off 0.173519 ns, flow 0.173519 ns, difference 0.0 ps
   sram arc compare: vote  hold ff_n40C_1v95  u_accum.u_vote_ram1.u_macro/dout1[2]: sign-off 0.143681 ns, flow 0.143681 ns, difference 0.0 ps
   sram arc compare: edge  hold ff_n40C_1v95  u_edge_ram.u_macro/dout1[17]: sign-off 0.144462 ns, flow 0.144462 ns, difference 0.0 ps
   sram arc compare: tile  hold ff_n40C_1v95  hold requirement at g_tile[2].u_tile_ram.u_macro/din0[17]: sign-off 0.026500 ns, flow 0.026480 ns, difference 0.0 ps
   sram arc compare: vote  hold ff_n40C_1v95  hold requirement at u_accum.u_vote_ram1.u_macro/csb0: sign-off 0.026500 ns, flow 0.026480 ns, difference 0.0 ps
   sram arc compare: edge  hold ff_n40C_1v95  hold requirement at u_edge_ram.u_macro/din0[3]: sign-off 0.026500 ns, flow 0.026480 ns, difference 0.0 ps
   sram arc compare: PASS, 6 arcs and 3 hold requirements, the flow's agree with sign-off's within 0.02 ps
   tile RAMs  func       hold at ff: inputs take 0.264848 ns more hold requirement (0.026500 to 0.291348 ns, the view with 0.082500 ns of uncertainty today)
   vote banks func       hold at ff: inputs take 0.240777 ns more hold requirement (0.026500 to 0.267277 ns, the view with 0.082500 ns of uncertainty today)
   edge RAM   func       hold at ff: inputs take 0.154490 ns more hold requirement (0.026500 to 0.180990 ns, the view with 0.082500 ns of uncertainty today)
   sram tolerance: PASS, wrote build/sram/tolerance_5f8eb22f1018.rst and build/sram/tolerance_5f8eb22f1018.csv

The tolerance report of that run is runs/sram_tolerance_1_5.rst, copied
unchanged; release 1.4's is runs/sram_tolerance_1_4.rst.

Test patterns
-------------

``make atpg`` in that run, seed 1 (pattern and fault files identical to those of the clone of 98b7a01):

.. code-block:: text

   atpg: faults: 332506 uncollapsed, 262270 collapsed
   atpg: deterministic step: 572 patterns, 8270 SAT calls, 7 at the conflict limit, 0 timeouts, 0 errors, 0 disagreements, 257 s
   atpg: compaction: 3849 -> 2182 patterns, 5 s
   atpg: shift test: 14248 scan-enable targets simulated, 5289 shown from an unknown state, 4200 by the unload with the register at 0 and 1, 4238 more from 3 random states, 320 s
   atpg: faults 332506 (262270 collapsed): detected 215650, shift 98792, tied 5720, redundant 1707, untestable 10107, undetected 530
   atpg: fault coverage 94.57%, test coverage 96.73% (collapsed 95.55% and 98.27%)
   atpg: 2183 patterns, 3483477 tester cycles, 139.34 ms at 25 MHz; 654 s
   pattern_sim: 2183 patterns, 27204297 bits compared, 0 mismatches, 0 patterns failed; 3488253 cycles in 180.6 s (19318 cycles/s)
   pattern_sim: 240 faults, 240 detected, 0 not detected, 0 errors in 87 s; report build/atpg_cross/simulated.txt
   crosscheck: every sampled class agrees
   crosscheck: both planted claims disagree and nothing else does: the check works

The shift-test line counts targets; the fault file counts 5,293 and 4,240
faults in those two classes (doc/dft.rst, section Coverage).

Placement draws 2 and 3
-----------------------

In the same clone, ``make flow BUILD=build/d2 PLACE_SEED=2 THREADS=4`` and the
same with ``build/d3`` and ``PLACE_SEED=3`` rebuilt draws 2 and 3 byte for
byte: final.def hashes f1156d549d54 and c80ac241e1b3, as runs
bva-20261223-0103-d2 and -d3, in the clone of ef0732f as in that of 98b7a01.
The layout is therefore unchanged by the hold figure's move into sign-off's
constraints, which the flow does not read (its sessions read the scaled
copies). The checks of the three draws are in
doc/closure.rst, section Release 1.5.

Final database and pattern hashes (sha256):

.. code-block:: text

   5f8eb22f1018a780fdb5da2cb26ce96eda353580d42ea147905907d5a02adafd  build/bva/final.def
   a12485b46b5589e97c371b05f738b2905feb7f3f8d19884d76147d3911fe1b6d  build/bva/final.odb
   e91bbd5cc4c29c88f471fe8464210442523c2b978544249ffc19e5391fa94cb0  build/atpg/bva.pat
   8d8d650da1d440fe82b539adaaae4069652253f8f0efa951a3fea7ea20c14710  build/atpg/faults.txt

The hand-off netlist build/bva/views/bva.v has sha256 6dfdb6abdac6...

signoff run --release
---------------------

``signoff run signoff/bva.toml --release -j 4 --out build/signoff/release15``
at the same commit, in the same clone, on the same layout, ended:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   FAIL  mutants      1 of 2 items passed, 1647 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   PASS  drc          3 of 3 items passed, 2018 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL bva (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

Every other item passed, the lock and the record among them. The mutant bar
is missed as at releases 1.0 to 1.4, with the same survivors (0, 9, 15, 22,
25).
The run at 98b7a01 ended the same way.

CI
--

``bash .ci/run`` in a fresh clone of ef0732f, with an empty HOME and
THREADS=4, gave 13 passed and 0 failed in about 15 minutes, the five short
test-pattern steps on the placed netlist included; so did a clone of 98b7a01.

What was not run or is not met
------------------------------

- The clock check fails on the final layout at one clock pin, 154.8 ps at
  tt_025C_1v80 against 150 ps; draws 2 and 3 pass it (141.9 ps).
- Draw 2 misses the spare reach (206.5 um against 200 um) and draw 3 the
  layer RC target (+5.52% on m_axis_tready paths); the final layout meets
  both.
- Clock power 15.505 mW against the 14.0 mW target (release 1.4: 15.674 mW).
- 4,240 scan-enable faults are counted as detected on the evidence of three
  random power-up states; without them the test coverage is 95.42%. 530
  faults are not detected (523 scan-enable faults that the shift test does
  not show, 7 aborted at the SAT conflict limit).
- The macro's corner figures rest on the cells' ratios, since the kit has no
  corner view of this macro; its slews, pin capacitance and power stay
  typical. Sign-off takes the fast hold figure as hold uncertainty at the
  macros' clock pins, which equals the scaled hold only while every hold
  value of the view is one number.
- No memory test, no at-speed test, no tester run of the patterns.
- The mutant bar at a release stays missed, as at releases 1.0 to 1.4.
