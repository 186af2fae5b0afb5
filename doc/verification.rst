Verification
============

The top-level testbench (tb/bva_tb.sv, module bva_tb) drives bva at its ports only, from the Interface and the Specification, and checks every result beat against the reference model's. It instantiates the design once as ``dut``, with every port connected, and holds scan_en, test_mode and scan_in at 0. Each run loads one case from tests/cases (see :doc:`model` for the case generator and the formats of beats.hex, events.hex and expect.hex). Verilator builds it with ``--binary --timing``, and the same source runs in the simulator in four states.

Testbench
---------

Clocks
~~~~~~

clk_core has the period given by +period_ns (13.333 ns by default), split into whole picoseconds. clk_link has a period of 20.000 ns and its first rising edge at 7.319 ns. Three clk_core periods are 1 ps short of two clk_link periods, so the phase between the clocks drifts through a run.

Plusargs
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Plusarg
     - Default
     - Effect
   * - +case=NAME
     - none, required
     - loads tests/cases/NAME
   * - +period_ns=P
     - 13.333
     - clk_core period in ns
   * - +gaps=1
     - 0
     - random idle cycles on s_axis_tvalid between beats
   * - +stall=1
     - 0
     - random m_axis_tready, and one long stall
   * - +seed=N
     - 1
     - seed of the bench's own random generator
   * - +test=workload
     - none
     - back-to-back beats, m_axis_tready high, throughput figures

The random generator is a 32-bit xorshift seeded from +seed, so a run repeats exactly in either simulator.

Ingress
~~~~~~~

The beats of beats.hex are sent in file order. Every stream input changes 0.1 ns after a rising clk_link edge, because Verilator runs a nonblocking assignment in an initial block as a blocking one, which would race the design at the edge. A beat is held until a rising edge sees s_axis_tready high. With +gaps=1, s_axis_tvalid goes low before a beat for 1 to 8 cycles with a probability of 1/4, and for 200 cycles with a probability of 1/512.

The bench counts tile packets as it sends them. A beat starts a packet when it is the first of the file, follows a beat with tlast, or follows a reset event, and the packet is a tile packet when tuser[16] of that beat is low. This count is the ordinal of expect.hex.

Reset events
~~~~~~~~~~~~

At time 0 both resets are asserted. rst_link_n is released 3.1 ns after the sixth rising clk_link edge, and rst_core_n 5.3 ns after the fourth rising clk_core edge that follows, so the two releases fall at unrelated phases.

An event of events.hex is a reset or a stall. A reset between beats is applied once every beat before its index has been accepted. s_axis_tvalid is low from that handshake on, and the reset is asserted at the event's delay after the handshake. Two other kinds of event assert the reset while a beat is offered, at the event's delay after the clk_link edge that starts the cycle:

- In a handshake cycle, the beat at the event's index is offered and the reset is asserted in the first cycle from then on in which s_axis_tready is high.
- With s_axis_tready low, the reset is asserted in the first cycle in which a beat of the packet that the event cuts waits with s_axis_tready low and, during a stall, a result also waits on m_axis. The beat at the event's index is held back until then, because the model places it after the reset.

A stall event holds m_axis_tready low from its beat until the next reset is released, so that the result queue fills and s_axis_tready falls.

With rst_link_n the bench drops s_axis_tvalid at the assertion, as a source in reset must, and offers the beat at the event's index at the release, so that what is left of a cut packet is never sent. With rst_core_n alone an offered beat stays offered through the reset and is the next one taken. The reset is released after its hold time. A beat is offered, while any are left, and m_axis_tready is high in the first cycle after every release. When rst_core_n is asserted, the bench drops every expected result of a tile packet whose first beat was accepted before the assertion and that has not been received, and restarts its sequence count at 0.

Egress
~~~~~~

