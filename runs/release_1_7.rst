Release 1.7
===========

Release 1.7 is a metal-only ECO on release 1.6's final database. An
overflowed tile reports void_count 127 and both ratios 1023 (doc/closure.rst,
section Release 1.7). Release 1.6's RTL, scripts, testbench and cases are
unchanged. The ECO's layout is run bva-20261223-0846-eco.

make signoff from a clean checkout
----------------------------------

A fresh clone of commit 74f3a19, beside the specification's locked limits so
that the sign-off command compares them, ran ``make signoff THREADS=4``. It
rebuilt release 1.6's final layout byte for byte, then the ECO, and ran both
sign-off configurations and every project step on both layouts:

.. code-block:: text

   PASS flow (488 s)
   PASS signoff (1846 s)
   PASS extraction_calls (1 s)
   PASS extraction_calls_bad (1 s)
   PASS views_spef_signoff (18 s)
   PASS views_spef_bad (46 s)
   PASS clock_tree (80 s)
   PASS layer_rc (50 s)
   PASS stage_record (4 s)
   PASS stage_margins (1 s)
   PASS floorplan_targets (7 s)
   PASS spares (4 s)
   PASS sram_evidence (6 s)
   PASS sram_evidence_check (3 s)
   PASS sram_evidence_bad (16 s)
   PASS sram_arc_compare (88 s)
   PASS sram_tolerance (80 s)
   PASS scan_shift (3 s)
   PASS four_state (2 s)
   PASS equivalence (10 s)
   PASS atpg (711 s)
   PASS scan_patterns (197 s)
   PASS scan_patterns_bad (6 s)
   PASS atpg_crosscheck (89 s)
   PASS atpg_crosscheck_bad (15 s)
   PASS eco_source (1 s)
   PASS eco_cones (10 s)
   PASS eco_cones_bad (5 s)
   PASS eco_flow (265 s)
   PASS eco_signoff (2191 s)
   PASS eco_masks (818 s)
   PASS eco_masks_bad (149 s)
   PASS eco_cases (9 s)
   PASS eco_bench (24 s)
   PASS eco_bench_unpatched (15 s)
   PASS eco_views_spef_signoff (18 s)
   PASS eco_clock_tree (94 s)
   PASS eco_layer_rc (62 s)
   PASS eco_floorplan_targets (11 s)
   PASS eco_spares (6 s)
   PASS eco_scan_shift (4 s)
   PASS eco_four_state (3 s)
   PASS eco_equivalence (33 s)
   PASS eco_atpg (788 s)
   PASS eco_scan_patterns (1033 s)
   PASS eco_scan_patterns_bad (717 s)
   PASS eco_atpg_crosscheck (905 s)
   PASS eco_atpg_crosscheck_bad (742 s)
   failed steps: none
   48 passed, 0 failed

The sign-off command's last lines, release 1.6's configuration and the ECO's:

.. code-block:: text

   SIGNOFF PASS bva: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS bva_eco: 31 passed; not applicable: rebuilt, levels, faults

The ECO's [frozen] check and targets in that run:

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  goals        9 of 9 items passed
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=32

The release commit is 0f5f439. It differs from 74f3a19 in two lines of make
settings and in documents. The ECO's bench now reads the kit's models under the makefiles'
default PDK_ROOT where the environment has none; the clean run had PDK_ROOT
set, and a CI run with the whole environment emptied had failed
``make eco-bench-unpatched`` on it. The ECO stage's content stamp takes
release 1.6's final DEF only once it exists. Neither changes a built file.

Release runs and CI
-------------------

``signoff run --release`` on both configurations at 74f3a19, in the same
clone and each with its own output folder, failed on the mutant bar alone (25
of 30 caught by the main bench, as at releases 1.0 to 1.6); every other item
passed, the lock and the record among them:

.. code-block:: text

   SIGNOFF FAIL bva (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL bva_eco (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults

CI at 10d09e9, whose later commits up to the release change documents only
(``bash .ci/run`` in a fresh clone, the whole environment
emptied but PATH, HOME an empty folder, four threads) gave 19 passed and 0
failed, the four ECO steps among them (the patched copy, the ECO
configuration's design and bench checks, the expected results against their
generator, and the patched expectations failing on release 1.6's RTL).

Hashes
------

Final databases of the clean run (sha256):

.. code-block:: text

   1487b91092f281b277822935be816f3d1efd8f3684a1f7e1ddadb644f7b245db  build/bva/final.def
   fc505d54a6ea7803a060a340d50c2c6fcaf7ab9b9f6541c3b72a48cd038c9e58  build/bva/final.odb
   2122a55fc736379ed734553151b23d2ac1c074bcc3849967017b529eafcffaf5  build/eco/final.def
   51fc24d863103fc97751652932bc7ab14136c6198d67d9c0e6d4e7c25b8efac5  build/eco/final.odb
   1aacc189ed3b5f284368bf6f615424d7de5ad4578bcedd45eed0dd945266403f  build/eco/views/bva.v
   2fd39a85867b390436fdfb762139d9b663bb73fe5458082bed338066e0b1d4c5  build/atpg/bva.pat
   cdc4d2ad480d28afc5f9b2fe52bb14926881970879703db7c384775e6146e377  build/eco/atpg/bva.pat
