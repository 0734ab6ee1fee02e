Huasco tile interface
=====================

This document gives everything that can be seen at the ports of ``huasco_tile``: the
port timing, the instruction set that a core runs, the packets on the network link, the
beats on the array interface and the status reply. A testbench written from this
document alone must be able to predict every output of the tile.

Ports
-----

Every port has a flip-flop at the pin. Inputs are captured by a register placed at the
edge, and outputs are driven directly by a register. Budgets are the delay outside the
tile, against the clock at the tile's registers.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Edge
     - Clock
     - Budget outside
   * - ``clk``
     - 1
     - in
     - north, east end
     - 
     - 
   * - ``rst_n``
     - 1
     - in
     - west
     - asynchronous
     - 
   * - ``net_rx_valid``, ``net_rx_head``, ``net_rx_class``
     - 1 each
     - in
     - north
     - ``clk``
     - 560 ps
   * - ``net_rx_flit``
     - 128
     - in
     - north
     - ``clk``
     - 560 ps
   * - ``net_rx_credit``
     - 2
     - out
     - north
     - ``clk``
     - 560 ps
   * - ``net_tx_valid``, ``net_tx_head``, ``net_tx_class``
     - 1 each
     - out
     - north
     - ``clk``
     - 560 ps
   * - ``net_tx_flit``
     - 128
     - out
     - north
     - ``clk``
     - 560 ps
   * - ``net_tx_credit``
     - 2
     - in
     - north
     - ``clk``
     - 560 ps
   * - ``dac0_valid``, ``dac0_first``
     - 1 each
     - out
     - south, west half
     - ``clk``
     - 440 ps
   * - ``dac0_data``
     - 64
     - out
     - south, west half
     - ``clk``
     - 440 ps
   * - ``adc0_clk``
     - 1
     - in
     - south, west half
     - 
     - 
   * - ``adc0_valid``, ``adc0_first``
     - 1 each
     - in
     - south, west half
     - ``adc0_clk``
     - 1.0 ns
   * - ``adc0_code``
     - 128
     - in
     - south, west half
     - ``adc0_clk``
     - 1.0 ns
   * - ``rst_adc0_n``
     - 1
     - in
     - west
     - asynchronous
     - 
   * - ``dac1_*``, ``adc1_*``, ``rst_adc1_n``
     - as core 0
     - as core 0
     - south, east half (reset west)
     - ``clk``, ``adc1_clk``
     - as core 0
   * - ``test_mode``, ``scan_en``
     - 1 each
     - in
     - west
     - ``clk`` in shift mode
     - half the period
   * - ``scan_in``
     - 16
     - in
     - west
     - ``clk``, ``adcN_clk`` in shift mode
     - half the period
   * - ``scan_out``
     - 16
     - out
     - west
     - ``clk``, ``adcN_clk`` in shift mode
     - half the period

In functional mode ``test_mode`` and ``scan_en`` must be held at 0. In the RTL the scan
outputs are driven low. The scan chains are inserted during implementation, and chain
14 and chain 15 shift on ``adc0_clk`` and ``adc1_clk``.

Clocks and resets
-----------------

``clk`` runs at 800 MHz (1.25 ns). Each array clock runs at 400 MHz (2.5 ns) and is
asynchronous to ``clk`` and to the other array clock. In shift mode every clock runs
at 100 MHz.

Each reset is asserted low, is asynchronous at the pin, and must be held for at least 4
cycles of its clock. A two-stage synchronizer inside the tile samples the pin for both
the assertion and the release, so the logic enters reset at the second edge of its clock
after the pin falls and leaves it at the second edge after the pin rises. A pin that
changes within the setup window of an edge can take one edge more.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it resets
     - What continues
   * - ``rst_n``
     - Both cores (stopped, PC 0, status cleared), the shared memory attributes, the
       network units, the tile ID and the status counters. The core side of both ADC
       FIFOs is cleared and the array sides are held in reset too.
     - Nothing of the tile. The link partner's port is reset with ``clk``.
   * - ``rst_adc0_n``
     - The array side of core 0's ADC FIFO. Core 0 ends any MVM in progress, stops with
       error code 3, and its FIFO is cleared on both sides.
     - Core 1, the shared memory and the network.
   * - ``rst_adc1_n``
     - As ``rst_adc0_n``, for core 1.
     - Core 0, the shared memory and the network.

