Vote lane count
===============

The lane count L is set by cell count among the values whose accumulator cycle count meets the tile period at 192 edge points with 10% to spare. Both values were synthesized from the frozen RTL (commit 5d8ae22), L = 3 in a scratch copy with only ``LANES`` changed in rtl/bva_pkg.sv, and both were counted with the cycle model (``python3 model/cycle_model.py --lanes L``).

.. list-table::
   :header-rows: 1

   * - L
     - Cells
     - Registers
     - Area (um2, with the macros)
     - Ring of 192 points (cycles, margin of 3,072)
     - Worst workload tile (cycles, margin)
   * - 4
     - 32,539
     - 12,584
     - 2,975,037
     - 2,356 (23.3%)
     - 2,903 (5.5%)
   * - 3
     - 32,055
     - 12,471
     - 2,968,568
     - 2,648 (13.8%)
     - 3,199 (-4.1%, over the period)

L = 4 is kept. Both counts lie below the planned 37,000 cells, and L = 4 is the nearer. L = 3 also meets the 10% spare at 192 points but misses the period on the workload's 241-point tile. The design is about 12% under the planned size with the lane count set, and is neither padded nor cut to reach it.

The L = 3 copy was only synthesized and counted: it was not simulated.