m_axis_tready is driven at the rising clk_core edge. It is high in every cycle unless +stall=1 is given or a stall event holds it low, and it is high in the first two cycles after every release. With +stall=1 it is high in a random half of the cycles, and it is held low for 30,000 cycles from the first result beat received. That stall is longer than ten tile periods, so the result queue fills and the block holds s_axis_tready low (the review run with +stall=1 saw s_axis_tready low for 8,914 clk_link cycles).

Checks
~~~~~~

Every failed check prints a line starting with ``BENCH FAIL``, with the simulation time. A run stops after ten of them. A mismatching result beat is printed with its fields decoded, both as received and as expected.

.. list-table::
   :header-rows: 1

   * - Check
     - When
   * - the result beat equals the next expected one in bits [61:0]
     - every m_axis transfer
   * - sequence [63:62] equals the bench's count of results since the last core reset, modulo 4
     - every m_axis transfer
   * - a result beat arrives only while one is expected
     - every m_axis transfer
   * - m_axis_tlast is high
     - every clk_core cycle with m_axis_tvalid high
   * - m_axis_tvalid stays high and m_axis_tdata unchanged after a cycle with m_axis_tvalid high and m_axis_tready low
     - every clk_core cycle out of reset
   * - m_axis_tvalid and m_axis_tlast are known (0 or 1)
     - every clk_core cycle out of reset
   * - s_axis_tready is known
     - every clk_link cycle with both resets released
   * - s_axis_tready is 0, and m_axis_tvalid is 0 for rst_core_n, 1 ps after a reset is asserted
     - every reset event
   * - s_axis_tready is 0 while either reset is asserted, and m_axis_tvalid is 0 while rst_core_n is asserted
     - every clock edge in reset, from the fourth edge of the power-on reset
   * - s_axis_tready is 0 at the first two clk_link edges after either reset is released, and m_axis_tvalid is 0 at the first two clk_core edges after rst_core_n is released
     - every release
   * - a beat is offered at the first clk_link edge after the release
     - every reset event before the last beat
   * - the port has taken exactly the beats that the bench sent (a beat is taken at a clk_link edge with s_axis_tvalid and s_axis_tready high)
     - every reset event, and the end of the run
   * - the reset falls at its delay after the clk_link edge that starts its cycle
     - every reset event in a handshake cycle or with s_axis_tready low
   * - a result waits on m_axis with m_axis_tready low
     - every rst_core_n asserted during a stall
   * - case files hold the marker bits, end with a zero line, and list events and ordinals in order, an event that needs an offered beat has a beat of its own and a delay within the clk_link cycle, and a stall is followed by a reset
     - at load

The checks during the power-on reset wait for its fourth edge so that no output is judged before the reset has acted on a design that starts with random register contents. An edge at the instant of an assertion, as with the link_reset events 20 ns after a handshake, is left to the check 1 ps later, which also covers the outcome that both outputs fall at once. The checks after a release follow from the two-flop synchronizers, which hold the logic behind each port in reset for two edges.

A run ends when every beat has been sent, every event applied and every expected result received. m_axis_tready is then held high for 6,000 more clk_core cycles, in which any further result beat fails the run. The last line is ``BENCH PASS`` when no check failed, and ``BENCH FAIL`` with the number of errors otherwise.

Two watchdogs stop a run that hangs. One fails it after 50,000 clk_core cycles in which no beat is accepted, no result arrives and no reset is applied. The other bounds the simulated time by 2 ms plus 200 ns per beat, 50 us per expected result and the delays and holds of the events.

Bound checks
~~~~~~~~~~~~

tb/bva_unit_checks.sv holds checks for rules of the Specification that no port shows, bound into the design with ``bind``. The sign-off command's design check requires that the main bench does not reach inside dut, so design.json lists tb/bva_tb.sv alone, and the sign-off configuration runs the checks as an extra bench of the same top (tb/bva_tb.sv with tb/bva_unit_checks.sv) over the same twelve runs. An extra bench counts for coverage and mutants but not at a release. ``make bench``, ``make bench-sim`` and ``make xcheck`` build the checks in. A failed check is reported with ``$error`` and a message that contains ``BENCH FAIL``.

