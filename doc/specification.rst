Huasco tile specification
=========================

Huasco-IMC is the digital compute tile of an analog in-memory inference accelerator of
96 identical tiles. The block, ``huasco_tile``, holds two cores, a shared memory of two
banks and a network port. Each core drives one 128 x 64 crossbar of INT8 weights in an
analog macro that abuts the tile's south edge. The tile is built in ASAP7 at 800 MHz
(1.25 ns) without SLVT cells, from about 50,000 standard cells and ten SRAM macros.

The organization follows A. Ankit et al., "PUMA: A Programmable Ultra-efficient
Memristor-based Accelerator for Machine Learning Inference", ASPLOS 2019. The core
follows its section 3, and the shared memory with its attributes and the receive buffer
follow sections 4.1 and 4.2. Everything that you can see at the ports is specified in
the Huasco tile interface, which gives the instruction encoding, the packets, the array
beats and the status reply. This document describes how the tile implements that
contract and derives its floorplan, clock tree and budgets.

The tile is implemented as one flat level. Both cores, the banks and the network units
are placed and timed together, so timing is flat, and the clock tree, the port budgets
and the IR-drop limit are met once. Synthesis keeps the core modules so that the
floorplan can guide each core into its own region.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Instance
     - Function
     - Main registers
   * - ``huasco_tile``
     - top
     - port registers, reset synchronizers, clock gates
     - one flip-flop at every port
   * - ``huasco_core``
     - ``g_core[0].u_core``, ``g_core[1].u_core``
     - one core
     -
   * - ``core_fetch``
     - in each core
     - PC, instruction SRAM port, branch redirect, instruction-load write
     - PC (8 bits)
   * - ``core_decode``
     - in each core
     - decode, scoreboard, scalar registers
     - ``s0`` to ``s7`` (8 x 16 bits), scoreboard state
   * - ``core_issue``
     - in each core
     - in-order issue, scalar ALU, branch compare
     - hand-off registers to the units
   * - ``core_xbar_in``
     - in each core
     - input register, DAC streamer
     - input register (128 x 8 bits)
   * - ``core_adc_rx``
     - in each core
     - ADC capture FIFO from the array clock to the core clock
     - four entries of one beat, Gray-coded pointers
   * - ``core_xbar_out``
     - in each core
     - shift-and-add, result buffer
     - 64 accumulators and 64 result-buffer entries of 18 bits
   * - ``core_vfu``
     - in each core
     - vector unit with ``LANES`` lanes
     - lane pipelines
   * - ``core_mu``
     - in each core
     - load and store engine, copy engine, register-file port arbiter
     - outstanding word tags
   * - ``tile_smem_bank``
     - ``g_bank[0].u_bank``, ``g_bank[1].u_bank``
     - arbiter, attribute stage, data SRAM, attribute SRAM
     - stage registers, read-data register
   * - ``tile_net_rx``
     - ``u_net_rx``
     - flit input register, configuration decoder, receive buffer, credit return
     - free list, next-entry pointers, 16 packet queues
   * - ``tile_net_tx``
     - ``u_net_tx``
     - packet arbiter, credit counters, flit output register
     - credit counters of both classes
   * - ``tile_net_dma``
     - ``u_net_dma``
     - a send engine and a receive engine for each core
     - two send staging buffers and two receive buffers of 8 x 64 bits
   * - ``tile_config``
     - ``u_config``
     - tile ID, start and halt, status
     - tile ID, status counters

Memories, clock gates and synchronizers sit behind the wrappers ``huasco_sram_*``,
``huasco_clock_gate``, ``huasco_sync`` and ``huasco_reset_sync``. Every functional
flip-flop has a synchronous reset, because no ASAP7 scan flip-flop has an asynchronous
one. The reset synchronizers use ``DFFASRHQNx1_ASAP7_75t_R`` with both asynchronous pins
held inactive. The cell has no scan twin, so the synchronizers stay off the scan chains.

Core pipeline
-------------

Each core is a three-stage in-order pipeline.

* Fetch reads one 64-bit instruction a cycle from the core's 256 x 64 instruction SRAM.
  An instruction load from the network takes the SRAM port for one cycle and fetch
  reads one cycle later. A taken branch or jump redirects fetch from the execute stage,
  and the instruction fetched behind it is discarded.
* Decode splits the fields, reads the scalar registers and checks the scoreboard. An
  instruction that the scoreboard holds stays in decode and stalls fetch.
* Issue/execute runs scalar arithmetic and branch compares itself, and hands every long
  operation to its unit, where it runs beside later instructions.

Instructions
~~~~~~~~~~~~

Every instruction is one 64-bit word. The encoding, the fields and the exact operation
of each instruction are given in Huasco tile interface, Instruction format and
Instructions.

.. list-table::
   :header-rows: 1

   * - Instructions
     - Executed by
     - Runs beside later instructions
   * - ``nop``, ``alu``, ``alui``
     - scalar ALU in ``core_issue``
     - no
   * - ``branch``, ``jump``
     - branch compare in ``core_issue``, redirect in ``core_fetch``
     - no
   * - ``halt``
     - stops issue
     - no
   * - ``mvm``
     - MVM unit (``core_xbar_in``, ``core_adc_rx``, ``core_xbar_out``)
     - yes
   * - ``vec``
     - vector unit (``core_vfu``)
     - yes
   * - ``load``, ``store``
     - load and store engine (``core_mu``)
     - yes
   * - ``copy``
     - copy engine (``core_mu``)
     - yes
   * - ``send``, ``receive``
     - the core's own send and receive engines in ``tile_net_dma``
     - yes

Scoreboard
~~~~~~~~~~

The issue rules that software sees are listed in Huasco tile interface, Issue rules.
The scoreboard implements them with the state below. An instruction issues only when
none of the state that applies to it holds it.

