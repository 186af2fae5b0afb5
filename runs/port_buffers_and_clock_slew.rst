Port buffers and clock-pin slew, run bva-20261221-1207
======================================================

The sign-off check of snapshot snap1, a layout of the RTL before the SRAM
wrapper's inv_16 change, failed two layout items besides the SRAM pins:

.. code-block:: text

   fail port_buffers : 82 ports meet logic with no buffer or pad between: rst_core_n, rst_link_n, s_axis_tdata[0], s_axis_tdata[10], s_axis_tdata[11] and 77 more
   fail slew/func/tt_025C_1v80 : 249.09 ps (at most 150), u_front_end.edge_data[20]$_DFFE_PP_/CLK; 1268 of 12129 pins over

Cause
-----

The flow put no buffer at its ports, so every input reached its first gate
straight from the pin and every output left from logic. The clock ports were
not listed, because the root buffer of each tree already stands between the
pin and the tree.

The clock tree was built without a slew aim of its own, so its leaves aimed at
the libraries' default, 162.8 ps at the slow corner. On routing, leaves with
long wires and full clusters went past 150 ps at the typical corner.

Fix
---

``flow/place_repair.tcl`` runs buffer_ports after the SRAM pin drivers are
placed and marks every new cell dont_touch, so that the later repairs keep a
buffer between each port and its single load (93 input and 74 output buffers;
the clock ports and the constant m_axis_tlast get none). ``flow/cts.tcl`` gives
the tree builder a slew aim of 150 ps at the slow corner
(``cts(max_slew)``), which made 787 leaf buffers instead of 500.

Result
------

Sign-off check3 (``--only electrical,clocks,slack,sdc,placement,routing`` on
snapshot snap3, the layout of run bva-20261221-1207):

.. code-block:: text

   pass port_buffers : 0 ports meet logic with no buffer or pad between
   pass slew/func/tt_025C_1v80 : 97.053 ps (at most 150), u_analysis.u_void_seg.pass_now[8]$_DFFE_PP0P_/CLK; 0 of 12584 pins over
   PASS  clocks       16 of 16 items passed
   PASS  slack        45 of 45 items passed
   PASS  routing      6 of 6 items passed

.. list-table::
   :header-rows: 1

   * - Figure
     - snap1 sign-off
     - bva-20261221-1207, check3
   * - ports without a buffer
     - 82
     - 0
   * - worst clock-pin slew, tt_025C_1v80
     - 249.09 ps
     - 97.05 ps
   * - clock pins over 150 ps
     - 1268
     - 0
   * - setup slack, ss_100C_1v60
     - 1.420 ns
     - 2.004 ns
   * - hold slack, ff_n40C_1v95
     - 0.043 ns
     - 0.081 ns

The sharper leaves also shortened the tree. The flow's clock report at the
slow corner fell from 4.079 ns of insertion with 0.433 ns of skew (run
bva-20261221-1153, routed) to 3.843 ns with 0.549 ns.

Still failing or unchecked
--------------------------

Check3 failed electrical on the SRAM address and mask pins at ss_100C_1v60
(198 pins over, worst 0.0459 ns), which the SRAM pin driver record
follows. The snap1 layout is older than the frozen
RTL, so the before figures come from another netlist (12,129 registers against
12,584). The check ran only the six checks named above.
