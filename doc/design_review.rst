Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and were given only the requirements and the plan. Each finding below came with a failing case worked through the plan. The fix is in the specification, and the last column names the test or run that covers it (see :doc:`verification` for the testbench runs and :doc:`model` for the model tests).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A radius-25 ball with one void of radius 8 (201 px): inside the void every pixel equals its 7x7 mean, so only a rim of 22 to 75 px was flagged, in up to 11 pieces
     - serious
     - a void is an 8-connected region of pixels at least t_low above the mean holding a seed at least t_high above it
     - model test R1 (voids of radius 3, 5, 8 and 11), testbench run ``review``
   * - R2
     - a centre on the pixel grid with the true centre at (31.5, 31.5) put background pixels inside r, and a void-free ball reported 6 to 9 voids
     - serious
     - voids are judged only within r - m of the centre (m = void_margin, default 1); ball area still counts every pixel within r
     - model test R2, testbench run ``review``
   * - R3
     - with the centre half a pixel off, the winning bin held 0.57 to 0.75 of 4 sqrt(2) r, so f = 0.7 rejected a perfect ball
     - serious
     - bins r - 1, r and r + 1 are summed for the acceptance test
     - model test R3, testbench run ``review``
   * - R4
     - stepping with the gradient, which points out of a dark ball, peaked at a bright void
     - serious
     - lanes step against the gradient, with the invert bit for bright balls
     - model test R4, testbench runs ``review`` and ``config``
   * - R5
     - rst_link_n at beat 1,536 left the cut tile's votes in the banks, and a tile whose last beat was accepted just before the reset had an outcome that depended on synchronizer latency
     - serious
     - a discarded tile ends like any tile for the accumulator (scan and clear without a result); rst_link_n no longer clears the link FIFO, and a marker written at its release discards the cut packet, so a tile whose last beat was accepted always completes
     - testbench run ``link_reset`` (reset at beat 1,536 followed by a smaller off-centre ball; reset one link cycle after a tlast handshake)
   * - R6
     - rst_core_n released in clk_core only cleared clk_link registers, so s_axis_tready could go metastable and lose beat 0; the mirror case held for rst_link_n
     - serious
     - each reset is released through a synchronizer in every domain whose registers it clears
     - sign-off crossings check; testbench runs ``link_reset`` and ``core_reset`` with releases stepped over one clk_link period and a beat offered in the first cycle after each release
   * - R7
     - a 0-to-255 edge gives a gradient of 1,020, which wrapped to -4 in a 10-bit field and sent the votes away from the centre
     - serious
     - gx and gy are stored halved
     - model test of the edge word at 1,020, testbench run ``review``
   * - R8
     - a vote RAM facing its read port inward moved the counter write to the fifth edge, outside the two-vote forwarding, and a vote three slots later was lost
     - serious
     - every row macro faces port 0 toward the central band, and the write stays on the fourth edge
     - CI floorplan check of macro orientation; unit bench of the bank with votes to one word 1, 2 and 3 slots apart; Murphi model of the bank pipeline
   * - R9
     - no register drives the SRAMs' addr and wmask pins within their 0.04 ns transition limit (sdfxtp_4 gives 78 ps)
     - serious
     - a strong inverter inside the SRAM wrapper drives each such pin and is placed at it (an inv_8 at first; an inv_16 since the inv_8 reached 0.051 ns at the slow corner)
     - sign-off electrical check at every corner; max-transition report of the placed layout
   * - R10
     - one-entry queues at four lanes needed 4,230 cycles for a 184-point ring, over the 3,072-cycle period
     - serious
     - collision queues of four entries, four lanes, and the throughput measured by the cycle model and the workload run
     - cycle model (see :doc:`model`); testbench workload figures tile_cycles and edge_points
   * - R11
     - the link FIFO's store-to-read paths had no timing bound
     - minor
     - the store-to-read paths get the same set_max_delay -ignore_clock_latency with set_false_path -hold as the pointers, and are listed as a qualified crossing
     - sign-off constrained and crossings checks
   * - R12
     - a saturating counter compare could never fire, so its mutants could only survive
     - minor
     - plain increment, with the 8,192-vote bound stated
     - assertion of the bound in the reference model

