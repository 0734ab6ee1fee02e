Huasco tile design review
=========================

The plan of the tile was reviewed twice before design work, each time from the
requirements and the plan alone. Both reviews worked concrete cases through the plan by
hand. Every fault below has been fixed in the plan, and the Huasco tile
specification and the Huasco tile interface describe the fixed design. Severity is
high where normal operation fails or a limit is missed, and medium where the failure
needs a reset, an array fault, a particular program, or a case at the edge of a limit.

Each row names the runs that exercise its failing case and what they check. These are
runs of the tile testbench (``+test=NAME``, with the phase of the run in parentheses),
the Murphi models of ``make model``, project checks, and flow runs with their run
records. Where a run covers a case only in part, the row says what it leaves out.

Results
-------

The results in the tables below come from the runs listed here. A result of pass means
that every testbench run named in the row passed on the RTL and on the synthesized
netlist. The final netlist and the whole sign-off run are judged by the
release run of release 1.0 (run record "Release 1.0 run: one make signoff from a clean
checkout"), whose results are in the column Release run.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
   * - sign-off check ``bench`` on the RTL (``signoff run signoff/huasco_tile.toml
       --only lock,design,bench``, build/bench_dev)
     - d7ae988
     - 11 of 11 runs pass, ``bench_mvm_cycles`` 79.89
   * - sign-off check ``gatesim`` on the synthesized netlist, from the initial fills
       seed1, seed2, seed3 and ones (build/bench_dev)
     - d7ae988
     - 11 of 11 runs pass from each fill
   * - sign-off checks ``coverage`` and ``mutants``, run record "Mutants on the RTL"
     - 95a3668 with the testbench of d7ae988
     - 100% of lines and of branches, 30 of 30 mutants caught (20 of 20 in control logic)
   * - ``make model``, Protocol models, section Results
     - not recorded
     - no error in either model, each of the five broken variants fails as it should
   * - the first whole run from a clean checkout, at first named release 1.0: sign-off
       check ``gatesim`` on the final netlist, and the whole sign-off run of ``make
       signoff`` (run record "Release run from a clean checkout")
     - c0f3fbe with the flow inputs of b1ae8f1
     - 11 of 11 runs pass on the final netlist from each fill; the whole run ended SIGNOFF FAIL (drc) with ir, slack, clocks, electrical and record open
   * - release run of release 1.0: ``make signoff SIGNOFF_RECORD=--record`` in a clean
       clone, with the sign-off checks ``bench``, ``coverage``, ``mutants`` and
       ``gatesim`` on the synthesized and the final netlist (run record "Release 1.0 run:
       one make signoff from a clean checkout")
     - 0e50ad7
     - 16 of 16 bench items pass, ``bench_mvm_cycles`` 79.89; 100% of lines and of
       branches, 100% of mutants and of control mutants; 11 of 11 runs pass on the
       synthesized and on the final netlist from each fill, the reset cases included;
       the whole run ended SIGNOFF FAIL (clocks: clock-pin slew at TT), and the own
       routed clock tree check failed
   * - release run of release 1.3: ``make signoff SIGNOFF_RECORD=--record`` in a clone
       with an empty build folder, with the sign-off checks ``bench``, ``coverage``,
       ``mutants`` and ``gatesim`` on the synthesized and the final netlist (run record
       "Release 1.3 run: the ECO's second session and the restored orientation")
     - 5665971
     - 17 of 17 bench items pass, ``bench_mvm_cycles`` 79.89; 100% of lines and of
       branches, 30 of 30 mutants and 20 of 20 control mutants; 12 of 12 runs pass on
       the synthesized and on the final netlist from each fill, the reset cases
       included; the whole run ended SIGNOFF PASS, and the own routed clock tree check
       failed

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 24 7 22 27 8 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
     - Release run
   * - 1
     - The data bank has no write mask. A store to word 64 writes the whole 128-bit
       row and destroys word 66 in its other half. Receive writes do the same.
     - high
     - A store reads its row in stage C and writes the merged row in stage D, and the
       arbiter grants nothing in the bank's next cycle.
     - In ``review`` (row 1) and ``collisions`` (one data row), both cores exchange
       words 64 and 66 of one row through synchronized stores and loads, with receives
       to word 64 in between, and ``collisions`` also has both cores store both halves
       without synchronization. Every word sent out is compared with the reference
       model. The skipped grant itself is checked by the bank pipeline model.
     - pass, model no error
     - pass, also on the final netlist
   * - 2
     - The loop of the plan misses 88 cycles. In-order issue chains the vector pass,
       store, branch, copy and next mvm. The store waits for the last y word (cycle
       67) and the copy's 16 reads end at cycle 91, so the period is 92 cycles or more.
     - high
     - A software-pipelined loop with two y buffers, using all 64 register-file words.
       The copy waits only for the DAC stream, and the MVM unit sets the period at
       about 83 cycles.
     - ``review`` (row 2) holds both cores to at most 88 cycles between MVM starts
       in a loop of 12 MVMs. ``workload`` runs 40 MVMs on each core and gives
       ``FIGURE mvm_cycles`` for core 0, which the sign-off goal limits to 88.
     - pass, ``mvm_cycles`` 79.89
     - pass, also on the final netlist
   * - 3
     - A receive that only takes the head of the receive FIFO deadlocks. Core 0 runs
       receive ID 2 and then ID 3, the ID 3 packet arrives first and stays at the
       head. A core stopped by an array reset blocks the other core's receives in the
       same way.
     - high
     - A receive buffer with a free list and a queue of complete packets for each of
       the 16 FIFO IDs. A receive takes the oldest packet of its own ID, and each freed
       entry returns a credit.
     - In ``review`` (row 3) the ID 3 packet arrives ahead of ID 2 on core 0. Core 1
       is then stopped by ``rst_adc1_n`` with ID 5 packets waiting while core 0
       receives ID 4. ``buffer`` (FIFO order, interleaved FIFO IDs on both cores) and
       ``reset_array`` (the stopped core's inputs wait while the other core receives)
       add to it. The data credits are compared with the model after each phase. The
       message model finds no deadlock.
     - pass, model no error
     - pass, also on the final netlist
   * - 4
     - Configuration uses the data credits. With all 128 entries full of data for a
       core that has not been started, the start packet and any status request can
       never be sent.
     - high
     - A configuration class with its own 4 credits and credit bit. Configuration flits
       are decoded at ingress and may pass between the flits of a data packet.
     - In ``review`` (row 4) and ``buffer`` (full buffer), 32 packets of 8 words go to
       a FIFO ID that no core receives, so all 128 entries fill and the rest of the
       flits wait for credits. A status request, a program load and a start then pass
       in the configuration class, and its 4 credits are checked after each phase.
     - pass
     - pass, also on the final netlist
   * - 5
     - A packet cut short by its sender's core-domain reset misframes the receiver for
       good, which takes the next packet's header and data as the missing payload.
     - high
     - A ``head`` bit on every flit. A packet joins its queue only when complete, and a
       head that arrives while a packet is open drops that packet and counts it.
     - In ``review`` (row 5) and ``buffer`` (cut packets), a head arrives inside an
       open packet, and the full packet that follows must arrive intact with one cut
       packet in the status reply. The bench sends the truncated packet that a sender's
       reset would leave, and no second tile is reset. The message model's variant
       without the head bit fails.
     - pass, model no error
     - pass, also on the final netlist
   * - 6
     - A send that waits on an invalid word in mid-packet holds the link. Core 0's send
       waits for core 1's store, which waits behind core 1's send, which waits for the
       link. The cores deadlock and status replies starve.
     - medium
     - Each core's send gathers a whole packet (at most 8 words) in its own staging
       buffer before it asks for the link.
     - In ``review`` (row 6) the bench holds the link's data credits while core 1 sends
       64 words and core 0's synchronized send waits for core 1's store. A status
       request made meanwhile must be answered, and both sends must complete once the
       credits return.
     - pass
     - pass, also on the final netlist
   * - 7
     - The move of an MVM result can overwrite the result buffer while a vector pass
       still reads it, when a register-file-only pass delays the reader. Elements 0 to
       13 then come from one MVM and the rest from the next, with no error.
     - medium
     - A vector pass reads the result of the last mvm issued before it, and the move
       waits for every earlier reader.
     - ``review`` (row 7) runs an mvm, a 64-cycle register-file pass, then a pass
       that reads the result, and a second mvm with its pass. The output of every pass
       is compared with the model.
     - pass
     - pass, also on the final netlist
   * - 8
     - ADC beats carry no framing. After a short ``rst_n`` during an MVM, the array's
       leftover beats are added into the next MVM and every later result is shifted.
       One missing beat hangs the MVM or shifts the next one.
     - medium
     - ``adcN_first`` and ``dacN_first`` markers. Stray beats are dropped and counted. A
       first beat inside an MVM, or a timeout of 128 cycles, ends the MVM with an
       error and stops the core.
     - ``review`` (row 8) and ``reset_core`` assert ``rst_n`` during an MVM while the
       array goes on returning beats, then run a new MVM that is compared with the
       model. ``array_errors`` gives a dropped beat, a first-marked beat inside an
       MVM, and late beats in time and past the time-out on both cores, an added beat
       and stray beats on core 0, and stray counts saturating at 255 on both. A
       correct MVM follows each error, and a status reply gives its error code.
     - pass
     - pass, also on the final netlist
   * - 9
     - With the H-tree rooted in the south half, the path from the northeast clock pin
       to core 0's northwest corner is 388 um, about 335 to 350 ps at SS with OCV,
       against the limit of 350 ps.
     - medium
     - A trunk from the pin to the tile centre and an H-tree rooted there, about 324 um
       in all. Clock gates drive their leaf clusters directly.
     - ``make check-clock-tree`` and ``make check-clock-tree-routed`` measure
       insertion delay and skew at SS over every flip-flop and SRAM clock pin on
       ``clk``. The figures are those of run 5 in the run record "Clock tree on routed
       wire", where the check read the SS SPEF of the tree stage's clock route. The
       column Release run gives the spoke tree of release 1.0, after the tree and after
       detailed routing and extraction.
     - insertion passes at 321.5 ps (limit 350 ps), skew fails at 94.4 ps (limit
       80 ps)
     - after the tree (estimate) insertion 308.0 ps and skew 76.3 ps pass; routed and
       extracted, insertion 375.0 ps and skew 130.0 ps miss, and the clock-pin slew at
       TT misses on 4 pins (61.1 ps)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 24 7 22 27 8 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
     - Release run
   * - 1
     - No shared-memory attribute is ever initialized, and no operation can clear one.
       At power-up the attribute SRAM holds random bits, so a word can come up valid
       with a count. A synchronized store to it is then refused forever, or a load
       returns garbage. An ``rst_n`` in mid-traffic leaves the same state.
     - high
     - After every core-domain reset each bank clears all 64 attribute rows before its
       arbiter grants a request. Every test runs with randomly filled memory models.
     - In ``review2`` (attributes 0 to 2), at power-up and after two ``rst_n`` on an
       idle tile, a synchronized send of a word not yet stored must wait 300 cycles
       without a packet, and synchronized stores of count 1 to all 1024 words must
       complete. In ``reset_core`` a synchronized store to a word left valid before
       ``rst_n`` in mid-traffic completes after the reset. In part only, because no run
       makes a request while the clear runs (see Reset cases).
     - pass
     - pass, also on the final netlist
   * - 2
     - One receive engine for both cores lets one core's blocked receive deadlock both.
       Core 0's receive must refill word W, which stays valid with count 1 until core 1
       loads it, so the receive is refused and keeps the engine. Core 1's receive Z
       waits for the engine, and in-order issue holds core 1's load of W behind it.
     - high
     - One receive engine for each core. A refused DMA access gives way to the other
       engines before it is retried.
     - ``review2`` (blocked receive) runs the sequence of the failing case, and core
       1's receive of another FIFO ID must complete first. The message model's variant
       that retries a refused engine first deadlocks.
     - pass, model no error
     - pass, also on the final netlist
   * - 3
     - In-order accesses with a late refusal cannot meet the rate. A refusal is known
       only in stage D, so strict order of words allows one request every 4 cycles, and
       the loop's 24 words take 96 cycles against 88.
     - high
     - Order is kept only between instructions. The words of one load or store are
       requested back to back and refused words are retried one by one.
     - In ``review2`` (order) core 0's synchronized store of 64 words finds 32 of them
       still valid until core 1 loads them, and the send behind the store must carry
       all 64 new words. ``workload`` gives the rate, and ``isa`` measures the load and
       store latencies against the specification.
     - pass
     - pass, also on the final netlist
   * - 4
     - The packet header has no destination tile, so the network cannot route a packet
       or a status reply in an accelerator of 96 tiles.
     - high
     - A destination field in header bits 123:117. ``send`` takes it from its
       instruction, and a status reply copies the request's source tile.
     - ``review2`` (tiles) sends to tiles 0x7F and 0x01 and makes status requests
       from tiles 0x35 and 0x7F. The bench compares header bits 127:117 of every packet in
       every run with the model.
     - pass
     - pass, also on the final netlist
   * - 5
     - The workload loop contradicts the rule for which result a vector pass reads. With
       the mvm first, the pass reads result(i), is held until about cycle 83, and the
       next mvm starts at about cycle 100.
     - high
     - The vector pass stands before the mvm in the loop, so it reads result(i-1).
     - ``review2`` (vec before mvm) runs five mvms, each behind the pass of the
       previous result, and compares them with the model. ``workload`` gives the
       rate of the loop.
     - pass, ``mvm_cycles`` 79.89
     - pass, also on the final netlist

Reset cases
-----------

The requirements ask for each of the three resets to be tested alone, in mid-traffic,
and with an access in the first cycle after it ends. Alone means here that the pin is
asserted while the other two stay high. The bench holds a pin low for 6 cycles of its
clock. It counts the ``clk`` edges after ``rst_n`` falls from 1, as Huasco tile
interface, Clocks and resets does, and drives random flits on ``net_rx_*`` from edge 3
for as long as the pin is low. It fails the run if ``net_tx_valid``, ``net_tx_head``,
``net_tx_class``, ``net_rx_credit`` or a DAC valid is high at any edge from edge 4 to the
third edge after the pin rises, the last one before the logic that left reset at the
second can change them. While ``rst_n`` is low it also drives random beats on both ADC
ports, and while an array reset is low it drives random beats on that array's port.
After the release the credits, the status replies and every later packet and DAC input
are compared with the reference model.

A beat that an array sends in its first array cycle after a release reaches the tile's
port register less than two array cycles after the pin rises. The logic behind the port
leaves reset only at the second edge of its clock after the pin rises (Huasco tile
interface, Clocks and resets), so the bench expects the beat to be dropped without a
stray count. The count is compared where the array is idle at the reset. Where the array
is still returning the beats of an interrupted MVM, the bench's array goes on with them
after the release, and the count is left open. The specification does not say whether a
start packet that is decoded while the core side is still in reset takes effect, so the
runs send a start packet no earlier than the fourth cycle after an array reset is
released.

The cores are stopped after ``rst_n``, and a flit can arrive only against the tile's
first credit, so no shared-memory request can be made in the first cycle after the
release. The earliest request comes from a start packet sent as the first flit. The
consumer count of an invalid word cannot be seen at the ports, so only the valid bit
left by the attribute clear is checked.

The results of this section come from ``signoff run signoff/huasco_tile.toml --only
lock,design,bench`` (build/resets_dev/bench) and ``--only gatesim``
(build/resets_dev/gatesim), on 373cb3c with the cases of this section. The column
Release run gives the sign-off checks ``bench`` and ``gatesim`` of the release run of
release 1.0 at 0e50ad7, whose bench holds these cases.

.. list-table::
   :header-rows: 1
   :widths: 14 14 40 16 8 8

   * - Case
     - Run
     - Stimulus and checks
     - Coverage
     - Result
     - Release run
   * - ``rst_n`` alone
     - ``review2`` (attributes 1 and 2)
     - ``rst_n`` on an idle tile. The status reply after it must show both cores
       stopped, the counters and tile ID cleared and no stray beat counted from the
       random beats, and the link credits are checked.
     - covered
     - pass
     - pass, also on the final netlist
   * - ``rst_adc0_n`` alone
     - ``reset_array`` (array 0 reset: core stopped, core in a loop, in an MVM)
     - Asserted with core 0 stopped, with core 0 in a loop of a send and a jump, and
       during an MVM of core 0 while core 1 runs six MVMs, whose packets and DAC inputs
       are compared with the model. Each time a status reply before the restart must
       show core 0 stopped with error code 3, and core 0 then runs an MVM that is
       compared with the model. Core 0 runs none of the MVMs left in its program.
     - covered
     - fail before the RTL change (error code 0 with core 0 stopped), pass after it
     - pass, also on the final netlist
   * - ``rst_adc1_n`` alone
     - ``reset_array`` (array 1 reset: core stopped, core in a loop, in an MVM),
       ``review`` (row 3)
     - As for array 0. During the reset in an MVM core 0 runs six MVMs in
       ``reset_array``, and it is idle in ``review``.
     - covered
     - fail before the RTL change (error code 0 with core 1 stopped), pass after it
     - pass, also on the final netlist
   * - ``rst_n`` in mid-traffic
     - ``reset_core`` (traffic), ``review`` (row 8)
     - In ``reset_core``, 20 cycles after core 0's third MVM starts, with the array
       still returning beats and core 1 echoing 60 packets. After the reset, new
       programs and MVMs on both cores are compared with the model, as are core 1's
       kept data, register file and input register and a store to a word left valid.
       In ``review``, during core 0's second MVM, followed by a correct MVM.
     - covered
     - pass
     - pass, also on the final netlist
   * - ``rst_adc0_n`` in mid-traffic
     - ``reset_array`` (array 0)
     - 20 cycles after the fourth MVM of core 0 starts, with DAC and ADC beats in
       flight.
     - covered
     - fail before the RTL change, on the stopped-core reply of the same run; pass after it
     - pass, also on the final netlist
   * - ``rst_adc1_n`` in mid-traffic
     - ``reset_array`` (array 1), ``review`` (row 3)
     - As for array 0, on core 1.
     - covered
     - fail before the RTL change, on the stopped-core reply of the same run; pass after it
     - pass, also on the final netlist
   * - Access in the first cycle after ``rst_n``
     - ``reset_core`` (traffic), ``review2`` (attributes 1 and 2, attribute clear)
     - Each array sends a beat in its first array cycle after ``rst_n`` rises. On the
       idle tile of ``review2`` the next status reply must show no stray beat. In
       ``reset_core`` the first flit reaches the tile 3 cycles after the release, as
       soon as the tile's first credit allows, and the next MVM of each core must not
       take the beat. In ``review2`` (attribute clear) the start packets of both cores
       are the first flits after the release. Each core's first instruction requests a
       word that was valid before the reset, core 0 with a synchronized store of two
       words and core 1 with a synchronized load. No packet may leave within 64 cycles
       of the release. Core 0's store and the synchronized send behind it must
       complete, and core 1's load must wait until core 0 stores its word again.
     - covered, with the stray count left open in ``reset_core``
     - pass
     - pass, also on the final netlist
   * - Access in the first cycle after ``rst_adc0_n``
     - ``reset_array`` (array 0 reset: core stopped, core in a loop, in an MVM)
     - Array 0 sends a beat in its first array cycle after each release, and a status
       request is the first flit after it. With core 0 idle, the status replies after
       the beat must show no stray beat. In the loop case two data credits held during
       the reset are returned in the first two cycles after the release, and core 0 is
       started in the fourth cycle on an mvm of its kept input register. Its DAC stream is
       compared with the model, and its 16 data flits must leave against exactly the
       16 credits that the tile then holds.
     - covered, with the stray count left open after the reset in an MVM
     - fail before the RTL change, on the stopped-core reply of the same run; pass after it
     - pass, also on the final netlist
   * - Access in the first cycle after ``rst_adc1_n``
     - ``reset_array`` (array 1 reset: core stopped, core in a loop, in an MVM)
     - As for array 0. After the reset in an MVM, core 1 is started again more than
       900 cycles later, after a status request.
     - covered, with the stray count left open after the reset in an MVM
     - fail before the RTL change, on the stopped-core reply of the same run; pass after it
     - pass, also on the final netlist

The rows below come from ``signoff run signoff/huasco_tile.toml --only
lock,design,bench,coverage,mutants`` (build/signoff/function) at d8fa9b0, the row of a
refused receive from the same command at c1b57cf, and from ``make test-resets``, the
project's own reset edge bench, at 5989d03. The column Release run gives the sign-off
checks ``bench`` and ``gatesim`` of the release run of release 1.3 (run record
"Release 1.3 run: the ECO's second session and the restored orientation").

.. list-table::
   :header-rows: 1
   :widths: 14 14 40 16 8 8

   * - Case
     - Run
     - Stimulus and checks
     - Coverage
     - Result
     - Release run
   * - ``rst_n`` inside a transfer
     - ``reset_core`` (rst_n during transfers, twice)
     - ``rst_n`` falls 2 and then 3 cycles into a DAC stream of core 1 while core 0
       echoes packets, so that ``dac1_valid``, ``net_tx_valid`` and ``net_rx_credit``
       are high up to the reset. Every reset of every run checks these outputs, the
       header fields and ``dac0_valid`` low at every edge from edge 4 after the fall to
       edge 3 after the rise, and drives random flits from edge 3.
     - covered
     - fail with the synchronizer one edge late (outputs high at edge 4) and with the
       ADC FIFO before its core-side hold (``no_beat_lost`` in the first transfer
       reset); pass at d8fa9b0
     - pass, also on the final netlist
   * - ``rst_n`` while a receive is refused
     - ``reset_core`` (rst_n while a receive is refused)
     - Core 1 receives 8 words with ``sync`` and count 1, then a second packet into the
       same words, which the bank refuses while core 1's receive engine retries them.
       ``rst_n`` falls 100 cycles after the tile has taken both packets' 10 data flits.
       After the release a plain ``send`` of the 8 words must carry the first packet's
       words, and a receive of a one-flit packet must end and its words be sent.
     - covered
     - fail with the reset of the receive engine's ``pending`` or ``waiting`` bits
       taken out; pass at c1b57cf, also on the synthesized netlist (``gatesim``, four
       starts, at 39d2612)
     - pass, also on the final netlist
   * - Shift with loads in flight
     - ``shift``
     - Both cores run the workload loop with words of 16-word loads waiting in their
       return queues when ``test_mode`` and ``scan_en`` rise between two edges. Every
       clock runs at 10 ns for 64 shift cycles with the assertions on, the transfer
       outputs are checked low, and every domain is reset before ``test_mode`` falls.
       A status reply and a program on each core are then compared with the model.
     - covered
     - fail on dc49a0d (``no_beat_lost`` in shift), pass at d8fa9b0
     - pass, also on the final netlist
   * - Reset edges
     - ``make test-resets``
     - Each reset pin falls and rises 12, 10 and 8 times between clock edges, alone and
       overlapping, in func mode. Every reset that the logic sees must change only at a
       rising edge of its own clock and must follow its pin within 3 edges.
     - the five synchronized resets
     - fail on dc49a0d (62 assertions off an edge), pass at 5989d03
     - not part of sign-off

Every run also releases the three resets together at power-up, and ``reset_core``
asserts all three again after it shifts the chains in mid-traffic. After that second
release the run checks only that the ports stay quiet during the reset and that the
tile starts no packet and no MVM in the 100 cycles after it.

These cases found one fault of the RTL. It set error code 3 only when an array reset met
a core that was running or had an MVM pending (``array_error`` in ``core_issue``), so a
stopped core kept its code, which the specification does not provide for (Huasco tile
specification, Resets). After the first whole run the RTL sets the code on a stopped
core too.
The results above marked fail are those of the RTL before that change; with it, every
run passes on the RTL, with 100% of lines and of branches and 30 of 30 mutants caught (20
of 20 in control logic). Release 1.0 has the changed RTL.

These gaps remain, each with what a test for it must do:

- The stray count after a reset that meets an MVM. A test needs an array that stops its
  beats at the reset, followed by a status request after the beat in the first array
  cycle.
- The attribute clear in the unit testbench of the bank. It has a case for a request
  during the clear, but no sign-off check runs it and no run record gives its result.

Protocol models
---------------

The Murphi models of the attribute protocol and of the bank pipeline check ownership,
data, order and deadlock. On the protocol as decided they found no fault, so they add
no row here. Their broken variants show what the decisions guard against. Without the
rule that a refused DMA access gives way to the other engines before it is retried,
the message model deadlocks, which is the second review's case 2, and without the
skipped grant after a store the pipeline model uses the data SRAM port twice in one
cycle, which is the first review's row 1. Because the models gave no counterexample,
no bench case comes from one. The collisions that they explore (three requesters on one
word, one attribute byte and both halves of one row, and a cut packet between complete
ones) are also run on the RTL in ``+test=collisions`` and ``+test=buffer``.
