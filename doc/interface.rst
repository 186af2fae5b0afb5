Interface
=========

The block takes one 64x64-pixel tile per solder ball on an AXI4-Stream ingress on clk_link and returns one 64-bit result beat per tile on an AXI4-Stream egress on clk_core. Configuration packets share the ingress stream. Everything a test needs to drive and check the block at its ports is given here. The algorithm that turns a tile into a result is in :doc:`spec`.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - clk_core
     - in
     - 1
     -
     - core clock, up to 75 MHz (13.333 ns)
   * - rst_core_n
     - in
     - 1
     - async
     - core reset, active low
   * - clk_link
     - in
     - 1
     -
     - link clock from the frame grabber, up to 50 MHz (20.000 ns), asynchronous to clk_core, kept running
   * - rst_link_n
     - in
     - 1
     - async
     - link reset, active low
   * - s_axis_tdata
     - in
     - 64
     - clk_link
     - two pixel words, or one register write
   * - s_axis_tuser
     - in
     - 17
     - clk_link
     - ball ID in [15:0], configuration packet in [16]
   * - s_axis_tlast
     - in
     - 1
     - clk_link
     - last beat of a packet
   * - s_axis_tvalid
     - in
     - 1
     - clk_link
     - beat valid
   * - s_axis_tready
     - out
     - 1
     - clk_link
     - beat accepted when high with s_axis_tvalid
   * - m_axis_tdata
     - out
     - 64
     - clk_core
     - result beat
   * - m_axis_tlast
     - out
     - 1
     - clk_core
     - high on every result beat
   * - m_axis_tvalid
     - out
     - 1
     - clk_core
     - result valid
   * - m_axis_tready
     - in
     - 1
     - clk_core
     - result accepted when high with m_axis_tvalid
   * - scan_en
     - in
     - 1
     -
     - scan shift enable, low in functional mode
   * - test_mode
     - in
     - 1
     -
     - test mode, low in functional mode
   * - scan_in
     - in
     - 8
     -
     - scan chain inputs, chain 0 on clk_link, chains 1 to 7 on clk_core
   * - scan_out
     - out
     - 8
     -
     - scan chain outputs

scan_en and test_mode must be held low in functional operation. Both streams follow the AXI4-Stream handshake: a beat is transferred on a rising clock edge at which tvalid and tready are both high. The block never lowers m_axis_tvalid without a transfer, and never changes m_axis_tdata while m_axis_tvalid is high.

Ingress packets
---------------

The first beat of a packet decides its kind. A packet whose first beat has s_axis_tuser[16] low is a tile packet, and one whose first beat has it high is a configuration packet. s_axis_tuser is read on the first beat only. A packet ends with the beat that has s_axis_tlast high.

Tile packets
~~~~~~~~~~~~

A tile packet is 2,048 beats, one tile row in every 32 beats, rows from the top (y = 0) and pixels from the left (x = 0). Beat k carries pixels (x, y) = (2(k mod 32), k div 32) in s_axis_tdata[31:0] and (2(k mod 32) + 1, k div 32) in s_axis_tdata[63:32]. The ball ID is s_axis_tuser[15:0] of the first beat.

.. list-table:: Pixel word
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - [13:0]
     - raw
     - unsigned X-ray count
   * - [23:14]
     - dark
     - unsigned dark offset
   * - [31:24]
     - gain
     - unsigned 1.7 fixed point (128 is a gain of 1.0)

A tile packet of any other length is a framing error. A packet whose s_axis_tlast comes before beat 2,048 ends there. A packet that has no s_axis_tlast on beat 2,048 is processed from its first 2,048 beats, and the beats after it up to and including the one with s_axis_tlast are accepted and discarded. Either way the tile produces exactly one result beat, with framing_error set and every other field zero except ball_id and sequence. Its result can leave before the packet's last beat is accepted. A long packet cut by rst_link_n after its 2,048th beat keeps that result.

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

Every beat of a configuration packet, the first included, writes one register: s_axis_tdata[39:32] is the register address and s_axis_tdata[31:0] the value, of which each register keeps its low bits. s_axis_tdata[63:40] is ignored. Writes to other addresses are ignored. The writes are staged, and the whole packet takes effect when its last beat has been accepted. A tile uses the configuration in effect when its first beat is accepted, for every step of its processing, so a configuration packet never changes a tile already started. A configuration packet cut by a reset has no effect. A configuration packet produces no result beat.

.. list-table:: Configuration registers
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset value
     - Meaning
   * - 0x00
     - edge_threshold
     - 11
     - 256
     - least gradient magnitude of an edge point
   * - 0x01
     - invert
     - 1
     - 0
     - 1 for images in which the ball is brighter than its surround and voids are darker than the ball
   * - 0x02
     - radius_min
     - 5
     - 4
     - smallest radius that can win
   * - 0x03
     - accept_fraction
     - 8
     - 179
     - f x 256, the share of the digital circumference needed to accept the ball
   * - 0x04
     - void_margin
     - 3
     - 1
     - m, pixels within r - m of the centre are judged for voids
   * - 0x05
     - void_low
     - 8
     - 10
     - t_low, least excess over the local mean of a void pixel
   * - 0x06
     - void_high
     - 8
     - 20
     - t_high, least excess over the local mean of a void's seed pixel