.. list-table::
   :header-rows: 1

   * - State
     - Set
     - Cleared
     - Holds
   * - unit busy, one bit for each unit
     - at hand-off
     - when the unit finishes
     - the next instruction for that unit
   * - register-file read mask, 64 bits
     - at hand-off, for every word the operation will read
     - word by word, as each is read
     - an instruction that writes one of those words
   * - register-file write mask, 64 bits
     - at hand-off, for every word the operation will write
     - word by word, as each is written
     - an instruction that reads or writes one of those words
   * - DAC stream active
     - ``mvm`` hand-off
     - after the 16th DAC beat
     - ``copy``
   * - copy running
     - ``copy`` hand-off
     - when the input register is full
     - ``mvm``
   * - result pending
     - ``mvm`` hand-off
     - when the MVM has moved its sums into the result buffer
     - ``vec`` with ``src`` 0, and the next ``mvm``
   * - buffer reader
     - ``vec`` with ``src`` 0 at hand-off
     - when the pass has read its last result-buffer entry
     - the move of the running MVM into the result buffer
   * - memory instruction open
     - ``load``, ``store``, ``send`` or ``receive`` at hand-off
     - when every shared-memory access of that instruction has completed
     - the next ``load``, ``store``, ``send`` or ``receive``

One buffer-reader bit is enough because the vector unit runs one pass at a time, and a
``vec`` with ``src`` 0 issued after an ``mvm`` waits for that MVM's move. A pass that
holds the bit was therefore always issued before the running MVM.

The register file (64 x 64, 1R1W) has one read port and one write port. ``core_mu``
grants them in the fixed order given in Huasco tile interface, Issue rules.

MVM data path
~~~~~~~~~~~~~

An ``mvm`` streams the input register to the DAC port at 64 bits a cycle, bit plane by
bit plane, least significant first, with two beats a plane and 16 beats in all. The
array returns four ADC beats of 16 codes for each plane on its own clock, 32 beats for
one MVM.

``core_adc_rx`` captures each beat in the array clock domain into a four-entry
asynchronous FIFO with Gray-coded pointers and two-stage synchronizers. The data words
are held stable while their entry is valid. The core side pops one beat a core cycle,
twice the array's rate, so the FIFO stays nearly empty. ``core_xbar_out`` adds each
code, shifted by its plane, into the accumulator of its column, and subtracts plane 7
because the inputs are signed. After the 32nd beat the accumulators are copied into the
result buffer in one cycle. The next MVM starts its DAC stream only after that copy, so
beats of two MVMs never mix. Beat framing, stray beats and the two MVM errors are
specified in Huasco tile interface, Array interface.

Vector unit
~~~~~~~~~~~

``core_vfu`` computes ``act(((a * scale) >>> shift) + bias)`` for 64 elements and
writes INT8 results. Each lane has one multiplier, used once for the scale and once for
the interpolation of the activation, so an element takes two lane cycles and a pass
issues its elements in 128/``LANES`` cycles (64 with two lanes). A pass that reads its
source from the register file (``src`` 1) needs 40 reads of the register file's one read
port (8 source, 16 scale and 16 bias words), so with four lanes it issues its elements
in 40 cycles. The multiplier and the table lookup are
pipelined over several stages. Sigmoid and tanh use the 16-segment tables held in logic
in ``huasco_pkg``. Scale and bias come from the register file, 32 word reads a pass.

Shared memory
-------------

The shared memory holds 1024 words of 64 bits in two banks. Bank 0 holds the even
addresses and bank 1 the odd ones, so consecutive words alternate between the banks.
Each word has an 8-bit attribute (a valid bit and a 7-bit consumer count), after the
attribute buffer of PUMA, section 4.1.1.

.. list-table::
   :header-rows: 1

   * - Address bits
     - Selects
   * - 0
     - bank
   * - 9:1
     - word index in the bank
   * - 9:2
     - row of the 256 x 128 data SRAM
   * - 1
     - half of that row (0 low, 1 high)
   * - 9:4
     - row of the 64 x 64 attribute SRAM
   * - 3:1
     - byte of that row

Bank pipeline
~~~~~~~~~~~~~

Each bank serves three requesters: core 0, core 1 and ``tile_net_dma``. The arbiter is
round robin, and every access moves one word through the same pipeline.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle
     - Work
   * - R
     - 0
     - request register at the requester's edge
   * - A
     - 1
     - arbitration, same-address compare, attribute SRAM read
   * - C
     - 2
     - attribute check, count decrement, zero test, forwarding, attribute write, data
       SRAM row read (only if the check passes)
   * - D
     - 3
     - read data captured, merged row written back for a store, grant or refusal
       answered
   * - T
     - 4
     - transport register at the requester's edge
   * - W
     - 5
     - register-file write

The data SRAM has no write mask. A store therefore reads its whole row in stage C and
writes it back in stage D with its own half replaced. The arbiter grants nothing in
that bank in the cycle after a store, which leaves the SRAM port free for the write and
lets a later access to the same row read the merged data.

The attribute SRAM is read at the end of stage A and written at the end of stage C. An
access in stage A that reads the byte which stage C is writing gets the new value by
forwarding, so back-to-back accesses to one word see every decrement. The address
compare is made in stage A, which leaves stage C with the SRAM read, the byte select,
the forwarding mux, the decrement, the zero test and the write enables.

A synchronized load of an invalid word, or a synchronized store to a valid word, is
refused in stage C and answered in stage D, and the requester retries it. The bank
never waits, so one blocked word cannot hold up the other requesters.

Order and retries
~~~~~~~~~~~~~~~~~

Shared-memory order is kept between the instructions of one core, not between the words
of one instruction. The words of one ``load`` or ``store`` are requested back to back,
each with a tag that names its register-file word. Refused words are retried one by one
and can complete in any order. A refusal is known only in stage D, so a core that waited
for each word's answer could request only one word every 4 cycles. The 24 words of the
workload loop would then take 96 cycles, more than the 88-cycle period.

Each memory instruction starts only after the last answer to the previous one, so the
workload's chain of store, send, two receives and load must fit inside one MVM period.
``core_mu`` therefore requests a word from each bank in the same cycle. It reads store
data for the two banks in turn, because a bank takes a store only every other cycle,
and a store that waits for the order reads its first four words early into a small
buffer, in read slots that the vector unit leaves free. Load data returns through a
queue of six words for each bank, behind the vector unit's writes. The words of a load
that are still in its queues stay reserved in the scoreboard until they are written.
The DMA's receive engine takes a whole packet into its own buffer of four flits and
offers each word to its bank as it arrives, and the send engine reads a word from each
bank in the same cycle. Both drop their busy signal in the cycle that the last answer
or the last flit is known.

``tile_net_dma`` has its own receive engine for each core, beside the two send engines,
and the four engines share the DMA's port on each bank. A refused DMA access gives way
to the other engines before it is retried. One core's receive that waits on a valid
word therefore never blocks the other core's receive or a send.

