Guard-band runs and the final layout
====================================

Runs bva-20261221-1247, -1250 and -1254 repeat the whole flow at its final settings with three placement draws (``PLACE_SEED`` 2, 3 and 1), after the stages were switched to the fitted layer RC table (flow/layer_rc.tcl) for every estimate. The flow repeats exactly at a fixed thread count and draw, so the three draws give the three distinct layouts that the stage-margin check needs. Run -1254, with the default draw, is the final layout.

.. list-table:: Stage slack minus routed slack, against the guard (make margins-check)
   :header-rows: 1

   * - Run
     - place setup
     - place hold
     - cts setup
     - cts hold
     - grt setup
     - grt hold
   * - -1247
     - -0.017 / 0.40
     - +0.027 / 0.05
     - -0.065 / 0.10
     - +0.013 / 0.10
     - -0.022 / 0.10
     - +0.004 / 0.05
   * - -1250
     - -0.455 / 0.40
     - +0.029 / 0.05
     - -0.436 / 0.10
     - +0.012 / 0.10
     - -0.035 / 0.10
     - -0.001 / 0.05
   * - -1254
     - -0.299 / 0.40
     - +0.042 / 0.05
     - -0.300 / 0.10
     - +0.026 / 0.10
     - -0.073 / 0.10
     - +0.014 / 0.05

The check passed: every stage's slack exceeds the routed, extracted slack by no more than its guard. Placement hold is the closest, at 0.042 of 0.05 ns.

The draws move the clock tree more than the slack. The flow's own report gave slow-corner insertion of 4.516, 3.881 and 3.895 ns. On the final run the project's clock check, on its own extraction, reads 4.245 ns with 0.607 ns of skew at ss_100C_1v60, 2.397 and 0.355 ns at tt_025C_1v80, and 1.619 and 0.250 ns at ff_n40C_1v95, so insertion and skew at the slow corner stay over their limits of 3.2 and 0.6 ns.

The layer RC check on the final run passed: over the 1,000 worst setup paths at the slow corner the median error of the global-route delay is 0.53% and the worst -3.30% (make layer-rc-check). The two earlier runs that failed it (-1147 at -6.26% and -1207 at -10.98%, both on a tile RAM read path) had the stock RC values in their stages.

.. image:: bva-20261221-1254_layout.png
   :width: 480

Not checked on runs -1247 and -1250: sign-off, DRC and LVS. Their overflow, DRC count and area were not kept, because the next run overwrote the reports.
