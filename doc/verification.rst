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

The runs are the plusargs entries of design.json, each run once with +period_ns=13.333 added last. The extra bench of the bound checks repeats the same entries and adds seven runs, which the sign-off command's coverage and mutant checks run: ``+case=overflow`` plain, with stalls (seed 7) and with gaps and stalls (seed 8), ``+case=nested_voids`` plain and with gaps and stalls (seed 9), and ``+case=borders`` plain and with gaps and stalls (seed 11). The link reset pulse testbench below is a second extra bench with two runs of its own.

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
   * - +case=limits +gaps=1 +stall=1 +seed=3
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

Link reset pulse testbench
--------------------------

tb/bva_reset_tb.sv (module bva_reset_tb) runs cases whose events are all rst_link_n pulses that start and end between two clk_link edges (timings 3 to 5 of events.hex, see :doc:`model`). The main testbench refuses these events at load as an unknown kind, and no run of it names such a case. The pulse testbench drives bva at its ports only and shares the main bench's clocks, power-on reset, case files, random generator and plusargs, except +test. Results are compared in the same way, and a run reports with the same ``BENCH FAIL`` and ``BENCH PASS`` lines, by which the sign-off command judges it.

Pulses
~~~~~~

The beat at the event's index is offered, and rst_link_n falls at the event's delay after the clk_link edge in the first cycle in which s_axis_tready is high. It rises after the hold time, before the next clk_link edge, so no edge falls in the pulse. The source must hold s_axis_tvalid low only at clk_link edges in reset, so it may keep its beat offered through such a pulse. The timing gives what the source does with the offered beat:

.. list-table::
   :header-rows: 1

   * - Timing
     - Source in the pulse
     - First beat offered after the release
   * - 3, retry
     - lowers s_axis_tvalid with the reset
     - the same beat, from 0.1 ns after the next clk_link edge
   * - 4, held
     - keeps the beat offered
     - the same beat, which stays offered
   * - 5, given up
     - lowers s_axis_tvalid with the reset
     - the first beat of the next packet, from 0.1 ns after the next clk_link edge. The offered beat and the rest of its packet are never sent

No gap is inserted before the beat that is offered after a pulse. Otherwise +gaps=1 and +stall=1 act as in the main bench.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - When
   * - the result beat equals the next expected one, sequence included, and a result arrives only while one is expected
     - every m_axis transfer
   * - m_axis_tlast is high, a result waiting with m_axis_tready low stays unchanged, and m_axis_tvalid and m_axis_tlast are known
     - every clk_core cycle after the power-on reset
   * - s_axis_tready is known
     - every clk_link edge with both resets released
   * - s_axis_tready is 0 1 ps after rst_link_n falls
     - every pulse
   * - s_axis_tready is 0 at the first five clk_link edges after a release
     - every pulse, and the power-on reset
   * - a beat is offered at the first clk_link edge after the release when the source held it, and at the second otherwise
     - every pulse
   * - the port has taken exactly the beats that the bench sent
     - every pulse, and the end of the run
   * - case files hold the marker bits, end with a zero line and list ordinals in order, and every event is a rst_link_n pulse of timing 3, 4 or 5 on a beat of its own, in beat order, with a delay above 100 ps, a hold of at least 2 ps and an end before the next clk_link edge. A given-up packet is cut by its pulse and followed by another packet, and no pulse falls on a given-up packet or on the first beat after it
     - at load

The five edges follow from the interface, by which s_axis_tready rises at the fifth clk_link edge after a release. A pulse meets no clock edge, so the bench arms the checks after the release at the release itself. A run ends as in the main bench, with 6,000 clk_core cycles of drain in which any further result fails it, and the same two watchdogs.

Runs
~~~~

The sign-off configuration lists the runs as a second extra bench, ``+case=short_link_reset`` plain and with gaps and stalls (seed 10), so they count for coverage and mutants. The bound checks are not built in, because their connections name bva_tb. ``make reset-bench`` builds the bench with Verilator and runs the entries of that extra bench, which it reads from signoff/bva.toml.