The review found the memory halves, the two-vote forwarding depth (with the orientation of R8), the tile schedule, the outline, the pin counts per edge, the half-cycle SRAM read path and the I/O budgets to close. It judged the clock insertion delay tight (about 2.9 to 3.1 ns estimated against 3.2 ns), and that figure is measured on every clock tree.

Review of the specification
---------------------------

The specification changed the plan in six places (the link reset and its marker, the per-half tile context, the centre as the largest 3x3 window sum, Bresenham stepping, the result fields and overflow rules, and the ownership of the shared RAM ports). These were reviewed the same way, by a reviewer who had no part in them and was given the requirements, the plan, the first review and the specification only.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - rst_link_n asserted within about a nanosecond of the clk_link edge that takes a beat: s_axis_tready clears at once but the FIFO pointer is not reset, so the pointer can advance over a half-written entry and lose a tlast
     - serious
     - an input register, which only rst_core_n clears, takes every accepted beat before the FIFO; the source holds s_axis_tvalid low while rst_link_n is asserted, as AXI4-Stream requires
     - unit bench of the link receiver (about 40 resets at random phases, order of beats and markers); testbench runs ``link_reset``
   * - S2
     - a tile cut by rst_link_n never has a result, and its half was released only when a result was queued, so the tile two later waited for ever
     - serious
     - every tile packet counts in the alternation; a discarded tile passes through the accumulator and the analysis without a result, and the analysis then releases its half
     - testbench runs ``link_reset`` and ``core_reset`` (tiles after each cut tile)
   * - S3
     - a flat void of radius 14 (31% of the ball) was reported as about 10%, so a ball that should be rejected passed
     - serious
     - a void's area counts, in every row, the columns between its leftmost and rightmost candidates after the row's merges, so a ring counts what it encloses
     - model test R1 with its bounds in the specification; testbench run ``review``
   * - S4
     - the text let a queue with room take a vote in a cycle in which another queue stalled the lanes, and the same vote again in the next cycle
     - minor
     - no queue takes a vote in a stall cycle
     - Murphi model of the crossbar; accumulator unit bench with every lane on one counter
   * - S5
     - a long packet cut by rst_core_n after its 2,048th beat was said both to keep and to lose its result
     - minor
     - only rst_link_n leaves that result
     - testbench run ``link_reset`` (rst_link_n in the drain of a long packet)
   * - S6
     - a source that resumes a packet after rst_core_n sends the rest of a configuration packet, which was then committed as a new packet
     - minor
     - the interface states that the rest of a resumed packet is taken as a new packet, and that the source must start a new packet after either reset
     - testbench run ``core_reset`` (a configuration packet and a tile resumed after rst_core_n)

The reviewer found the marker order, the FIFO's behaviour when full at a release, both reset orders, the centre hand-off, the RAM port ownership, the vote and scan gaps, the contention at four lanes and four entries (at most 2,773 cycles a tile), Bresenham stepping within 32 steps up to radius 31, the 3x3 window sums within the scan, the result fields, the diameter rule (0.18 px mean error over 87 balls) and the mirrored void test to close.

Second review of the plan
-------------------------

A second reading of the plan and the requirements, in which nothing was run, raised four cases. Each was checked against the specification and the design as they stand.

.. list-table::
   :header-rows: 1
   :widths: 4 34 34 28

   * - No.
     - Case
     - Outcome
     - Covered by
   * - P1
     - a flat 15x15 void is measured as its rim, at least 36% too small
     - fixed with S3: each void's area counts the columns between its leftmost and rightmost candidates in every row
     - model test R1; void labeller unit bench (600 maps of rings, half rings and combs); testbench run ``review``
   * - P2
     - with invert set, a void darker than a bright ball is not found
     - fixed: invert mirrors the void test (S - 49 p) as well as the vote direction
     - testbench run ``config`` (an inverted ball with one dark void, reported as one void)
   * - P3
     - after rst_core_n alone, a source that was not reset sends the rest of its packet, which the block takes as a new one
     - settled in the interface: the rest of a resumed packet is a packet of its own, so the rest of a configuration packet (whose first beat has tuser[16] low) and the rest of a tile each give a framing-error result, and the configuration stays at its reset values; the source should start a new packet after either reset
     - testbench run ``core_reset`` (a configuration packet and a tile resumed after rst_core_n)
   * - P4
     - rst_link_n asserted in clk_core just before an edge could corrupt an edge-list write of the tile that must finish
     - applies in clk_link, though rst_link_n reaches no clk_core register: the marker flag and s_axis_tready, cleared at once by the link reset, fed the write pointer's next value, the store's write enable and the input register, which rst_link_n leaves uncleared. The link reset now reaches the write side through two more clk_link flops, which clear the marker flag and the ready that the handshake uses at an edge, and only the port's s_axis_tready falls at once. rst_core_n clears the write side with the FIFO pointers, and every register and SRAM word that it leaves uncleared is written again before it is read after the release (the vote banks' clear pass, the tile's own writes), so a half-settled capture at its assertion reaches no result; this follows from the RTL and the specification's Resets and was not simulated
     - link receiver unit bench (rst_link_n falling 0.15 ns and 10.3 ns before an edge in four states: write_en, write_bin_next and accept hold until the edge, and one marker is written after each release); sign-off crossings check (the raw resets reach only their synchronizer chains)