Attribute clear after reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

SRAMs power up with random contents, and no instruction can clear an attribute. After
every core-domain reset, each bank therefore writes all 64 rows of its attribute SRAM
to zero before its arbiter grants any request, so every word is invalid with count 0.
Requests made during the clear wait. The behavioural SRAM models fill their contents
with random bits, so every test runs against random power-up state.

Network
-------

The network port carries 128-bit flits each way on the core clock, in two classes
(data and configuration) with their own credits. The packets, the header fields and the
credit rules are specified in Huasco tile interface, Network link.

``tile_net_rx`` decodes configuration packets as they arrive (instruction load, start,
halt, tile ID, status request, flush) and returns their credits at once, so
configuration never waits for data. Data flits enter the receive buffer, which holds
128 flit entries in two 128 x 64 SRAMs (low and high half of each flit), with a free
list and a next-entry pointer for each entry. Each of the 16 FIFO IDs keeps a queue of
complete packets in arrival order, as the receive buffer of PUMA, section 4.2. A packet
joins its queue only when its last flit has arrived, so a packet cut by its sender's
reset is dropped rather than merged with the next one.

For a ``send``, the core's send engine reads each packet of at most 8 words into its own
staging buffer, waiting on invalid words as any reader does, and only then asks
``tile_net_tx`` for the link. A send that waits on a word therefore never holds the
link. ``tile_net_tx`` takes whole packets from core 0's send, core 1's send and the
status reply in round-robin order.

Every packet header carries a destination tile in bits 123:117, so the network can
route every packet in a 96-tile accelerator. ``send`` takes the destination from its
instruction, and a status reply takes it from the source tile of the request. The tile
does not check the destination of the packets it receives.

Protocol models
---------------

The attribute protocol with the receive buffer's queues, and the bank pipeline with its
forwarding and read-modify-write, are model-checked in Murphi, and you run the models
with ``make model``. What each model covers and leaves out, what had to be decided
while writing it, and what each run found are given in the document "Protocol models".
Neither model found a fault in the protocol as decided here. Each of their broken
variants (no forwarding, no skipped grant after a store, a refused DMA access retried
before the other engines, no ``head`` bit, and a link partner that clears its credits
at its own reset) fails with the error that it should give.

Memories
--------

The ten macros are those of the ASAP7 platform. Their behavioural models are written by
the project and start with random contents.

.. list-table::
   :header-rows: 1

   * - Use
     - Count
     - Macro
     - Size (um)
     - Area each (um²)
     - Ports
     - Power for IR drop
   * - instruction SRAM, 256 x 64
     - 2
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - 702.2
     - 1RW
     - 1.0 mW
   * - register file, 64 x 64
     - 2
     - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - 234.1
     - 1R1W, bit mask
     - 1.0 mW
   * - shared-memory data bank, 256 x 128
     - 2
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - 1,404.5
     - 1RW
     - 1.5 mW
   * - shared-memory attributes, 64 x 64
     - 2
     - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - 234.1
     - 1R1W, bit mask used as a byte mask
     - 1.0 mW
   * - receive buffer halves, 128 x 64
     - 2
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 280.9
     - 1R1W, bit mask
     - 1.0 mW

The ten macros take 5,711.6 um². Their Liberty is a single typical view, with 218 ps
from clock to output and 50 ps setup and hold. Every figure that rests on it is an
estimate, and sign-off derates these instances by 10%. All signal pins are on the left
edge on M4, and M1 to M4 are blocked over each macro.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in func
     - Period in shift
     - Uncertainty (setup, hold)
     - Domain
   * - ``clk``
     - 1.25 ns
     - 10 ns
     - 40 ps, 10 ps
     - everything except the ADC capture
   * - ``adc0_clk``
     - 2.5 ns
     - 10 ns
     - 75 ps, 10 ps
     - write side of core 0's ADC FIFO
   * - ``adc1_clk``
     - 2.5 ns
     - 10 ns
     - 75 ps, 10 ps
     - write side of core 1's ADC FIFO

The three clocks are asynchronous to each other. The only crossings are the two ADC
FIFOs and the reset synchronizers, and each array clock has a small local tree next to
its pins.

Resets
~~~~~~

Each domain has its own reset pin, asserted low and asynchronous at the pin. A
two-stage synchronizer samples it for both the assertion and the release, so every
reset that feeds logic changes only at an edge of that logic's clock, and all the
flip-flops of a domain enter and leave reset at the same edge. ``rst_adc0_n`` and ``rst_adc1_n`` each have a
synchronizer on ``clk`` for the core side and one on their array clock for the FIFO
write side. The write-side synchronizer is also driven by ``rst_n``, so an ADC FIFO is
cleared on both sides while either of its domains is in reset. The write side enters
reset up to two array cycles after the core side, so the core side of the FIFO stays in
reset until a synchronizer on ``clk`` has shown the write side in reset and out of it
again. Only then does its read pointer stop following the cleared write pointer.

A reset of the core clock domain alone (``rst_n``) resets the whole tile except the
array clock domains, whose FIFOs are cleared. Both cores are stopped at PC 0. The network
units, the tile ID and the status counters are cleared, and each bank clears its
attributes before it grants a request. The register files, input registers, result buffers and
the data SRAMs keep whatever they held.

A reset of one array clock domain alone ends that core's MVM in progress, clears its ADC
FIFO and stops the core with error code 3. The other core, the shared memory and the
network keep running.

The edges at which the ports enter and leave reset, and the pin-level outcome of each
reset, are given in Huasco tile interface, Clocks and resets.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - Reset synchronizers
     - Clock gates
     - Scan chains
   * - ``func``
     - in use
     - in use
     - not shifting
   * - ``shift``
     - bypassed, each reset taken from its pin
     - bypassed, clocks always on
     - 16 chains: 0 to 13 on ``clk``, 14 on ``adc0_clk``, 15 on ``adc1_clk``

You enter ``shift`` by setting ``test_mode`` and ``scan_en`` to 1 and running every clock
at 100 MHz from its own port. Each reset pin then reaches the logic without its
synchronizer. The shifted state is arbitrary, so a return to ``func`` needs a reset of
every domain. Assert all three resets, clear ``scan_en`` and ``test_mode``, start the
functional clocks and then release the resets. Hold the reset pins low for at least 2
cycles of each clock before you clear ``test_mode``, so that the synchronizers, which
sample the pins in every mode, already hold the resets asserted when they are switched
back in.