No port accepts a transfer while the logic behind it is in reset. Every output comes
from a register with a synchronous reset. Count the first ``clk`` edge after ``rst_n``
falls as edge 1. Flits on ``net_rx_*`` are ignored from edge 3, and ``net_rx_credit``,
``net_tx_valid`` and both DAC valids are low at edge 4 and every later edge until the
reset ends, so a packet or DAC stream in progress is cut there. ADC beats are dropped
while either of the two resets of their core is in effect. A core whose array reset is
still asserted when ``rst_n`` ends shows error code 3, and a start clears it.

At power-up, the synchronizers start in an unknown state, so hold all three reset pins
low with the clocks running. The outputs are undefined until edge 4 of ``clk`` counted
from power-up, and follow the rules above from then on.

After ``rst_n`` ends, each bank clears all 64 rows of its attribute memory, which takes
64 cycles, so every shared-memory word is invalid with count 0. The bank grants no
request until the clear has finished. Requests made during the clear wait and are not
lost.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 1.25 ns, ``adc0_clk`` and ``adc1_clk`` 2.5 ns
   * - ``shift``
     - 1
     - 1
     - every clock 10 ns, from its own port

In shift mode the reset synchronizers and the clock gates are bypassed. A return to
``func`` needs a reset of every domain, with each reset pin low for at least 2 cycles of
its clock before ``test_mode`` falls.

Outputs in test modes
---------------------

While ``scan_en`` is high, the tile holds every output that starts a transfer at 0, so
that no link partner or array acts on chain data. The data buses are not gated and can
follow the chains. In capture (``test_mode`` 1, ``scan_en`` 0) the gating is off and every
output shows what the captured state gives.

.. list-table::
   :header-rows: 1

   * - Output
     - ``func``
     - ``shift``
     - Capture
   * - ``net_tx_valid``
     - as in `Network link`_
     - 0
     - captured state
   * - ``net_rx_credit[1:0]``
     - as in `Network link`_
     - 0
     - captured state
   * - ``dac0_valid``, ``dac1_valid``
     - as in `Array interface`_
     - 0
     - captured state
   * - ``net_tx_head``, ``net_tx_class``, ``net_tx_flit``
     - as in `Network link`_
     - can follow the chains
     - captured state
   * - ``dac0_first``, ``dac0_data``, ``dac1_first``, ``dac1_data``
     - as in `Array interface`_
     - can follow the chains
     - captured state
   * - ``scan_out[k]``
     - 0
     - last flip-flop of chain ``k``
     - last flip-flop of chain ``k``

``scan_out[k]`` is 0 whenever ``test_mode`` is low, because each chain reaches its pin
through an AND gate with ``test_mode``. The chains are stitched after synthesis, so in
the RTL and the synthesized netlist ``scan_out`` is 0 in every mode. A capture cycle can
show a transfer start, so a link partner and the arrays must ignore the tile while
``test_mode`` is high and until the reset that follows has acted.

Cores
-----

Each core fetches 64-bit instructions from its 256-word instruction memory and runs
them in order. After a reset a core is stopped. A start packet gives it its start
address and sets it running. A core stops at a ``halt`` instruction, at a halt packet,
at an illegal opcode and at an MVM or array error.

Each core has the following state that software can see.

.. list-table::
   :header-rows: 1

   * - State
     - Size
     - Contents
   * - Scalar registers ``s0`` to ``s7``
     - 8 x 16 bits
     - addresses, counters
   * - Register file
     - 64 x 64 bits
     - vector operands and results, addressed by word
   * - Input register
     - 128 x 8 bits
     - the MVM input vector ``x``
   * - Result buffer
     - 64 x 18 bits
     - the result of the last MVM that has finished

All scalar arithmetic is modulo 2\ :sup:`16`. Register-file word addresses wrap modulo
64, shared-memory addresses modulo 1024 and instruction addresses modulo 256. The
registers hold 0 after ``rst_n``. The register file, the input register, the result
buffer, the instruction memory and the shared-memory data are not cleared by any reset.

