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
5. Each SCD is connected to the previous flop's Q, and the first to scan_in. The loads on Q are not changed otherwise. The tie cell and buffers that drove scan_out are removed, a sky130_fd_sc_hd__buf_2 (scan_out_buffer_N) takes the last Q to scan_out, and global_connect joins the new buffers to the supplies. Later repair can resize or replace these buffers and add buffers after them. On release 1.5's final layout, run bva-20261223-0103, scan_out_buffer_0 is a buf_6, scan_out_buffer_2 a clkbuf_1 and scan_out_buffer_5 a buf_4. The repair replaced scan_out_buffer_7 by six inverters (two each of inv_2, inv_4 and inv_6), and each scan_out port is driven by a further buffer.

The step writes build/bva/scan_chains.json (for each chain its index, clock, length, ports, first and last flop, wire length and every flop in order) and build/bva/reports/scan_stitch.txt.

Counts on the final layout
--------------------------

On release 1.5's final layout, run bva-20261223-0103, the stitching step's scan_chains.json lists 12,584 scan flops: 1,440 in chain 0 and 1,592 in each of chains 1 to 7. The chain table above comes from the earlier runs it names, with 12,129 flops. The layout holds 263 copies of the six clock gates (186 sdlclkp_4, 39 sdlclkp_2 and 38 sdlclkp_1), each with the original's enable and scan_en. The clock stage made 253 of them, named u_cell_copy_N. Its load split then divided the loads of ten copies (six of void_label, three of void_seg and one of peak_gate) with a copy each, named u_cell_copy_N_r1, which keeps the CLK, GATE and SCE nets of the cell it splits. A count of the names without that suffix, as release 1.3's count of 258 was, misses these. The clock-power breakdown's pattern includes them.

Spare flops
~~~~~~~~~~~

The 142 spare flops of the spare groups (71 sdfxtp_1 and 71 sdfrtp_1, :doc:`floorplan`, section Spare cells) are placed after the chains are stitched and belong to no chain. Their CLK, D, SCD and SCE pins, and RESET_B on sdfrtp_1, are tied low, so they take no part in shift or capture. An sdfrtp_1 spare is held at 0 by RESET_B, and an sdfxtp_1 spare keeps its power-up value. A metal-only change that puts one into use must also put it on a chain of its clock, or state the loss of coverage (:doc:`integration`, section Spare cells).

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

Manufacturing test
------------------

The scan chains carry stuck-at test patterns. Each pattern loads every chain, applies one capture, and unloads the captured state while the next pattern loads. The patterns come from the project's own generator (scripts/atpg/) for the routed hand-off netlist, build/bva/views/bva.v, and the tester compares every unload bit that the generator does not mark unknown.

Test protocol
~~~~~~~~~~~~~

The tester runs one cycle of 40 ns (25 MHz, the scan-shift clock) for every step below. Within a cycle, inputs change at 0 ns, outputs are strobed at 15 ns, and a clock pulse, where the cycle has one, is high from 20 ns to 30 ns. Both clocks are low outside their pulses.

.. list-table:: Port values during the test
   :header-rows: 1

   * - Port
     - Value
     - Reason
   * - test_mode
     - 1 for the whole test
     - the reset synchronizers pass rst_core_n and rst_link_n straight to the clear pins, so the values shifted into the synchronizers never reset a domain
   * - rst_core_n, rst_link_n
     - 1, except in cycle B of a reset pattern
     - no register is cleared during shift or capture
   * - scan_en
     - 1 in shift cycles and cycle C, 0 in cycles A and B
     - registers take D only at the capture pulse, and every clock gate passes the clock while the chains shift
   * - scan_in[7:0]
     - the load bits in shift cycles, 0 otherwise
     -
   * - s_axis_tdata, s_axis_tuser, s_axis_tlast, s_axis_tvalid, m_axis_tready
     - the pattern's input values, applied at the start of its load and held until the next load starts
     - they settle long before the capture
   * - scan_out[7:0]
     - strobed in shift cycles (unload)
     -
   * - s_axis_tready, m_axis_tdata, m_axis_tlast, m_axis_tvalid
     - strobed in cycle A of a capture pattern
     - they depend on the loaded state and the inputs alone