Both runs fail on release 1.8's RTL, whose link receiver closes the handshake through an internal ready register and link_run rather than through s_axis_tready. Each stops at ten errors, the first of the plain run being:

.. code-block:: text

   BENCH FAIL at 61458464: result beat 0, tile 1: got 0x052000000029b0a0, expected 0x200000000000b0a0
   BENCH FAIL at 61618460: result beat 1, tile 3: got 0x600000000000b0a0, expected 0x600000000000b0a2
   BENCH FAIL at 121736957: result beat 2, tile 4: got 0x85300d034064b0a2, expected 0xa000000000005a01

With the link receiver's handshake taken from s_axis_tready (accept = s_axis_tvalid & s_axis_tready, the internal ready register removed), on a copy of the RTL outside the repository, both runs pass, in 0.39 ms and 0.74 ms of simulated time. The sign-off command's coverage check, run on that copy, built and passed both (99.0% of lines and 98.2% of branches over all benches). The simulator, in four states, gives the same outcome on both RTLs, with the same failure lines.

Each check was seen to fail on a scratch copy, outside the repository:

.. list-table::
   :header-rows: 1

   * - Bad input
     - First failure
   * - events.hex with a pulse on rst_core_n, timings 1 and 6, a pulse of 3,000 ps and 17,000 ps that ends at the next clk_link edge, a hold of 1 ps, a given-up packet that its pulse does not cut, one that no packet follows, a pulse on the first beat after a given-up packet, and two pulses out of order
     - the load checks
   * - expected results with one bit changed, without the last one, and with one more than the tiles give
     - the result compare, the check for unexpected results and the watchdog
   * - a testbench that expects s_axis_tready low at six edges after a release
     - s_axis_tready is 1 at clk_link edge 6, after the power-on reset and every pulse
   * - a testbench that offers the beat a cycle late after a pulse, and one that lowers s_axis_tvalid in a held pulse
     - no beat is offered at the clk_link edge due after the pulse
   * - the design with s_axis_tready cleared only at a clock edge
     - s_axis_tready is 1 just after rst_link_n was asserted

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

Link receiver unit bench
------------------------

tests/unit/bva_link_rx_tb.sv drives one bva_link_rx through the top's reset synchronizers with random traffic, a full store, and about 40 resets of either kind in traffic, and compares every entry that reaches the core side with the beats taken and the markers due. It then lets rst_link_n fall between two clk_link edges, 0.15 ns and 10.3 ns before an edge, in four states: idle, a beat held in the input register, a beat offered with s_axis_tready high, and a beat offered with s_axis_tready low and the store full. The source lowers s_axis_tvalid 0.02 ns before the edge and keeps the reset for three more edges.

The link reset reaches the write side through the two link_run flops, so write_en and write_bin_next must hold from the fall until the edge in every state. The handshake (accept) follows s_axis_tready, which falls with the reset. With a beat offered and s_axis_tready high, accept must therefore be 0 from 0.01 ns after the fall until the edge, and the offered beat must not be taken at that edge. beat_valid must be 0 after it, and after the release the write pointer must have moved by the marker alone. In the other states accept must hold. After each release exactly one marker must be written, none while the reset is low, and s_axis_tready must stay low until the marker is written.

.. list-table::
   :header-rows: 1

   * - RTL
     - Outcome
   * - release 1.8
     - fail, 2 errors: ``accept is 1 0.01 ns after rst_link_n fell`` with the beat offered and s_axis_tready high, 0.15 ns and 10.30 ns before the edge
   * - handshake from s_axis_tready, copy outside the repository
     - pass, 8 resets between edges, no held input moved, one marker each