Instruction format
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Used by
   * - 63:59
     - opcode
     - every instruction
   * - 58:56
     - ``rd``, destination scalar register
     - ``alu``, ``alui``
   * - 55:53
     - ``rs1``, first scalar source
     - ``alu``, ``alui``, ``branch``, memory instructions (address base)
   * - 52:50
     - ``rs2``, second scalar source
     - ``alu``, ``branch``
   * - 49:46
     - ``funct``, ALU function or branch condition
     - ``alu``, ``alui``, ``branch``
   * - 45:40
     - ``rf``, register-file word
     - ``load``, ``store``, ``copy``, ``vec`` (destination)
   * - 39
     - ``sync`` (memory instructions), ``src`` (``vec``)
     - ``load``, ``store``, ``send``, ``receive``, ``vec``
   * - 38:33
     - ``len`` minus 1, words moved (memory instructions); source word (``vec``)
     - ``load``, ``store``, ``send``, ``vec``
   * - 32:26
     - ``count``, consumer count (``store``, ``receive``); destination tile (``send``)
     - ``store``, ``receive``, ``send``
   * - 31:26
     - scale word
     - ``vec``
   * - 25:22
     - FIFO ID
     - ``send``, ``receive``
   * - 25:20
     - bias word
     - ``vec``
   * - 19:18
     - activation: 0 none, 1 ReLU, 2 sigmoid, 3 tanh
     - ``vec``
   * - 17:13
     - shift, 0 to 31
     - ``vec``
   * - 15:0
     - ``imm``, immediate, address offset or branch target (bits 7:0)
     - ``alui``, memory instructions, ``branch``, ``jump``

Fields that an instruction does not use are ignored. The shared-memory address of a
memory instruction is ``(s[rs1] + imm) mod 1024``.

Instructions
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - Operation
   * - 0x00
     - ``nop``
     - nothing
   * - 0x01
     - ``mvm``
     - Stream the input register to the array, accumulate the 32 ADC beats and move
       the 64 sums into the result buffer.
   * - 0x02
     - ``vec``
     - One vector pass over 64 elements: scale, shift, bias and activation, with INT8
       results written to 8 register-file words.
   * - 0x03
     - ``alu``
     - ``s[rd] = s[rs1] funct s[rs2]``
   * - 0x04
     - ``alui``
     - ``s[rd] = s[rs1] funct imm``
   * - 0x05
     - ``load``
     - ``len`` words from shared memory to the register file
   * - 0x06
     - ``store``
     - ``len`` words from the register file to shared memory
   * - 0x07
     - ``copy``
     - 16 register-file words into the input register
   * - 0x08
     - ``send``
     - ``len`` shared-memory words to a FIFO ID of another tile
   * - 0x09
     - ``receive``
     - the oldest complete packet of a FIFO ID into shared memory
   * - 0x0A
     - ``branch``
     - if ``s[rs1] cond s[rs2]`` then PC = ``imm[7:0]``
   * - 0x0B
     - ``jump``
     - PC = ``imm[7:0]``
   * - 0x0C
     - ``halt``
     - stop the core
   * - 0x0D to 0x1F
     - illegal
     - the core stops with error code 4

ALU functions, for ``alu`` with ``s[rs2]`` as the second operand and for ``alui`` with
``imm``:

.. list-table::
   :header-rows: 1

   * - ``funct``
     - Result
   * - 0
     - sum
   * - 1
     - first operand minus second
   * - 2, 3, 4
     - AND, OR, XOR
   * - 5
     - first operand shifted left by bits 3:0 of the second
   * - 6
     - first operand shifted right, zero fill, by bits 3:0 of the second
   * - 7
     - first operand shifted right, sign fill, by bits 3:0 of the second
   * - 8
     - 1 if the first operand is less than the second as signed numbers, else 0
   * - 9
     - the second operand
   * - 10 to 15
     - 0

Branch conditions in ``funct``: 0 equal, 1 not equal, 2 less than (signed), 3 greater
or equal (signed). Other values never branch.

Load and store
~~~~~~~~~~~~~~

``load`` moves word ``i`` (``i`` from 0 to ``len`` - 1) from shared-memory address
``addr + i`` to register-file word ``rf + i``. ``store`` moves register-file word
``rf + i`` to address ``addr + i``.

Each shared-memory word has an attribute: a valid bit and a 7-bit consumer count. With
``sync`` set, the instructions use it:

* A synchronized load of a word waits until the word is valid. It then reads the data
  and decrements the count in the same access. When the count reaches 0 the word
  becomes invalid.
* A synchronized store to a word waits until the word is invalid. It then writes the
  data and the count field. The word becomes valid if the count is not 0.
* A plain load ignores the attribute and does not change it. A plain store writes the
  data and keeps the attribute.