Result beat
-----------

Each tile packet produces one beat on m_axis, in the order in which the tiles arrived, with m_axis_tlast high.

.. list-table:: Result beat
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [15:0]
     - ball_id
     - s_axis_tuser[15:0] of the tile's first beat
   * - [21:16]
     - diameter
     - ball diameter in pixels, 2r plus one when bin r + 1 holds more points than bin r - 1
   * - [28:22]
     - void_count
     - number of voids, 0 to 64, or 127 when label_overflow is set (release 1.7)
   * - [38:29]
     - void_ratio
     - total void area over ball area, times 1024, rounded down, at most 1023
   * - [48:39]
     - largest_void_ratio
     - area of the largest void over ball area, times 1024, rounded down, at most 1023
   * - [57:49]
     - edge_points
     - edge points kept for the tile, 0 to 256
   * - [58]
     - accepted
     - the circle test passed
   * - [59]
     - edge_overflow
     - the tile had more than 256 edge points, and only the first 256 were kept
   * - [60]
     - label_overflow
     - the void labelling needed more than 64 labels; void_count reads 127 and both ratios 1023 (release 1.7, 0 in release 1.6)
   * - [61]
     - framing_error
     - the tile packet was not 2,048 beats long
   * - [63:62]
     - sequence
     - number of result beats sent since the core reset, modulo 4

A tile with label_overflow set and no framing error reports void_count as 127 and void_ratio and largest_void_ratio as 1023, so that a host which thresholds the counts without reading bit 60 rejects the ball. Every other field of such a tile is computed as for any tile. A framing-error result carries only ball_id, framing_error and sequence, with every other field 0.

The result is computed whether or not the ball is accepted. An integrator that discards rejected balls does so on the accepted bit.

Throughput and back-pressure
----------------------------

The block takes tiles at the link rate, one 2,048-beat tile every 3,072 clk_core cycles at 50 MHz, for tiles centred on a ball, of up to 256 edge points without edge_overflow, whose void candidates (defined in :doc:`spec`) give at most 1,780 - 16 (n + 1) run starts and group ends over the n rows of the judged disc: 820 for the 59 rows of a radius-30 ball with the reset void_margin, 788 for the most rows, 61. Each row is taken with the row above it. A run starts at a column with a candidate in one of the two rows and none in the column to its left in that row, and a column at which runs start in both rows counts once. A group, a run of columns with a candidate in either row, ends at the column after its last, so a run of one column counts two. The bound follows from the void step's cycles (see the Schedule in :doc:`spec`) and is not tight: a tile above it can keep the link rate. A tile is centred on a ball when the centre that the specification's method finds has x and y from 28 to 35, and every edge point lies on the rim of that ball, of a void inside it, or of a neighbouring ball at the tile's border. That condition rests on simulation of such tiles sent back to back, not on a count. A checkerboard of candidates, or single-pixel voids at every second column and row, gives about one such column for each judged pixel and can take longer than the link rate allows, whatever the number of labels. A tile can also take longer when its votes crowd the banks, with or without edge_overflow, as when the edge points of a row vote along it and send the four lanes' votes into two banks. Results follow their tiles with a bounded latency: with m_axis_tready high and tiles at the link rate, a result leaves at most 13,000 clk_core cycles after its tile's last beat is accepted, or after the 2,048th beat of a longer packet (see the Schedule in :doc:`spec`). The latency of a tile grows when the tile before it took long, so the mean interval between result beats over a finite run is 3,072 plus the change in latency from the first to the last measured tile, divided by the number of intervals, and moves with the tiles' content.

Up to four result beats wait for m_axis_tready. When they cannot leave, or when a tile needs longer than the link rate, the block holds s_axis_tready low until it can accept beats again. No beat and no result is lost or reordered by back-pressure on either port.

Resets
------

rst_core_n and rst_link_n are asserted asynchronously and released synchronously inside the block, in each clock domain whose registers they clear. Either can be asserted alone, at any time and for any length, with the other clock running. A pulse must be no shorter than the registers' clear pins take, 0.37 ns at ss_100C_1v60 for a sharp edge by the kit's Liberty, and longer for a slower edge. Either clock can start after the resets are released. clk_link must keep running, because an accepted beat reaches the core only at the next clk_link edge after it is accepted.

