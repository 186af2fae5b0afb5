Specification
=============

The BGA void analyzer (bva) inspects one solder ball of a ball-grid array per tile of an inline X-ray image. It corrects the tile for dark offset and gain, finds the ball's edge points, locates the ball's centre by gradient voting, sets its radius from a histogram of edge distances, and measures the voids inside it against the local mean brightness. It returns the diameter, the void count and the total and largest void ratios of every ball. The block is one flat level, top module ``bva``, implemented in sky130hd with nine 512x32 SRAM macros (sky130_sram_2kbyte_1rw1r_32x512_8), a 75 MHz core clock and a 50 MHz link clock. The ports, packet formats, registers and result beat are in :doc:`interface`, the floorplan and power grid in :doc:`floorplan`.

The method follows the centre-then-radius approach of *FPGA-based Real Time Embedded Hough Transform Architecture for circles detection* (section III), in which a contour is accepted when its accumulation reaches a programmed fraction f of what a full circle gives. Only feature pixels vote, and each casts a run of votes into parallel accumulator banks, as in *Resource-Efficient FPGA Architecture and Implementation of Hough Transform* (sections III and IV). *Hardware Implementation of the Hough Technique for Irregular Colour and Grey-level Pattern Recognition* (section 6) describes the memory-based accumulator that the vote banks resemble.

Data path
---------

Tiles move through the units below in order. A tile is 2,048 link beats, so the link delivers one tile every 2,048 clk_link cycles, which is 3,072 clk_core cycles. That interval is the tile period T.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Work per tile
   * - Link receiver
     - bva_link_rx
     - takes beats on clk_link into a 16-entry asynchronous FIFO with Gray pointers, read on clk_core
   * - Front end
     - bva_front_end
     - decodes configuration packets, corrects two pixels a cycle to 8 bits, computes the Sobel gradient, keeps edge points after non-maximum suppression, writes the tile buffer and the edge list
   * - Vote generator
     - bva_vote_gen
     - four lanes, each steps one edge point's candidate centres against its gradient for 32 steps, one vote a cycle, through a crossbar into four collision queues
   * - Accumulator banks
     - bva_vote_bank (four)
     - read-modify-write of 16-bit counters with forwarding
   * - Peak finder
     - bva_peak_finder
     - reads and clears every counter, takes the centre at the largest 3x3 window sum
   * - Radius
     - bva_radius
     - histogram of edge-point distances from the centre in 32 bins, radius and acceptance
   * - Void segmenter
     - bva_void_seg, bva_void_label
     - compares each pixel inside the ball with its 7x7 mean, labels 8-connected voids in one raster pass
   * - Result packer
     - bva_result_pack
     - divides areas into ratios, queues four results, drives m_axis

The vote generator, banks and peak finder form the accumulator (bva_accum). The radius unit, void segmenter and result packer form the analysis (bva_analysis).

Function
--------

This section defines the result of every tile exactly. The reference model (model/bva_model.py) computes it in the same integer arithmetic, and the testbench compares every result beat with the model's. Coordinates are x (column, 0 to 63, left to right) and y (row, 0 to 63, top to bottom). Raster order is y first, then x. Division is rounded down.

Flat-field correction
~~~~~~~~~~~~~~~~~~~~~

Each pixel word gives raw, dark and gain (see :doc:`interface`). The corrected 8-bit pixel is::

    p = min(255, (max(raw - dark, 0) * gain) >> 13)

At a gain of 1.0 (128) this keeps the top eight bits of a 14-bit count.

Gradient and edge points
~~~~~~~~~~~~~~~~~~~~~~~~

For every interior pixel (1 <= x <= 62 and 1 <= y <= 62) the Sobel gradient is::

    gx = (p[y-1][x+1] + 2 p[y][x+1] + p[y+1][x+1]) - (p[y-1][x-1] + 2 p[y][x-1] + p[y+1][x-1])
    gy = (p[y+1][x-1] + 2 p[y+1][x] + p[y+1][x+1]) - (p[y-1][x-1] + 2 p[y-1][x] + p[y-1][x+1])
    M  = |gx| + |gy|