A waiting access is refused by the bank and retried by the requester until it is
accepted, so one blocked word does not hold up other requesters. Within one
instruction the words are requested back to back, and refused words are retried one by
one, so the words of one instruction can complete in any order. An instruction that
accesses shared memory (``load``, ``store``, ``send``, ``receive``) starts its accesses
only after every access of the previous such instruction of the same core has
completed.

Copy, MVM and vector passes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``copy`` writes byte ``k`` of register-file word ``rf + w`` to input ``x[8w + k]``,
for ``w`` from 0 to 15.

``mvm`` streams ``x`` to the DAC port as 8 bit planes, least significant first, two
beats a plane, and the array returns 4 ADC beats a plane (see `Array interface`_). For
each column ``c`` the core computes

``acc[c] = sum over p from 0 to 6 of (code[p][c] << p)  -  (code[7][c] << 7)``

with unsigned 8-bit codes, and moves ``acc`` into the result buffer as 18-bit signed
values when the 32nd beat has been added.

``vec`` computes 64 INT8 results ``y[j]``. The input ``a[j]`` is result-buffer entry
``j`` when ``src`` is 0, or byte ``j mod 8`` of word ``src_word + j/8``, sign-extended,
when ``src`` is 1. The scale ``m[j]`` and bias ``b[j]`` are signed 16-bit halfword
``j mod 4`` of words ``scale_word + j/4`` and ``bias_word + j/4``. Then

``z = ((a[j] * m[j]) >>> shift) + b[j]``

is computed exactly, with an arithmetic shift. The activation gives

* none: ``y = sat8(z)``
* ReLU: ``y = sat8(max(z, 0))``
* sigmoid and tanh: ``c = sat12(z)`` (clamped to -2048 to 2047),
  ``s = (c >> 8) + 8`` (segment 0 to 15), ``t = c mod 256`` (0 to 255), and
  ``y = sat8(base[s] + ((slope[s] * t) >>> 8))``

where ``sat8`` clamps to -128 to 127. ``y[j]`` is written to byte ``j mod 8`` of
register-file word ``rf + j/8``. A ``vec`` whose destination words overlap its source,
scale or bias words gives undefined results, except that ``rf`` may equal ``src_word``.

.. list-table:: Activation tables
   :header-rows: 1

   * - Segment
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - sigmoid base
     - 0
     - 0
     - 0
     - 1
     - 2
     - 6
     - 15
     - 34
     - 64
     - 93
     - 112
     - 121
     - 125
     - 126
     - 127
     - 127
   * - sigmoid slope
     - 0
     - 0
     - 1
     - 1
     - 4
     - 9
     - 19
     - 30
     - 29
     - 19
     - 9
     - 4
     - 1
     - 1
     - 0
     - 0
   * - tanh base
     - -127
     - -127
     - -126
     - -125
     - -122
     - -115
     - -97
     - -59
     - 0
     - 59
     - 97
     - 115
     - 122
     - 125
     - 126
     - 127
   * - tanh slope
     - 0
     - 1
     - 1
     - 3
     - 7
     - 18
     - 38
     - 59
     - 59
     - 38
     - 18
     - 7
     - 3
     - 1
     - 1
     - 0

The bases are ``round(127 * sigmoid(x))`` and ``round(127 * tanh(x / 2))`` at
``x = s - 8``, and each slope is the next segment's base minus this one's, so that
``c / 256`` is the input of the function.

Issue rules
~~~~~~~~~~~

A core issues one instruction at a time, in order. ``mvm``, ``vec``, ``load``,
``store``, ``copy``, ``send`` and ``receive`` are handed to their unit and run beside
later instructions. An instruction is held until its unit is free and until:

* ``copy`` waits until the running DAC stream has ended.
* ``mvm`` waits until no copy is running and the previous MVM has moved its result to
  the result buffer.
* A ``vec`` with ``src`` 0 reads the result of the last ``mvm`` issued before it, and
  waits until that result is in the result buffer.
* An MVM's move into the result buffer waits until every ``vec`` with ``src`` 0 that
  was issued before that ``mvm`` has read the buffer.
* No running operation still has to write a register-file word that the instruction
  reads, or read or write a word that it writes.
* A memory instruction waits for the previous one, as given above.

``halt`` stops issue. Operations already handed to their units finish.

The register file has one read and one write port. Reads are granted in the order:
vector operands, store data, copy. Writes are granted in the order: vector results,
load data.

Network link
------------