Review of the clock tree plan
-----------------------------

The clk_core tree was changed from the tool's tree to one built by the flow's
own script, with copies of the clock gates near their registers
(:doc:`floorplan`, section Clock tree). The changed plan, the definition of
insertion and skew in the specification and the script were read by a
reviewer who had no part in them, with the requirements. The reviewer read
an intermediate version (fanouts 4 and 4), and the outcome column says what
became of each case in the final plan.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Case
     - Severity
     - Outcome
     - Covered by
   * - C1
     - the plan described fanouts of 4 and 4 and seven stages while the script had moved on, and the floorplan still gave midpoint arrivals
     - serious
     - fixed: the plan, the tables and the script describe one tree (fanouts 2, 2, 4 and 2, eight cells from the pin), and every figure is a late arrival
     - runs bva-20261221-1543 (three draws), runs/clock_trees.rst
   * - C2
     - pads, not the structure, balance the tree (629 pads on 554 of 1,160 leaves on the reviewed draw), and the plan said otherwise
     - serious
     - stated in the plan: 522 pads on 475 leaves on the final layout, chosen at the slow corner; a free buffer matched to the gate copy's delay was not tried
     - clock check at all three corners on three draws
   * - C3
     - a sixteenth's inverter drove 20 gate copies over up to 1 mm at a 0.7 ns slew, and its gate copies took 0.64 ns
     - serious
     - fixed: the last two levels split in four and then two, so that a tap drives about ten drivers; splitting by span as well was tried and was slower
     - runs/clock_trees.rst, trials at the tree and at global route
   * - C4
     - insertion 3.29 to 3.32 ns at ss_100C_1v60, over 3.2 ns
     - serious
     - fixed by C3: 3.127 to 3.200 ns by the clock check over three draws; draw 2 has no margin
     - ``make clock-check`` on runs bva-20261221-1543, -d2 and -d3
   * - C5
     - the integration notes gave the tool's tree with a buf_2 port driver, and no earliest arrival for balancing hold at the chip
     - serious
     - fixed: :doc:`integration` gives the latest late arrival, the earliest early arrival, the skew, the SRAM pins and the mean register arrival at each corner of the final layout
     - ``make clock-check`` and ``make views`` on run bva-20261221-1543
   * - C6
     - the equivalence of the copied gates to the RTL was claimed but not run
     - serious
     - run: the sign-off command's equivalence check of the routed netlist, with 187 gate copies, passed
     - sign-off run on bva-20261221-1543 (equiv)
   * - C7
     - the typical and fast corners were claimed to meet both targets without a measurement
     - minor
     - measured by the clock check on three draws
     - ``make clock-check``
   * - C8
     - one pad round left the skew over 0.6 ns at the clock stage (0.61 to 0.65 ns), which the hold repair then worked on
     - minor
     - kept: a second round after global routing brings it to 0.455 to 0.487 ns, and hold passes at every corner in the sign-off run
     - sign-off run on bva-20261221-1543 (slack)
   * - C9
     - table and text disagreed (skew said to meet at the clock stage, stage counts, run names that were no final DEF times)
     - minor
     - fixed in the plan and runs/clock_trees.rst; the three draws share the stem of one final DEF minute and carry -d2 and -d3
     - runs/stage_wns.csv, runs/runs.csv
   * - C10
     - tree cells go to the raw centre of their drivers, which can lie inside a macro
     - minor
     - kept: legalization moves them; the centre inverter moved 27 um out of the edge RAM; no check of the displacement was added
     - not covered
   * - C11
     - the floor used half the fitted met4 resistance without saying so
     - minor
     - fixed: the floor now uses the fitted 0.464 ohm a micron (2.2 to 2.3 ns with the derate)
     - :doc:`floorplan`, section Floor
   * - C12
     - a comment said that the tree builder adds the leaf level under each gate copy
     - minor
     - fixed: the tree builder builds clk_link's tree alone
     - flow/cts.tcl