.. list-table:: Cycles of one pattern
   :header-rows: 1

   * - Cycle
     - scan_en
     - Clock pulse
     - Action
   * - shift, 1,592 cycles
     - 1
     - clk_core and clk_link
     - load this pattern and unload the previous one
   * - A
     - 0
     - none
     - the clock-gate latches take their functional enables, outputs are strobed
   * - B
     - 0
     - clk_core alone, or clk_link alone, or none
     - capture in one domain; in a reset pattern one reset port is low for the cycle and neither clock pulses
   * - C
     - 1
     - none
     - scan_en settles before the unload

Every chain shifts for 1,592 cycles, the length of chains 1 to 7. Chain 0 has 1,440 registers, so its first 152 load bits are pad bits that leave the chain again unseen, and its unload is compared in the first 1,440 cycles only. A pattern takes 1,595 cycles and the last unload another 1,592.

Each pattern captures in one clock domain. In a clk_core capture the clk_link registers hold their loaded values, and in a clk_link capture the clk_core registers do. No pattern therefore captures a value launched by a capture edge of the other, asynchronous clock. The generator makes four kinds of pattern:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cycle B
     - Observed
   * - shift test (pattern 0)
     - nothing
     - the unload equals the load, a 0011 sequence in every chain
   * - capture clk_core
     - one clk_core pulse
     - the clk_core registers' D as selected by their clock gates, the outputs, and the unchanged clk_link registers
   * - capture clk_link
     - one clk_link pulse
     - the clk_link registers' D, the outputs, and the unchanged clk_core registers
   * - reset rst_core_n or rst_link_n
     - that port low, no clock
     - which registers the reset clears or sets; outputs are not strobed

A register behind a clock-gate copy captures only when the copy's enable (GATE, or SCE, which is scan_en) is high. The copy's latch is transparent while its clock is low, so it holds GATE through the capture pulse, and GATE has settled in cycle A from the loaded state.

Timing basis
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Path in the test
     - What bounds it
   * - scan shift, register to register through SCD, and scan_out
     - the scan_shift mode at 40 ns, signed off at the slow and fast corners
   * - scan_in to the first register of each chain
     - the scan_shift mode, which takes scan_in 8 ns after the clock edge. The tester changes scan_in 20 ns after the edge, 12 ns later, and the worst scan_in path at the slow corner has 28.138 ns of setup slack in the mode (run bva-20261223-0103, ``make scan-test-timing``, report.txt), so 16.1 ns remain at the tester's timing. At the fast corner (report_fast.txt) the worst scan_in path has 29.934 ns of setup slack and 0.215 ns of hold slack
   * - capture, register to register within clk_core or clk_link
     - the func mode, which times every such path at 13.333 ns (clk_core) or 20 ns (clk_link) for setup at the slow corner and for hold at the fast corner. The capture launches at the last shift edge and captures 80 ns later, and test_mode = 1 removes no path that the func mode times except the synchronizer outputs, which the bypass replaces
   * - capture across the link FIFO, from registers of the other domain
     - the func mode's maximum delay of 13.333 ns from the clk_link to the clk_core registers of the link FIFO and back. The other domain's registers last changed at the last shift edge, 80 ns before the capture edge
   * - clock-gate enables in capture
     - the func mode's clock-gating checks on GATE
   * - inputs to registers and registers to outputs
     - the func mode's port delays; the inputs are held from the start of the load and the outputs are strobed 35 ns after the last shift edge
   * - scan_en to the SCE pins and the clock gates
     - not timed by either mode, which both hold scan_en constant. The tester leaves 60 ns between a change of scan_en and the next clock edge, and the slowest path from scan_en, to a clock-gate copy's SCE, takes 9.246 ns at the slow corner and 3.202 ns at the fast corner (run bva-20261223-0103, ``make scan-test-timing``)
   * - rst_core_n and rst_link_n through the bypass to the clear pins (test_mode = 1)
     - the scan_shift mode's maximum delay of 13.333 ns from the reset ports, which holds test_mode at 1. The worst such path, rst_core_n to the RESET_B pin of a clk_core register of the link FIFO, takes 6.263 ns at the slow corner with 7.367 ns of slack, and 2.230 ns with 11.196 ns of slack at the fast corner (run bva-20261223-0103, ``make scan-test-timing``). In capture the resets are held. In a reset pattern the port falls 60 ns after the last shift edge and rises 60 ns before the next clock edge, with both clocks stopped

