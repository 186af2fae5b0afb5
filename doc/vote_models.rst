Vote protocol models
====================

The crossbar with its collision queues and the read-modify-write pipeline of a vote bank (Accumulator pipeline in :doc:`spec`) are model-checked in Murphi before their RTL is written. formal/vote_crossbar.m is a message model of the lanes, the crossbar and the queues. formal/vote_bank_pipeline.m follows one bank cycle by cycle, with its queue, the SRAM's edge behaviour, the forward mux and the scan-and-clear pass. Both are checked with Rumur (Debian package rumur)::

    make model

which runs ``bash formal/run_models.sh build/formal``. The script generates each verifier's C, compiles it with ``cc -O2 -mcx16`` and runs it for at most 300 s. It stops with an error when rumur is missing, and exits non-zero when any run fails, errors or times out. make model is not part of CI.

Each model is run at the constants in its file and at variants that change one constant. A variant marked "must fail" passes only when the verifier stops on the expected error. Such a variant runs on one thread, so that the search is breadth first and its trace is a shortest one. Every run leaves its model, C, verifier and log (with any trace) under build/formal.

Crossbar model
--------------

Every cycle runs in three steps. The lanes present their votes in lane order, the crossbar arbitrates and moves the queues in one step, and then the lanes and banks take their messages. A lane that has no vote in hand may present a new one to any bank or skip the cycle, and a lane that holds a vote presents it again unchanged. Each message has a receiving state in which it is expected, and any other arrival is an error.

.. list-table::
   :header-rows: 1

   * - Message
     - From, to
     - Expected when
   * - request (bank, sequence number)
     - lane, crossbar
     - the lane holds a vote
   * - grant or hold
     - crossbar, lane
     - the lane presented a vote in this cycle (a lane that presented one must get a reply)
   * - vote (lane, sequence number, bank, ticket)
     - queue, bank
     - the bank is counting, the vote names this bank, and its ticket is the next one

A vote takes a ticket, numbered per bank, when it is granted. The bank expects the tickets in order, which checks loss, duplication and queue order at once. The bank also checks that each lane's votes arrive in the order the lane cast them.

A tile ends when every lane has cast its votes or stopped, and every queue is empty. At that point each bank's count must equal the votes granted to it, and in a tile without an abort every lane must have cast all its votes. The scan-and-clear pass then takes one step and the next tile starts. An abort can occur at any cycle boundary while a lane is still voting. It stops the lanes, and the queues drain into the banks.

The crossbar step reports a deadlock when lanes present votes and the cycle neither grants a vote nor pops a queue. Every queue is then empty and the next cycle repeats the same state, so the stall is permanent. Rumur's own deadlock detection stays on.

The file's constants are two lanes, two banks, three votes a lane and a depth of two. STALL = false is a bad variant in which the crossbar ignores the stall rule and a full queue drops the vote.

Bank pipeline model
-------------------

The model follows one bank through a falling and a rising edge in every cycle. Cycle numbers below count from the cycle in which a vote leaves its queue (cycle 1).

.. list-table::
   :header-rows: 1

   * - Stage in the model
     - Cycle
     - Holds
     - Hardware
   * - read
     - 2
     - word, half
     - port 1 address register, read at the falling edge
   * - capture
     - 3
     - word, half, word read
     - read data register, where compare, increment and the forward mux act
   * - write
     - 4
     - word, incremented word
     - port 0 input register, written at the falling edge
   * - written
     - 5
     - word, word written at the previous falling edge
     - forward hold register

At a falling edge port 0 writes the write stage's word and port 1 reads the read stage's word. When both address one word at the same edge, the read returns any value in each half, and the model tries every value. In cycle 3 the forward mux takes the write stage's word when its word address matches, or else the written stage's word when that matches, and only stages that hold a valid vote take part. FORWARD (2 in the file) sets how many stages ahead are compared.

The queue takes up to two votes a cycle from the crossbar, to any word and half, and issues one vote a cycle. The tile's votes can end in any cycle, which covers both the last vote and an abort. The scan pass then reads word 0, 1 and onwards, one a cycle through port 1, and its zero writes follow two cycles behind through port 0. The first scan read waits for the queue to empty and for SCAN_GAP cycles after the last vote left the queue. The next tile's first vote waits CLEAR_GAP cycles after the last scan read. Both are 3 in the file. The model starts from reset with unknown memory contents and a clear pass whose reads are discarded.

The model checks that:

- every vote writes a word whose halves equal the votes issued to them up to and including this one,
- every scan read after the first pass returns the votes of that tile, including a tile that ended early,
- every word is zero after the last zero write of a pass,
- no vote reads a word that the reset's clear pass has not yet cleared,
- the queue never overflows.

The file's constants are two words, four votes a tile, a queue of two, and counters of 0 to 5. A counter holds one more than the votes in a tile, so that a wrong read plus one is caught by the write check rather than by a range error.

Modelling decisions
-------------------

The models take these rules where the accumulator's description leaves a case open:

- A queue takes every vote that reaches it in a cycle, in lane order.
- The room of a queue is its free entries at the start of the cycle. A vote that leaves it in the same cycle frees its entry only for the next cycle.
- When any bank's queue lacks room for the votes that reach it, every lane holds its vote and presents the same vote in the next cycle.
- A vote written into a queue at the end of a cycle can leave it in the next cycle at the earliest.
- An abort drops the votes that lanes hold but have not had granted. These were never cast and are not counted. Votes already in the queues are counted.
- The forward mux compares vote stages only. Zero writes of the clear pass are not forwarded, so the boundary gaps below are needed.
- The scan pass's first read issues no earlier than 3 cycles after the tile's last vote left its queue, which is the cycle whose falling edge writes that vote.
- The next tile's first vote issues no earlier than 3 cycles after the last scan read. That is the cycle whose falling edge writes the last zero, one cycle after port 0 registers it, and the vote's read follows at the next falling edge. The model applies the same gap to the first scan read of a following pass, which matters only because its memory has two words.

