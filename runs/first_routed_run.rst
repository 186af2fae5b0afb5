First routed run, bva-20261221-1055
===================================

bva-20261221-1055 is the earliest routed run whose name was kept. Its stage
reports and logs were overwritten by later runs, so only the clock figures
measured on its extraction for the reference manual's closure section remain.
Earlier layouts, on the 31,169-cell netlist before registers were kept through
synthesis, are described in the floorplan and power grid reference without run
names.

.. list-table:: clk_core, routed and extracted
   :header-rows: 1

   * - Run
     - Sinks
     - Insertion, ss
     - Skew, ss
     - Insertion, tt
     - Skew, tt
   * - bva-20261221-1055
     - 10,707
     - 3.898 ns
     - 0.628 ns
     - 2.249 ns
     - 0.427 ns
   * - bva-20261221-1101
     - 10,707
     - 4.383 ns
     - 1.004 ns
     - 2.580 ns
     - 0.633 ns
   * - bva-20261221-1109
     - 10,707
     - 3.875 ns
     - 0.316 ns
     - 2.183 ns
     - 0.166 ns

What it decided
---------------

The run showed that the block routes with its nine macros, and that clk_core
misses its 3.2 ns insertion target at the slow corner by about 0.7 ns, with
skew just over its 0.6 ns target. The next runs compared
trees, and from run bva-20261221-1109 on the flow builds the tool's tree with
clock inverters, which held skew to 0.32 ns (see the clk_core tree record).

Not kept
--------

Setup and hold slack, overflow, DRC count and area of runs -1055 and -1101
were not kept, and no sign-off ran on them. Their rows in the run table are
left empty.
