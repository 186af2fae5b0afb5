Release 1.8
===========

Release 1.8 is commit 3bcb0ed, a new layout with new base layers. Its RTL holds release
1.7's change (an overflowed tile reports void_count 127 and both ratios 1023)
and mends two design faults, and the flow holds the SRAM pin nets before
placement. Its final layout is run bva-20261224-0520 (final.def
2d1832af02fb), with draws 2 and 3 as runs bva-20261224-0520-d2 and -d3.

Void ratios above the ball area
-------------------------------

The result packer divided each void area by the ball area A with a 10-step
restoring division into a 10-bit quotient. A void's area counts its row
spans, so nested regions count rows again and an area can exceed A, and the
quotient then overflowed. Each ratio now saturates when its area exceeds A
(rtl/bva_result_pack.sv). The packer's unit bench and the case nested_voids
were written before the mend and failed on it:

.. code-block:: text

   ERROR: beat 300 (total 2855 largest 2855 ball 2629) got 092fc8721b3a68d0 want 092ffffffb3a68d0, void_ratio 912 want 1023, largest_void_ratio 912 want 1023
   ERROR: beat 305 (total 2073 largest 2073 ball 50) got 6a4d0040055f1180 want 6a4dffffe55f1180, void_ratio 512 want 1023, largest_void_ratio 512 want 1023
   BENCH FAIL at 118097048: result beat 1, tile 1: got 0x4a011be3a1faa0a1, expected 0x4a011bffe1faa0a1

.. list-table::
   :header-rows: 1

   * - Area over A
     - Before
     - After
   * - 2,855 over 2,629 (four nested rings)
     - 912
     - 1023
   * - 4,247 over 2,629 (seven nested rings, case nested_voids tile 1)
     - 797
     - 1023
   * - 2,073 over 50
     - 512
     - 1023
   * - 563 over 441 (three rings in a radius-12 ball)
     - 1010
     - 1023

rst_link_n between clock edges
------------------------------

In bva_link_rx the marker flag and s_axis_tready were cleared at once by the
link reset synchronizer's output, and through marker_write and accept they
fed the write pointer's next value, the store's write enable and the input
register, which rst_link_n leaves uncleared. An assertion close to a
clk_link edge could therefore be captured half-settled, and a Gray pointer
that jumps lets the core read stale entries as new beats. The synchronizer's
output now passes two more clk_link flops (link_run) before it clears the
marker flag and the ready that accept uses, at an edge, and only the port's
copy of s_axis_tready falls at once. The link receiver's unit bench, written
before the mend, lets rst_link_n fall 0.15 ns and 10.3 ns before an edge in
four states:

.. code-block:: text

   before: ERROR: write_en changed from 0 to 1 at 188252.950 ns, after rst_link_n fell (idle, write pointer 7, 0.15 ns before an edge)
   before: ERROR: write_bin_next changed from 7 to 8 at 188252.950 ns, after rst_link_n fell (idle, write pointer 7, 0.15 ns before an edge)
   before: ERROR: 4 marker entries written while rst_link_n was low (idle, write pointer 7, 0.15 ns before an edge)
   after:  8 link resets between edges, 0 held inputs that moved
   after:  6307 beats accepted, 6174 entries received

The bench's random source now holds s_axis_tvalid low while rst_link_n is
asserted, as the interface requires, since the internal ready falls two
edges after the assertion. s_axis_tready rises at the fifth clk_link edge
after a release, where it rose at the third after rst_link_n
(tests/unit/bva_link_ready_tb.sv, which fails on the old receiver).

SRAM pin nets and the SRAM fast figure
--------------------------------------

The first build of the new netlist left 0.385 and 0.330 ns at addr0[5] and
addr0[8] of tile RAM 0 at the route stage (reports/6_route_sram_pins.txt),
behind an inv_4 that timing-driven global placement had put on each net, and
sign-off passed them against the eased 1.0 ns. flow/place.tcl now marks the
nets from the pin inverters dont_touch before global placement:

.. code-block:: text

   before: g_tile[0].u_tile_ram.u_macro/addr0[5]              0.3851
   after:  pins 198, over 0.040 ns: 14
   after:  g_tile[3].u_tile_ram.u_macro/addr1[1]              0.0441

On the second build, run bva-20261224-0339, which the final layout equals
byte for byte, ``make sram-evidence-check`` failed the fast read figure:

.. code-block:: text

   sram evidence check: ff_n40C_1v95 delay: 0.400 <= 0.281 (smallest cell ratio ff/tt, inv_2 driving u_edge_ram.u_macro/csb0, over the register kinds at both points and the SRAM pin drivers): FAIL

The figure is now 0.25 in constraints/bva_sram_corners.toml and both
constraint files. The layout came out the same.

make signoff from a clean checkout
----------------------------------