Flits are 128 bits, one per ``clk`` cycle each way, with ``valid``, ``head`` (first flit
of a packet) and ``class`` (0 data, 1 configuration). A flit of one class is sent only
against a credit of that class. A packet starts only when the transmitter holds a credit
for each of its flits (1 + ``ceil(length / 2)`` for data, 2 for a status reply), so the
link partner must grant at least 5 data credits and 2 configuration credits. Credits are returned one a cycle on each bit of the
credit port: bit 0 for data, bit 1 for configuration. While ``net_tx_valid`` is low,
``net_tx_head`` and ``net_tx_class`` are 0.

Packets of one class are never interleaved on a link. A configuration packet may stand
between the flits of a data packet. The tile's transmitter sends whole packets and does
not interleave classes itself.

Header flit
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 127:124
     - kind
   * - 123:117
     - destination tile
   * - 116:110
     - source tile
   * - 109:106
     - FIFO ID (data, flush); target core in bit 106 (instruction load, start, halt)
   * - 105:98
     - length: words (data, 1 to 8) or instructions (instruction load, 1 to 255)
   * - 97:88
     - address: sender's shared-memory address (data), first instruction address or
       start address in bits 95:88
   * - 87:81
     - tile ID (tile ID packet)
   * - 80:0
     - 0

Packet kinds
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Kind
     - Name
     - Class
     - Payload
   * - 0
     - data
     - 0
     - ``ceil(length / 2)`` flits; word ``2f`` in bits 63:0 of payload flit ``f`` and
       word ``2f + 1`` in bits 127:64 (0 when absent)
   * - 1
     - instruction load
     - 1
     - ``length`` flits, one instruction each in bits 63:0
   * - 2
     - start
     - 1
     - none
   * - 3
     - halt
     - 1
     - none
   * - 4
     - tile ID
     - 1
     - none
   * - 5
     - status request
     - 1
     - none
   * - 6
     - flush
     - 1
     - none
   * - 7
     - status reply
     - 1
     - one flit, sent by the tile

The tile does not check the destination field of the packets that it receives. Header
fields that a packet's kind does not use, and bits 127:64 of an instruction-load payload
flit, are ignored.

Receiving data
~~~~~~~~~~~~~~

Data payload flits enter the receive buffer of 128 entries. The header flit is decoded
and its credit is returned at once. A packet joins the queue of its FIFO ID when its last
payload flit has arrived, and each of the 16 FIFO IDs keeps its packets in arrival
order. The following are dropped and counted as cut packets in the status:

* an open packet, when a ``head`` flit of the data class arrives before it is complete;
  its entries are freed;
* a data header with a length of 0 or more than 8, with its payload flits up to the
  next ``head`` flit;
* data payload flits that arrive with no open packet, up to the next ``head`` flit,
  which count as one cut packet.

A data payload flit that arrives when all 128 entries are in use is dropped and counted
as an overflow. This can only happen when the link partner sends without credit.

``receive`` takes the oldest complete packet of its FIFO ID, waiting until there is one,
and writes its ``length`` words to shared-memory addresses ``addr`` to
``addr + length - 1``. With ``sync`` set the writes are synchronized stores with the
instruction's count, otherwise plain stores. Each entry that is read returns one data
credit. The instruction is complete when every word has been written.

Each core has its own receive engine. When both cores wait on the same FIFO ID, each
packet goes to exactly one of them, and which core gets which packet is free.

Configuration
~~~~~~~~~~~~~

Configuration packets are decoded as they arrive and never enter the receive buffer.
Each configuration flit's credit is returned as soon as it is decoded.

* Instruction load writes ``length`` instructions to the target core's instruction
  memory from the given address up, one a cycle. Each write takes the instruction
  memory port from fetch for one cycle. Load code into a stopped core: what a running
  core fetches from a word that is being written is not defined. A configuration
  payload flit that does not belong to an instruction load is ignored, and its credit
  is returned.
* Start sets the target core's PC to the address, clears its error code and sets it
  running. A start to a running core is ignored.
* Halt stops the target core as a ``halt`` instruction does.
* Tile ID sets the tile's ID, which is the source tile of every packet that it sends.
* Status request makes the tile send one status reply to the request's source tile.
  A request that arrives while a reply is still waiting to be sent is decoded, and its
  credit returned, only after that reply has been sent.
* Flush frees every complete packet queued for the FIFO ID and returns their credits.
  A packet that is being received by a ``receive`` is not affected.

Sending data
~~~~~~~~~~~~

