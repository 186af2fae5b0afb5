Reference model
===============

The reference model (model/bva_model.py) computes the result of every tile in the integer arithmetic of the Function section of :doc:`spec`, written from that text alone. The testbench compares each result beat with the model's, and the case generator (model/gen_cases.py) uses the model to write the expected results of every case. A cycle model of the accumulator (model/cycle_model.py) checks the tile schedule. The model needs Python 3.11 and NumPy, and its tests need pytest::

    python3 -m pytest -q tests/model

Tile function
-------------

``analyse_tile(config, words=..., pixels=...)`` takes a 64x64 array of pixel words, or of corrected pixels, and a configuration dictionary (``make_config`` gives the reset values with any changes). It returns the result fields and the values that a test may want to look at:

.. list-table::
   :header-rows: 1

   * - Attribute
     - Contents
   * - pixels
     - corrected 8-bit tile
   * - gradient
     - gx, gy and M for every pixel, 0 on the border
   * - edges
     - every edge point found, in raster order, with its full gradient
   * - words
     - the kept edge words (at most 256), as the edge RAM holds them
   * - counters, votes
     - the accumulator and the number of votes cast
   * - scores, centre
     - 3x3 window sums and the centre (cx, cy)
   * - histogram, radius
     - the 32 distance bins and r
   * - void_maps
     - inside, judged, window sums, candidate and seed maps, labels needed, void map and void areas
   * - area
     - ball area A
   * - fields, beat
     - the result fields and the packed result beat

The model asserts the bound of 8,192 votes a tile, and that no counter reaches 65,536, because the counters have no saturation.

Port behaviour
--------------

``run_stream(beats, events)`` replays a list of ingress beats and reset events as the ports see them, and returns one record per tile packet that produces a result, in order. It follows the Interface document: a configuration packet is staged and takes effect after its last beat, later writes to one address win, unknown addresses are ignored, and each register keeps its low bits. A tile takes the configuration in effect at its first beat. A tile packet that is not 2,048 beats long gives a framing-error result. Either reset discards a packet in progress, and rst_core_n also restores the reset values. After a short rst_link_n pulse whose source gives up the offered beat (timing 5 below), the model skips that beat and the rest of its packet up to its tlast. The results of tiles that were complete before rst_core_n stay in the list, because the model does not know which of them had left the block; the testbench drops those it had not received.

Readings of the text
~~~~~~~~~~~~~~~~~~~~

The model takes these readings where the Function section leaves a case open:

- An edge word with hx = hy = 0 (possible only with edge_threshold at most 2) steps as the text reads, with the major axis x, both steps +1 and a minor step in every cycle, so its votes run diagonally down and to the right.
- invert changes only the direction of the votes. The void test is the same for an inverted image, so the bright inside of the ball next to its dark surround, and the ball around a dark void, give candidates.
- A tile packet that is longer than 2,048 beats and is cut by a reset after beat 2,048 is not defined, and no case contains one.
- The ordinal of a tile packet counts every tile packet of the case, including one that a reset cuts.
- A reset during a transfer is replayed before the beat at its index, as a reset between beats is, and a stall changes nothing in the results. A reset with s_axis_tready low can come a few beats earlier in the testbench, which gives the same results, because the cut tile is discarded either way and what the source sends on after rst_core_n is a framing error with the same ball ID.

Case generator
--------------

The generator draws tiles in corrected pixel values and then encodes each pixel as a raw count with its own dark offset (0 to 1,023) and gain (from the least that keeps the count within 14 bits up to 255, and 0 to 255 for a black pixel). The raw count is drawn at random among those that correct exactly to the pixel, so counts below the dark offset and products above 255 both occur. A ball is a disc of level 60 on a background of 200, with each pixel's coverage taken from 8x8 sub-samples and the centre at (31.5, 31.5) plus the offset. A void is a disc of level 130 inside it, and the noise is Gaussian with a standard deviation of 2, from a generator seeded per tile. The R7 ball is drawn without sub-samples or noise, at 0 on 255.

Each case directory of tests/cases holds three files for $readmemh and a README.rst that lists its tiles, configuration packets and resets with the model's results. Every file ends with a line of zeros.