On the second RTL the other eleven unit benches pass, bva_link_ready_tb with s_axis_tready rising at the fifth clk_link edge after either reset. A copy of that RTL whose input register keeps a held beat through the link reset fails the write pointer check (14 where 8 is due).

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

The edges case was added for the first draw's survivors and caught seven of them. The borders case is for six one-line faults of the window sums in bva_void_seg that every other run passes: in the word at either edge, one of the three columns past the border takes the column beside the border (column 1 or 62) in place of the border column. The edges case's voids cover both border columns alike, so the faults change no window sum's candidate there. Each fault was built into a copy of the RTL and run in the main bench's binary: both borders runs fail on it, on the border tile's void_ratio (46 in place of 73), and the edges run passes. These six are not among the sign-off command's draws below, whose figures come from runs without the borders case. CI at commit 10eea01, whose extra bench runs it, gave lines 99.0% (1,405 of 1,419), branches 98.2% (646 of 658), and mutants 27 of 30 and 18 of 20 with the same survivors (0, 9 and 15 over all modules, 99 and 108 of the control draw); by the main bench alone 83.3% and 85.0%, as before. The bound checks caught mutants 25 (the lower-pair tile mask also writes the upper bytes) and 22 (the void labeller's clock runs while it is idle) of the draw over all modules, and 96 (every tile RAM's port 0 enabled) of the control draw, each in the smoke run. The main bench alone misses the bar over all modules, so a release run will fail the mutant check until the survivors below are answered at the ports or proved equivalent.

Three mutants of the draw over all modules survive, and at a release, where only the main bench counts, five. Each breaks a rule of the Specification, and its bound check fails on it in the RTL runs. In the mutant runs only the ports, the macros and the clock-gate cells can be watched.

Proofs of the survivors
~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command replaces a survivor when it proves that the mutant changes no output. For each survivor it runs two proofs, a model check of whether the change reaches any output and an equivalence proof of the outputs, each under a CPU limit. ``signoff run signoff/bva.toml --release`` (``build/signoff/rel_p30``, with ``patience`` raised from 3 to 30 for that run only) wrote both proofs' command lines and logs under ``mutants/proofs``. Every survivor's proof ran under ``prlimit --cpu=20`` (the reach proof under ``--cpu=18``), and every log but one is empty, because the process was stopped by the limit before it printed a line. The reach proof of mutant 25 found in 0.25 s that the change does reach a register in the first cycle, which says nothing about the outputs, and its equivalence proof was stopped too. A run of ``--only mutants`` with ``patience`` at 100 (``build/signoff/mut100``) wrote the same limits of 20 and 18 s, so ``patience`` does not reach these proofs, and no setting of the configuration can give them more time. This is a limitation of the command, and ``patience`` stays at 3 in signoff/bva.toml, since a larger value only lengthens the time-outs of the other checks. The outcome, survivor by survivor:

The project's own checks (formal/survivors) therefore answer the command's question with more time. Each survivor is compared with the original design by a model checker. The question is whether the mutant, as mutants.csv places it, changes any output port of bva for some input sequence, when both designs start with every register and every memory word at zero and see the same inputs in every cycle. The scripts are in formal/survivors. ``formal/survivors/run.sh MUTANTS_DIR BUILD_DIR`` takes the folder that ``signoff run signoff/bva.toml --only mutants --out DIR`` writes, runs every check listed in formal/survivors/checks.txt, four at a time, and collects the outcomes in BUILD_DIR/results.txt. Yosys builds the netlists and ABC runs the checks.

Netlists
^^^^^^^^

Both designs are built from rtl.json of the mutant run, the design as the sign-off command read and flattened it. mutate.py inserts the change at the cell, pin and bit that mutants.csv names for it, behind a select bit that is 0 in the original and 1 in the mutant, so that both copies come from one netlist and keep the same register names. ``crosscheck.sh`` compares each copy with the sign-off's own mutant (mutated.v with the same number chosen) as a miter of the whole design with free read data. Mutants 0, 9, 15, 17, 22, 25 and 108 were proved equal to the sign-off's. The check of mutant 99 was undecided after 1,800 s, and its difference at the ports below was found with mutated.v itself.

