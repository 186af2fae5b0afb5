SRAM pin drivers, runs bva-20261221-1153 to -1231
=================================================

The SRAM macro's Liberty limits the transition at addr0, addr1 and wmask0 to
0.04 ns, and sign-off applies it at every corner and mode. Each of the 198 pins
is driven by an inverter of its wrapper, placed at the pin by
``flow/place_repair.tcl``, with an inverter and a buf_4 ahead of it.

Cause
-----

The macro's Liberty measures slew between 10% and 90% of the swing, and the
sky130hd cells between 20% and 80%. The timer converts, so 0.04 ns at the pin
is 0.030 ns in the cells' terms. An inv_16 into the pin and its few microns of
wire (about 9.5 fF) rises in 0.034 ns at ss_100C_1v60 and reads 0.046 ns at
the pin. Its pull-up is the weaker side. The clkinv_16 is balanced and rises in
about 0.030 ns into the same load.

.. code-block:: text

   g_tile[0].u_tile_ram.u_macro/addr1[7] slew 0.046021 driver ...u_addr1_drv/Y sky130_fd_sc_hd__inv_16 out_slew 0.034516 in_slew 0.074472

Arrangements
------------

.. list-table:: Worst slew at the 198 pins, ss_100C_1v60, routed
   :header-rows: 1

   * - Run
     - Last stage and the cells ahead
     - Worst
     - Pins over 0.040 ns
   * - before bva-20261221-1153 (floorplan reference)
     - inv_8 moved up to 48 um by legalization, inv_2 ahead
     - 0.211 ns
     - 198
   * - before bva-20261221-1153 (floorplan reference)
     - inv_8 at the pin, inv_2 ahead
     - 0.093 ns
     - not recorded
   * - bva-20261221-1153
     - inv_8 at the pin, inv_8 and buf_4 ahead
     - 0.0513 ns
     - 178
   * - bva-20261221-1207 (RTL with inv_16)
     - inv_16 at the pin, inv_16 and buf_4 ahead
     - 0.0460 ns (sign-off check3: 0.0459 ns)
     - 178 (check3: 198)
   * - bva-20261221-1222
     - clkinv_16 at the pin, clkinv_16 and buf_4 ahead
     - 0.0422 ns
     - 15
   * - bva-20261221-1231 (final)
     - the same
     - 0.0418 ns (sign-off check5: 0.0416 ns)
     - 14 (check5: 14)

Run bva-20261221-1207 was the first on the frozen RTL. Sign-off check3 passed
the typical and fast corners (worst 0.0308 and 0.0243 ns, at
u_accum.u_vote_ram2.u_macro/addr1[8]) and failed the slow one:

.. code-block:: text

   fail slew/func/ss_100C_1v60: 198 pins over; worst g_tile[2].u_tile_ram.u_macro/addr1[7] 0.04594 ns (at most 0.04), g_tile[0].u_tile_ram.u_macro/addr1[7] 0.04567 ns (at most 0.04)

Fix
---

The flow swaps both inverters of each pin to clkinv_16 (run
bva-20261221-1222). The wider cell found no free site within 40 sites of one
wmask0 pin of vote RAM 0, so the search now reaches 80 sites.

Still failing
-------------

On the final run 14 pins stay over at the slow corner. Sign-off check5:

.. code-block:: text

   fail slew/func/ss_100C_1v60 : 14 pins over; worst g_tile[1].u_tile_ram.u_macro/wmask0[2] 0.04159 ns (at most 0.04), u_accum.u_vote_ram2.u_macro/addr1[7] 0.04141 ns (at most 0.04)
   pass slew/func/tt_025C_1v80 : 0 pins over; worst u_accum.u_vote_ram2.u_macro/addr1[7] 0.02865 ns (at most 0.04)
   pass slew/func/ff_n40C_1v95 : 0 pins over; worst u_accum.u_vote_ram2.u_macro/addr1[7] 0.02327 ns (at most 0.04)

On run bva-20261221-1222 the worst was u_accum.u_vote_ram2.u_macro/addr0[1]
(0.0422 ns). Their last stage sees an
input slew of 0.072 to 0.087 ns, and legalization put some of them up to
20 um from the pin (up to 4.8 fF of wire). A sharper input gains under a
picosecond by the cell tables, so the slow-corner limit is at the edge of what
the library can drive. The macro has a typical view only, so every figure here
is an estimate.