Unknown values
~~~~~~~~~~~~~~

The generator works in three-valued logic and marks as unknown (X) every unload bit whose value it cannot predict. Such bits are masked, not guessed:

* The SRAM read data are unknown in every capture. The memories are not initialized by the test, and the address and enable that reach them during the shift are whatever the chains hold. A read register of bva_sram (p0_rdata, p1_rdata) that loads in the capture is therefore masked, and one whose read flag (p0_read_q, p1_read_q) was loaded low keeps its loaded value and is compared.
* Logic that the SRAM read data reach is unknown where the read data decide its value, and known where another input decides it.
* The spare flops are on no chain and never clocked. The 71 sdfrtp_1 spares are held at 0 by RESET_B, and the 71 sdfxtp_1 spares keep their power-up value, which is unknown. Their outputs load nothing.

Nothing else is unknown in the capture model: every register is loaded, every input is driven, and the held ports are constants.

Fault list
~~~~~~~~~~

The faults are single stuck-at-0 and stuck-at-1 faults on every connected pin of every logic cell of the hand-off netlist, build/bva/views/bva.v (written from the final layout without fill, tap, decap and end-cap cells), and on every port bit. Antenna diodes (diode_2) have no output and carry none, and neither do the SRAM macros' pins: a fault on the net at a macro pin is counted at the cell that drives or loads it. An unconnected cell pin has no net and carries no fault. On run bva-20261223-0103's netlist (sha256 6dfdb6abdac6…) the list has 332,506 faults.

Equivalent faults are collapsed into one class where their faulty circuits are identical: the pins on one net with a single load, and an input of a cell whose fixed value alone sets the output (input stuck-at-0 of an and2 with its output stuck-at-0, input stuck-at-0 of a nand2 with its output stuck-at-1, and the like for every function in the library), where that input has no other load. That leaves 262,270 collapsed faults. The figures below are given both ways, and the uncollapsed ones are the ones that count.

Generator
~~~~~~~~~

``make atpg`` runs scripts/atpg/atpg.py on the hand-off netlist and scan_chains.json. It builds the capture model of the netlist from the cells' Liberty functions: each register's output is an input of the model and its next state an observation point, through its scan multiplexer, its clock gate's enable, its reset and whether its clock pulses in the pattern's kind. The model is three-valued, with the SRAM read data unknown. Faults are simulated 64 patterns at a time, with one fault at a time propagated through its fan-out (scripts/atpg/faultsim.c, compiled at the start of the run).

1. Random patterns, 64 at a time, for each kind in turn, until eight blocks in a row detect nothing new (one block for the reset kinds). A pattern is kept only if it detects a fault first.
2. A SAT problem for each fault that is left: the fault's fan-out cone and the fan-in of that cone, a good and a faulty copy in three-valued (dual-rail) form, and a detection at some observation point. A test found is filled with random bits and simulated with the other faults. A fault with no test under the protocol is tried again in the full-scan model, in which the SRAM read data are free inputs and the SRAM inputs are observed. No test there makes it redundant, and a test there alone makes it untestable under the protocol. The solver stops at 100,000 conflicts, a limit that gives the same answer on any machine, and a fault it stops on is listed as aborted.
3. Static compaction: the patterns are simulated in reverse order and a pattern that detects no fault not yet detected is dropped. A last simulation in file order gives the expected values and each fault's first detecting pattern.
4. Faults that stop a register or a clock gate from shifting when scan_en is high are simulated through the shift test itself (below).