gx and gy lie in -1020 to 1020 and M in 0 to 2040. On the tile border M is 0 and no edge point is found.

Non-maximum suppression compares M with two neighbours across the edge. The direction class is horizontal when 5|gy| <= 2|gx|, else vertical when 5|gx| <= 2|gy|, else diagonal. The neighbours, the earlier one in raster order first, are:

.. list-table::
   :header-rows: 1

   * - Class
     - Earlier neighbour A
     - Later neighbour B
   * - horizontal
     - (x-1, y)
     - (x+1, y)
   * - vertical
     - (x, y-1)
     - (x, y+1)
   * - diagonal, gx and gy of the same sign (gx gy > 0)
     - (x-1, y-1)
     - (x+1, y+1)
   * - diagonal, otherwise
     - (x+1, y-1)
     - (x-1, y+1)

An interior pixel is an edge point when M >= edge_threshold, M > M(A) and M >= M(B). The unequal comparisons keep one pixel of a plateau. Edge points are listed in raster order. The first 256 are kept, and a tile with more sets edge_overflow. Each kept point is stored as one 32-bit word:

.. list-table:: Edge word
   :header-rows: 1

   * - Bits
     - Field
   * - [5:0]
     - x
   * - [11:6]
     - y
   * - [21:12]
     - hx = gx >>> 1 (arithmetic shift, 10-bit signed)
   * - [31:22]
     - hy = gy >>> 1 (arithmetic shift, 10-bit signed)

The gradient is halved because it reaches 1,020, which a 10-bit signed field cannot hold, and the halved values keep its direction.

Centre votes
~~~~~~~~~~~~

Solder absorbs X-rays, so the ball is dark on a bright surround and its gradient points outward. Every kept edge point votes along the line against its gradient, toward the centre, over 32 steps. With invert set the direction is reversed. The step direction is (dx, dy) = (-hx, -hy), or (hx, hy) with invert.

The line is stepped with integer Bresenham arithmetic. The major axis is x when |dx| >= |dy|, else y. The major step s is -1 when the major component is negative, else +1, and the minor step t is -1 when the minor component is negative, else +1. With e = 0 at the point, each step k = 1 to 32 does::

    major += s
    e += |minor component|
    if 2e >= |major component|:  minor += t;  e -= |major component|

and casts one vote at the resulting (x, y) if 0 <= x <= 63 and 0 <= y <= 63. A step outside the tile casts no vote but still takes its cycle. A tile casts at most 256 x 32 = 8,192 votes, so the 16-bit counters cannot overflow and need no saturation.

Centre
~~~~~~

The accumulator holds one counter C(x, y) per pixel, cleared before every tile. The score of a position is the sum of C over its 3x3 window, with counters outside the tile taken as 0. The centre (cx, cy) is the position with the highest score, and the first in raster order among equal scores.

Radius and acceptance
~~~~~~~~~~~~~~~~~~~~~

For every kept edge point the squared distance is d2 = (x - cx)^2 + (y - cy)^2, and its bin is the smallest b >= 0 with 4 d2 < (2b + 1)^2, which is the distance rounded to the nearest integer. Points with b > 31 are not counted. H(b) is the number of points in bin b.

The radius r is the bin with the highest count among b = r_lo to 30, where r_lo = max(1, min(radius_min, 30)), and the smallest such bin among equal counts. The ball is accepted when::

    65536 (H(r-1) + H(r) + H(r+1)) >= accept_fraction x 1448 x r

which is H(r-1) + H(r) + H(r+1) >= f x 4 sqrt(2) x r with f = accept_fraction / 256, since 1448 / 256 approximates 4 sqrt(2), the number of pixels on a digital circle of radius r. Three bins are summed because a centre between pixels spreads the rim over two neighbouring bins. The reported diameter is 2r, plus one when H(r+1) > H(r-1).