The mutant runs simulate a flattened netlist of the design, in which only the SRAM macros and the clock-gate cells remain instances and no other internal name survives. The first two checks are therefore bound to those kit cells, and only they reach the mutant runs. The unit checks act in the RTL runs only.

.. list-table::
   :header-rows: 1

   * - Bound to
     - Check
     - Specification
   * - sky130_sram_2kbyte_1rw1r_32x512_8, tile and edge RAMs
     - a tile RAM write enables bytes 0011 or 1100, and no port reads a word whose four bytes have not all been written since the start of the run
     - Memories
   * - sky130_fd_sc_hd__sdlclkp_4
     - GATE and SCE are low at every falling clock edge from 5,000 cycles into the 6,000-cycle drain to the end of the run
     - Clocks, resets and modes
   * - bva_void_span
     - done is high only after a start that no done has answered
     - Schedule
   * - bva_vote_gen
     - stage a holds while no edge word arrives, and stage b while stage a passes no point on
     - Accumulator pipeline
   * - bva_analysis
     - center_ready is high only while the radius unit is neither started nor running (its clock-gate enable low)
     - Schedule

The SRAM check tells the tile and edge RAMs from the vote banks by instance name, because the banks' clear pass after reset reads every word before it writes it. It samples the pins at the falling edge, where they hold the request that the macro registers at the next rising edge. Its rule on reads is weaker than the Specification's, which asks that every word read was written by the tile being analysed. The clock-gate check waits 5,000 cycles so that a result that arrives after the last expected one is reported by the bench first, as the self-test's missing-result variant needs. In every run of the design the gates close before the last result is received.

Runs
----

The runs are the plusargs entries of design.json, each run once with +period_ns=13.333 added last. The extra bench of the bound checks repeats the same entries.

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
     - Findings
   * - +case=smoke
     - varied balls with the reset configuration, back-to-back beats
     -
   * - +case=smoke +gaps=1 +stall=1 +seed=1
     - the same with ingress gaps, random m_axis_tready and the long stall
     -
   * - +case=config +gaps=1 +stall=1 +seed=2
     - configuration packets between tiles, high bits and unknown addresses, invert, radius_min above the ball
     - R4
   * - +case=framing +gaps=1 +stall=1 +seed=3
     - short, long and one-beat packets, a flat tile, edge_overflow and label_overflow
     -
   * - +case=review
     - the review balls of R1, R2, R3, R4 and R7
     - R1, R2, R3, R4, R7
   * - +case=review +stall=1 +seed=4
     - the same with the result queue full and s_axis_tready held low
     - R1, R2, R3, R4, R7
   * - +case=link_reset
     - rst_link_n at beat 1,536 of a voting tile followed by a smaller off-centre ball, in the drain of a long packet after its 2,048th beat, and released at eight phases of clk_link. Then rst_link_n in a handshake cycle 1 ns before the edge inside a tile, in the handshake cycle 0.3 ns after the edge that takes a tile's tlast, and with s_axis_tready low and results waiting on m_axis during a stall
     - R5, R6
   * - +case=link_reset +gaps=1 +stall=1 +seed=5
     - the same with gaps and back-pressure
     - R5, R6
   * - +case=core_reset
     - rst_core_n in a tile after a configuration packet, released at eight phases of clk_link, and with a configuration packet and a tile resumed after it. Then rst_core_n in a handshake cycle 1 ns before the edge inside a tile, and with s_axis_tready low and a result offered with m_axis_tready low during a stall, each followed by the held beat and the rest of its tile
     - R6
   * - +case=core_reset +gaps=1 +stall=1 +seed=6
     - the same, with results waiting for m_axis_tready when rst_core_n is asserted
     - R6
   * - +case=edges
     - balls at the tile's edges and corners (window clamping at rows and columns 0 and 63, discs past the last row, votes leaving the tile), voids touching the judged disc, and a large ball whose diameter rests on two rim points
     -
   * - +case=workload +test=workload
     - eight tiles of 192 to 256 edge points back to back, the throughput figures and the power activity
     - R10