.. list-table:: Reset outcome
   :header-rows: 1

   * - Event
     - Outcome at the ports
   * - rst_core_n asserted
     - s_axis_tready and m_axis_tvalid fall at once. Every tile not yet sent as a result beat is discarded, results waiting for m_axis_tready included, and so is any configuration packet in progress. Beats in the link FIFO are discarded. The configuration returns to its reset values and sequence to 0.
   * - rst_link_n asserted
     - s_axis_tready falls at once. Every beat accepted before the assertion is processed. A tile whose last beat was accepted before the assertion completes and produces its result. A tile or configuration packet in progress is discarded and produces no result. Results of earlier tiles are sent as usual, and the configuration in effect is kept.
   * - after either reset
     - s_axis_tready rises only when both domains are out of reset and the block can take a beat. The first beat accepted after a reset starts a new packet. m_axis_tvalid stays low while the core domain is in reset.

The outcome for a tile whose last beat is accepted shortly before rst_link_n asserts does not depend on synchronizer latency: the beat is taken into an input register and then into the link FIFO, neither of which rst_link_n clears, and the core domain finishes the tile. A tile that is cut by rst_link_n is closed by a marker that the link side writes into the FIFO when its reset is released, so the discarded tile does not hold up later tiles for longer than the reset lasts.

The source must hold s_axis_tvalid low at every clk_link edge while rst_link_n is asserted, as AXI4-Stream requires of a stream in reset, and must start a new packet after either reset. A beat is accepted only at a clk_link edge at which s_axis_tready is high, which it never is while either reset is asserted. This holds for a reset that is asserted and released between two clk_link edges, too, so a beat that the source offers again after such a pulse waits for s_axis_tready. A packet that the source resumes after a reset is taken as a new packet from its first beat after the reset, so the rest of a cut configuration packet is read as a packet of its own, and the rest of a cut tile gives a framing-error result.

Each release passes a two-flop synchronizer, so the logic behind a port stays in reset for two edges of its clock after its reset is released. The link side then writes one marker entry. s_axis_tready rises at the fifth clk_link edge after rst_link_n is released, and at the fifth or a later one after rst_core_n, whose release must also cross into clk_link (the fifth at the rated clocks, later when clk_core is slower), so that it is low at the first five. m_axis_tvalid is low at the first two clk_core edges after rst_core_n is released.

Reset during a transfer
~~~~~~~~~~~~~~~~~~~~~~~

A reset asserted while a beat is offered, whether s_axis_tready is high in that cycle (a handshake cycle) or low, keeps the beat from being taken in that cycle, because s_axis_tready falls at once. The beats accepted before the assertion are handled as the table above says. What then happens to the offered beat depends on the source, which rst_link_n resets and rst_core_n does not.

.. list-table:: Reset outcome during a transfer
   :header-rows: 1

   * - Reset asserted while
     - Outcome
     - First transfer after the release
   * - a beat is offered on s_axis, rst_link_n
     - The beat is not taken, and the source drops s_axis_tvalid with the reset. The packet ends with the last beat accepted, so a tile whose last beat was accepted at the edge before the assertion produces its result, and a tile cut before its last beat is discarded without a result. Results waiting on m_axis stay valid and unchanged, and none is lost.
     - the source's next beat, which starts a new packet
   * - a beat is offered on s_axis, rst_core_n
     - The beat is not taken. A source that is not reset keeps it offered through the reset, as AXI4-Stream requires. The packet in progress and every result not yet sent are discarded.
     - the held beat, taken once s_axis_tready rises, as the first beat of a new packet. A beat from inside a tile packet therefore starts a short tile packet with a framing-error result, and the first beat of a packet starts that packet as usual.
   * - a result is offered on m_axis with m_axis_tready low, rst_core_n
     - m_axis_tvalid falls at once, and the result is lost with every other result not yet sent.
     - the result of the first tile packet accepted after the release, with sequence 0

Shared resources and ordering
-----------------------------

The block has no addressable memory at its ports. These are the places where requests meet inside it, with their outcome at the ports:

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests that can meet
     - Outcome
   * - configuration registers
     - a configuration packet and a tile in flight
     - the tile keeps the configuration in effect at its first beat, and the packet applies from the next tile on
   * - configuration registers
     - two writes to one address in one packet
     - the later beat wins
   * - a vote counter
     - votes to one counter in consecutive cycles, from one lane or several
     - every vote is counted, in any order, because the counts are sums
   * - tile and edge buffer halves
     - a tile being written and the tile two earlier still being analysed in the same half
     - the new tile waits with s_axis_tready low until the half is free
   * - edge buffer read port
     - the vote fetch of one tile and the radius histogram of the one before
     - the vote fetch goes first, which changes timing only
   * - result queue
     - a full queue and a new result
     - the analysis waits, and back-pressure reaches s_axis_tready

Scan and test
-------------

With test_mode high the reset synchronizers are bypassed, so that the resets act straight from their ports, and scan_en high shifts all eight chains by one bit on each rising edge of their clocks. Chain 0 holds the clk_link registers and chains 1 to 7 the clk_core registers. In scan shift both clocks run at 25 MHz. The clock gates pass the clock while scan_en is high.