Voids
~~~~~

A pixel is inside the ball when d2 <= r^2, with d2 now the squared distance of the pixel from the centre. The ball area A is the number of tile pixels inside the ball, which is at least 1.

Voids are judged only within r - m of the centre (m = void_margin), because a centre on the pixel grid puts background pixels just outside the rim, whose mean the dark ball pulls down. A pixel is judged when r > m and d2 <= (r - m)^2. For a judged pixel p, S is the sum of the 49 pixels of its 7x7 window, with coordinates outside the tile clamped to the nearest tile pixel. Its excess is E = 49 p - S, or S - 49 p with invert set, since voids are then darker than the ball. The pixel is a void candidate when E >= 49 t_low, and a seed when also E >= 49 t_high (t_low = void_low, t_high = void_high).

A void is an 8-connected region of candidates that contains at least one seed. void_count is the number of voids, the total void area is the sum of their areas, and the largest void area is the largest of them (0 when there is none).

A void's area is measured by its row spans. Rows are taken from the top. After row y, the candidates of rows 0 to y form regions (8-connected, using those rows only). Every such region that has a candidate in row y adds, to the void it ends up in, the number of columns from its leftmost to its rightmost candidate in row y. A void's area is the sum of these additions over all rows. A ring of candidates therefore counts the pixels it encloses, while a region that is open upward (a U shape) counts only the columns between its arms in the rows where they are already joined.

The low threshold keeps a void wider than the window in one piece, because its rim is a connected ring of candidates. Where a void's brightness is flat for more than three pixels from its edge, the pixels there equal their own mean and are not candidates, but the ring encloses them, so they are counted in the area. A fainter void reads less of its area. For one flat void 70 levels above a radius-25 ball of 60, on a surround of 200 and with the reset configuration, the reference model measures the reported area within these bounds of the true area (see :doc:`model`):

.. list-table::
   :header-rows: 1

   * - Void radius
     - Reported area over true area
   * - 3
     - 0.85 to 1.20
   * - 5
     - 0.90 to 1.10
   * - 8
     - 0.90 to 1.10
   * - 11
     - 0.90 to 1.10

The labelling has 64 labels. The number of labels a tile needs is the number of candidates, in raster order, with no candidate among their west, north-west, north and north-east neighbours. When that number exceeds 64, label_overflow is set, and the tile reports void_count as 127, which no counted tile reaches, and both ratios as 1023, so that a host which reads only the counts or the ratios rejects the ball. A tile with a framing error reports neither.

Ratios::

    void_ratio         = min(1023, (1024 x total void area) / A)
    largest_void_ratio = min(1023, (1024 x largest void area) / A)

A void's area is the sum of its row spans, so a region nested in another, or one that joins another in a later row, counts its rows again, and an area can exceed A. Both ratios then read 1023.

Framing errors
~~~~~~~~~~~~~~

A tile with a framing error (see :doc:`interface`) still passes through the accumulator, whose votes must be cleared, but its radius and void steps are skipped and its result carries only ball_id, framing_error and sequence.

Memories
--------

All nine macros are 512x32 with one read-write port (port 0) and one read port (port 1). The SRAM wrapper (bva_sram) registers read data at the first rising edge after the macro's falling-edge read, so a read address presented in cycle t gives data in cycle t + 2. Each addr0, addr1 and wmask0 pin is driven by an inv_16 inside the wrapper, placed at the pin, because the macro's view limits their transition to 0.04 ns. An inv_8 there reached 0.051 ns at the slow corner (see :doc:`floorplan`).