``scan_out`` is 0 whenever ``test_mode`` is low. The stitching stage ends each chain on an
AND gate with ``test_mode`` in front of its ``scan_out`` pin, and the RTL drives
``scan_out`` to 0 always. While ``scan_en`` is high, ``huasco_tile`` holds ``net_tx_valid``,
``net_rx_credit`` and both DAC valids at 0, so no link partner or array sees a transfer
start while the chains shift. The data buses can follow the chains during shift, and in
capture (``test_mode`` high, ``scan_en`` low) every output shows the captured state. Each
output in each mode is listed in Huasco tile interface, Outputs in test modes.

Scan chain order
~~~~~~~~~~~~~~~~

The chains are stitched twice. Before legalizing, each chain takes a band of flip-flops
from the west edge and back, so that placement sees every scan net. After the clock tree
is built, the chains are stitched again by clock leaf, the clock gate or buffer that drives
a flip-flop's clock pin. The 14 chains on ``clk`` each take a compact region of whole
leaves with about the same number of flip-flops, and the array chains take every leaf of
their clock.

Inside a chain the leaves follow each other from the latest clock arrival to the earliest,
and the flip-flops of one leaf follow each other by distance. A chain changes leaf only
from a later leaf to an earlier one, so that the clock skew between the two flip-flops adds
to the hold margin of the shift path instead of taking from it. Within a leaf both
flip-flops see the same clock edge, so a scan path needs hold buffers only where the
clock-to-output and the wire are shorter than the hold time and the uncertainty. The
arrivals are read at SS on a global route with the clock rules. The flip-flops whose data
come from another clock domain go first within their leaf, so that no chain ends on a
synchronizer's first stage.

Floorplan
---------

The outline is a rectangle with its width 1.5 times its height, set by the tile pitch.
Its size comes from a utilization of 54% and is about 194 x 129 um (see `Outline`_).

The shared-memory banks stand in the middle of the south half, flush with the south
edge, facing each other across a channel of about 24 um that holds both bank pipelines.
Bank 0 is mirrored (pins east) and bank 1 is not (pins west), so both face the channel.
Each attribute SRAM stands directly above its bank with its pins on the same side,
which puts it and the data SRAM's control pins next to stage C. Bank and attribute SRAM
together are about 115 um tall and leave a strip of about 14 um along the north edge.
The bank column is about 57 um wide (2 x 16.72 um and the channel). Read data leaves the
channel west to core 0, east to core 1 and north to the network.

``tile_net_rx``, ``tile_net_tx`` and ``tile_net_dma`` lie in the middle of the north edge
under the network pins. The two receive-buffer SRAMs stand against the north edge on
either side of the bank column.

Core 0 takes the west part of the tile and core 1 the east part, mirrored, so that each
core's array interface lies on its own half of the south edge. In each core region the
input register, the DAC streamer, the ADC FIFO, the accumulators and the result buffer
sit along the south edge under their pins. The vector unit and the register file lie
above them, and the instruction SRAM stands against the outer edge with fetch and
decode. Every macro is placed flush with the core edge or at least 14 um from it, so
that no short row is left without taps.

.. list-table:: Pins
   :header-rows: 1

   * - Edge
     - Pins
     - Count
     - Layer
   * - north
     - ``clk`` at the east end, ``net_rx_*``, ``net_tx_*``
     - 267
     - M5
   * - south, west half
     - ``dac0_*``, ``adc0_*``
     - 197
     - M5
   * - south, east half
     - ``dac1_*``, ``adc1_*``
     - 197
     - M5
   * - west
     - ``rst_n``, ``rst_adc0_n``, ``rst_adc1_n``, ``test_mode``, ``scan_en``,
       ``scan_in``, ``scan_out``
     - 37
     - M4

Every port has a flip-flop at the pin, placed at the edge. Signals route on M1 to M7.
The power grid uses M1 and M2 rails, M5 and M6 straps, and an M8 and M9 mesh that
carries the supply pins.

Clock tree
----------

The core clock enters at the northeast corner, while most of its sinks (SRAMs, DAC
registers, accumulators and result buffers) lie along the south edge. A trunk on M6 and
M7 carries it from a buffer under the pin to the root buffer at the centre of the tile.
The root drives eight spoke buffers beside it, and each spoke drives one branch buffer,
one for each eighth of the sinks, over a wire of its own. Each clock
gate drives its own leaf cluster directly. The SRAM clock pins are driven from the same
tree as the flip-flops. A tree rooted in the south half would leave about 388 um to core 0's
northwest corner, against about 323 um with the central root.

Insertion delay and skew are measured at SS over every flip-flop and macro clock pin.
The budget is derived in `Clock tree budget`_.

Clock tree stages
~~~~~~~~~~~~~~~~~

The tree has six cells from the port to a flip-flop: the trunk buffer under the pin
(``BUFx12``), the root (``BUFx24``) at the centre, eight spoke buffers (``BUFx16f``)
beside the root, eight branch buffers (``BUFx24``), about 120 leaf buffers (``BUFx16f``,
at most 10 loads), and below each leaf the clock gates (``ICGx5``, one clone for every
24 flip-flops) and the group buffers of the free flip-flops (``BUFx5``). Each SRAM has a
``BUFx16f`` of its own on a leaf.

The spokes replace a single root net to all eight branches. On that net the far
branches saw up to 50 ps more wire delay than the near ones on extracted wire, while the
estimate of the tree stage spread the delay evenly over all eight, so the tree could not
be balanced before routing. A spoke is a point-to-point wire, which every estimate times
well, and the spread between spokes is set by their lengths (25 to 120 um).

The trunk, root, spoke and branch nets drive only tree buffers. They are routed on M6
and M7 with a non-default rule of three times the width and twice the spacing (96 nm
and 64 nm on both layers). The deck forbids a width that is an even multiple of the
minimum (M6.W.3, M7.W.3). The platform's layer RC gives M6 11.9 ohm/um and M7 12.5
ohm/um at minimum width, so the wide wire has about 4.1 ohm/um and 0.19 fF/um. The leaf nets and the nets of the gates
and group buffers are routed on the signal layers M2 to M7, at about 32 ohm/um and
0.17 fF/um. Note that the router takes a clock net without a register clock pin as
non-leaf, so it routes the leaf nets that drive no clock gate on M6 and M7 at the
default width. The cell delays below are read from the SS LVT tables at the load and
input slew of each stage, and the wire delays are 0.38 RC of the run plus 0.69 RC of
the pin load at its end.