The release phases of the reset cases step by 2.5 ns over one clk_link period. Every reset is asserted in mid-traffic with the other domain running, and every release is followed by a beat in the first clk_link cycle, as the requirement asks for each reset alone. The resets during a transfer check the outcomes of the Reset during a transfer table in :doc:`interface`. In all four runs the reset with s_axis_tready low came at beat 11 of the cut tile (counted from 0), after the eight one-beat packets of the stall.

Figures
-------

The workload run prints two figures and fails when either misses its limit.

.. list-table::
   :header-rows: 1

   * - Figure
     - Measure
     - Limit
   * - tile_cycles
     - clk_core cycles from the second result beat to the last, over the number of intervals, rounded down
     - at most 3,072
   * - edge_points
     - fewest edge_points over the results after the first two
     - at least 192

The first two tiles are left out because they fill the pipeline. The workload case repeats its first tiles at its end, so that the tile latency, which depends on the tile's content, cancels out of the mean. The log lists the interval and the latency from its last beat of every measured result.

Vote bank unit bench
--------------------

tests/unit/bva_vote_bank_tb.sv tests one bva_vote_bank with its bva_sram for design-review finding R8. The bench issues votes and scan reads at the bank's ports and keeps a count of every counter. In each vote's issue cycle port 1 must present the vote's word, and two cycles later port 0 must write the whole word with both counts as they stand after that vote. A scan read must present its word at once and write zero two cycles later, and the memory and scan_data must then hold the counted word. A port 0 write that no vote or scan asked for fails the run.

The sequence is:

- a reset and a clear pass of all 512 words, with contents unknown, then a first vote to word 511 three cycles after the last scan read,
- pairs of votes to one word 1, 2 and 3 slots apart, to one counter and to both counters of the word, with idle cycles or votes to other words between,
- runs of eight back-to-back votes to one counter and of alternating counters,
- a last vote to word 0 with the scan pass starting from word 0 three cycles later,
- 600 random votes over words 0, 1, 2, 255, 510 and 511 with random idle cycles,
- 701 and 234 votes to the two counters of one word, past eight bits,
- one vote to every word,
- a reset with votes in flight, a clear pass, and a short tile.

These include the bank-pipeline counterexamples of :doc:`vote_models`: two votes to one counter back to back and with an empty cycle between, a tile whose last vote goes to word 0 with the scan at the least gap, and a first vote to word 511 at the least gap after a clear pass, both after reset and between tiles. The crossbar counterexamples need the vote generator and are not in this bench.

``make bank-selftest`` builds two broken copies of the bench. In one, port 0 of the RAM takes its inputs a cycle late, as with the launch register of R8. In the other, the scan and the first vote of a tile keep a gap of 2 cycles. Both must fail. The first fails at the first pair of votes 3 slots apart, where the second vote writes 0x00000001 instead of 0x00000002, and the second at the first scan read of a word voted 2 cycles before.

Void labeller unit bench
------------------------

tests/unit/bva_void_label_tb.sv drives one bva_void_label with candidate and seed maps, a row of 16 words at a time whenever no more than 16 words wait in its queue, with random gaps between rows and an empty row at the end, as the segmenter sends them. The expected results follow the Specification's rules directly. Regions are found by flood fill, and for every row y a flood fill restricted to rows 0 to y gives each region's span in row y. The unit saturates its areas at 4095, which leaves both ratios unchanged, so the bench compares void_count, total_area and largest_area after saturation, and label_overflow on every tile.