.. list-table::
   :header-rows: 1

   * - Macros
     - Contents
     - Port 0
     - Port 1
   * - tile RAM 0 to 3
     - corrected tile, four pixels a word; RAMs 0 and 1 hold half 0, RAMs 2 and 3 half 1; within a half, RAM 2h + y[0], word {y[5:1], x[5:2]}, byte x[1:0]
     - front end writes two bytes a cycle; void segmenter reads
     - void segmenter reads
   * - edge RAM
     - edge lists of up to 256 words, half 0 at words 0 to 255, half 1 at 256 to 511
     - front end writes
     - vote fetch, then radius histogram
   * - vote RAM 0 to 3
     - 16-bit counters, two a word; bank {y[0], x[0]}, word {y[5:1], x[5:2]}, counter x[1] (bits [15:0] for x[1] = 0)
     - writes the incremented word, or zero in the clear pass
     - reads the word to increment, or the peak finder's scan

In each tile RAM write the front end enables exactly the two bytes of one pixel pair (wmask0 0011 or 1100), and the other two bytes of the word keep their contents.

Every SRAM starts with unknown contents. After rst_core_n is released the peak finder runs one clear pass over the vote banks before the first tile's votes, and nothing reads a tile-buffer or edge-list word that the current tile did not write.

Tiles alternate between the two halves of the tile and edge buffers. Tile N is written into half h = N mod 2 during its period, analysed in the next, and releases the half when its result is queued. Every tile packet counts in N, a discarded one too: it keeps its turn, passes through the accumulator's scan and clear and through the analysis without a result, and the analysis then releases its half. A tile that finds its half still in use waits with s_axis_tready low.

Accumulator pipeline
--------------------

A lane fetches an edge word and then casts one vote a cycle for 32 cycles. The crossbar sends each vote to the collision queue of its bank. A queue takes every vote that reaches it in a cycle, in lane order, and issues one vote a cycle to its bank, the earliest in the cycle after the vote was written. A queue's room is its free entries at the start of the cycle. When a queue lacks room for all the votes that reach it in a cycle, no lane advances and no queue takes a vote in that cycle, and every lane presents the same vote again in the next. The queue depth is 4, which is the least for four lanes under this rule: the Murphi model of the crossbar (see :doc:`vote_models`) deadlocks with one entry fewer than the lanes as soon as every lane votes for one bank.

The vote generator sets up a point in two register stages. The first is loaded when the point's edge word arrives from the edge RAM, and the second when the point moves on from the first. A stage holds its contents in every cycle in which it is not loaded.

A vote that leaves its queue in cycle 1 presents its word address to port 1, which registers it at the edge that ends cycle 1. The word is read in cycle 2 and captured at the end of it. Compare, increment and the forward mux act in cycle 3, and port 0 registers the whole incremented word at the edge that ends cycle 3, the fourth edge after issue, and writes it in cycle 4. A vote's read therefore misses the writes of the votes one and two stages ahead of it, and meets the second one at the same falling edge. Forwarding compares the word address with those of the two pipeline stages ahead and takes the newest matching word, so no count depends on a missed or colliding read.

At the end of a tile's votes the queues empty, and the peak finder reads all 512 words of every bank through port 1 and writes zero through port 0 two cycles later (512 cycles). A discarded tile ends the same way without a centre. Forwarding covers votes only, so the scan and the votes keep apart by these gaps, which the Murphi model of the bank pipeline shows to be the least that work:

* the first scan read issues at least 3 cycles after the tile's last vote leaves its queue, so that it sees that vote's write;
* the next tile's first vote issues at least 3 cycles after the last scan read, so that it reads the zero written to that word.

With a gap of 2 the model finds a read that meets a write to the same word at one falling edge.

Schedule
--------

.. list-table::
   :header-rows: 1

   * - Step of tile N
     - Cycles
   * - votes, without contention, 192 points over 4 lanes
     - 1,536
   * - scan and clear
     - 512
   * - accumulator, 512 + 6,144 / 4
     - 2,048
   * - radius histogram, 192 points
     - about 200
   * - void segmentation, up to 65 row steps at 16 cycles
     - about 1,150
   * - labels and ratios
     - about 100

