Design for test
===============

bva is a full-scan design. Every flip-flop outside the SRAM macros is a muxed-D scan flop, and the flops form eight scan chains, one on clk_link and seven on clk_core. The RTL contains only the test ports, with scan_out tied low. The layout flow swaps the flops for their scan versions after the floorplan and stitches the chains by location after the first global placement, so the synthesized netlist has no scan logic and the chains follow the placement.

Test ports and modes
--------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Function
   * - scan_en
     - input
     - every scan flop takes its scan input (SCD) and every clock gate passes its clock
   * - test_mode
     - input
     - the reset synchronizers pass their reset ports straight through
   * - scan_in[7:0]
     - input
     - bit i is the first register of chain i
   * - scan_out[7:0]
     - output
     - bit i is the last register of chain i, through a buffer

.. list-table::
   :header-rows: 1

   * - Mode
     - scan_en
     - test_mode
     - Clocks
   * - func
     - 0
     - 0
     - clk_core 13.333 ns, clk_link 20.000 ns
   * - scan_shift
     - 1
     - 1
     - both 40.000 ns

In scan shift every chain moves by one register on each rising edge of its clock. The two clocks need no phase relation, because no chain crosses between them.

Scan chains
-----------

Chain 0 contains every register clocked by clk_link, and chains 1 to 7 every register clocked by clk_core, gated or not. The clk_core chains differ in length by one register at most. The lengths below were recorded by the stitching step (scan_chains.json) in the layout of the runs reported under Shift simulation and Equivalence, with 12,129 scan flops in all. The wire length is the sum of the Manhattan distances between the cell centres after global placement, from scan_in to scan_out.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Registers
     - Wire (mm)
   * - 0
     - clk_link
     - 1,440
     - 26.1
   * - 1
     - clk_core
     - 1,527
     - 32.2
   * - 2
     - clk_core
     - 1,527
     - 31.4
   * - 3
     - clk_core
     - 1,527
     - 31.7
   * - 4
     - clk_core
     - 1,527
     - 32.5
   * - 5
     - clk_core
     - 1,527
     - 31.2
   * - 6
     - clk_core
     - 1,527
     - 31.7
   * - 7
     - clk_core
     - 1,527
     - 45.9

The clock gates are sky130_fd_sc_hd__sdlclkp_4 cells behind bva_clock_gate, with SCE on scan_en. While scan_en is high their latch holds the enable high, so every gated register shifts on each clk_core edge. The clock stage replaces the six gates by 187 copies near their registers (see :doc:`floorplan`, section Clock tree), each with the original's enable and scan_en, so the same holds for every copy. The scan chains are stitched before the tree is built and do not change. The registers behind a gate belong to clk_core's chains, because the stitching traces each clock pin through the gates back to its port.

With test_mode high, bva_reset_sync passes its reset input to the clear pins, so holding rst_core_n and rst_link_n high keeps every register out of reset during the shift. The first stage of a synchronizer (stage1 of bva_sync and of bva_reset_sync) is never the last register of a chain, because a first stage that drives scan_out would be a crossing that reaches more than the next flop. Such a flop can sit anywhere else in a chain.

Scan insertion
--------------

flow/scan_replace.tcl runs in the floorplan step, after the power grid. It takes the edge-triggered registers that the timing library reports, leaves out the SRAM macros, and gives each flop the scan twin of the same drive (sky130_fd_sc_hd__dfrtp_2 becomes sky130_fd_sc_hd__sdfrtp_2). The script stops, naming the cell, if a flop has no twin with the same pins plus SCD and SCE. Every flip-flop of the sky130hd library has one, so the synthesis exclusion list needs no flop for scan's sake. The database cannot swap masters whose pins differ, so each flop is rebuilt under its own name with all its connections. SCE goes to scan_en. SCD takes the flop's own Q until the chains are stitched, so that no shared tie net pulls the flops together in global placement. That layout's netlist gave these swaps (build/bva/reports/scan_replace.txt):