The minimum queue depth under this stall rule is the lane count. A depth of L - 1 deadlocks as soon as every lane presents a vote for one bank, at L = 2, 3 and 4, and a depth of L passes. At L = 4 the planned depth of four is therefore the least that works. The least scan gap and the least clear-to-vote gap are both 3 cycles, since a gap of 2 fails.

Results
-------

Figures are those printed by one run of ``make model``, with Rumur v2025.02.02-1 and two threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Changed constants
     - Expected
     - States
     - Rules fired
     - Time (s)
   * - crossbar_l2_d2
     - none
     - pass
     - 12,073
     - 15,461
     - 0
   * - crossbar_l2_d1
     - DEPTH=1
     - must fail, deadlock
     - 16
     - 15
     - 0
   * - crossbar_l3_d3
     - LANES=3 DEPTH=3
     - pass
     - 1,078,067
     - 1,370,777
     - 4
   * - crossbar_l3_d2
     - LANES=3 DEPTH=2
     - must fail, deadlock
     - 44
     - 44
     - 0
   * - crossbar_l4_d4
     - LANES=4 VOTES=2 DEPTH=4
     - pass
     - 2,173,199
     - 2,682,147
     - 10
   * - crossbar_l4_d3
     - LANES=4 VOTES=2 DEPTH=3
     - must fail, deadlock
     - 126
     - 126
     - 0
   * - crossbar_no_stall
     - STALL=false
     - must fail, bank count
     - 9,533
     - 11,243
     - 0
   * - pipeline
     - none
     - pass
     - 239,860
     - 493,569
     - 2
   * - pipeline_v5
     - VOTES=5
     - pass
     - 2,201,316
     - 5,150,491
     - 26
   * - pipeline_w3
     - WORDS=3
     - pass
     - 747,826
     - 1,494,503
     - 12
   * - pipeline_no_forward
     - FORWARD=0
     - must fail, vote write
     - 32,557
     - 35,282
     - 0
   * - pipeline_forward_one
     - FORWARD=1
     - must fail, vote write
     - 208,021
     - 288,758
     - 3
   * - pipeline_scan_gap_2
     - SCAN_GAP=2
     - must fail, scan read
     - 30,217
     - 32,938
     - 0
   * - pipeline_clear_gap_2
     - CLEAR_GAP=2
     - must fail, vote write
     - 21,825
     - 23,247
     - 0

All 14 runs ended as expected. A separate run of the crossbar at L = 4 with three votes a lane (LANES=4 VOTES=3 DEPTH=4, two threads) explored 163,256,081 states in 812 s and used 8.4 GB without finding an error. That is past the five-minute limit, so make model runs L = 4 with two votes a lane.

Counterexamples
---------------

Each trace below is a testbench test. Cycles count from the cycle in which the first vote named leaves its queue.

.. list-table::
   :header-rows: 1

   * - Run
     - Trace
     - Testbench scenario
   * - crossbar_l2_d1, crossbar_l3_d2, crossbar_l4_d3
     - In the first cycle of a tile every lane presents a vote for bank 0. The queue can never take them all, so the lanes stall with every queue empty.
     - All four lanes vote into one bank in the same cycle with its queue empty. The four votes must be taken in that cycle and counted.
   * - crossbar_no_stall
     - Both lanes vote for bank 0 in two consecutive cycles. The queue of two pops one vote, so the fourth vote finds it full and is lost, and bank 0 ends the tile with 3 of 4 votes.
     - All lanes vote into one bank for two consecutive cycles. The lanes must stall for a cycle and every vote must be counted.
   * - pipeline_no_forward
     - Two votes to word 0, half 0 leave the queue in cycles 1 and 2. The second reads the word before the first writes it, and writes 1.
     - Two votes to one counter back to back.
   * - pipeline_forward_one
     - Two votes to word 0, half 0 leave the queue in cycles 1 and 3, with a bubble between. The second's read meets the first's write at the same falling edge, returns 0 and the second writes 1.
     - Two votes to one counter two cycles apart, with an empty cycle between.
   * - pipeline_scan_gap_2
     - A tile's only vote, to word 0, leaves the queue in cycle 1 and the scan pass reads word 0 from cycle 3. The read meets the vote's write and returns 0.
     - A tile whose last vote goes to word 0 of a bank (a centre at x 0 to 3, y 0 or 1), issued as late as the tile allows.
   * - pipeline_clear_gap_2
     - The clear pass after reset reads its last word (word 1) in cycle 1. The next tile's first vote, to word 1 half 0, leaves the queue in cycle 3 and its read meets the zero write. The read returns 0 and 1, and the vote writes 1 and 2 where 1 and 0 were due.
     - The first vote after a clear pass goes to the last word of its bank (word 511, a centre at x 60 to 63, y 62 or 63), in the first cycle that the accumulator allows, after reset and between two tiles.

Limits of the models
--------------------

The crossbar model leaves out the word and half of a vote and the bank pipelines, so a bank takes one vote a cycle and counts it. It has two banks, and the scan-and-clear pass is a single step. A lane casts at most three votes a tile, or two at L = 4, and an abort comes at most once a tile and only at a cycle boundary.

The pipeline model has one bank, and the crossbar is reduced to up to two votes a cycle into the queue. It has two or three words instead of 512, counters that hold the votes of one model tile instead of 16 bits, and no peak-finder arithmetic. A reset is modelled only as a tile whose votes end early, with the votes in flight completing, and the SRAM is modelled only by the order of its edges.
