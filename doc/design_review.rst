Huasco tile design review
=========================

The plan of the tile was reviewed twice before design work, each time from the
requirements and the plan alone. Both reviews worked concrete cases through the plan by
hand. Every fault below has been fixed in the plan, and the Huasco tile
specification and the Huasco tile interface describe the fixed design.

Each row names the testbench run (``+test=NAME``) or flow run that is to show the fix.
The Result column gives the outcome of the bench in ``signoff run --only
lock,design,bench,mutants,goals`` at commit 38c7d01, where all eleven runs passed and
``bench_mvm_cycles`` was 79.89. The whole sign-off run of the first routed tile (RTL at
38f770b, runs/route_first.rst) passed the same eleven runs on the RTL and on the
synthesized netlist, and failed them on the final netlist for the scan-output check
that it lists. Severity is
high where normal operation fails or a limit is missed, and medium where the failure
needs a reset, an array fault, a particular program, or a case at the edge of a limit.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 22 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - 1
     - The data bank has no write mask. A store to word 64 writes the whole 128-bit
       row and destroys word 66 in its other half. Receive writes do the same.
     - high
     - A store reads its row in stage C and writes the merged row in stage D, and the
       arbiter grants nothing in the bank's next cycle.
     - ``+test=review``, ``+test=collisions`` (two requesters store both halves of one
       row back to back, a receive writes beside a valid word), the bank pipeline
       model of ``make model``
     - passes
   * - 2
     - The loop of the plan misses 88 cycles. In-order issue chains the vector pass,
       store, branch, copy and next mvm. The store waits for the last y word (cycle
       67) and the copy's 16 reads end at cycle 91, so the period is 92 cycles or more.
     - high
     - A software-pipelined loop with two y buffers, using all 64 register-file words.
       The copy waits only for the DAC stream, and the MVM unit sets the period at
       about 83 cycles.
     - ``+test=review``, ``+test=workload`` (``FIGURE mvm_cycles`` at most 88)
     - passes, ``mvm_cycles`` 79.89
   * - 3
     - A receive that only takes the head of the receive FIFO deadlocks. Core 0 runs
       receive ID 2 and then ID 3, the ID 3 packet arrives first and stays at the
       head. A core stopped by an array reset blocks the other core's receives in the
       same way.
     - high
     - A receive buffer with a free list and a queue of complete packets for each of
       the 16 FIFO IDs. A receive takes the oldest packet of its own ID, and each freed
       entry returns a credit.
     - ``+test=review``, ``+test=buffer`` (two IDs arriving against program order, on
       one core and across both), ``+test=reset_array``, the message model of
       ``make model``
     - passes
   * - 4
     - Configuration uses the data credits. With all 128 entries full of data for a
       core that has not been started, the start packet and any status request can
       never be sent.
     - high
     - A configuration class with its own 4 credits and credit bit. Configuration flits
       are decoded at ingress and may pass between the flits of a data packet.
     - ``+test=review``, ``+test=buffer`` (fill the buffer, then load, start and read
       status through the configuration class)
     - passes
   * - 5
     - A packet cut short by its sender's core-domain reset misframes the receiver for
       good, which takes the next packet's header and data as the missing payload.
     - high
     - A ``head`` bit on every flit. A packet joins its queue only when complete, and a
       head that arrives while a packet is open drops that packet and counts it.
     - ``+test=review``, ``+test=buffer`` (a truncated packet, then a full one that
       arrives intact, with one cut packet in the status)
     - passes
   * - 6
     - A send that waits on an invalid word in mid-packet holds the link. Core 0's send
       waits for core 1's store, which waits behind core 1's send, which waits for the
       link. The cores deadlock and status replies starve.
     - medium
     - Each core's send gathers a whole packet (at most 8 words) in its own staging
       buffer before it asks for the link.
     - ``+test=review`` (the cross-core send and store sequence, with a status request
       during it)
     - passes
   * - 7
     - The move of an MVM result can overwrite the result buffer while a vector pass
       still reads it, when a register-file-only pass delays the reader. Elements 0 to
       13 then come from one MVM and the rest from the next, with no error.
     - medium
     - A vector pass reads the result of the last mvm issued before it, and the move
       waits for every earlier reader.
     - ``+test=review`` (mvm, a 64-cycle register-file pass, then a pass that reads the
       result, checked against the reference model)
     - passes
   * - 8
     - ADC beats carry no framing. After a short ``rst_n`` during an MVM, the array's
       leftover beats are added into the next MVM and every later result is shifted.
       One missing beat hangs the MVM or shifts the next one.
     - medium
     - ``adcN_first`` and ``dacN_first`` markers. Stray beats are dropped and counted. A
       first beat inside an MVM, or a timeout of 128 cycles, ends the MVM with an
       error and stops the core.
     - ``+test=review``, ``+test=reset_core`` (``rst_n`` in mid-MVM with the array
       still returning beats), ``+test=array_errors`` (an array that drops one beat
       and one that adds one, followed by a correct MVM)
     - passes
   * - 9
     - With the H-tree rooted in the south half, the path from the northeast clock pin
       to core 0's northwest corner is 388 um, about 335 to 350 ps at SS with OCV,
       against the limit of 350 ps.
     - medium
     - A trunk from the pin to the tile centre and an H-tree rooted there, about 324 um
       in all. Clock gates drive their leaf clusters directly.
     - clock tree stage run, insertion delay and skew at SS over every flip-flop and
       macro clock pin
     - fails: 378.6 ps of insertion and 106.6 ps of skew at SS on the stitched
       placement at 38f770b (``make cts``, runs/cts_next.rst), against 615.7 ps and
       165.1 ps for the first tree

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 22 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - 1
     - No shared-memory attribute is ever initialized, and no operation can clear one.
       At power-up the attribute SRAM holds random bits, so a word can come up valid
       with a count. A synchronized store to it is then refused forever, or a load
       returns garbage. An ``rst_n`` in mid-traffic leaves the same state.
     - high
     - After every core-domain reset each bank clears all 64 attribute rows before its
       arbiter grants a request. Every test runs with randomly filled memory models.
     - ``+test=review2``, ``+test=reset_core`` (``rst_n`` in mid-traffic, then an access
       in the first cycle after the reset ends)
     - passes
   * - 2
     - One receive engine for both cores lets one core's blocked receive deadlock both.
       Core 0's receive must refill word W, which stays valid with count 1 until core 1
       loads it, so the receive is refused and keeps the engine. Core 1's receive Z
       waits for the engine, and in-order issue holds core 1's load of W behind it.
     - high
     - One receive engine for each core. A refused DMA access gives way to the other
       engines before it is retried.
     - ``+test=review2`` (the sequence of the failing case)
     - passes
   * - 3
     - In-order accesses with a late refusal cannot meet the rate. A refusal is known
       only in stage D, so strict order of words allows one request every 4 cycles, and
       the loop's 24 words take 96 cycles against 88.
     - high
     - Order is kept only between instructions. The words of one load or store are
       requested back to back and refused words are retried one by one.
     - ``+test=review2`` (refused words of one instruction complete out of order, and the
       next instruction waits for all of them), ``+test=workload``
     - passes
   * - 4
     - The packet header has no destination tile, so the network cannot route a packet
       or a status reply in an accelerator of 96 tiles.
     - high
     - A destination field in header bits 123:117. ``send`` takes it from its
       instruction, and a status reply copies the request's source tile.
     - ``+test=review2`` (destination of sent packets and of status replies)
     - passes
   * - 5
     - The workload loop contradicts the rule for which result a vector pass reads. With
       the mvm first, the pass reads result(i), is held until about cycle 83, and the
       next mvm starts at about cycle 100.
     - high
     - The vector pass stands before the mvm in the loop, so it reads result(i-1).
     - ``+test=workload`` (``FIGURE mvm_cycles`` at most 88), ``+test=review2``
     - passes

Protocol models
---------------

The Murphi models of the attribute protocol and of the bank pipeline check ownership,
data, order and deadlock. On the protocol as decided they found no fault, so they add
no row here. Their broken variants show what the decisions guard against: without the
rule that a refused DMA access gives way to the other engines before it is retried,
the message model deadlocks, which is the second review's case 2, and without the
skipped grant after a store the pipeline model uses the data SRAM port twice in one
cycle, which is the first review's row 1. Because the models gave no counterexample,
no bench case comes from one. The collisions that they explore (three requesters on one
word, one attribute byte and both halves of one row, and a cut packet between complete
ones) are also run on the RTL in ``+test=collisions`` and ``+test=buffer``.
