Integration
===========

bva is delivered as a hard block: a GDS, its LEF abstract, Liberty views at the three corners, the routed netlist, SPEF and the constraints by mode. This section lists what the chip level must provide and what it can rely on. Port functions and the result format are in :doc:`interface`.

Hand-off views
--------------

``make views`` writes them under build/bva/views/ from the final layout.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - layout
     - bva.gds
   * - abstract
     - bva.lef
   * - timing
     - bva_ss_100C_1v60.lib, bva_tt_025C_1v80.lib, bva_ff_n40C_1v95.lib
   * - netlist
     - bva.v, without fill, tap, end cap and decap cells
   * - parasitics
     - bva_ss_100C_1v60.spef, bva_tt_025C_1v80.spef, bva_ff_n40C_1v95.spef, extracted with the kit's max, nominal and min rules
   * - constraints
     - bva.sdc, the functional mode as the layout was timed, and constraints/bva_func.sdc and constraints/bva_scan_shift.sdc
   * - Liberty set-up
     - bva_view.sdc, the functional constraints without the driving cells, from which the Liberty views are made

The files named \*_view.spef are the parasitics that each Liberty session extracts for itself, and are not handed over.

The Liberty views are written one corner a session, so that each carries its own corner's clock-to-output delays. The SRAM macros have a typical timing view only, so every figure that involves an SRAM pin is an estimate at the slow and fast corners, timed with a 10% derate on the macro.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Pin
   * - clk_core
     - 13.333 ns
     - chip clock, shared with the classifier and the DRAM interface
     - south edge, at the middle
   * - clk_link
     - 20.000 ns
     - frame grabber, asynchronous to clk_core
     - west edge, at the middle
   * - both, scan shift
     - 40.000 ns
     - tester
     - as above

The specification asks for at most 3.2 ns of clk_core insertion delay with at most 0.6 ns of skew over every sink, the SRAM clock pins included, so that the chip level can balance the block with the classifier and the DRAM interface. The final layout (run bva-20261221-1254) meets that at the typical and fast corners (2.397 and 1.619 ns of insertion, 0.355 and 0.250 ns of skew) but not at the slow corner, where it has 4.245 ns of insertion and 0.607 ns of skew. Until the tree is improved, the chip's clock plan must take these figures, which :doc:`closure` derives.

Resets
------

rst_core_n and rst_link_n are asynchronous, active low, and can be driven from any source without synchronizing them first. Each is released inside the block through a two-flop synchronizer in every clock domain it clears. The outcome of each reset at the ports is in :doc:`interface`. test_mode bypasses the synchronizers.

Port timing
-----------

The block meets these budgets at its pins, counted from the mean clock arrival at its port registers:

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the block
   * - s_axis_tdata, s_axis_tuser, s_axis_tlast, s_axis_tvalid
     - clk_link
     - 9.0 ns input delay
   * - s_axis_tready
     - clk_link
     - 10.0 ns output delay
   * - m_axis_tdata, m_axis_tlast, m_axis_tvalid
     - clk_core
     - 5.3 ns output delay
   * - m_axis_tready
     - clk_core
     - 5.3 ns input delay

The clock ports clk_core and clk_link are timed with a sky130_fd_sc_hd__clkbuf_8 driver, which stands for the chip's clock tree. Every other input is timed with a sky130_fd_sc_hd__buf_2 driver, and outputs with a 20 fF load.

Power
-----

The supplies are VPWR and VGND on met5 straps across the block, with met4 below. The static IR drop inside the block is held to 3% of the supply on each rail, at the workload's power plus 4 mA on each SRAM. A chip that instantiates the block must keep its own drop to the block's pins within its share of the chip's budget, because the drops of the levels add.

Test
----

Eight scan chains run from scan_in[i] to scan_out[i], chain 0 on clk_link and chains 1 to 7 on clk_core, all on the south edge. In scan shift, scan_en and test_mode are high and both clocks run at 25 MHz. Chain lengths are in :doc:`dft`.