The 600 maps are, in turn, concentric rings with or without a spoke that joins them (totals past 4095), noise of 2% to 40% density within a disc, and mixes of discs, rings, half rings open in each direction, combs with teeth up or down, square spirals and bars, with a little noise. Seeds are every candidate or a random 1% to 20% of them. The run passes when every tile matches and more than half of them are checked without label_overflow, and when it has seen a tile with label_overflow, a void larger than its number of candidates and a saturated total.

The bench was run once on the labeller that counted pixels and on three broken copies of the span labeller: without the span added when a slot is read in a later row, without the leftmost column of the merged slot at a merge, and with a total that wraps instead of saturating. All four failed.

Simulator and four-state runs
-----------------------------

``make bench-sim`` runs the same entries in the simulator, which runs in four states. ``make xcheck`` runs the smoke case there and passes only when no check fails, so that no control output (s_axis_tready, m_axis_tvalid, m_axis_tlast) is unknown once the reset has acted. It then runs the same case on a copy of rtl/bva.sv, made under build/tb/xcheck, in which the core reset synchronizer gets a constant 1 instead of rst_core_n, and passes only when that run reports an unknown control output.

The simulator's SRAM model prints a line for every access. Its parameters are not overridden, and the make rules delete those lines from the logs.

Self-tests
~~~~~~~~~~

``make bench-selftest`` runs the Verilator build on three copies of the smoke case, made under build/tb/selftest, with one expected result changed in one bit, with the last one missing, and with one more than the tiles give. Each must fail, by the result compare, by the check for unexpected results and by the watchdog.

Each bound check was seen to fail on the smoke case, in Verilator and in the simulator, on a copy of the RTL outside the repository with one change made by hand:

.. list-table::
   :header-rows: 1

   * - Change
     - Check that failed
   * - tile_mask of the lower pair 1111 (mutant 25)
     - the SRAM check, at the first tile write
   * - tile_p0_en of every tile RAM tied to 1 (mutant 96)
     - the SRAM check, port 0 of tile RAM 0 reading word 0 just after reset
   * - the vote fetch one word past the edge count
     - the SRAM check, port 1 of the edge RAM
   * - the void labeller's clock-gate enable tied to 1 (mutant 22)
     - the clock-gate check, 5,001 cycles into the drain
   * - done of bva_void_span tied to 1 (mutant 0)
     - the span check
   * - a_y[3] inverted while held (mutant 9), and b_y[0] inverted while held
     - the vote generator's check of stage a, and of stage b
   * - center_ready also high in the radius state (mutant 15)
     - the centre hand-over check

The checks of the resets during a transfer were each seen to fail once on a scratch copy, outside the repository:

.. list-table::
   :header-rows: 1

   * - Bad input
     - First failure
   * - expected results that give the tile cut by rst_link_n in a handshake cycle a result, that drop the tile whose tlast came just before rst_link_n, that drop a result waiting on m_axis through rst_link_n, and that drop the result of the beat held through each rst_core_n
     - the result compare, at the first result after the change
   * - a testbench that keeps the expected results of a stall through rst_core_n
     - the result compare, at the first result after the release
   * - events.hex with an unknown timing, an offered-beat event sharing a beat, a delay of 25,000 ps, a wait for s_axis_tready low at the start of a packet, and a stall at the end
     - the load checks
   * - the design with the reset synchronizers bypassed
     - s_axis_tready is 1 at clk_link edge 2 after a release
   * - the design with rst_core_n taken off the link reset synchronizer
     - s_axis_tready is 1 at the first clk_link edge in rst_core_n
   * - the design with m_axis_tvalid high while the core reset is still held by its synchronizer
     - m_axis_tvalid is 1 at clk_core edge 1 after the release
   * - a testbench that asserts the handshake-cycle reset 10 ns late, in the next cycle
     - the reset does not fall at its delay, and 24,977 beats were taken against 24,976 sent
   * - a testbench that asserts rst_core_n in the stall without a result waiting
     - no result waits on m_axis
   * - a testbench that offers the next beat a cycle after the release
     - no beat is offered at the first clk_link edge after the release

