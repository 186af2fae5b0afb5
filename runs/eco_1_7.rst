Run bva-20261223-0846-eco: release 1.7's ECO
============================================

Run bva-20261223-0846-eco is ``make eco-layout`` on release 1.6's final
database, run bva-20261223-0846 (final.def 1487b91092f2), with the netlist
edits of eco/netlist_edits.txt. Its final DEF hash is 2122a55fc736. The stage
ran four times during development with the same DEF; the last version also
carries global routes in the final database, which the layer RC check reads.

Cause and fix
-------------

Release 1.6 reports void_count and both ratios as 0 on a tile whose labelling
overflows, so a host that thresholds the counts passes such a ball as
void-free. Release 1.7 reports 127 and 1023. Synthesis of the patched RTL
changes ten register input cones (``make eco-cones``):

.. code-block:: text

   compare points: 27628 before, 27628 after, 4096 random words
   changed cones: 10
   eco_cones: PASS, the 10 planned cones and no other changed

Sixteen spare cells and two moved pins make the change, and only the 32 nets
whose pins changed are routed, with every other net held as fixed special
wiring in a scratch session:

.. code-block:: text

   eco: 56 pin edits, 16 new nets, 32 nets to route
   eco route: 42516 nets held as 786372 special boxes, 32 nets to route
   [INFO GRT-0014] Routed nets: 32
   [INFO DRT-0199]   Number of violations = 0.
   [INFO GRT-0302] Inserted 3 jumpers for 2 nets.
   [INFO ANT-0002] Found 0 net violations.

The first version of the stage wrote the final database from the spliced DEF
alone, without global routes, and the layer RC check stopped on it
(``EST-0005 Run global_route before estimating parasitics``). The stage now
writes release 1.6's global routes for the held nets and the scratch
session's for the 32 nets into the final database, and the check passes with
release 1.6's figures. The pattern generator took every cell named spare_ as
tied, so the first pattern run left the 16 used spares untargeted; it now
takes a spare as tied only while all its inputs sit on tie cells, and
release 1.6's patterns are unchanged by that (bva.pat 2fd39a85867b).

Sign-off of the ECO's configuration (development run, before the record
rows existed):

.. code-block:: text

   PASS  frozen       6 of 6 items passed
           pass base_layers: 0 changes
           pass clock_tree: 0 changes
   PASS  goals        9 of 9 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for bva_eco: run once with --record, and commit it
   SIGNOFF FAIL bva_eco (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

The record rows were then written by ``signoff run signoff/bva_eco.toml
--record`` and committed.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6, run bva-20261223-0846
     - Release 1.7, run bva-20261223-0846-eco
   * - Setup / hold slack, sign-off
     - +1.778 / +0.093 ns
     - +1.778 / +0.093 ns
   * - Changed paths, worst setup at ss / hold at ff (``make eco-timing``)
     - +5.192 / +0.277 ns
     - +4.386 / +0.472 ns
   * - Wire length, vias
     - 2,474,090 um
     - 2,476,480 um, 372,882 vias
   * - Masks that differ (``make eco-masks``)
     -
     - mcon, met1 to met4, via to via3
   * - Stuck-at test coverage, patterns
     - 96.72%, 2,181
     - 96.72%, 2,170

The mask comparison, merged as drawn:

.. code-block:: text

   merged layers: shapes of the difference, area in um2
     li1: 0 0.000
     mcon: 80 2.040
     met1: 172 201.394
     met2: 190 74.025
     met3: 171 1142.907
     met4: 94 436.846
     via: 223 4.956
     via2: 158 6.320
     via3: 195 7.800
   PASS only interconnect and cut layers from li1 up differ

Not run: a gate-level simulation of the testbench on the ECO's netlist
outside sign-off's own gatesim check, and any placement draw other than
release 1.6's first, since the ECO keeps every placement.

The layout picture is runs/bva-20261223-0846-eco_layout.png; at that scale it
cannot be told from release 1.6's.