Clocks, resets and modes
^^^^^^^^^^^^^^^^^^^^^^^^

The model has one global step. clk_core and clk_link are replaced by two inputs, tick_core and tick_link, each 1 in a step that holds a rising edge of that clock. Any combination can occur in any step, so every order of the two clocks' rising edges is covered, coincident edges included, and either clock can stop for any number of steps. A register on clk_core loads only in a core tick and a register on clk_link only in a link tick. Each clock-gate cell becomes an enable, GATE at the rising edge, which is the value its latch holds at that edge because GATE comes from registers and inputs of the same clock. A synchronizer samples the other domain's value at its edge, so metastability is not modelled.

rst_core_n and rst_link_n are inputs like any other. An asynchronous reset or load acts in the step in which it is asserted, with or without a clock edge. scan_en and test_mode are held at 0, as in functional use, and scan_in is left free.

Every register starts at 0. The RTL's undefined constants (out-of-range array reads and the write multiplexers of register arrays) are 0 in both copies.

Memories
^^^^^^^^

The nine SRAM macros are removed from the netlist, and their dout0 and dout1 become inputs shared by both copies. The pins that decide what a macro stores and returns are compared in every core tick: the chip select of each port, the write enable, the address of a selected port, the write mask of a write and each data byte that the mask enables. Equal pins in every tick give equal contents and equal read data in both copies, so a proof with these free read data holds for the real memories. A counterexample can be spurious, because the read data are free and because a write that is later overwritten already counts as a difference.

For the tile RAMs the last-write check is exact instead. The original alone is checked, with a flag for one word at an address chosen freely in the first step. A write to the word with the given mask sets the flag, and any other write to it clears the flag. A read of the word while the flag is set, or in the tick of such a write, fails the check. The read data stay free, which only widens what the original can do.

A read of a word in the core tick in which port 0 writes it returns the old contents. The macro's own model leaves that case to the order of two always blocks.

Scope
^^^^^

Most checks keep only the registers of the blocks that the argument needs. Every other register is removed, its output becomes an input shared by both copies and its next value is compared between the copies, together with the outputs and the macro pins. Since the removed registers can take any value in any step, a proof at a smaller scope also holds for the whole design. A counterexample at a smaller scope can rest on values that the rest of the design never produces, and it says nothing about the ports until it is repeated with the whole design.

.. list-table::
   :header-rows: 1

   * - Scope
     - Registers kept
   * - gen_ab
     - stages a and b of the vote generator, with data_valid and read_valid
   * - seg
     - the void segmenter, with its span and area units
   * - seg_control
     - the segmenter's state, phase, pass count, row, span unit and outstanding count
   * - label
     - the void labeller
   * - seg_label
     - the void segmenter and the void labeller
   * - accum_analysis
     - the accumulator and the analysis
   * - core
     - the front end, the accumulator, the analysis and the SRAM capture registers
   * - front_end
     - the front end
   * - all
     - every register

Forms of the check
^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Form
     - Design checked
     - Fails when
   * - miter
     - original and mutant side by side
     - an output, a compared macro pin or the next value of a removed register differs
   * - step
     - the original, with a second copy of the logic that the change reaches, the change on in that copy
     - in a state that the original reaches, the mutant's next state, outputs or macro pins would differ from the original's
   * - watch
     - the original
     - it reaches a condition given for the mutant
   * - last write
     - the original, with the last-write flag
     - a tile RAM word is read while its last write used the given mask

A step check that passes proves the miter, by induction over the steps, since both designs then stay in the same state. It fails whenever the mutant's state departs from the original's, even where no output ever shows the difference. A watch condition is derived from the RTL for one mutant, and the reasoning that it suffices is given with the mutant below.