A fresh clone of commit 1c27bf6, beside the specification's locked limits so
that the sign-off command compares them, ran ``make signoff THREADS=4`` from
05:14 to 06:19 UTC. It rebuilt the final layout byte for byte (final.def
2d1832af02fb, final.odb 07a6b66aac98, hand-off netlist f73b1527603a, pattern
file 82ca0e9fe499, each equal to the development build's), gave SIGNOFF PASS
with 30 checks passing and the record among them, and passed every step:

.. code-block:: text

   PASS flow (569 s)
   PASS signoff (1946 s)
   PASS extraction_calls (2 s)
   PASS extraction_calls_bad (1 s)
   PASS views_spef_signoff (20 s)
   PASS views_spef_bad (47 s)
   PASS clock_tree (90 s)
   PASS clock_cells (6 s)
   PASS clock_cells_bad (6 s)
   PASS layer_rc (58 s)
   PASS stage_record (3 s)
   PASS stage_margins (1 s)
   PASS floorplan_targets (8 s)
   PASS spares (4 s)
   PASS sram_evidence (6 s)
   PASS sram_evidence_check (4 s)
   PASS sram_evidence_bad (14 s)
   PASS sram_arc_compare (79 s)
   PASS sram_tolerance (85 s)
   PASS sram_pin_slew (9 s)
   PASS sram_pin_slew_bad (11 s)
   PASS scan_shift (2 s)
   PASS four_state (2 s)
   PASS equivalence (10 s)
   PASS atpg (634 s)
   PASS scan_patterns (169 s)
   PASS scan_patterns_bad (6 s)
   PASS atpg_crosscheck (87 s)
   PASS atpg_crosscheck_bad (14 s)

.. code-block:: text

   PASS  slack        45 of 45 items passed, 602 s
   PASS  drc          3 of 3 items passed, 1936 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bva: 30 passed; not applicable: frozen, rebuilt, levels, faults

The commits after 1c27bf6 change documents, records and the wording of the
SRAM pins' reason in signoff/bva.toml. ``make sram-pin-slew-check`` passes
with the new wording on the same layout and parasitics in the development
tree.

Placement draws 2 and 3
-----------------------

In the same clone, ``make flow BUILD=build/d2 PLACE_SEED=2 THREADS=4`` and the
same with ``build/d3`` and ``PLACE_SEED=3`` built draws 2 and 3 (final.def
2e25eca1e9a1 and 94a4e2804356), and the clock, layer RC, spares and clock-cell
checks and the stage record ran on each:

.. list-table::
   :header-rows: 1

   * - Figure
     - bva-20261224-0520
     - -d2
     - -d3
   * - Routed setup / hold slack (stage record)
     - +1.780 / +0.090 ns
     - +1.388 / +0.095 ns
     - +1.328 / +0.091 ns
   * - clk_core insertion / skew at ss_100C_1v60
     - 2.917 / 0.399 ns
     - 2.906 / 0.352 ns
     - 2.893 / 0.383 ns
   * - Worst clock-pin slew at tt_025C_1v80
     - 136.6 ps
     - 138.8 ps
     - 137.3 ps
   * - Layer RC worst error, median
     - -2.42%, 0.25%
     - -2.29%, 0.21%
     - +2.79%, 0.29%
   * - Farthest register from a spare group
     - 175.8 um
     - 178.7 um
     - 176.3 um
   * - Clock cells on the list
     - 1,963
     - 1,976
     - 1,973
   * - Clock group power at the sign-off workload
     - 17.222 mW
     - 15.948 mW
     - 15.719 mW

The draws' clock power comes from ``signoff run signoff/bva.toml --only power
-D layout=build/d2/bva`` (and d3) in the development tree, on layouts equal
byte for byte to the clone's, and ``scripts/clock_power.py``. No draw meets
release 1.2's 15.66 mW.

Release run and CI
------------------

``signoff run signoff/bva.toml --release -j 6 --out build/signoff/release``
in the same clone failed on the mutant bar alone, as at releases 1.0 to 1.7;
every other item passed, the lock and the record among them:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1042 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   SIGNOFF FAIL bva (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

``bash .ci/run`` in a fresh clone of d8cb0dc, under ``env -i`` with only
PATH, an empty HOME and THREADS=4, gave 15 passed and 0 failed in 1,007 s of
steps, and the same at the record commit c7b16e0.

Not run or not met
------------------

- Clock power misses 14.0 mW and 15.66 mW on every draw; the tree was not
  changed for this release.
- 14 SRAM address and mask pins exceed the macro's 0.040 ns at
  ss_100C_1v60, at most 0.0441 ns, within the check's 0.046 ns.
- The latency bound's 250 cycles of allowance for the void step rest on
  bench runs, which used an instrumented copy of the testbench that is not
  in the repository (largest measured latency 11,205 cycles).
- Release 1.7's ECO steps were not run at this release; they run at commit
  798ed55.