Results
-------

The runs below were made with ``make bench THREADS=4`` and ``make bench-sim THREADS=4`` on the frozen RTL (the revision that drives the SRAM pins with inv_16), with the bound checks built in (commit 79ab18b) and the resets during a transfer in the link_reset and core_reset cases. Every run passed in both simulators. The twelve Verilator runs took 18 s together and the simulator runs 19 s, against 15 s and 18 s before those resets were added. ``signoff run signoff/bva.toml --only lock,design,bench`` passed its 16 bench items in 27 s, build included, with 10.4 s of simulation. The workload run gave tile_cycles 3063 and edge_points 226 in both.

.. list-table::
   :header-rows: 1

   * - Run
     - Verilator
     - Simulator
   * - +case=smoke
     - pass
     - pass
   * - +case=smoke +gaps=1 +stall=1 +seed=1
     - pass
     - pass
   * - +case=config +gaps=1 +stall=1 +seed=2
     - pass
     - pass
   * - +case=framing +gaps=1 +stall=1 +seed=3
     - pass
     - pass
   * - +case=review
     - pass
     - pass
   * - +case=review +stall=1 +seed=4
     - pass
     - pass
   * - +case=link_reset
     - pass
     - pass
   * - +case=link_reset +gaps=1 +stall=1 +seed=5
     - pass
     - pass
   * - +case=core_reset
     - pass
     - pass
   * - +case=core_reset +gaps=1 +stall=1 +seed=6
     - pass
     - pass
   * - +case=edges
     - pass
     - pass
   * - +case=workload +test=workload
     - pass
     - pass

``make xcheck`` and ``make bench-selftest`` passed with the changed testbench and the bound checks. The gate-level runs of the sign-off command were not repeated with them before the final sign-off run. ``make unit`` (11 unit benches, all pass) was run on the same RTL before that change, which the unit benches do not use.

Mutants and coverage
~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/bva.toml --only lock,design,bench,coverage,mutants --out build/so_mut -j 4`` at commit 79ab18b passed all five checks (SIGNOFF PARTIAL, since the others were left out) in 8 minutes. The main bench and the extra bench of the bound checks together gave the figures below. A run of the main bench alone with the resets during a transfer added (``-j 2``, 14 minutes) gave each of the 50 mutants the same verdict as before they were added. The sign-offs of release 1.0's layout (run bva-20261221-1543) and of release 1.1's (run bva-20261221-2119), the clean-checkout sign-offs of both releases and their ``--release`` runs gave the same figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Both benches
     - Main bench alone, as at a release
     - Bar
   * - lines covered
     - 99.0% (1,395 of 1,409)
     - 99.0%
     - 90%
   * - branches covered
     - 97.7% (639 of 654)
     - 97.7%
     - 90%
   * - mutants over all modules
     - 27 of 30 (90%)
     - 25 of 30 (83.3%)
     - 85%
   * - control-logic mutants
     - 18 of 20 (90%)
     - 17 of 20 (85%)
     - 70%