.. list-table:: Core clock stages at SS, nominal
   :header-rows: 1

   * - Stage
     - Load
     - Delay (ps)
     - Output slew (ps)
   * - port and trunk buffer
     - 172 um wide wire and the root input, 30 fF
     - 45
     - 40
   * - trunk wire, 1.05 kohm
     - 28 fF
     - 13
     - 55
   * - root
     - about 53 um wide wire and 8 spoke inputs
     - 47
     - 26
   * - spoke
     - up to 120 um wide wire and the branch input
     - 36
     - 46
   * - spoke wire, 120 um, 0.49 kohm
     -
     - 6
     - 50
   * - branch
     - about 240 um wide wire and 15 inputs, 73 fF
     - 59
     - 58
   * - branch wire
     -
     - 5
     - 60
   * - leaf
     - 10 gate inputs and about 60 um, 31 fF
     - 41
     - 34
   * - leaf wire
     -
     - 3
     - 35
   * - gate or group buffer
     - 24 flip-flops and about 70 um, 23 fF
     - 52
     - 61
   * - gate wire to the flip-flop
     -
     - 3
     - 62
   * - insertion delay, nominal
     -
     - 310
     -
   * - insertion delay, with 5% late derate
     -
     - 326
     -

The root and spoke rows are the arrivals that the tree stage reads on its route of the
clock nets, before balancing. This leaves 24 ps against 350 ps for routing and for the
balancing, which slows the early leaves and gates towards the late ones. The tree stage
balances on a route of the clock nets alone, and the global route stage balances again
on the route of the whole design, whose estimate of the clock arrivals stood within
9 ps (one sigma) of extracted wire in the first whole run from a clean checkout (run
record "Release run from a clean checkout"). There, leaves and gates that
stay late are also stepped up in size, and a gate or group buffer that stays more than
15 ps early gets a ``BUFx2`` ahead of its clock input. The skew is measured as the latest late
arrival minus the earliest early one, so the 10% between the derates on the whole path
(29 ps) counts against the 80 ps, and 51 ps is left for the spread of the late arrivals.
The gate stage also sets the clock-pin slew, which must stay within 60 ps at TT. An
``ICGx5`` at 23 fF gives 61 ps at SS and 40 ps at TT, so a gate or group buffer is
stepped down only while the slew at its flip-flops stays within 80 ps at SS.

A repeater on the wide trunk pays only beyond about 400 um, because a ``BUFx12`` costs
about 30 ps even lightly loaded, while splitting a run of length L saves 0.19 rcL²
(about 6 ps on the 172 um trunk). The tree therefore has no repeater. The spokes cost
about 36 ps of buffer delay, which the shorter root net pays back only in part, and four
quadrant buffers in their place would have added one ``BUFx24`` stage (about 45 ps). The
tree as built in release 1.3, and its figures on routed wire, are given in `As built in
release 1.3`_; the tile misses both limits there.

Workload loop
-------------

The sustained workload runs one MVM with scale, bias and activation on each core every
88 core cycles or fewer. It is software-pipelined so that the MVM unit sets the period.
In iteration ``i`` each core runs:

.. code-block:: text

   vec     y[i mod 2] <- act(scale * result(i-1) + bias)    src 0
   mvm
   store   y[(i-1) mod 2], 8 words, synchronized
   copy    input register <- x, 16 words
   load    x <- next input, 16 words, synchronized
   alui    loop bookkeeping
   branch

The vector pass stands before the ``mvm``, so under the issue rules it reads
result(i-1), the result of the last ``mvm`` issued before it. The move of result(i)
waits until that pass has read the buffer. The pass (64 cycles with two lanes), the
store, the copy and the load all run beside mvm(i). The copy waits only for the DAC
stream of mvm(i), and the load waits until the copy has read x. The chain that sets the
period is mvm(i), its move into the result buffer, the issue of vec(i+1) and mvm(i+1).
If you put the ``mvm`` first in the loop, the pass reads result(i) and waits for it
until about cycle 83, and the next ``mvm`` starts at about cycle 100.

The loop keeps x (16 words), two y buffers (16), scale (16) and bias (16) in the
register file, which fills all 64 words. The scalar registers hold the loop's addresses
and count. A short prologue and epilogue fill and drain the pipeline.

The 88-cycle rate holds with two lanes only. With ``LANES`` = 1 the vector pass alone
takes 128 cycles. With four lanes the loop takes about 100 cycles, because the pass reads
its 32 scale and bias words on consecutive cycles at the first priority of the register
file's read port, so the store, and the copy behind it, wait until the pass has read them.
A bench run of the RTL with ``LANES`` set to 4 gave 98.69 cycles in the ``workload`` run
and 99.62 in the ``review`` run (runs/lanes4.rst).

Budgets
-------

Every figure in this section is an estimate until the run named with it has been made.
Figures that rest on the SRAMs' typical-only views stay estimates after that.

Outline
~~~~~~~

The outline is sized for 54% utilization, taken as cell area plus macro area over the
core area, with width 1.5 times height.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - standard-cell area, estimate for about 50,000 cells
     - 7,800 um²
   * - macro area, ten macros
     - 5,711.6 um²
   * - core area, (7,800 + 5,711.6) / 0.54
     - 25,021 um²
   * - height, square root of (25,021 / 1.5)
     - 129.2 um
   * - width, 1.5 x 129.2
     - 193.7 um

The core is therefore about 194 x 129 um. The outline is recomputed from the cell area
of the first synthesis in the same way, and becomes one of the specification's limits
at RTL freeze.

Ports
~~~~~

Port registers leave most of each period inside the tile. Each figure is the period
less the delay outside and the setup uncertainty, before OCV.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside
     - Inside
   * - network inputs and outputs
     - 560 ps
     - 1,250 - 560 - 40 = 650 ps
   * - DAC outputs
     - 440 ps
     - 1,250 - 440 - 40 = 770 ps
   * - ADC inputs
     - 1.0 ns
     - 2,500 - 1,000 - 75 = 1,425 ps

Load latency
~~~~~~~~~~~~