The reviewer found the definition of insertion and skew to cover every sink
and corner, the polarity of every branch right, every sink clocked on its own
branch (11,144 registers and 18 SRAM pins on clk_core leaves, 1,440 registers
on clk_link), and hold positive after the pads. Not checked by the reviewer:
the timing of the copied gates' enables, hold in scan shift across padded
leaves, hold at the SRAM inputs behind padded SRAM clocks, and the clock
power. The sign-off run on the final layout times the first three.

Release 1.1 changed the tree again (runs/clock_trees.rst, section Release 1.1),
and the changed tree was not read by a reviewer. Against the cases above: the
free buffers are now clkbuf_4, close to a gate copy's delay, and the balancing
slows cells before it adds a pad, so that C2's pads fell to 212 on the final
layout, run bva-20261221-2119; C3 and C4 gave way to gate copies over at most
three leaves and split top inverters, with 2.595 to 2.641 ns of insertion over
three draws; C6 was run again, the sign-off's equivalence check passing on run
bva-20261221-2119 with 263 gate copies; and C10 still holds, since the split
top inverters are placed together and legalized apart. The clock power that
the reviewer did not check is now measured by kind of cell.

Release 1.2 changed the tree once more and added spare cells (runs/clock_trees.rst, section Release 1.2, and :doc:`floorplan`, section Spare cells), and neither was read by a reviewer. Against the cases above: the slew repair now copies top inverters beside themselves, so C10 holds for the copies too; C6 was run again, the sign-off's equivalence and RTL checks passing on run bva-20261222-0344 with 261 gate copies, several of them copies made by the repair, and with the spares, whose outputs are open; and C2's pads fell to 42.

Review of release 1.2's tree and spares
---------------------------------------