ABC runs every check. Each check first merges registers that are equal in every reachable state (``&scl; &lcorr; &scorr``) and then runs property-directed reachability (``pdr``), which either proves the property or returns a counterexample from the initial state. Bounded model checking (``bmc3``) searches for counterexamples. Each run is limited by ``prlimit --cpu=N`` and by ``timeout`` at N plus a tenth plus 60 s of wall time. A run that ends without a proof or a counterexample in its log is undecided, and undecided is not a pass.

Caught mutant
^^^^^^^^^^^^^

Mutant 17 (stage1 of the link receiver's core-up synchronizer stuck at 0), which the smoke run catches, was checked as a miter with every register kept and free read data. bmc3 found a counterexample of 7 steps in 2.0 s of CPU time. It starts from the zero state, in which both reset synchronizers hold their domains in reset. In step 6 the original raises s_axis_tready and the mutant holds it low, since core_up never reaches the link domain.

.. list-table::
   :header-rows: 1

   * - Step
     - rst_core_n
     - rst_link_n
     - tick_core
     - tick_link
     - s_axis_tready (original, mutant)
   * - 0
     - 1
     - 0
     - 1
     - 1
     - 0, 0
   * - 1
     - 1
     - 0
     - 1
     - 0
     - 0, 0
   * - 2
     - 1
     - 0
     - 1
     - 1
     - 0, 0
   * - 3, 4
     - 1
     - 1
     - 0
     - 1
     - 0, 0
   * - 5
     - 1
     - 1
     - 1
     - 1
     - 0, 0
   * - 6
     - 1
     - 1
     - 0
     - 0
     - 1, 0

Bench runs compared at the ports
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Every survivor was also simulated in all twelve runs of the main bench, in the simulator, as the sign-off's netlist (mutated.v with the macros' and kit cells' models) once with the mutant chosen and once with none, and every change of every output port was logged with its time. For mutants 0, 9, 15, 22, 25 and 108 the logs are identical to the original's in all twelve runs. For mutant 99 they differ in all twelve. The result beats carry the same values in the same order, but each one comes 200 ns (15 clk_core cycles) later than in the original. In +case=smoke the original raises m_axis_tvalid with the first result at 57,565 ns and the mutant at 57,765 ns. The bench checks the values and order of the result beats and not their cycle, so it passes. These runs start from the bench's power-on reset rather than from registers at zero. The comparison was run by hand, and its scripts are not in the repository.

Results
^^^^^^^

The table gives every check that was run, with the CPU time that ABC used. Steps count from 0. A failure with registers removed is a trace of the reduced design and says nothing about the ports. "gla, pdr" first abstracts the design by gate-level abstraction (``&gla``, a quarter of the limit) and then runs pdr on the abstraction, whose counterexamples are not checked on the design. A run marked stopped was ended before its limit to give its core to another check, and it is undecided like a run at its limit. Every run on the watch and step forms was made on the original with free read data.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Outcome
   * - 0
     - proved (watch)
   * - 9
     - proved (miter)
   * - 15
     - undecided
   * - 22
     - proved (step)
   * - 25
     - undecided
   * - 99
     - counterexample at the ports, every result 15 clk_core cycles late
   * - 108
     - undecided


.. list-table::
   :header-rows: 1

   * - Mutant
     - Form
     - Scope
     - Engine
     - CPU limit (s)
     - CPU used (s)
     - Outcome
   * - 0
     - watch
     - seg
     - pdr
     - 5,400
     - 8.2
     - proved
   * - 0
     - miter
     - seg_control
     - pdr
     - 2,400
     - 2,398
     - undecided at the limit
   * - 0
     - miter
     - seg
     - gla, pdr
     - 3,000
     - 755
     - undecided, counterexample of the abstraction only
   * - 0
     - miter
     - seg
     - pdr
     - 2,400
     - 2,399
     - undecided at the limit
   * - 9
     - miter
     - gen_ab
     - pdr
     - 600
     - 0.6
     - proved
   * - 15
     - watch
     - accum_analysis
     - pdr
     - 7,200, stopped
     - 3,714
     - undecided
   * - 15
     - watch
     - core
     - pdr
     - 6,900
     - 6,892
     - undecided at the limit
   * - 15
     - watch
     - core
     - gla, pdr
     - 4,500
     - 1,131
     - undecided, counterexample of the abstraction only
   * - 17
     - miter
     - all
     - bmc
     - 600
     - 2.0
     - counterexample in step 6 (caught mutant)
   * - 22
     - miter
     - label
     - pdr
     - 240
     - 5.2
     - fails in step 2 with registers removed
   * - 22
     - miter
     - seg_label
     - pdr
     - 6,000, stopped
     - 662
     - undecided
   * - 22
     - step
     - seg_label
     - pdr
     - 600
     - 251
     - proved
   * - 25
     - miter
     - front_end
     - pdr
     - 600
     - 9.6
     - fails in step 5 with registers removed, write mask 0011 against 1111
   * - 25
     - last write 0011
     - core
     - pdr
     - 9,000, stopped
     - 4,349
     - undecided
   * - 25
     - last write 0011
     - core
     - gla, pdr
     - 4,500
     - 1,134
     - undecided, counterexample of the abstraction only
   * - 99
     - miter
     - seg
     - pdr
     - 240
     - 3.9
     - fails in step 4 with registers removed
   * - 108
     - miter
     - label
     - pdr
     - 6,000, stopped
     - 688
     - undecided
   * - 108
     - miter
     - label
     - bmc
     - 1,800, stopped
     - 1,074
     - undecided, no difference in 12 steps
   * - 108
     - miter
     - seg_label
     - gla, pdr
     - 3,000
     - 770
     - undecided, counterexample of the abstraction only
   * - 108
     - step
     - label
     - pdr
     - 600
     - 1.3
     - fails in step 0 with registers removed
   * - 108
     - watch
     - label
     - pdr
     - 600
     - 3.7
     - fails in step 4 with registers removed
   * - 108
     - watch
     - seg_label
     - pdr
     - 5,400, stopped
     - 2,937
     - undecided
   * - 108
     - watch
     - seg_label
     - gla, pdr
     - 4,500
     - 2,357
     - undecided, the abstraction holds for 95 steps
   * - 108
     - idle watch
     - seg_label
     - pdr
     - 2,400
     - 2,398
     - undecided at the limit

Mutant 0 (done of the void segmenter's span unit stuck at 1). span_ready is read only in MAIN, in the last cycle of a period (phase 15), when there is room and the row is either not split or its split pass is done. pass_next and load_out, which it feeds, act only in that cycle. The mutant sets span_ready in every cycle except the one after a clear, and the original from span done to the next clear, so the two can differ where it is read only if the original reads 0 there. The watch proves, with the segmenter kept, that the original never reads span_ready at 0.

Mutant 9 (a_y[3] of the vote generator inverted while held). The miter of stages a and b is proved directly. b loads a_y only when a_valid is set, and a_valid is set only in the cycle after a_y was loaded.

Mutant 15 (center_ready also high while the analysis is in RADIUS). center_ready is read only by the accumulator, in S_CENTER, and the mutant's differs only in RADIUS, so both designs stay equal as long as the original never has the accumulator in S_CENTER while the analysis is in RADIUS. The watch is that condition. The check needs the front end, because the length of the radius step depends on the edge count, which the front end caps at 256 words a half, and with the front end removed the edge count is free.

Mutant 22 (the void labeller's clock-gate enable stuck at 1). The step check proves that, in every state that the original reaches with the segmenter and the labeller kept, a core tick with the labeller's gate closed leaves every labeller register at its value under its own next-state logic. The extra clock edges of the mutant therefore change nothing. With the labeller alone, the miter fails in step 2 on a word that the removed segmenter offers to an idle labeller, which the segmenter does not do.

Mutant 25 (the lower-pair tile mask also writes the upper bytes). With free read data the miter fails at the first lower-pair write, since the write masks differ (0011 against 1111), as expected of this change. The two copies' tile RAMs differ only in the upper bytes of words whose last write was a lower-pair write, because both write the same bytes 0 and 1 in every write and an upper-pair write makes bytes 2 and 3 equal again. The last-write check asks whether the original ever reads such a word.

Mutant 99 (phase loaded with 14 instead of 15 in SETUP). The miter of the segmenter fails in step 4: in the first pass the original reads both tile RAMs of the half in a cycle in which the mutant reads neither. The bench runs above show the difference at the ports. Every result leaves 15 clk_core cycles late, with the same values, so only a check of the cycle in which each result leaves would catch it. The specification bounds the results' rate (a mean interval of at most 3,072 cycles, measured by the workload run, :doc:`spec`, section Schedule), which the mutant still meets, and gives no cycle for each result, so no bench case was added for it. It stays a survivor of the command's control draw, and the gap is listed under Not covered.

Mutant 108 (word_valid_now stuck at 1 in the load of group_first). group_first is read only through carried_first, and that only matters while group_spanned is set. group_spanned is set only by the branches that also load group_first, the same in both designs, so the designs differ where it matters only if the original reaches a cycle without a word, with group_spanned set, the labeller active and not starting, in which final_first differs from group_first. The step check fails in step 0, since the mutant loads group_first in cycles without a word while group_spanned is clear, where it is not read. The watch is the condition above. With the labeller alone it fails in step 4, after a word that sets group_spanned followed by a cycle without a word that opens a new group. In the twelve bench runs of the RTL the labeller never had a cycle without a word while group_spanned was set. The idle watch asks for that stronger rule (a cycle without a word, with group_spanned set and the labeller active and not starting), which would prove the mutant as well.

Running the checks
^^^^^^^^^^^^^^^^^^

``formal/survivors/prove.sh MUTANTS_DIR BUILD_DIR MUTANT SCOPE ENGINE CPU_SECONDS`` runs one check, with ENGINE pdr, bmc or gla and SCOPE a name from formal/survivors/scopes.txt or ``all``. It writes the netlists, the checked design (miter.aig), the ABC log, its command line and the outcome into BUILD_DIR/mMUTANT_SCOPE_FORM. The form is set in the environment:

.. list-table::
   :header-rows: 1

   * - Variable
     - Form
   * - none
     - miter
   * - STEP=1
     - step
   * - WATCH='net=value,...|...'
     - watch, the condition being groups of terms joined by ``|``, the terms of a group joined by ``,`` (net=value, net!=value or net!=net)
   * - LAST_WRITE=0011
     - last write, with the write mask as bits 3 to 0
   * - BMC_DEPTH=N
     - the depth of bmc (200 unless given)

``formal/survivors/trace.py RUN_DIR ENGINE`` replays a counterexample in Yosys and lists, step by step, the resets, the ticks and every compared output that differs.

Not covered
^^^^^^^^^^^

- Metastability in the synchronizers, clock periods and any timing inside a cycle.
- A read of an SRAM word in the cycle in which it is written, taken as returning the old contents.
- The RTL's undefined constants, taken as 0 in both copies.
- scan_en and test_mode at 1.
- A trace of mutant 99 from the zero state. Its difference at the ports was found in simulation, from the bench's power-on reset.

The command's ``--release`` verdict is unchanged by these proofs, since it counts only its own. Three survivors are proved to change no port (0, 9 and 22), three are undecided at their limits (15, 25 and 108), which is not a pass, and one (99, of the control draw) changes when the results leave but not what they hold.

Release 1.8
-----------

Release 1.8's RTL holds release 1.7's change, so the bench runs case limits (the locked case framing's packets with tile 6 at the new encoding) in place of framing, and the extra bench adds the overflow case and nested_voids. The tests of the two mends were written from the specification before the RTL was changed and failed on it:

.. list-table::
   :header-rows: 1

   * - Test
     - Before the mend
     - After
   * - result packer unit bench, areas above the ball area
     - 43 of 65 new entries fail, for example void_ratio 912 for 2,855 over 2,629 and 512 for 2,073 over 50
     - pass
   * - case nested_voids, plain and with gaps and stalls
     - tiles 1 to 4 and 8 fail (ratios 797, 920, 866, 797 and 1010 where 1023 is due)
     - pass
   * - link receiver unit bench, rst_link_n falling 0.15 ns and 10.3 ns before an edge in four states
     - 26 errors (write_en 0 to 1, write_bin_next 7 to 8, accept 1 to 0 before the edge, and up to four markers while the reset was held)
     - pass, 8 resets between edges, no held input moved, one marker each
   * - unit bench bva_link_ready_tb, s_axis_tready after a release
     - rises at the third clk_link edge after rst_link_n, where the fifth is due
     - pass

``make unit`` passes its 12 benches, ``python3 -m pytest -q tests/model`` its 79 tests, and sign-off's lock, design, bench, coverage and mutants checks pass (lines 99.0% and branches 98.2% over both benches; 27 of 30 and 18 of 20 mutants caught with the extra bench).

Release 1.9
-----------

Release 1.9 mends the link receiver's handshake, which took a re-offered beat while s_axis_tready was low after an rst_link_n pulse between two clk_link edges. The tests were written from the interface before the RTL was changed and failed on it:

.. list-table::
   :header-rows: 1

   * - Test
     - Before the mend
     - After
   * - case short_link_reset in bva_reset_tb, plain and with gaps and stalls
     - both runs stop at ten errors: the cut tile gives a full result (0x052000000029b0a0) where only the one-beat packet's framing error is due, the held beat is taken twice, the cut configuration packet takes effect, and a given-up tile gives a framing error
     - pass, 5 pulses, 7 results
   * - link receiver unit bench, a beat offered with s_axis_tready high as rst_link_n falls 0.15 ns and 10.3 ns before an edge
     - accept is 1 0.01 ns after the fall
     - pass, 8 resets between edges, no held input moved

In a clean clone of commit b56e77e the sign-off command's bench, coverage and mutants checks passed with both extra benches. In a clean clone of commit ae62500, release 1.9's layout, they passed again within SIGNOFF PASS, and the release run failed on the mutant bar alone (runs/release_1_9.rst).

Not covered
-----------

- The cycle in which each result leaves, which the specification does not fix: mutant 99 of the control draw delays every result by 15 clk_core cycles and passes every bench run.
- The crossbar counterexamples of :doc:`vote_models` (all four lanes voting into one bank in one cycle, and in two consecutive cycles) are not driven by the top-level testbench, whose cases reach bank contention only as their tiles give it. The accumulator's own unit bench drives them.
- Scan shift and test_mode, which stay at 0 here and have a simulation of their own (see :doc:`dft`).
- A long packet cut by rst_core_n after its 2,048th beat.
- rst_link_n in the overflow case, and rst_core_n while an overflowed tile's result waits in the queue under back-pressure (review finding E6 of release 1.7).
- A source that lowers s_axis_tvalid asynchronously with its own reset close to a clk_link edge. A source that keeps a beat offered at a clk_link edge while rst_link_n is asserted, against the interface's rule, is driven only by the link receiver's unit bench.
- A reset asserted at the same instant as a clock edge, whose outcome the ports do not define, and both resets asserted together after the power-on reset.
- Clock periods other than the nominal ones, and clock jitter.
- Whether a tile or edge RAM word read was written by the tile being analysed. The bound SRAM check only asks that it was written at some time in the run.