A load must reach the register file no more than seven core cycles after its request,
without contention. Each stage of the bank pipeline takes one cycle.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
     - Total
   * - R, request register at the core's edge
     - 1
     - 1
   * - A, arbitration and attribute read
     - 1
     - 2
   * - C, attribute check and data SRAM read
     - 1
     - 3
   * - D, read-data register and answer
     - 1
     - 4
   * - T, transport register at the core's edge
     - 1
     - 5
   * - W, register-file write
     - 1
     - 6

The load takes six cycles against the limit of seven, which leaves one cycle of margin.

Stage C
~~~~~~~

Stage C holds the tightest path by design, from the attribute SRAM's clock through the
check and the decrement to the attribute SRAM's write pins and the data SRAM's read
enable.

.. list-table::
   :header-rows: 1

   * - Component
     - Delay (ps)
   * - attribute SRAM clock to output, 218 ps with 10% derate
     - 240
   * - byte select, 8 to 1, on address bits 3:1
     - 45
   * - forwarding mux, on the compare made in stage A
     - 25
   * - attribute check and 7-bit decrement
     - 90
   * - zero test and new attribute byte
     - 40
   * - wire to the SRAM pins next to the channel
     - 55
   * - SRAM setup, 50 ps with 10% derate
     - 55
   * - total
     - 550

The period less the setup uncertainty leaves 1,210 ps. The remaining 660 ps cover OCV,
skew to the SRAM clock pins and the gap between the typical SRAM view and the real SS
figure. The path is to be measured at SS by the sign-off timing of the routed design.

Rate
~~~~

The MVM unit needs about 83 core cycles from one MVM start to the next.

.. list-table::
   :header-rows: 1

   * - Item
     - Core cycles
   * - first plane and the DAC port register
     - 4
   * - array latency, 4 array cycles
     - 8
   * - 31 more ADC beats at two core cycles each
     - 62
   * - ADC port register, FIFO and synchronizer
     - about 6
   * - last accumulation and move to the result buffer
     - 2
   * - issue of vec(i+1) ahead of mvm(i+1)
     - 1
   * - total
     - about 83

This leaves 5 cycles (about 6%) against the period of 88. The other work of one
iteration fits beside it.

.. list-table::
   :header-rows: 1

   * - Resource
     - Use in one period
   * - vector unit, ``LANES`` = 2
     - 77 of 88 cycles, 64 of them issuing elements (see `Latencies`_)
   * - register-file read port
     - 56 of 88 cycles (32 scale and bias, 8 store, 16 copy)
   * - register-file write port
     - 24 of 88 cycles (8 vector results, 16 load)
   * - each bank, both cores with x arriving and y leaving through the network
     - about 72 of 88 cycles (82%)

The bank figure counts, for each bank, 24 core accesses, 16 receive writes and 8 send
reads, plus one idle cycle after each of the 24 writes. The testbench's array model
returns the first beat of a plane at most four array cycles after the plane's second
DAC beat, and the beats of one MVM on consecutive array cycles. The workload run
(``+test=workload``) prints ``FIGURE mvm_cycles N``, the mean number of core cycles
between successive MVM starts on one core over at least 32 MVMs in steady state, which
must be at most 88.

Latencies
~~~~~~~~~

The rate rests on a few latencies of one core, which are fixed. The testbench's ``isa``
run measures each of them at the DAC port, with nothing else running on the core. A
measurement is the difference between the spans from one MVM start to the next of two
instruction sequences that differ only in the item measured, so the MVM, the copy and
the DAC port cancel out.

.. list-table::
   :header-rows: 1

   * - Latency
     - Required
     - Measurement
   * - load of one word, request to register-file write, without contention
     - at most 7 cycles (6 by the stages of `Load latency`_)
     - a ``vec`` that reads the loaded word against one that does not
   * - load of eight words, requested back to back
     - last word at most 7 cycles after its request, 14 after the first
     - as above, with eight words
   * - store of up to eight words behind a load of eight or more words
     - delays the next memory instruction by at most one cycle a word
     - a load behind a store and a load against the load alone, for one and eight words
   * - vector pass behind another pass
     - issues 128/``LANES`` + 13 cycles after a pass on the result buffer (``src`` 0),
       77 with two lanes and 45 with four, and 78 cycles after a pass on the register
       file (``src`` 1) with two lanes, 54 with four, because that pass then issues its
       elements in 40 cycles
     - two ``src`` 1 passes against one, exactly, with two lanes
   * - vector pass at any start cycle
     - same time in every cycle, so each scalar instruction ahead of it adds exactly one
       cycle
     - one and two ``alui`` ahead of the pass, and a repeat, against the plain sequence
   * - MVM period of the workload loop
     - at most 88 cycles
     - ``review`` run, for each core; the ``workload`` run prints ``FIGURE mvm_cycles``

A store that waits behind another memory instruction reads its first four words from
the register file while it waits, so its requests leave back to back once it starts.
Each iteration of the loop runs its store, send, two receives and load in that order, so
the store's delay adds directly to the time before the copy and the next MVM.

A pass issues one group of ``LANES`` elements every two cycles, 128/``LANES`` cycles for
the 64 elements. The fetch of its first operands, the eight lane stages and the last
result word add 13 cycles for a pass on the result buffer and 14 for one on the register
file, so the loop's pass occupies the vector unit for 77 of the 88 cycles of the loop. It must finish before the next move into the result buffer, which comes about
80 cycles after the previous one, or it would set the period instead of the MVM unit.
On the RTL, the ``isa`` run of the sign-off bench check measured 6 and 13 cycles for the
loads, 1 and 7 for the stores, 78 for the ``src`` 1 pass behind a pass, and 1, 2 and 0 for the
start cycle. Its ``workload`` run gave ``mvm_cycles`` 79.89, and its ``review`` run 79.50
and 79.75 cycles for cores 0 and 1.

Clock tree budget
~~~~~~~~~~~~~~~~~

The insertion delay of the core clock must be at most 350 ps and its skew at most 80 ps,
at SS, to balance with the neighbouring tiles. Repeated M7 wire with LVT buffers costs
about 0.42 ps/um at SS.

.. list-table::
   :header-rows: 1

   * - Segment
     - Length
     - Delay
   * - trunk, northeast pin to the tile centre (97 + 64.5 um)
     - 161.5 um
     - 68 ps
   * - H-tree, centre to the farthest corner (97 + 64.5 um)
     - 161.5 um
     - 68 ps
   * - clock gate and leaf cluster buffers, estimate
     -
     - 150 ps
   * - OCV, 5% of 286 ps
     -
     - 14 ps
   * - insertion delay
     -
     - about 300 ps