.. list-table::
   :header-rows: 1

   * - File
     - Line
     - Bits
   * - beats.hex
     - one ingress beat, 21 digits
     - [83] 1, [82] 0, [81] tlast, [80:64] tuser, [63:0] tdata
   * - events.hex
     - one reset or stall, 24 digits
     - [95:92] timing (0 between beats, 1 in a handshake cycle, 2 with s_axis_tready low, and for a rst_link_n pulse between two clk_link edges in a handshake cycle 3, 4 or 5 when the source offers the beat again after the next edge, holds it through the pulse or gives it up with its packet), [91:88] kind (1 rst_link_n, 2 rst_core_n, 3 stall), [87:64] index of the beat before which it happens, [63:32] delay in ps after the last handshake, or after the clk_link edge for timings 1 to 5, [31:0] hold time in ps
   * - expect.hex
     - one result, 21 digits
     - [83:80] 1, [79:64] ordinal of the tile packet, [63:0] result beat with sequence 0

Timings 3 to 5 are run by the link reset pulse testbench (tb/bva_reset_tb.sv) alone, and the main testbench refuses them (see :doc:`verification`). A packet that a reset cuts is written up to the cut only, except that a packet given up in a pulse keeps its remaining beats, which neither the model nor the pulse testbench sends. The cases are written by::

    python3 model/gen_cases.py

The generator checks each tile against the property that it is meant to exercise (a void count, acceptance, an overflow flag, the centre or the number of edge points) and stops when one does not hold. tests/model also checks that the committed files are exactly what the generator writes.