For release 1.3 a reviewer who had no part in them read the specification,
:doc:`floorplan` (sections Clock tree and Spare cells), flow/clock_tree.tcl
and flow/spares.tcl, with parts of the other flow scripts, for about ten
minutes, and hunted faults in scan shift with the rebuilt tree and the clock
gates in test mode, hold at ff after the slew copies, the spares in scan
insertion, equivalence, the hand-off netlist and LEF, and what an ECO that
takes a spare must rewire. The reviewer ran no tool. It found no fault in
scan shift or in hold with the slew copies; the sign-off's timing of the
scan-shift mode and of hold at ff passes on the final layout.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An ECO that takes a spare gate moves an input off the group's tie
       net, and ``make spares-check`` then fails the layout, since it
       requires every spare input tied: the check blocks the very change
       the spares are for.
     - serious
     - fixed: scripts/check_spares.py takes ``--used``, a list of the spares
       taken (eco/spares_used.txt, read by ``make spares-check`` when
       present); listed spares are exempt from the tie check, a listed
       spare still fully tied fails, and the spares left in each group are
       reported
     - ``make spares-check-used`` wires spare_0_nand2_1_0's A pin onto
       rst_core_n in a copy of the final layout and shows the three cases:
       fails without the list, passes with it, fails with a list naming a
       still-tied spare; run on run bva-20261222-0747
   * - R2
     - The recipe for a spare flop leaves it out of scan, gives no guidance
       on which clock branch to take (a leaf under another unit's gate
       stops it when that unit idles), and the stitch's clock trace stops
       at the conb tie, so a rewired flop's chain cannot be found from the
       scripts.
     - serious
     - fixed in part: doc/integration.rst, section Spare cells, lists the
       rewiring (clock from a leaf under the same gate, reset after the
       test_mode bypass, SCE on scan_en, SCD spliced into a chain of its
       clock with scan_chains.json updated and ``make scan-sim`` rerun);
       doc/clock_leaves.csv (``make clock-leaves``) gives every leaf buffer
       with the gate above it
     - open in part: no trial ECO has put a spare flop into a chain and run
       the scan simulation on it
   * - R3
     - The ECO stage could not complete a metal-only change (no
       incremental route or refill after an edit), and nothing checks that
       a change left the base layers alone.
     - serious
     - fixed in part: flow/eco.tcl now routes incrementally, runs the
       detailed router and places the fillers again after its edits; the
       guard for a metal-only change is the sign-off command's ``[frozen]``
       table keeping base_layers, pins and outline against release 1.3's
       final DEF, documented in doc/integration.rst
     - the ECO round ran on the three draws of release 1.3 with 43, 5 and
       54 hold buffers and a clean router DRC; open in part: the
       ``[frozen]`` guard has not been run on a trial metal-only change
   * - R4
     - The spare flops carry no dont_touch, so a repair could resize or
       remove them.
     - minor
     - not changed: a dont_touch spare flop stops the tree builder
       (ODB-0370), so the flops stay free; ``make spares-check`` reports the
       spare cells of each kind (140 flops on the final layout)
     - open; not tried again in this release
   * - R5
     - doc/dft.rst says nothing of the 140 spare flops and gives stale
       counts of scan flops and gate copies.
     - minor
     - fixed: doc/dft.rst states that the spare flops are in no chain and
       gives the counts of run bva-20261222-0747. Its count of gate copies
       (258, by name) differed from the clock-power script's 261 until
       release 1.4: the tree's load split adds a copy named
       u_cell_copy_N_r1 beside three void_seg copies, so 261 is the count
     - doc/dft.rst, section Counts on the final layout
   * - R6
     - The flow repairs no hold in scan shift; only sign-off times that
       mode.
     - minor
     - not changed: the sign-off's scan_shift mode times hold at every
       corner and passes on the final layout
     - open as a flow gap; sign-off covers it

Review of the scan test protocol
--------------------------------

For release 1.4 a reviewer who had no part in it read the requirements' section Clocks, :doc:`dft` (with the new section Manufacturing test: Test protocol, Timing basis and Unknown values), :doc:`interface` (section Resets) and, to work cases through, the RTL of the resets, synchronizers, SRAM wrapper, clock gate and link receiver and both constraint files, for about ten minutes, before the released patterns were made. Trial runs of the generator on development versions of it had already begun while the protocol was being written, so the review did not precede every pattern; none of its findings changed a cycle or a port value of the protocol, only its timing table and text. It hunted faults in the reset synchronizers' loaded values, the clock-gate copies in capture, the link FIFO crossing in a one-domain capture, SRAM read data and the wrapper registers, the spare flops, the scan_out buffers, chain 0 against chains 1 to 7 and the timing basis. It found no serious fault: with test_mode high no loaded synchronizer value clears a domain, the gate latch holds GATE through the capture pulse, every crossing starts at a register unchanged for 80 ns, and dout reaches only the read registers, whose masking matches the RTL. It ran no timing, and it did not read the generator.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The timing basis put the output strobe 55 ns after the last shift edge; the edge is at 20 ns and the strobe at 40 + 15 ns, so it is 35 ns.
     - minor
     - fixed in :doc:`dft`, section Timing basis
     - the protocol's cycle table; ``make scan-patterns`` strobes the outputs at that time
   * - P2
     - The timing basis said that the scan_shift mode does not bound the reset ports, but bva_scan_shift.sdc has a 13.333 ns maximum delay from them with test_mode held at 1. Whether it applies without an input delay on the ports was not shown.
     - minor
     - fixed: ``make scan-test-timing`` reports the bound applied, worst path rst_core_n to a gate copy's GATE at 6.987 ns with 5.956 ns of slack at the slow corner; the row now says so
     - ``make scan-test-timing`` on run bva-20261222-0747
   * - P3
     - The spare flops were said to hold their reset value and to have unknown outputs; the sdfrtp_1 spares are held at 0, and only the sdfxtp_1 spares, which have no reset, are unknown.
     - minor
     - fixed in :doc:`dft` (Spare flops, Unknown values) and :doc:`integration` (Spare cells)
     - the generator's model leaves spare outputs unknown and unloaded; the spare faults are tied
   * - P4
     - The scan_shift mode takes scan_in 8 ns after the clock edge; the tester changes it 20 ns after the edge, 12 ns later, so sign-off does not time the tester's scan_in path.
     - minor
     - measured: the worst scan_in path has 28.321 ns of setup slack in the mode at the slow corner, 16.3 ns at the tester's timing; the constraint was not changed, as the release keeps the constraints
     - ``make scan-test-timing``; :doc:`dft`, section Timing basis
   * - P5
     - The stitching text names a buf_2 at each scan_out; on the final layout five are buf_4 and each port has a further output buffer.
     - minor
     - fixed in :doc:`dft`, section Scan insertion
     - the generator classes their faults in the shift test's scan path
   * - P6
     - The final layout has 261 clock-gate copies, not the 258 of :doc:`dft`; the three extra u_cell_copy_N_r1 copies share CLK, GATE and SCE with their siblings.
     - minor
     - fixed in :doc:`dft`, section Counts on the final layout (review finding R5)
     - the generator's model traces all 261 copies