The edges case was added for the first draw's survivors and caught seven of them. The bound checks caught mutants 25 (the lower-pair tile mask also writes the upper bytes) and 22 (the void labeller's clock runs while it is idle) of the draw over all modules, and 96 (every tile RAM's port 0 enabled) of the control draw, each in the smoke run. The main bench alone misses the bar over all modules, so a release run will fail the mutant check until the survivors below are answered at the ports or proved equivalent.

Three mutants of the draw over all modules survive, and at a release, where only the main bench counts, five. Each breaks a rule of the Specification, and its bound check fails on it in the RTL runs. In the mutant runs only the ports, the macros and the clock-gate cells can be watched.

Proofs of the survivors
~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command replaces a survivor when it proves that the mutant changes no output. For each survivor it runs two proofs, a model check of whether the change reaches any output and an equivalence proof of the outputs, each under a CPU limit. ``signoff run signoff/bva.toml --release`` (``build/signoff/rel_p30``, with ``patience`` raised from 3 to 30 for that run only) wrote both proofs' command lines and logs under ``mutants/proofs``. Every survivor's proof ran under ``prlimit --cpu=20`` (the reach proof under ``--cpu=18``), and every log but one is empty, because the process was stopped by the limit before it printed a line. The reach proof of mutant 25 found in 0.25 s that the change does reach a register in the first cycle, which says nothing about the outputs, and its equivalence proof was stopped too. A run of ``--only mutants`` with ``patience`` at 100 (``build/signoff/mut100``) wrote the same limits of 20 and 18 s, so ``patience`` does not reach these proofs, and no setting of the configuration can give them more time. This is a limitation of the command, and ``patience`` stays at 3 in signoff/bva.toml, since a larger value only lengthens the time-outs of the other checks. The outcome, survivor by survivor:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Proof
     - Outcome at the ports
   * - 0, done of the void segmenter's span unit stuck at 1
     - stopped at 20 s, empty log
     - none: each row's span is done six phases before the flag is read, and the first row's during the four passes before it
   * - 9, a_y[3] of the vote generator inverted while held
     - stopped at 20 s, empty log
     - none: only stage b reads a_y, and only in the cycle after it is loaded
   * - 15, center_ready also high while the radius unit runs
     - stopped at 20 s, empty log
     - none: the radius step lasts at most about 340 cycles after a hand-over, and the next centre needs the 512-cycle scan and the vote first
   * - 22, the void labeller's clock-gate enable stuck at 1
     - stopped at 20 s, empty log
     - none: while the labeller is idle every register already holds what its next-state logic would load, so the extra edges change nothing; only the rule that every gate is closed after the last tile (section Clocks, resets and modes) is broken, at the gate cell
   * - 25, the lower-pair tile mask also writes the upper bytes
     - reach proof: the change reaches a register in frame 0; equivalence proof stopped at 20 s
     - none: the upper pair of the same word is written in the next beat and overwrites the two extra bytes; a lower write without its upper pair comes only from a short, cut or reset tile, which is never analysed, and no word is read before the tile that wrote it is complete (section Memories)

No survivor has a counterexample, so none gave a new bench case. The reasons in the last column come from reading the RTL and from a monitor of each condition over the twelve runs of the main bench, kept outside the repository, which never saw the condition under which the mutant would show. Copies of the RTL with mutants 22 and 25 made by hand passed all twelve runs. Since no port shows any of the five, no test at the ports can catch them, and the release bar over all modules (26 of 30) stays missed unless the command's proofs are given the time to finish or another draw is made.

Two mutants of the control draw survive, 99 (bit 0 of the phase constant of the void segmenter's SETUP state inverted) and 108 (word_valid_now of the labeller stuck at 1 in the load of group_first). Their proofs were stopped at the same limit. Neither was analysed further, since the control draw passes at a release too (17 of 20 against 14).

Not covered
-----------

- The crossbar counterexamples of :doc:`vote_models` (all four lanes voting into one bank in one cycle, and in two consecutive cycles) are not driven by the top-level testbench, whose cases reach bank contention only as their tiles give it. The accumulator's own unit bench drives them.
- Scan shift and test_mode, which stay at 0 here and have a simulation of their own (see :doc:`dft`).
- A long packet cut by rst_core_n after its 2,048th beat.
- A reset asserted at the same instant as a clock edge, whose outcome the ports do not define, and both resets asserted together after the power-on reset.
- Clock periods other than the nominal ones, and clock jitter.
- Whether a tile or edge RAM word read was written by the tile being analysed. The bound SRAM check only asks that it was written at some time in the run.