The seed (ATPG_SEED, 1) and the thread count (ATPG_THREADS, pinned at 8 in scripts/atpg.mk) fix the result. Two runs on the same netlist gave byte-identical pattern and fault files. On run bva-20261223-0103's netlist the run took 572 s on 8 threads: 41 s of random patterns, 196 s of SAT (8,270 calls, 7 at the conflict limit), 280 s of shift-test simulation.

Fault classes
~~~~~~~~~~~~~

Every fault gets exactly one class. build/atpg/faults.txt lists each with its class, its first detecting pattern and its reason.

.. list-table:: Classes on run bva-20261223-0103's netlist
   :header-rows: 1

   * - Class
     - Reason
     - Faults
     - Collapsed
   * - detected
     - by a capture pattern (patterns 1 to 2,182)
     - 215,650
     - 153,792
   * - detected by the shift test
     - scan path: SCD pins, register outputs, scan_in and scan_out with their buffers
     - 51,274
     - 96,802 in all
   * -
     - clock path: clock ports, the tree's buffers and inverters, the gate copies' CLK and GCLK, and register CLK pins that reach a scan register
     - 31,650
     -
   * -
     - reset held during shift: a clear or set pin, or the reset tree behind it, stuck at its active value
     - 2,135
     -
   * -
     - scan enable at its capture value, shown by the shift test from an unknown state
     - 5,293
     -
   * -
     - scan enable at its capture value, shown by the unload with the register at 0 and at 1
     - 4,200
     -
   * -
     - scan enable at its capture value, shown from three random power-up states (evidence, not proof)
     - 4,240
     -
   * - tied
     - spare cells, whose inputs are on tie nets and whose outputs are open
     - 5,538
     - 5,588 in all
   * -
     - held by a constant in capture (tie cells, scan_en = 0, test_mode = 1) at the stuck value
     - 182
     -
   * - redundant
     - no test in the full-scan model (SAT)
     - 1,017
     - 1,676 in all
   * -
     - a register's scan enable stuck low where D and the scan input carry one signal, so the fault changes nothing
     - 646
     -
   * -
     - reaches no register or output (cells that only load a net)
     - 44
     -
   * - untestable under the protocol
     - loads only SRAM inputs (the wrappers' address and mask drivers, write data, enables)
     - 4,648
     - 3,959 in all
   * -
     - sources only SRAM read data
     - 3,772
     -
   * -
     - needs SRAM read data or an observed SRAM input (SAT: a test in the full-scan model, none under the protocol)
     - 1,523
     -
   * -
     - clock path of SRAM macros only
     - 164
     -
   * - not detected
     - scan enable at its capture value, not shown by the shift test
     - 523
     - 453 in all
   * -
     - aborted at the SAT conflict limit
     - 7
     -
   * - all
     -
     - 332,506
     - 262,270

The shift test shows a fault of the scan path, the clock path or a held reset by construction: the chain breaks, a register stops or holds a constant, and the 0011 sequence cannot pass. A load that reaches nothing, such as an antenna load cell beside a scan_out buffer, does not take a node off the scan path, a rule added to the generator in release 1.5 after the cross-check found two sampled faults before scan_out[7] and scan_out[1] wrongly called redundant. A fault that holds a register's or a clock gate's scan enable at its capture value (0) is different, because in shift the register then takes D, or the gate follows its functional enable, and whether that shows depends on the data. These faults are simulated through pattern 0's load and unload, cycle by cycle, with the good machine beside them. From an unknown power-up state 5,293 show. A register that holds its own value stays unknown from such a state, so a single register's fault is also run through the unload alone, with the register at 0 and at 1 and every register after it in its chain unknown, which covers every state it can reach: 4,200 more show both ways. The remaining 4,240 show from each of three random power-up states but are not proven from every one. They are counted as detected, and the coverage is also given without them.

Coverage
~~~~~~~~

.. list-table:: Coverage of run bva-20261223-0103's netlist (make atpg, seed 1)
   :header-rows: 1

   * - Figure
     - Uncollapsed
     - Collapsed
   * - fault coverage: detected over all faults
     - 94.57%
     - 95.55%
   * - test coverage: detected over all faults less tied and redundant
     - 96.73%
     - 98.27%
   * - test coverage without the 4,240 faults shown only from random states
     - 95.42%
     -
   * - patterns
     - 2,183: the shift test, 1,992 clk_core captures, 179 clk_link captures, 10 rst_core_n and 1 rst_link_n reset patterns
     -
   * - tester cycles
     - 3,483,477 (1,592 + 2,183 x 1,595)
     -
   * - test time at 25 MHz
     - 139.3 ms
     -
   * - unload bits masked as unknown
     - 412,032 of 27.5 million
     -

The test coverage target of 95% is met both with and without the faults shown only from random states. The largest class that keeps it lower is the SRAM boundary: 10,107 faults, untestable because the test neither observes the macros' inputs nor controls their read data. They lie on the SRAM wrappers' pin drivers and read registers (2,425 of them on cells with hierarchical names, in g_tile, u_edge_ram and u_accum, on the SRAM pin buffers and on clock leaves that feed SRAMs only) and on the logic between the registers and the nine macros, whose cells the flattened netlist names by number only, so no split by unit is given. A test-mode path that observes the SRAM inputs and controls the read data in bva_sram would recover most of them. It was not made or measured, since the target is met without it.

Release 1.6's netlist
~~~~~~~~~~~~~~~~~~~~~

Release 1.6 changed the layout, its clock tree, spares and repairs, but not the RTL, the synthesized netlist or the scan chains (12,584 flops, 1,440 in chain 0 and 1,592 in each of chains 1 to 7). ``make atpg`` on its hand-off netlist (run bva-20261223-0846, bva.v sha256 77f11ea65ec9…) gave the figures below, with the same generator and seed; the tables above stay those of release 1.5.

.. list-table:: Coverage of run bva-20261223-0846's netlist (make atpg, seed 1)
   :header-rows: 1

   * - Figure
     - Uncollapsed
     - Collapsed
   * - faults
     - 333,194
     - 263,331
   * - detected, shift test, tied, redundant, untestable, not detected
     - 215,365, 100,087, 5,344, 1,705, 10,191, 502
     - 153,746, 98,218, 5,212, 1,676, 4,049, 430
   * - fault coverage
     - 94.68%
     - 95.68%
   * - test coverage
     - 96.72%
     - 98.25%
   * - test coverage without the 4,248 faults shown only from random states
     - 95.42%
     -
   * - patterns
     - 2,181: the shift test, 1,990 clk_core captures, 179 clk_link captures, 10 rst_core_n and 1 rst_link_n reset patterns
     -
   * - tester cycles, test time at 25 MHz
     - 3,480,287, 139.2 ms
     -
   * - unload bits masked as unknown
     - 414,112
     -

The run took 613 s on 8 threads, with 8,441 SAT calls, 5 at the conflict limit. ``make scan-patterns`` simulated all 2,181 patterns on the routed netlist (27,176,915 bits compared, 0 mismatches), and ``make atpg-crosscheck`` found every sampled class in agreement (200 detections and 40 shift-test claims simulated, 60 reasons checked again).

Release 1.7's netlist
~~~~~~~~~~~~~~~~~~~~~

Release 1.7's ECO (run bva-20261223-0846-eco) puts 16 spare gates into use and moves two gate pins, and keeps every flop and chain of release 1.6. The generator had counted every cell named ``spare_*`` as tied; it now counts a spare as tied only while all its inputs sit on tie cells, so the used spares' faults are targeted like any others, and release 1.6's pattern file is unchanged by that. ``make eco-atpg`` on the ECO's hand-off netlist (bva.v sha256 1aacc189ed3b…) gave:

.. list-table:: Coverage of run bva-20261223-0846-eco's netlist (make eco-atpg, seed 1)
   :header-rows: 1

   * - Figure
     - Uncollapsed
     - Collapsed
   * - faults
     - 333,226
     - 263,305
   * - detected, shift test, tied, redundant, untestable, not detected
     - 215,450, 100,090, 5,283, 1,713, 10,191, 499
     - 153,773, 98,221, 5,151, 1,684, 4,049, 427
   * - fault coverage
     - 94.69%
     - 95.70%
   * - test coverage
     - 96.72%
     - 98.25%
   * - patterns
     - 2,170: the shift test, 1,980 clk_core captures, 178 clk_link captures, 10 rst_core_n and 1 rst_link_n reset patterns
     -
   * - tester cycles, test time at 25 MHz
     - 3,462,742, 138.5 ms
     -

Of the 96 faults on the 16 used spares, 89 are detected. The other seven follow from the edit: the inputs left on the tie (A1 and A2 of the a21oi used as an inverter, C of the nor3) cannot be shown stuck at 0, which the tie holds, and those two a21oi inputs stuck at 1 and A1 of each mux2 stuck at 1 are redundant, since each mux2 reads the count bit on both A1 and S. The two moved pins, _23445_/A and _40229_/A3, now share a net with the gate's other input, so each stuck at 0 is redundant too. ``make eco-scan-patterns`` simulated all 2,170 patterns on the ECO's routed netlist (27,040,730 bits compared, 0 mismatches), its two bad cases failed as they must, and ``make eco-atpg-crosscheck`` found every sampled class in agreement.

Release 1.8's netlist
~~~~~~~~~~~~~~~~~~~~~

Release 1.8 is synthesized from new RTL and laid out again, with 12,589 flops in the same eight chains (scan_chains.json of the build). ``make atpg`` on its hand-off netlist (run bva-20261224-0520, bva.v sha256 f73b1527603a…) gave the figures below with the same generator and seed. Release 1.7's ECO steps (``make eco-atpg`` and the rest) run at commit 798ed55.

.. list-table:: Coverage of run bva-20261224-0520's netlist (make atpg, seed 1)
   :header-rows: 1

   * - Figure
     - Uncollapsed
     - Collapsed
   * - faults
     - 341,282
     - 262,356
   * - detected, shift test, tied, redundant, untestable, not detected
     - 222,801, 100,220, 5,512, 1,741, 10,411, 597
     - 152,611, 98,127, 5,372, 1,668, 4,135, 443
   * - fault coverage
     - 94.65%
     - 95.57%
   * - test coverage
     - 96.70%
     - 98.21%
   * - test coverage without the 3,744 faults shown only from random states
     - 95.58%
     -
   * - patterns
     - 2,173: the shift test, 1,989 clk_core captures, 172 clk_link captures, 10 rst_core_n and 1 rst_link_n reset patterns
     -
   * - tester cycles, test time at 25 MHz
     - 3,469,701, 138.8 ms
     -
   * - unload bits masked as unknown
     - 415,584
     -

The run took 646 s on 8 threads, with 9,286 SAT calls, 4 at the conflict limit. ``make scan-patterns`` simulated all 2,173 patterns on the routed netlist (27,085,100 bits compared, 0 mismatches), and ``make atpg-crosscheck`` found every sampled class in agreement.

Release 1.9's netlist
~~~~~~~~~~~~~~~~~~~~~

Release 1.9 is synthesized from new RTL and laid out again, with 12,588 flops in the same eight chains. ``make atpg`` on its hand-off netlist (run bva-20261224-1709, bva.v sha256 cc508eb3e12e…), run by ``make signoff`` in a clean clone of commit ae62500, gave the figures below with the same generator and seed.

.. list-table:: Coverage of run bva-20261224-1709's netlist (make atpg, seed 1)
   :header-rows: 1

   * - Figure
     - Uncollapsed
     - Collapsed
   * - faults
     - 334,344
     - 262,990
   * - detected, shift test, tied, redundant, untestable, not detected
     - 216,876, 99,295, 5,424, 1,684, 10,533, 532
     - 154,199, 97,225, 5,295, 1,615, 4,199, 457
   * - fault coverage
     - 94.56%
     - 95.60%
   * - test coverage
     - 96.62%
     - 98.18%
   * - test coverage without the 3,868 faults shown only from random states
     - 95.44%
     -
   * - patterns
     - 2,201: the shift test, 2,006 clk_core captures, 183 clk_link captures, 10 rst_core_n and 1 rst_link_n reset patterns
     -
   * - tester cycles, test time at 25 MHz
     - 3,514,389, 140.6 ms
     -
   * - unload bits masked as unknown
     - 413,088
     -

The run took 571 s on 8 threads, with 8,485 SAT calls, 8 at the conflict limit. ``make scan-patterns`` simulated all 2,201 patterns on the routed netlist (27,439,763 bits compared, 0 mismatches), and ``make atpg-crosscheck`` found every sampled class in agreement.

Pattern file
~~~~~~~~~~~~

``make atpg`` writes the patterns to build/atpg/bva.pat, with the fault list (faults.txt) and the figures (coverage.json) beside it. The file is plain text, one record per line, in the spirit of STIL but simpler. Lines that start with ``#`` are comments.

.. list-table::
   :header-rows: 1

   * - Line
     - Meaning
   * - ``format bva-scan-patterns 1``
     - format name and version
   * - ``design bva``, ``netlist_sha256 HASH``
     - the netlist the patterns were made for; a simulation of another netlist stops
   * - ``shift_period_ns 40``, ``shift_cycles 1592``
     - the shift clock and the cycles of one load
   * - ``chain I CLOCK LENGTH``
     - one line for each chain, 0 to 7
   * - ``inputs NAME ...``, ``outputs NAME ...``
     - the data inputs that ``pi`` drives and the outputs that ``po`` strobes, in order, as port bits (s_axis_tdata[5])
   * - ``pattern N KIND``
     - starts pattern N: ``shift``, ``capture clk_core``, ``capture clk_link``, ``reset rst_core_n`` or ``reset rst_link_n``
   * - ``pi BITS``
     - the data inputs, one character each
   * - ``load I BITS``
     - chain I's registers after the load, one character each, first character for the register after scan_in (the order of scan_chains.json)
   * - ``po BITS``
     - the outputs expected in cycle A, 0, 1 or X (not compared)
   * - ``unload I BITS``
     - chain I's registers expected after cycle B, in the load's order, 0, 1 or X
   * - ``end``
     - ends the pattern

A tester program shifts the bit for register S - 1 - k of each chain into scan_in in shift cycle k, where S is shift_cycles and a chain shorter than S takes a 0 pad bit where S - 1 - k is not a register, and compares scan_out in shift cycle k with the unload bit of register L - 1 - k of the previous pattern, for k below the chain's length L.

Checks of the patterns
~~~~~~~~~~~~~~~~~~~~~~

Three project steps of ``make signoff`` check the patterns in the simulator, on the hand-off netlist with the kit's cell models (FUNCTIONAL, no timing checks) and the SRAM model, from unknown register values. The testbench tests/scan/scan_pattern_tb.sv applies the protocol above cycle by cycle, and scripts/atpg/pattern_sim.py writes its data from the pattern file, after checking the file's netlist hash and chain lengths against the netlist and scan_chains.json.

``make scan-patterns`` simulates every pattern fully serially: the patterns are cut into THREADS slices, each slice starting with its own load, and the slices run side by side. Every bit that the file does not mark X is compared, and an unknown value at a compared strobe counts as a mismatch.

``make scan-patterns-bad`` runs two cases that must fail. One inverts an expected bit (PATTERN_FLIP, pattern 0, chain 3, register 0). The other ties one pin in a copy of the netlist to the fault's value: the first capture detection in faults.txt (PATTERN_FAULT and PATTERN_FAULT_ON), and runs the pattern that claims it.

``make atpg-crosscheck`` (scripts/atpg/crosscheck.py) draws a sample with a fixed seed (7): 200 faults of the detected class, 40 of the shift test's class and 60 of the redundant and untestable classes. Each detected fault is injected into a copy of the netlist and its first detecting pattern simulated (pattern 0, the shift test, for the shift class), and it must give a mismatch. Each redundant or untestable fault has its reason checked again by other means: a structural reason by a walk over the netlist itself, forward to the pins and ports it reaches or back to its sources, and a SAT reason by a second solver (yices-sat, where the generator uses z3) on the same encoding. Any disagreement fails the step. ``make atpg-crosscheck-bad`` plants two wrong claims in a smaller sample, a detection credited to pattern 0 and an SRAM fault given the reason "reaches no register or output", and passes only if both disagree and nothing else does.

.. list-table:: Checks on run bva-20261223-0103's netlist and the patterns of ``make atpg``
   :header-rows: 1

   * - Step
     - Result
   * - scan-patterns
     - 2,183 patterns, all serial in 4 slices: 27,204,297 bits compared, 0 mismatches, 147 s
   * - scan-patterns-bad, inverted bit
     - pattern 0 fails with 1 mismatch, chain 3 register 0, as intended
   * - scan-patterns-bad, injected fault
     - _21548_/A stuck at 0 detected by pattern 3 (chain 3, register 1,237), as intended
   * - atpg-crosscheck
     - 200 of 200 detected faults and 40 of 40 shift-class faults give a mismatch (71 s of simulation); 60 of 60 reasons agree (23 loads only SRAM inputs, 20 sources only SRAM read data, 10 needs SRAM data, 4 scan enable stuck low with D and the scan input on one signal, 2 no test in the full-scan model, 1 load-only cell on a clock net)
   * - atpg-crosscheck-bad
     - both planted claims disagree, and nothing else

The first run of the cross-check in release 1.4 reported one disagreement, on clk_core_free_1_10/X, a clock buffer that feeds SRAM macros only: the check's own parsing took every site whose name starts with clk\_ for a port. It now tells ports from cell pins by the netlist's port list. On run bva-20261223-0008's netlist the first run of the cross-check found two of the 60 sampled reasons wrong. The generator had called two faults before scan_out[7] and scan_out[1] redundant, because an antenna load cell beside the scan_out buffer took their node off the scan path, and the shift test detects them. With the generator fixed (section Fault classes) the sample agrees in full. Every figure above comes from the fixed generator, on run bva-20261223-0103's netlist.

CI runs the same steps on the netlist of its placed layout, short: the generator with one stalled block before the SAT step, at most 200 SAT faults and one random start for the scan-enable faults, 40 patterns simulated, both bad cases, and a cross-check of 20, 5 and 10 faults.

What the test does not cover
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The SRAM arrays and their periphery. The design's modes have no memory test, and the patterns treat the macros as unknown sources and unobserved loads.
* Transition and other at-speed faults. Every capture is at the 25 MHz test clock, so a delay defect that fits in 80 ns escapes. The capture paths are timed at speed only by the func mode's sign-off.
* Bridging, open and other defect models than single stuck-at faults, and IDDQ.
* The 530 faults not detected (above), and the faults shown by the shift test only from random states (4,240), which no test is proven to catch from every power-up state.
* The test protocol's own timing where no signed-off mode covers it: scan_en's changes (measured, not signed off) and the tester's scan_in timing, whose margin was measured against the scan_shift mode.
* The spare cells, which are tied and belong to no chain. A metal-only change that puts a spare into use needs new patterns from ``make atpg`` on the changed netlist.
* The pattern file has not been run on a tester or converted to a tester's format. Its timing is the protocol above.