``send`` reads ``len`` words from shared memory at ``addr`` up, with synchronized loads
when ``sync`` is set, and sends them to the destination tile's FIFO ID in packets of at
most 8 words: packet ``k`` carries words ``8k`` to ``8k + 7``. Its header has kind 0, the
tile's ID as the source, and ``addr + 8k`` as the address. Each packet is read
completely into the core's staging buffer before it asks for the link, so a send that
waits on a word never holds the link. The instruction is complete when its last packet
has been sent.

The transmitter takes packets from core 0's send, core 1's send and the status reply in
round-robin order. After ``rst_n`` the transmit credit counters are 0. After ``rst_n``
ends, the tile returns 128 data credits and 4 configuration credits, one a cycle on each
bit.

Status reply
~~~~~~~~~~~~

The reply is a configuration packet of kind 7 with the requester's source tile as its
destination, length 1 and one payload flit:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 0, 8
     - core 0, core 1 running
   * - 7:4, 15:12
     - core 0, core 1 error code
   * - 23:16, 31:24
     - core 0, core 1 PC
   * - 39:32, 47:40
     - core 0, core 1 stray ADC beats (saturating count)
   * - 55:48
     - cut data packets (saturating count)
   * - 63:56
     - overflowed flits (saturating count)
   * - 71:64
     - receive buffer entries in use, 0 to 128
   * - 78:72
     - tile ID
   * - others
     - 0

.. list-table:: Error codes
   :header-rows: 1

   * - Code
     - Cause
   * - 0
     - none
   * - 1
     - a first-marked ADC beat during an MVM
   * - 2
     - an MVM had not received its 32 beats 128 core cycles after its last DAC beat
   * - 3
     - an array reset
   * - 4
     - an illegal opcode

PC is the address of the next instruction that the core would issue: after a ``halt``
instruction the address after it, and after an illegal opcode, an MVM error, a halt
packet or an array reset the instruction that did not issue.

Array interface
---------------

An MVM drives ``dacN_valid`` for 16 consecutive cycles. Beat ``2p`` carries bit ``p`` of
inputs ``x[0]`` to ``x[63]`` and beat ``2p + 1`` bit ``p`` of ``x[64]`` to ``x[127]``, with
``dacN_data[r]`` for the row ``r`` of the beat. ``dacN_first`` is high on beat 0 only.
While ``dacN_valid`` is low, ``dacN_first`` and ``dacN_data`` are 0.

The array answers on its own clock with 32 beats. Beat ``4p + b`` holds the codes of
plane ``p`` for columns ``16b`` to ``16b + 15``, with column ``16b + k`` in bits
``8k + 7:8k`` of ``adcN_code``. ``adcN_first`` is high on beat 0 only. The tile accepts a
beat on every array clock cycle and cannot stall the array. It assumes that the first
beat arrives within 4 array cycles of the second DAC beat of plane 0 and that the beats
of one MVM arrive on consecutive array cycles.

A beat that arrives while no MVM waits for it, or before the first-marked beat of the
waiting MVM, is dropped and counted as stray. A first-marked beat during an MVM (error
1), or an MVM that has not received its 32 beats within 128 cycles of its last DAC beat
(error 2), ends the MVM without moving a result, and the core stops with that error
code. An MVM error sets the error code of a core that has already stopped, if its code
is 0. The next MVM then takes only its own beats.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Both cores and the network access one shared-memory word in one cycle
     - The bank grants one requester a cycle, round robin. Each access sees the
       attribute and data left by the one before it, so synchronized accesses keep
       their rules. The order between the requesters is free.
   * - Accesses to one attribute byte back to back
     - Each sees every earlier decrement and store, by forwarding.
   * - Stores to the two halves of one data row back to back
     - Both halves are written. Each store reads the row and writes it back merged, and
       the bank grants nothing in the cycle after it grants a store.
   * - Instruction load against fetch
     - The load takes the port; fetch reads one cycle later.
   * - Two receives of one FIFO ID, one on each core
     - Each packet goes to exactly one core; the order is free.
   * - Configuration and data flits on the link
     - Decoded independently; a configuration packet never waits for data.
   * - Status request while a reply is pending
     - Held, with its credit, until the pending reply has been sent.
   * - Register-file port
     - Reads: vector operands, store data, copy. Writes: vector results, load data.
   * - Send and status reply ready together
     - Round robin between core 0's send, core 1's send and the reply.