A row step reads the entering, leaving and centre rows, and the centre and leaving rows lie in the same macro, so a step takes 16 cycles. The accumulator hands a centre to the analysis only while the radius unit is free, neither started nor running. Each row step of the void segmenter waits for the span of judged pixels in its row, and the span unit reports a span once for each row it is started on, after the row's bounds are computed. The vote generator starts on tile N's edge points as they are written, once the accumulator has finished tile N-1, so voting overlaps streaming. The accumulator's 2,048 cycles leave 1,024 cycles (33%) of the period for bank contention at 192 points. The workload run of the testbench measures the mean interval between result beats (tile_cycles, at most 3,072) and the fewest edge points in a measured tile (edge_points, at least 192). tile_cycles is the mean result interval of the workload case, so it moves with the change in latency from its first to its last measured tile, while the tiles themselves are taken at the link rate.

The void labeller takes the segmenter's words of four columns. For each judged row, and for the empty row after them that closes every open void, it takes a cycle for each column at which a run of candidates starts, in the row or the row above, or which follows a group of columns with a candidate in either row, and one more for each word whose last column is not such a column (in the row's last word, the column after column 63 ends the word when a group reaches column 63). For k such columns over n judged rows this is at most 16 (n + 1) + k cycles, and never fewer than the segmenter's 16 a row, so the void step takes the labeller's cycles and the 250 for starting and draining its passes (see below). Tile N+2's first beat waits for tile N's half, which is released as tile N's void step ends, and at the link rate that beat is due one period, 3,072 cycles, after tile N's last beat. After that beat, the front end's 105 cycles, the last edge point's 32 vote steps, scan and clear with the centre (538) and the radius step (363) leave the void step about 2,030 cycles, a few going to the hand-overs between the steps. The last edge point's votes end 32 steps after it only while the votes keep pace with the edge points as the front end writes them. A ball's rim spreads its points over the ball's rows, and they vote in every direction; tiles centred on a ball (see :doc:`interface`, section Throughput and back-pressure) kept the link rate in simulation. When the edge points of a row vote along it, the four lanes' votes go to the two banks of that row's parity and the lanes stall, so the votes can end long after the front end has finished the tile and the tile can take longer than the period, whatever its void candidates. A tile whose votes keep pace therefore keeps the link rate when 16 (n + 1) + k + 250 <= 2,030, that is k <= 1,780 - 16 (n + 1), the bound in :doc:`interface` (Throughput and back-pressure). The bound counts a cycle also for a column that ends its word and takes the radius step's worst count, so a tile above it can keep the rate.

The latency of a result is bounded by the worst counts of each step, with m_axis_tready high and tiles at the link rate:

.. list-table:: Worst cycles of a step
   :header-rows: 1

   * - Step
     - Cycles
   * - front end ends tile N-1 after tile N's first beat
     - 105
   * - votes of 256 points with the queues' worst stalls
     - 5,320
   * - scan and clear, and the centre
     - 538
   * - radius histogram and decision
     - 363
   * - void segmentation and labels, for a void map over a radius-30 disc
     - 3,622
   * - division and result beat
     - 13

Tile N's first beat is taken only when tile N-2 has released its half of the buffers, and its votes start only when the accumulator has handed tile N-1 to the analysis. A result can therefore wait for the tile before it, for at most 105 + 2 x (5,320 + 538) + 1 + 4,000 - 3,040 = 12,782 cycles after its tile's last beat. Here 4,000 is the analysis of one tile (the last three rows), and 3,040 the least time from a tile's first to its last beat at the link rate, since the link FIFO and its read register hold 17 beats. The void step's figure includes 250 cycles for starting and draining its passes, which rests on bench runs and not on a count. The interface gives the bound as 13,000 cycles.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup uncertainty
     - Hold uncertainty
   * - clk_core
     - 13.333 ns
     - 0.40 ns
     - 0.05 ns
   * - clk_link
     - 20.000 ns
     - 0.60 ns
     - 0.05 ns
   * - both, in scan shift
     - 40.000 ns
     - 1.20 ns
     - 0.05 ns