.. list-table::
   :header-rows: 1

   * - Case
     - Tile packets
     - Covers
   * - smoke
     - 6
     - balls of radius 8 to 28 with none to two voids, default configuration
   * - config
     - 6
     - every register, a value with bits above the register's width, a later write to one address winning, unknown addresses, an inverted image with invert set, noise on tuser after the first beat, and the reset values written back
   * - limits
     - 8
     - packets of 1, 1,000 and 2,100 beats, a flat tile (no edge points), a noisy tile with 391 edge points (edge_overflow), a ball with a grid of bright dots that needs 112 labels (label_overflow, reported as void_count 127 and both ratios 1023), and good tiles between them. The locked case framing has the same packets and expects release 1.6's result of the overflowed tile (0 in all three fields), so it is not run
   * - overflow
     - 13
     - tiles whose labels overflow, three in a row, between normal tiles, framing errors and a core reset, with tiles of 64 and 65 labels on either side of the limit
   * - nested_voids
     - 10
     - nested one-pixel rings in radius-29 balls with void_margin 0, whose total void area (up to 4,247) or single void area (3,248, and 4,259 past the labeller's saturation at 4,095) exceeds the ball area of 2,629, a radius-12 ball with 563 of void area over 441, two radius-4 balls, and ordinary tiles between them; every ratio above the ball area reads 1023
   * - borders
     - 3
     - a void along the right and along the left edge, two columns wide, brighter in the column beside the border than in the border column, so that the border pixels stay candidates only while the window repeats the border column for all three columns past the edge; the generator checks on the model that taking the column beside the border for any one of the six columns past the two edges changes void_ratio, and a ball whose judged disc reaches no border column fails that check (tests/model)
   * - review
     - 12
     - R1 (voids of radius 3, 5, 8 and 11 in a radius-25 ball), R2 and R3 (five void-free balls between pixels with accept_fraction 230, and a half-circle arc that is rejected), R4 (a void 10 px off centre) and R7 (a 0 to 255 edge)
   * - link_reset
     - 25
     - rst_link_n at beat 1,536 of a radius-25 ball followed by a radius-12 ball 3 px off centre (R5), a reset 20,000 ps after a tlast handshake, and releases at eight phases 2,500 ps apart, each followed by a tile. Then rst_link_n in two handshake cycles, inside a tile and right after a tlast, and after a stall and eight one-beat packets, in a tile whose beat waits with s_axis_tready low
   * - core_reset
     - 31
     - rst_core_n at beat 1,000 of a tile that follows a configuration packet and three tiles, releases at eight phases 2,500 ps apart, each followed by a tile under the reset values, and a configuration packet and a tile resumed after a reset. Then rst_core_n in a handshake cycle inside a tile, and after a stall and eight one-beat packets, in a tile whose beat waits with s_axis_tready low, each followed by the rest of the tile
   * - short_link_reset
     - 10
     - rst_link_n pulses of 5,000 ps from 3,000 ps after a clk_link edge, each while a beat is offered with s_axis_tready high: two tiles cut before their last beat, which the source offers again or holds, two configuration packets cut before their third write, each followed by a tile whose result would change under the cut packet's values, and a tile given up by the source and followed by another. Run by the pulse testbench only
   * - workload
     - 8
     - balls of radius 24 to 28 with one to three voids, 226 to 245 edge points each

The radius-25 ball with a void of radius 11 in the review case has 260 edge points, so it also sets edge_overflow, and its result is computed from the first 256.

Default configuration
~~~~~~~~~~~~~~~~~~~~~

The reset values give sensible results on these tiles. Void-free balls of radius 15, 20 and 25 at offsets of 0, 0.25 and 0.5 px on each axis have their edge points on the rim (108 to 110 points at radius 15, 144 to 147 at 20, 180 to 184 at 25), are accepted, show no void and give r equal to the drawn radius. The three bins around r hold 1.27 to 1.30 times 4 sqrt(2) r, so accept_fraction 230 (f = 0.9) accepts every one of them, while the half-circle arc holds 0.62 and is rejected. Under the reset values every drawn void of radius 3 or more in the cases is found as one void.

Void measurement
~~~~~~~~~~~~~~~~

A flat void whose radius is larger than about 4 px has candidates only in a band along its rim, because a pixel whose whole 7x7 window lies in the void equals its own mean. The band is one region, and its row spans count the pixels it encloses. The table gives the reported area over the true area (the void's coverage of the tile), over four void positions, two ball offsets and two noise seeds in a radius-25 ball with the reset values. The void ratio follows the area by the same factor. tests/model holds R1 to the tolerance column.

.. list-table::
   :header-rows: 1

   * - Void radius
     - True area (px)
     - Reported area (px)
     - Reported over true
     - Tolerance
   * - 3
     - 28
     - 26 to 32
     - 0.92 to 1.14
     - 0.85 to 1.20
   * - 5
     - 79
     - 76 to 80
     - 0.97 to 1.02
     - 0.90 to 1.10
   * - 8
     - 201
     - 194 to 204
     - 0.96 to 1.01
     - 0.90 to 1.10
   * - 11
     - 380
     - 369 to 377
     - 0.97 to 0.99
     - 0.90 to 1.10

Cycle model
-----------

The cycle model counts the accumulator's cycles for a tile's edge list. Four lanes take the edge points in order, and each casts one vote a cycle for 32 cycles, the next point following without a gap. Each vote goes to the queue of bank {y[0], x[0]}, and a step outside the tile sends none. A queue of depth 4 takes every vote that reaches it in a cycle and issues one a cycle, and no lane advances in a cycle in which any queue lacks room. Room is counted before the cycle's issue, so an issued entry frees its slot for the next cycle. The total adds the edge RAM read before the first vote (2 cycles), the bank write after the last issue (4), the scan (512) and its last clear write (2). The model raises an error when the lanes stall with every queue empty, which happens with a depth of 3.

The figures below were printed by ``python3 model/cycle_model.py``, for the workload case and for a ring of 192 points (equal angles on a circle of radius 30.5 about the tile centre, radial gradients, in raster order):

.. list-table::
   :header-rows: 1

   * - Tile
     - Edge points
     - Votes
     - Stall cycles
     - Voting cycles
     - Total
     - Margin to 3,072
   * - workload 0
     - 228
     - 7,062
     - 346
     - 2,173
     - 2,693
     - 379 (12.3%)
   * - workload 1
     - 226
     - 7,006
     - 334
     - 2,159
     - 2,679
     - 393 (12.8%)
   * - workload 2
     - 241
     - 7,498
     - 430
     - 2,383
     - 2,903
     - 169 (5.5%)
   * - workload 3
     - 237
     - 7,311
     - 430
     - 2,351
     - 2,871
     - 201 (6.5%)
   * - workload 4
     - 232
     - 7,281
     - 347
     - 2,207
     - 2,727
     - 345 (11.2%)
   * - workload 5
     - 236
     - 7,297
     - 359
     - 2,250
     - 2,770
     - 302 (9.8%)
   * - workload 6
     - 232
     - 7,173
     - 381
     - 2,240
     - 2,760
     - 312 (10.2%)
   * - workload 7
     - 245
     - 7,597
     - 297
     - 2,282
     - 2,802
     - 270 (8.8%)
   * - ring
     - 192
     - 6,144
     - 296
     - 1,836
     - 2,356
     - 716 (23.3%)

At 192 edge points the accumulator needs 2,356 cycles, 23% under the tile period, so four lanes with four-entry queues meet the schedule with more than the 10% asked of a three-lane design. Every workload tile, with 226 to 245 points, also fits within the period.