Review of the SRAM corner timing
--------------------------------

For release 1.5 a reviewer who had no part in it read the requirements' section Clocks and known risks, the evidence table (:doc:`closure`, section SRAM corner timing), the tolerance of release 1.4's layout (runs/sram_tolerance_1_4.rst), the first version of the change (copies of the SRAM view scaled by 2.30 and 0.55, with their slews, read by the flow and, through the macro's library table, by sign-off) and the flow's handling of the views, for about ten minutes, before the release's layouts were run. It ran the evidence check on bad copies of the figures, compared the copies with the kit's view and read sign-off's timing of release 1.4's layout under both versions. It did not run the flow or sign-off. Five findings were serious and five minor.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The sign-off run and the trial flow run had read copies scaled by 2.30 and 0.55 while the figures had been raised to 2.40 and 0.50, and nothing tied the copies to the figures.
     - serious
     - the technology set-up records the figures in tech.json; the evidence check reads them and the first line of every copy, and fails on a copy that names other factors
     - ``make sram-evidence-check``; ``make sram-evidence-bad`` (a copy that names x2.3 fails)
   * - C2
     - With copies given to sign-off as the macro's slow and fast views, its note that paths touching the macro rest on a typical-only view disappeared, and so did its rule of 10% on such instances, so the constraints' 10% derate stood unguarded.
     - serious
     - sign-off reads the kit's typical view again; the figures enter both mode constraint files as derates in sign-off's sessions of each corner, and only the flow reads scaled copies, one side of each corner
     - sign-off's note and sdc check on every run since; ``make sram-arc-compare`` (flow and sign-off arcs equal)
   * - C3
     - The evidence check passed a slow delay of 2.05, below the cells' 2.107 at the first index point, and any fast hold figure, although a figure below the cells' smallest hold ratio (0.427) is the harder side for a negative hold value; the committed fast hold figure 0.55 was kinder than the evidence.
     - serious
     - bounds from both table points and the drivers, and an upper bound on the fast hold figure; the fast hold figure set to 0.42
     - ``make sram-evidence-bad`` (2.05 and 1.00 fail)
   * - C4
     - The sibling's 100 C view was left out partly because its ratio exceeded the cells' bound, a test that the macro family's own data could never pass.
     - serious
     - left out on its own data only (delay and period x13.17, clock energy /13.18, one scale factor); the closure reference and the integration notes give what it would mean if real (about 15 times, against a tolerance of about 8)
     - :doc:`closure`, section SRAM corner timing; :doc:`integration`, section SRAM timing
   * - C5
     - The integration notes and the clock check's description still said that the typical view is used at every corner, the figures' file cited a section that did not exist, and the evidence table was an orphan page.
     - serious
     - the sections rewritten; the table is included in :doc:`closure` and no longer a page of its own
     - this manual
   * - C6
     - One figure served both sides of a corner: the early read arc at the slow corner was 2.16 times typical and the late one at the fast corner 0.55.
     - minor
     - each corner scales one side only (slow late, fast early); the other side keeps the typical view and the 10% derate
     - the derate table in :doc:`closure`; ``make sram-arc-compare``
   * - C7
     - The capacitance figure of 1.00 rests on sibling views that keep the same capacitance at every condition; the cells' clock-pin capacitance grows by 3.6% at the fast corner.
     - minor
     - not changed: sign-off cannot scale a pin's capacitance, and the flow keeps the typical figure to time as sign-off does; the SRAM clock-pin arrivals at the fast corner stay estimates
     - listed under Not covered in :doc:`integration`
   * - C8
     - The copies rewrite the header's voltage and temperature and keep the typical power tables.
     - minor
     - kept: only the flow reads the copies, and power and IR drop are judged by sign-off at the typical corner with the specification's 4 mA a macro
     - sign-off's power and ir checks
   * - C9
     - The test-timing report checks scan_in hold at the slow corner only.
     - minor
     - ``make scan-test-timing`` adds a session at the fast corner with the fast copy on the early side
     - ``make scan-test-timing``
   * - C10
     - The clock check records the rising edge at the SRAM clock pins, while the read starts at the falling edge.
     - minor
     - the check reports the falling edge's arrival at the 18 SRAM clock pins and holds it to the insertion limit
     - ``make clock-check`` on the release's draws

Review of release 1.6's extraction, tree and spares
---------------------------------------------------

For release 1.6 a reviewer who had no part in it read the requirements' sections Clocks and Clock tree, the extraction measurements (runs/extraction_1_6.rst), the tree stage's change (top cells moved halfway out, repeaters on hops over hop_max) and the spare mix, for about ten minutes, before the release's layouts were run. It read the diffs, release 1.5's final layout and parasitics and the kit's Liberty tables. It did not run the flow or sign-off, so findings R1 and R3 were worked on release 1.5's placement. Five findings were serious and five minor. The trial layouts of the reviewed version had already shown R3 and R4 (clock-pin slew up to 199 ps behind legalized repeaters, insertion 3.083 ns on draw 1).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The halfway move also applied at the centre node, whose children each load about 0.20 pF, so the centre cells moved apart and the trunk's hop to one of them (839 um on release 1.5's places) took a repeater ahead of half the die.
     - serious
     - no move at the centre, and a move only while the wire from the stage above stays within hop_max
     - the tree stage's log (hops repeated); ``make clock-check`` on the three draws
   * - R2
     - hop_max came from a clkinv_16's table while the repeater was a clkbuf_16, whose rising edge is far slower (0.314 against 0.204 ns at ss on a 785 um hop), and repair_slew could neither swap nor copy it.
     - serious
     - repeaters are clkinv_16 pairs, an odd number of parts a hop, so the clock keeps its sense and every part is within the table's limit
     - ``make clock-check`` at tt_025C_1v80 on the three draws
   * - R3
     - Repeaters and moved cells stood on the straight line between their ends, and release 1.5's failing hop has its midpoint inside an SRAM; the legalizer then moved the cell about 200 um.
     - serious
     - each point is taken clear of the macros and a 10 um halo: the line's point, else the same share along either L-shaped route, else the nearest macro edge
     - the clock check's longest wires on the three draws
   * - R4
     - Balancing reads the rising edge only, a repeater's edges differ, and the trials gave insertion 3.015 ns at the tree stage with no figure for the SRAM pins' falling edge, tt slew or ff skew.
     - serious
     - clkinv_16 pairs, whose edges are near equal; no balancing change
     - ``make clock-check`` at all three corners, falling edge at the SRAM clock pins included, on the three draws
   * - R5
     - Release 1.5 stood 0.155 mW under the 15.66 mW bound on clock power, and each repeater and each pad that matches it costs clock power; nothing measured it.
     - serious
     - repeaters only where the halfway move cannot serve; the power measured
     - sign-off's power check on the final layout (clock power by kind, ``scripts/clock_power.py``)
   * - M1
     - hop_load aimed the driver's output at 0.22 ns, and the wire adds about 0.01 ns, so a hop at the limit would read over the aim at its pin, and the route stage would route it again.
     - minor
     - hop_load 0.185 pF, the load at which a clkinv_16 falls in 0.21 ns (hop_max 735 um)
     - the reroute counts in the route stage's log
   * - M2
     - Spares were added after the last balance at global route, the comment claimed that no later stage moves a register, and the cover pass had no bound of its own.
     - minor
     - the comment corrected; the reach is counted again after the last placement of the stage and logged; the spares check holds the 2 to 4% share
     - the global-route stage's log; ``make spares-check``
   * - M3
     - The flow and the spares check both took 60 um as the clock groups' distance, on pins before legalization and on cells after, so a group near the limit could fail.
     - minor
     - the flow adds the clock mix within 75 um, the check asks 60
     - ``make spares-check`` on the three draws
   * - M4
     - The extraction check read only recipe lines that start with a tab, so the flow's own extraction session in a define body was not checked.
     - minor
     - every makefile line is read; the bad case also runs that session in the layout tool
     - ``make extraction-check-bad``
   * - M5
     - The views check compares each hand-off SPEF with a second extraction by the same procedure, which cannot show that they equal sign-off's, and the comments said that vias would be shorts without cut resistance, against the measurement (OpenRCX gave more total resistance without it).
     - minor
     - the comments corrected; the hand-off SPEF compared with sign-off's parasitics net by net after sign-off
     - ``make views-spef-signoff``; ``make views-spef-bad``