clk_core and clk_link are asynchronous. The only data crossing is the link FIFO. Its Gray pointers pass through two-stage synchronizers (bva_sync), and the pointers and the store-to-read paths are bounded by set_max_delay -ignore_clock_latency of 13.333 ns with set_false_path -hold.

Each reset is asserted asynchronously and released through a bva_reset_sync in every domain whose registers it clears. rst_core_n clears the clk_core domain and, through a synchronizer on clk_link, the link FIFO's write side and s_axis_tready. rst_link_n clears s_axis_tready at once, through a synchronizer on clk_link, and leaves the FIFO pointers, the store and the input register alone, so that beats already accepted are kept. The synchronizer's output passes two more clk_link flops (link_run) before it clears the marker flag, so that neither the write pointer nor the store sees its assertion between clock edges. The handshake that loads the input register follows s_axis_tready itself, so a beat is taken only at an edge at which the port shows s_axis_tready high, also after a reset pulse that falls between two edges. The input register sees an assertion between edges only while s_axis_tvalid is high at it, which the source must end by the next edge. While rst_link_n is held no marker is written. When it is released the link side writes one marker entry into the FIFO before it raises s_axis_tready, and the front end discards a tile or configuration packet in progress when it reads the marker. No register is cleared by a reset released in the other clock's domain. A discarded tile ends like any other tile for the accumulator (the lanes stop, the queues empty, and the scan-and-clear pass runs without a result).

clk_core's insertion delay must be at most 3.2 ns and its skew at most 0.6 ns, at each of ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95. The sinks are every register clock pin on clk_core, the registers behind the clock gates included, and the 18 SRAM clock pins. A sink's arrival is the late arrival of the rising edge at its pin, from an ideal edge at the clk_core port driven by a sky130_fd_sc_hd__clkbuf_8, on the routed layout's extracted parasitics, with the functional constraints' 5% late derate on cells and wires. Insertion delay is the latest such arrival, and skew is the latest minus the earliest. The flow's clock report, ``make clock-check`` and every figure in these documents use this definition.

The modes are func and scan_shift. All registers are muxed-D scan flops in eight chains, chain 0 on clk_link and chains 1 to 7 on clk_core, balanced by length within each domain. Clock gates are sky130_fd_sc_hd__sdlclkp cells behind bva_clock_gate, with SCE on scan_en, one for each unit that idles between tiles. A gate is open while its unit works on a tile or is in reset, and closed otherwise, so every gate is closed once the block has finished its last tile. In test_mode the reset synchronizers are bypassed so that the resets are controlled from their ports.

RTL freeze
----------

The RTL was frozen at commit 5d8ae22 (the SRAM wrapper with inv_16 pin drivers). Synthesis of that RTL gives 32,539 cells, 12,584 of them registers, and 2,975,037 um2 of cell and macro area (414,191 um2 of standard cells and 2,560,846 um2 in the nine macros). At 45% starting utilization and 1.5:1 this fixes the core at 3,149.16 x 2,099.84 um (6,612,732 um2) and the die at 3,168.48 x 2,105.28 um (6,670,538 um2), written in flow/outline.tcl. The test cases and benches may change after the freeze. A later change to the RTL needs a reason from a report, a review or a failing test. The outline stays fixed through such changes. Release 1.8's RTL (the overflow encoding, the ratios above the ball area and the link reset's path to the write side, each from a failing test) gives 33,655 cells, 12,589 of them registers, and 2,974,567 um2 of cell and macro area with the slow copy of the SRAM view. Release 1.9's RTL (the link receiver's handshake taken from s_axis_tready, from a failing test) gives 32,366 cells, 12,588 of them registers, and 2,974,221 um2. That is 1,289 cells fewer than release 1.8's, far more than the handshake's own logic, and the difference in the synthesized netlist was not traced.
