Run bva-20261221-1231
=====================

Run bva-20261221-1231 was the last run before the stages took the fitted layer
RC table and the three guard-band draws (see guard_band_runs.rst, whose run
bva-20261221-1254 is the final layout). It is ``make flow`` on the frozen RTL
and outline with these settings: port buffers, a 150 ps slew aim for the clock tree,
copies of the clock gates, clkinv_16 at the SRAM address and mask pins, and a
placement setup guard of 0.40 ns. Its synth.v, final.def and final.gds are
copied to build/final.

.. image:: bva-20261221-1231_layout.png

Figures
-------

.. list-table:: Flow reports, routed and extracted (slow-corner rules at both corners)
   :header-rows: 1

   * - Figure
     - ss_100C_1v60
     - ff_n40C_1v95
   * - worst setup slack
     - 1.74 ns
     - 4.88 ns
   * - worst hold slack
     - 0.47 ns
     - 0.10 ns
   * - clk_core insertion / skew
     - 3.633 / 0.412 ns
     - 1.490 / 0.202 ns

Setup TNS and hold TNS are 0. The design area is 3,194,420 um2 (48%), global
routing ends with 17 gcell edges 18 tracks over their adjusted capacity, all
with free tracks, and detailed routing leaves no DRC marker.

Sign-off check5 (``--only electrical,clocks,slack,sdc,placement,routing`` on
build/final) measured:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup slack
     - Hold slack
     - Mean clk_core arrival
   * - ss_100C_1v60
     - 1.821 ns
     - 0.446 ns
     - 3.589 ns
   * - tt_025C_1v80
     - 4.462 ns
     - 0.187 ns
     - 2.013 ns
   * - ff_n40C_1v95
     - 4.988 ns
     - 0.088 ns
     - 1.363 ns

.. code-block:: text

   PASS  slack        45 of 45 items passed
   PASS  placement    4 of 4 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          23 of 23 items passed
   PASS  routing      6 of 6 items passed
   FAIL  electrical   17 of 19 items passed
   pass port_buffers : 0 ports meet logic with no buffer or pad between
   pass slew/func/tt_025C_1v80 : 97.263 ps (at most 150), u_link_rx.store[14][14]$_DFFE_PP_/CLK; 0 of 12584 pins over
   fail slew/func/ss_100C_1v60 : 14 pins over; worst g_tile[1].u_tile_ram.u_macro/wmask0[2] 0.04159 ns (at most 0.04), u_accum.u_vote_ram2.u_macro/addr1[7] 0.04141 ns (at most 0.04)
   pass slew/func/tt_025C_1v80 : 0 pins over; worst u_accum.u_vote_ram2.u_macro/addr1[7] 0.02865 ns (at most 0.04)
   pass slew/func/ff_n40C_1v95 : 0 pins over; worst u_accum.u_vote_ram2.u_macro/addr1[7] 0.02327 ns (at most 0.04)

Utilization is 48.06% by the sign-off's count (cells, taps and macros over the
core), with 37,953 placed cells.

Stage margins
-------------

``make stage-record`` recorded the run, and ``make margins-check`` read the last
three rows of the stage record:

.. code-block:: text

   bva-20261221-1222  place  setup      1.880      1.540     +0.340     0.100 over
   bva-20261221-1231  place  setup      1.790      1.820     -0.030     0.400
   bva-20261221-1231  place  hold       0.120      0.090     +0.030     0.050
   bva-20261221-1231  cts    setup      1.670      1.820     -0.150     0.100
   bva-20261221-1231  cts    hold       0.100      0.090     +0.010     0.100
   bva-20261221-1231  grt    setup      1.780      1.820     -0.040     0.100
   bva-20261221-1231  grt    hold       0.090      0.090     +0.000     0.050
   margins check: FAIL bva-20261221-1222 place setup +0.340 ns over its guard 0.100

Run bva-20261221-1222 put placement's setup slack 0.34 ns above the routed one,
over its 0.10 ns guard, because placement times with ideal clocks. The guard
was raised to 0.40 ns for run -1231, which is within every guard. The flow is
deterministic: a rerun from the floorplan with unchanged settings
(``make flow-again`` after run -1222) gave a byte-identical final DEF, which the
record counts once. The check therefore still sees run -1222 among the last
three, and it can pass only after two more runs that differ from -1231.

Failed or unchecked
-------------------

- 14 SRAM address and mask pins exceed the macro's 0.04 ns at ss_100C_1v60
  (worst 0.0416 ns). See the SRAM pin driver record.
- clk_core insertion misses 3.2 ns at the slow corner (3.633 ns by the flow's
  report, 0.43 ns over). See the clk_core tree record.
- The margins check fails as above.
- Only the six sign-off checks named above ran. Equivalence, which the copies of
  the clock gates touch, and DRC, LVS, antenna, power and IR drop did not.
- Every figure at an SRAM pin rests on the macro's typical-only view and is an
  estimate.