Review of release 1.7's metal-only change
-----------------------------------------

For release 1.7 a reviewer who had no part in it read the requirements' sections Floorplan and Verification and sign-off, the change to the result beat and the plan (the RTL patch, the netlist edits, the spares taken, the 32 nets and the [frozen] table), with release 1.6's hand-off netlist and final DEF and the ECO's first DEF, for about ten minutes. The stage had already run once, since the plan's figures were read off it. The reviewer traced the polarity of every net in the edit list through the netlist and worked the framing-error tile and the overflowed tile followed by a normal one through the edit. It ran no sign-off, timing, simulation or pattern generation. Three findings were serious and six minor. The three serious ones had been fixed by the time the reviewer reported, and each fix was then run.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Case
     - Severity
     - Fix
     - Covered by
   * - E1
     - make signoff ran release 1.6's configuration only, and its scan shift, equivalence and pattern steps read release 1.6's netlist, so the ECO's layout had no sign-off run from a clean checkout.
     - serious
     - the ECO's stage, its configuration and every project step on its layout added to ``make signoff``
     - ``make signoff`` from a clean checkout (runs/release_1_7.rst)
   * - E2
     - With no used list, the spares check failed the ECO's layout on 45 spare pins no longer on their group's tie (spare_13_a21oi_1_0/B1 on eco_void_count_3_n first).
     - serious
     - eco/spares_used.txt lists the 16 cells taken; the check reads it on the ECO's layout only
     - ``make eco-spares-check``; ``make spares-check`` on release 1.6's layout
   * - E3
     - The specification and the interface still said that an overflowed tile reports 0, which the patched RTL no longer does.
     - serious
     - both give release 1.7's encoding, and release 1.6's
     - this table; the patched bench
   * - E4
     - Two moved pins share a net with another input of the same gate (_23445_ A and B, _40229_ A2 and A3), and each mux2 OR has A1 on the net of S, so a stuck-at 0 on the twin pin, or a stuck-at 1 on A1, cannot be seen.
     - minor
     - none: the redundancy is the cost of an edit without a new cell; the pattern coverage is given against release 1.6's
     - ``make eco-atpg``
   * - E5
     - The plan gave wires of up to about 200 um and release 1.6's hold figure, while the routed ECO draws void_count[4] and its OR output over 341 um and pending[40]'s net grows from 40 to 251 um.
     - minor
     - the closure reference gives the ECO's own extracted figures
     - sign-off of the ECO's configuration
   * - E6
     - No case asserts rst_link_n, or rst_core_n while an overflowed tile's result is queued under back-pressure; pending and the quotient registers have no reset.
     - minor
     - none in this release: the overflow case's core reset falls during the division of overflowed tile 7, whose result the bench checks is dropped
     - ``make eco-bench`` (overflow case); listed as a limit
   * - E7
     - The locked cases' new expected results are whole files in eco/cases, not patches.
     - minor
     - none: the expected results are written by the patched generator, which ``make eco-cases`` runs again and compares
     - ``make eco-cases``
   * - E8
     - The ECO stage read release 1.6's database but depended on its DEF only.
     - minor
     - the stage depends on both
     - ``make eco-layout``
   * - E9
     - The ECO's configuration cited a closure reference section that did not exist yet.
     - minor
     - the section written
     - doc/closure.rst, section Release 1.7
