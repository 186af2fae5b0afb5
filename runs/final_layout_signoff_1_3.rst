Sign-off of the release 1.3 layout
==================================

The sign-off of run bva-20261222-0747 is the one inside ``make signoff`` from a
clean checkout of commit 89d1209, which rebuilt that layout byte for byte. Its
lines, the clock power by kind of cell and the final database's hashes are in
runs/release_1_3.rst. Against release 1.2 (run bva-20261222-0344):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - setup slack, ss_100C_1v60
     - +1.624 ns
     - +1.848 ns
   * - hold slack, ff_n40C_1v95
     - +0.080 ns
     - +0.093 ns
   * - total power, sign-off workload
     - 144.9 mW
     - 145.1 mW
   * - clock power
     - 15.659 mW
     - 15.674 mW
   * - top inverters
     - 158 cells, 4.816 mW
     - 159 cells, 4.831 mW
   * - leaf buffers
     - 920 cells, 6.689 mW
     - 920 cells, 6.690 mW
   * - gate copies
     - 261 cells, 1.341 mW
     - 261 cells, 1.348 mW
   * - pad buffers
     - 42 cells, 0.088 mW
     - 41 cells, 0.083 mW
   * - cell area
     - 570,590 um2
     - 575,440 um2