This leaves about 50 ps against 350 ps. With the root in the south half the wire alone
would be 388 um (163 ps) and the total about 330 to 350 ps. For skew, the part of the
tree below the centre (about 218 ps) is not shared between two sinks, and 5% OCV on it
at both ends takes about 22 ps of the 80 ps. About 58 ps is left for imbalance between
leaf clusters and macro clock pins. Both figures are to be measured by the clock tree
stage at SS.

Skew figures
~~~~~~~~~~~~

Two skew figures are reported for the core clock, and they count different things. The
limits above apply to the first.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sinks
     - Arrival taken at each sink
     - Insertion delay
     - Skew
   * - Project's clock tree check (``make check-clock-tree-routed``)
     - every flip-flop and every SRAM clock pin on ``clk``
     - late arrival with the 5% late derate, early arrival with the 5% early derate, at SS
     - latest late arrival
     - latest late arrival less earliest early arrival, with no credit for the common path
   * - Sign-off command, ``clock_latency_ns`` and ``clock_skew_ns``
     - every flip-flop clock pin on ``clk``, SRAM pins left out
     - midpoint of the early and the late arrival, at SS
     - mean of the midpoints
     - latest midpoint less earliest midpoint

The derates add about 10% of the insertion delay (about 30 ps) to the project's skew and
cancel in the midpoints, so the sign-off command's skew reads about 30 to 45 ps less
on the same database. In the release 1.1 run it read 59.2 ps where the project's check
read 105.9 ps, and its latency (the mean) read 295.1 ps where the project's insertion
delay (the latest) read 353.2 ps.

IR drop
~~~~~~~

The static IR drop must stay within 3% of 0.63 V at SS, 18.9 mV on each rail. The tile
is one level and its supply enters at the chip's bump sites over the tile, not along
every top strap, so the whole 18.9 mV is the tile grid's own. The M8 and M9 mesh must
carry the current sideways from the bump sites to the whole tile.

.. list-table::
   :header-rows: 1

   * - Load
     - Power
   * - shared-memory data banks, 2 x 1.5 mW
     - 3.0 mW
   * - other SRAMs, 8 x 1.0 mW
     - 8.0 mW
   * - SRAMs in all, 17.5 mA at 0.63 V
     - 11.0 mW
   * - standard cells
     - to be measured with the activity of the workload run

Bump sites
~~~~~~~~~~

The supply enters through a flip-chip array of micro-bumps at 40 um pitch in x and y,
with VDD and VSS alternating like a checkerboard. Each rail's sites are therefore 56.6 um
apart on the diagonals and 80 um apart along a row or a column. This is the pitch of a
die bonded face down on a silicon interposer. A C4 array at 130 um or more would leave
about one site of each rail over the tile, and the kit's thin M9, with no thicker layer
above it, would have to carry the whole tile's current to it. The tile's signals all
stay on the die, so every site over the tile carries a supply.

Where the tile falls in the chip's array is not fixed yet. Sign-off takes the array
centred on the tile, which places 15 sites over it, the fewest of any alignment (other
alignments place 18 to 24).

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - site columns, x
     - 35.965, 75.965, 115.965, 155.965, 195.965 um
   * - site rows, y
     - 38.03, 78.03, 118.03 um
   * - VDD sites
     - 7, where column and row numbers (from 0) add up to an odd number, the centre
       site included
   * - VSS sites
     - 8, the four corner sites included
   * - pad
     - 16 um circle
   * - feed points
     - 82 on VDD, 87 on VSS

Each site feeds its rail on the M9 straps under its pad. A rail's M9 straps are 10.8 um
apart, so every pad covers one or two of them. The feed points lie on the centre line of
each covered strap, at most 2 um apart. After any change to the grid, you regenerate
them from the grid stage's database, and you check them against the routed one:

.. code-block:: text

   openroad -threads 2 -python -exit scripts/power/bump_sources.py \
       build/flow/pdn/huasco_tile.odb --write signoff/huasco_tile.toml
   openroad -threads 2 -python -exit scripts/power/bump_sources.py \
       build/flow/final/huasco_tile.odb --check signoff/huasco_tile.toml

The first command rewrites the generated part of the sign-off configuration's
``[power]`` table. Both stop with an error if a pad covers no strap of its rail or a
point lies on no wire of its rail. With ``--phase DX DY`` you can shift the array from
the tile's centre to try another alignment.

Power for the drop is taken at SS, the corner of the limit, on the final netlist with
extracted parasitics and the activity of the whole workload run (``+test=workload``),
and the SRAMs add the figures in `IR drop`_.

As built in release 1.3
-----------------------