.. list-table::
   :header-rows: 1

   * - Flop
     - Scan flop
     - Count
   * - sky130_fd_sc_hd__dfxtp_1
     - sky130_fd_sc_hd__sdfxtp_1
     - 10,269
   * - sky130_fd_sc_hd__dfxtp_2
     - sky130_fd_sc_hd__sdfxtp_2
     - 29
   * - sky130_fd_sc_hd__dfxtp_4
     - sky130_fd_sc_hd__sdfxtp_4
     - 2
   * - sky130_fd_sc_hd__dfrtp_1
     - sky130_fd_sc_hd__sdfrtp_1
     - 1,758
   * - sky130_fd_sc_hd__dfrtp_2
     - sky130_fd_sc_hd__sdfrtp_2
     - 21
   * - sky130_fd_sc_hd__dfrtp_4
     - sky130_fd_sc_hd__sdfrtp_4
     - 5
   * - sky130_fd_sc_hd__dfstp_1
     - sky130_fd_sc_hd__sdfstp_1
     - 45

flow/scan_stitch.tcl runs in the global placement step, right after global_placement. It works in these steps:

1. Each flop's clock pin is traced through buffers, inverters and clock gates to its clock port. A flop on a falling edge, or on a port without chains, stops the script.
2. Each domain is ordered in a serpentine over columns of the placement: up the even columns and down the odd ones. A column is twice the mean flop pitch of the domain wide (the square root of the domain's bounding box area per flop), and at least 10 um.
3. The order is cut into the domain's chains, the first chains taking one register more where the count does not divide. The clk_core chains are numbered from west to east in the order of their scan_in pins, and a chain is reversed if that brings its ends closer to its scan_in and scan_out pins.
4. A flop whose D comes, through buffers and inverters, from a tie cell or from a register of the other domain counts as a synchronizer first stage. If a chain would end on one, the nearest other flop is moved to the end. The layout above has 29 such flops.
5. Each SCD is connected to the previous flop's Q, and the first to scan_in. The loads on Q are not changed otherwise. The tie cell and buffers that drove scan_out are removed, a sky130_fd_sc_hd__buf_2 takes the last Q to scan_out, and global_connect joins the new buffers to the supplies.

The step writes build/bva/scan_chains.json (for each chain its index, clock, length, ports, first and last flop, wire length and every flop in order) and build/bva/reports/scan_stitch.txt.

Counts on the final layout
--------------------------

On release 1.3's final layout, run bva-20261222-0747, the stitching step's scan_chains.json lists 12,584 scan flops: 1,440 in chain 0 and 1,592 in each of chains 1 to 7. The chain table above comes from the earlier runs it names, with 12,129 flops. The clock stage made 258 copies of the six clock gates (166 sdlclkp_4, 49 sdlclkp_2 and 43 sdlclkp_1), each with the original's enable and scan_en.

Spare flops
~~~~~~~~~~~

The 140 spare flops of the spare groups (70 sdfxtp_1 and 70 sdfrtp_1, :doc:`floorplan`, section Spare cells) are placed after the chains are stitched and belong to no chain. Their CLK, D, SCD and SCE pins, and RESET_B on sdfrtp_1, are tied low, so they hold their reset value and take no part in shift or capture. A metal-only change that puts one into use must also put it on a chain of its clock, or state the loss of coverage (:doc:`integration`, section Spare cells).

Shift simulation
----------------

``make scan-sim`` (scripts/scan.mk) runs scripts/scan_shift_sim.py with the testbench tests/scan/scan_shift_tb.sv on the stitched netlist (SCAN_NETLIST, by default build/bva/ci/placed.v) and its scan_chains.json (SCAN_CHAINS). The netlist is simulated with the PDK's cell models (with FUNCTIONAL defined and UNIT_DELAY empty) and the SRAM model, in four states from unknown register values. The testbench holds scan_en, test_mode, rst_core_n and rst_link_n high and every other input low, and runs both clocks at 40 ns, clk_link a quarter period behind clk_core. Each chain gets its own PRBS-31 sequence on scan_in, driven and sampled at the falling edge. The bit driven in cycle c must appear at scan_out in cycle c + L exactly, where L is the chain's recorded length, for as many cycles as the longest chain has registers, plus 64. An unknown value counts as a mismatch. The run passes only if all eight chains are compared without a mismatch.

``make scan-sim-broken`` ties the SCD pin of the middle flop of chain 3 (SCAN_BROKEN) low in a copy of the netlist, and passes only if chain 3 fails and no other chain does.

The results below were taken on a netlist written (write_verilog) from the stitched layout of the CI flow after its detailed placement, with ``make scan-sim`` and ``make scan-sim-broken`` given BUILD=build/dft/flow and SCAN_NETLIST and SCAN_CHAINS in that folder.

.. list-table::
   :header-rows: 1

   * - Run
     - Chain
     - Bits compared
     - Mismatches
     - Result
   * - scan-sim
     - 0
     - 151
     - 0
     - pass
   * - scan-sim
     - 1 to 7, each
     - 64
     - 0
     - pass
   * - scan-sim-broken
     - 3
     - 64
     - 36, from cycle 1,528
     - fails, as intended
   * - scan-sim-broken
     - 0 to 2 and 4 to 7
     - 151 and 64
     - 0
     - pass

The simulation took 3.5 s, and the whole target 7 s. The same simulation passed on the netlists written from the same layout after the clock tree (4_cts.odb) and after detailed routing (6_route.odb), with the tree's buffers and the hold repair's delay cells in place, each in under 2 s of simulation.

Equivalence
-----------

``make equiv`` (tools/equivalence.mk) proves two netlists equal to the RTL. ``make equiv-synth`` takes the synthesized netlist build/bva/synth.v. ``make equiv-ci`` takes the CI flow's last netlist, build/bva/ci/placed.v, which holds the scan flops, the chains and the placement's buffers. Scan is compared in functional mode only, so the second check holds scan_en and test_mode at 0 and takes scan_out off both the reference and a copy of the netlist. The shift mode is covered by the shift simulation.

.. list-table::
   :header-rows: 1

   * - Setting
     - equiv-synth
     - equiv-ci
   * - netlist
     - build/bva/synth.v
     - build/bva/ci/placed.v, without scan_out
   * - reference
     - the RTL of design.json
     - the RTL, without scan_out
   * - inputs held
     - none
     - scan_en = 0, test_mode = 0
   * - clocks
     - clk_core, clk_link
     - clk_core, clk_link

Both checks compare free registers from any power-up state of the netlist, with the slow-corner cell library and the SRAM's timing view, so that the macros are compared at their pins. The pulse rule on clocks and resets is off, because the design has two clocks, so glitches and crossings are not judged here. An x in the reference must hold for either value (golden_x free). EQUIV_GOLDEN_X = dont_care relaxes that where a proof needs it. Each proof has a budget of 1,200 s. The checks run in the resolved folder build/dft/equiv/NAME with their inputs in its in/ folder, because the checker refuses paths through the build link and inputs in its own folder. Only exit code 0 passes. A difference (1), no answer within the budget (2) and a refused input fail.

``make equiv-broken`` changes the first nand2 cell of a copy of build/bva/synth.v into a nor2, and passes only if the checker reports the difference (exit code 1).

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Exit code
     - Proof time
   * - equiv-synth
     - synthesized, 31,169 cells
     - 0, equivalent
     - 14 s
   * - equiv-ci
     - placed and stitched
     - 0, equivalent
     - 14 s
   * - equiv-broken
     - synthesized, one gate changed
     - 1, not equivalent
     - 9 s

These were run with BUILD=build/dft/flow on the same layout as the shift simulation. ``make equiv-ci`` with EQUIV_CI_NETLIST naming the netlist of the routed layout (6_route.odb) also passed, in 101 s. There the checker also set aside 116 cells that only load a net, such as antenna diodes. The reference of this RTL has two findings of kind x, and both proofs pass with golden_x free all the same. The checker drops 61,198 cells of the placed netlist that have no function (56,868 tap cells and 4,330 end caps).