This section gives the floorplan, the grid and the clock tree as the release run of
release 1.3 built them (run record "Release 1.3 run: the ECO's second session and the
restored orientation", section Run), and derives their sizes and margins from that run's
figures. The floorplan and the grid are those of release 1.1. The sign-off command ends
``SIGNOFF PASS`` on this run, and the routed clock tree misses the insertion delay and
skew of the core clock.

Floorplan as built
~~~~~~~~~~~~~~~~~~

The outline follows `Outline`_ with the cell area of the synthesized netlist in place of
the estimate. The floorplan stage reads 96,088 instances (96,078 cells by sign-off's
count, and the ten SRAMs) with 12,840.5 um² of standard cells.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - standard cells and SRAMs, 12,840.5 + 5,711.6
     - 18,552.1 um²
   * - core area at 54%, 18,552.1 / 0.54
     - 34,356 um²
   * - height, square root of (34,356 / 1.5)
     - 151.3 um
   * - core as built, rounded to whole rows and sites
     - 227.61 x 151.74 um, 34,537.5 um², 53.72% (limit 54% +- 1)
   * - die, with 2.16 um on every side
     - 231.93 x 156.06 um, 36,195 um²

The SRAMs, pins and regions stand as in `Floorplan`_. The pins lie on the edges that the
plan gives. In the abstract of the release run the array ports of core 0 span x = 1.93 to
86.22 um and those of core 1 x = 161.87 to 204.40 um on the south edge, the network ports
x = 80.46 to 158.99 um and the clock pin x = 211.98 um on the north edge, and the reset,
mode and scan ports y = 4.52 to 82.76 um on the west edge (pin centres). After the
repairs of the global route stage the design area is 21,417 um² (62% of the core), and
sign-off counts 15,607.9 um² of standard cells with fill and taps left out.

Grid as built
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
   * - M1, M2
     - rails on every row, 18 nm wide
   * - M5
     - straps 120 nm wide in pairs at 5.4 um pitch
   * - M6
     - straps 288 nm wide at 5.4 um pitch, with gaps of 2.4 um under the M8 straps
   * - M8, M9
     - straps 1.6 um wide at 10.8 um pitch for each rail, 14 on M8 and 21 on M9 per rail,
       which carry the supply pins
   * - vias
     - M5 to M6, M5 to M8 in stacks of at most 8 rows, M8 to M9

The supply enters at the 15 bump sites of `Bump sites`_. The release run measured
27.71 mW at SS on the workload, 44.0 mA for each rail at 0.63 V, or 6.3 mA for each of
the 7 ``VDD`` sites and 5.5 mA for each of the 8 ``VSS`` sites on average. The drop
against the limit of 18.9 mV:

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst static drop
     - Margin
   * - ``VDD``
     - 8.94 mV (1.42%), at the receive buffer's SRAM clock buffer on the north edge
       (``u_net_rx/u_buffer_high/u_macro_clock_buffer``)
     - 9.96 mV
   * - ``VSS``
     - 7.17 mV (1.14%), at branch buffer 4
     - 11.73 mV

Clock tree as built
~~~~~~~~~~~~~~~~~~~

.. list-table:: Core clock tree cells as built (netlist of the hand-off views)
   :header-rows: 1

   * - Level
     - Cells
   * - trunk buffer under the pin, root
     - ``BUFx12``, ``BUFx24``
   * - spokes
     - 8, ``BUFx6f`` to ``BUFx12f`` after balancing
   * - branches
     - 8 ``BUFx24``
   * - leaves
     - 122, ``BUFx4`` to ``BUFx16f`` after balancing
   * - clock-gate clones
     - 850, ``ICGx1`` to ``ICGx5`` (104 ``ICGx5``) and 5 ``ICGx8DC``
   * - group buffers of the free flip-flops
     - 220, ``BUFx2`` to ``BUFx5``
   * - delay buffers ahead of early gates and groups
     - 436: 410 ``BUFx2`` and 26 ``BUFx3``

The tree stage's check on its own estimate reads 305.9 ps of insertion delay and 76.7 ps
of skew at SS, within 350 and 80 ps, and 49.3 ps of clock-pin slew at TT. After the
global route stage balanced the tree on the route of the whole design, its estimate read
arrivals of 51.9 ps at the trunk buffer, 112.1 ps at the root, 144.0 to 155.9 ps at the
spokes, 196.0 to 211.7 ps at the branches, 242.4 to 285.5 ps at the leaves and 276.5 to
360.0 ps at the gates.

On the routed and extracted tile the same check reads 351.0 ps of insertion delay and
104.2 ps of skew, 1.0 ps and 24.2 ps over the limits. The late arrivals spread over
65.3 ps (285.7 to 351.0 ps), where `Clock tree stages`_ leaves 51 ps once the derates
have taken their 29 ps. The latest sink lies behind branch 2, leaf 26 (a ``BUFx5``), the
delay buffer clk_delay_281 and a clock gate in receive engine 0 of the network DMA
(``u_net_dma``). From branch
2's output to leaf 26's output the path reads 85.1 ps, wire and leaf together, against
46 ps in the stage table. On the ECO's own extraction the late arrivals of the eight
branches end between 341.8 ps (branch 3) and 351.0 ps (branch 2). The earliest early
arrival, 246.8 ps, sets the other end of the skew. The worst clock-pin slew at TT is
57.5 ps, on a flip-flop of core 0's load, store and copy engine (``u_mu``), and no clock
pin is over 60 ps.

Margins at release
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run
     - Limit
     - Margin
   * - setup on ``clk`` at SS, routed and extracted
     - +13.4 ps
     - 0
     - 13.4 ps, 1.1% of the period
   * - hold at FF
     - +0.57 ps
     - 0
     - 0.57 ps, beside the 10 ps of hold uncertainty
   * - setup on ``adc0_clk`` and ``adc1_clk`` at SS
     - +979.5 and +834.3 ps
     - 0
     - 39% and 33% of the period
   * - port registers on ``clk`` from the mean arrival at SS
     - 23.2 ps
     - 62.5 ps
     - 39.3 ps
   * - slew at SS and FF
     - 286.3 ps and 284.5 ps
     - 320 ps
     - 33.7 and 35.5 ps
   * - static drop, worst rail
     - 1.42%
     - 3%
     - 1.58 points
   * - insertion delay and skew at SS, routed
     - 351.0 and 104.2 ps
     - 350 and 80 ps
     - missed by 1.0 and 24.2 ps
   * - clock-pin slew at TT
     - 57.5 ps
     - 60 ps
     - 2.5 ps

Size
----

The tile is planned at about 50,000 standard cells after synthesis, and ten macros. The
largest parts are the two input registers (2,048 flip-flops), the accumulators and
result buffers (4,608), the ADC FIFOs (about 1,040), the send staging buffers (1,024),
the receive buffer's pointers and free list (about 1,000) and the vector lanes.

``LANES`` is the sizing parameter. It accepts 1 to 4 and is planned at 2. Only two lanes
meet the rate (see `Workload loop`_): one lane's vector pass alone takes about 140 cycles,
and with four lanes the loop takes about 100. The first
synthesis of the whole tile, at commit 7404c8c with ``LANES`` at 2, gave 87,002 cells
and 17,103 flip-flops, and the RTL at commit c530631 gives 95,952 cells and 19,553
flip-flops (the flow's run records). Four lanes add about 6,500 cells a core, so
``LANES`` stays at 2, the value nearest 50,000.

The tile is therefore 1.9 times the planned size, and the size is not padded or cut to
meet the plan. The kit's flip-flops have only an inverted output, which costs about one
inverter a bit (12,862 ``INVx1`` in the first synthesis). The receive buffer's pointers
and flags take about 1,400 flip-flops rather than 1,000, the ADC FIFOs carry their
130-bit port registers, and the cores' memory engines grew to 6,862 cells each with the
two bank ports, the return queues and the early store reads that the rate needs.
