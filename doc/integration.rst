Huasco tile integration guide
=============================

``huasco_tile`` is the digital compute tile of the Huasco-IMC accelerator, one flat
block in ASAP7 that you place 96 times, each time beside its two analog crossbar
macros. You integrate it from its hand-off views alone. The behaviour at the ports is
specified in the Huasco tile interface, and the reasons behind the floorplan and the
budgets are given in the Huasco tile specification.

Every measured figure below names the run that measured it. The views of release 1.3
are those that its release run built (run record "Release 1.3 run: the ECO's second
session and the restored orientation", section Run), and the figures below come from
that run unless they name another. The sign-off command ends ``SIGNOFF PASS`` on that
run. The routed clock tree misses the specification's insertion delay and skew (section
Clocks). Figures of the views' checks that name an earlier database come from the views
written from the first routed tile (run records "Project checks on bad inputs", section
"Hand-off view checks", and "Port timing of the timing models").

Views
-----

``make views`` writes the views into ``build/flow/views``, and ``make views-check``
checks them.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - Abstract
     - ``huasco_tile.lef``
     - outline, signal pins, ``VDD`` and ``VSS`` pins on M8 and M9, obstructions on
       every layer
   * - Netlist
     - ``huasco_tile.v``
     - the final netlist without fill and tap cells
   * - Parasitics
     - ``huasco_tile.spef``
     - extracted with the kit's rules from the routed database
   * - Timing models
     - ``huasco_tile_SS.lib``, ``huasco_tile_FF.lib``
     - one corner each, with the clock tree in every arc
   * - Constraints
     - ``huasco_tile.sdc``
     - the tile's own constraints with every value written out
   * - Vt mix
     - ``vt_mix.rpt``
     - cells of each threshold flavour at synthesis, placement, clock tree, routing and ECO

Outline and pins
----------------

The tile is a rectangle of 231.93 x 156.06 um with its origin at the southwest corner.
The core is inset by 2.16 um on every side. The abstract blocks M1 to M9 from x = 0 to
229.77 um over the full height, which covers every drawn shape of the layout. The strip
from x = 229.77 um to the east edge holds no shape of the tile.

Every signal pin is a rectangle 24 nm wide and 84 nm deep on the die edge. The placer sets the pin
positions within each edge's range in every run, so take them from the release
abstract. In the abstract of release 1.3 they lie as follows (pin centres).

.. list-table:: Pin map of release 1.3
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Pins
     - Span along the edge
   * - north
     - M5
     - ``net_rx_*``, ``net_tx_*``
     - 266
     - x = 80.46 to 158.99 um
   * - north, east end
     - M5
     - ``clk``
     - 1
     - x = 211.98 um
   * - south, west half
     - M5
     - ``dac0_*``, ``adc0_*``, ``adc0_clk``
     - 197
     - x = 1.93 to 86.22 um
   * - south, east half
     - M5
     - ``dac1_*``, ``adc1_*``, ``adc1_clk``
     - 197
     - x = 161.87 to 204.40 um
   * - west
     - M4
     - ``rst_n``, ``rst_adc0_n``, ``rst_adc1_n``, ``test_mode``, ``scan_en``,
       ``scan_in``, ``scan_out``
     - 37
     - y = 4.52 to 82.76 um

``scripts/views/check_lef.py`` holds the abstract to this plan and to the stream: the
edges, layers and counts above, the clock pin in the east fifth of the north edge, each
core's array pins on its half of the south edge, the pin directions, both supply pins
on M8 and M9, each pin against its label and pin shape in the GDS, and every drawn
metal layer inside the obstructions.

Abutment with the analog macros
-------------------------------

Each crossbar macro abuts the tile's south edge under the array ports of its core:
core 0's macro under the west half and core 1's under the east half. The tile's array
pins end on the die edge at y = 0 on M5, so a macro whose matching pins meet the same
edge at the same x on M5 connects by abutment. Where its pins lie elsewhere, you route
the array nets in the channel between tile and macro, and the delay of that route
counts against the budgets outside the tile.

.. list-table:: Budgets of the array interface outside the tile
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside
   * - ``dacN_valid``, ``dacN_first``, ``dacN_data``
     - ``clk``
     - 440 ps
   * - ``adcN_valid``, ``adcN_first``, ``adcN_code``
     - ``adcN_clk``
     - 1.0 ns

Each array clock comes from its macro and enters the tile on the south edge among its
core's ports. The tile assumes the beat timing of the Huasco tile interface, section
"Array interface".

Clocks
------

The core clock ``clk`` (1.25 ns) enters at the east end of the north edge. A trunk
carries it to a root buffer at the tile centre, eight spoke buffers beside the root each
drive one branch, and branches, leaves and cloned clock gates carry it to the registers
and SRAMs. You balance the neighbouring tiles and the chip's own registers against its
insertion delay. The specification limits it to 350 ps and the skew to 80 ps at SS. The
release run meets both limits after the tree stage but misses both once routed, so
budget for the routed figures:

.. list-table:: Core clock arrival at SS, release run of release 1.3
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - insertion delay after the tree stage (own check, estimate)
     - 305.9 ps
     - run record "Release 1.3 run: the ECO's second session and the restored orientation"
   * - skew after the tree stage (own check, latest late less earliest early)
     - 76.7 ps
     - same run
   * - insertion delay and skew, routed and extracted (own check)
     - 351.0 ps, 104.2 ps
     - same run
   * - mean arrival at the registers, routed and extracted (sign-off)
     - 302.4 ps
     - same run
   * - ``min_clock_tree_path`` and ``max_clock_tree_path`` of the SS model
     - 248.9 and 263.0 ps (min, rise and fall), 321.7 and 336.6 ps (max)
     - same run

The model's figures are taken on the routed and extracted tile without OCV, while the
tree stage's figures rest on placement parasitics. The specification limits the slew at
every clock pin to 60 ps at TT. In the release run the worst clock pin, a flip-flop of
core 0's load, store and copy engine, reads 57.5 ps, and none of the 19,561 clock pins
is over.
Setup and hold at every corner were timed with these slews and pass. The timing models give the insertion
delay as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on ``clk``, and their
clock-to-output and setup arcs already contain the tree. So you time the tile as a
cell whose clock pin has no tree of its own behind it, and you must not add the
insertion delay again as a latency on that pin.

``adc0_clk`` and ``adc1_clk`` (2.5 ns) are asynchronous to ``clk`` and to each other.
Each drives a small local tree beside its pins, and the tile carries every crossing
through its own synchronizers, so you need no relation between the three clocks.

Resets
------

The three resets are asserted low and asynchronous at the pins. Synchronizers inside
the tile sample them for both the assertion and the release, so either can come at any
time relative to the clocks. Hold each reset for at least 4 cycles of its clock. The
logic enters reset two edges after the pin falls, so a packet or DAC stream in progress
is cut a few cycles after the fall (Huasco tile interface, Clocks and resets).

At power-up, assert all three resets with the clocks running, then release them. The
interface sets no order for their release. ``rst_n`` resets the cores, the shared memory attributes and the network, and
holds both ADC FIFOs cleared. ``rst_adc0_n`` and ``rst_adc1_n`` each reset one core's
array side. After ``rst_n`` is released, each bank clears its attributes for 64 cycles
before it grants a request. What each reset does at the pins is given in the Huasco tile
interface, section "Clocks and resets".

The reset inputs are bounded by one core clock period (1.25 ns) from the pin to every
synchronizer, with no hold check. In the timing models they appear as setup arcs to
``clk`` and to their array clock.

Test
----

The tile has 16 scan chains: chains 0 to 13 shift on ``clk``, chain 14 on ``adc0_clk``
and chain 15 on ``adc1_clk``. After the clock tree the restitch stage orders the
flip-flops of each chain by clock leaf, which changes the lengths of the chains on
``clk``. Their lengths in the netlist of release 1.3 (``chains.tsv`` of the restitch
stage of the release run) are:

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flip-flops
   * - 0, 1, 2, 3
     - ``clk``
     - 1,290, 1,298, 1,304, 1,310
   * - 4, 5, 6, 7
     - ``clk``
     - 1,282, 1,322, 1,318, 1,300
   * - 8, 9, 10, 11
     - ``clk``
     - 1,312, 1,318, 1,291, 1,293
   * - 12, 13
     - ``clk``
     - 1,273, 1,326
   * - 14
     - ``adc0_clk``
     - 657
   * - 15
     - ``adc1_clk``
     - 657

Every flip-flop of a chain inverts, so ``scan_out[k]`` gives the bit that entered
``scan_in[k]`` one chain length earlier, inverted where the length is odd (chains 10,
11, 12, 14 and 15). The lengths may change from one layout to the next; take
them from the netlist that you receive.
To shift, you set ``test_mode`` and ``scan_en`` to 1 and run every clock at 10 ns from
its own port. The reset synchronizers and the clock gates are then bypassed. To return
to functional mode, assert all three resets, clear ``scan_en`` and ``test_mode``, start
the functional clocks and release the resets. In functional mode ``test_mode`` and
``scan_en`` must be held at 0. What every port does in each mode is given in the Huasco
tile interface, section "Modes".

Power
-----

The grid has M1 and M2 rails, M5 and M6 straps, and a mesh of M8 and M9 straps, 1.6 um
wide at a pitch of 10.8 um for each rail. The abstract gives ``VDD`` and ``VSS`` as pins
on all 14 M8 straps and all 21 M9 straps of each rail. The tile expects its supply from
a micro-bump array at 40 um pitch with the rails alternating, centred on the tile, which
places 7 ``VDD`` and 8 ``VSS`` sites over it (the specification, section "Bump sites").
If your bump array falls differently on the tile, the drop must be measured again.

The drop limit is 3% of 0.63 V at SS, 18.9 mV on each rail. The release run measured
power on the workload's activity at SS and the static drop with the feed points at the
bump sites (run record "Release 1.3 run: the ECO's second session and the restored
orientation"):

.. list-table:: Power and drop, workload at SS, release run of release 1.3
   :header-rows: 1

   * - Figure
     - Value
   * - total power (mW)
     - 27.71
   * - clock tree, registers, logic (mW)
     - 4.24, 6.45, 5.66
   * - SRAMs (mW)
     - 11.36, from the specification's SRAM figures (sign-off reads run-time copies of the
       kit's SRAM views without their own power)
   * - leakage (mW)
     - 0.94
   * - static drop on ``VDD``
     - 8.94 mV, 1.42%, worst at the receive buffer's SRAM clock buffer on the north edge
   * - static drop on ``VSS``
     - 7.17 mV, 1.14%, worst at branch buffer 4 of the clock tree

The first whole run from a clean checkout (run record "Release run from a clean
checkout") counted the SRAM power twice (62.9 mW, with the kit views' own power) and
read 4.22% and 3.88% of drop. If your bump array falls differently on the tile, measure
the drop again. The highest current of one bump site was not read.

Timing models and corners
-------------------------

The models are written by OpenSTA's ``write_timing_model`` from the routed tile with its
extracted parasitics, each in a session with only its corner loaded and with the tile's
own constraints, 5% OCV included.

.. list-table::
   :header-rows: 1

   * - Model
     - Corner
     - Use it for
   * - ``huasco_tile_SS.lib``
     - SS, 0.63 V, 100 C
     - setup
   * - ``huasco_tile_FF.lib``
     - FF, 0.77 V, 0 C
     - hold

``write_timing_model`` moves the session's derates aside while it times the checks of the
inputs, and it writes one clock-to-output table for each output, the late one. ``flow/views.tcl``
therefore times every arc again in the same session with the derates in place, and
writes those values into the model:

.. list-table::
   :header-rows: 1

   * - Arc
     - Value in the model
   * - setup and hold of an input to a clock
     - the worst margin over the input's registers, with the late data path and early
       capture tree for setup, the early data path and late tree for hold
   * - reset input to a clock
     - the delay from the pin to the worst synchronizer plus its setup time, with no clock
       latency
   * - clock to output, late
     - the late arrival at the output, for setup
   * - clock to output, early
     - the early arrival at the output, for hold, in a second arc with the condition
       ``when : "clk | !clk"`` (the arc's own clock), which is always true
   * - input to output (``test_mode``, ``scan_en``)
     - the late and the early delay from the pin to the output at 10 fF, the early one in
       a second arc with the condition ``when : "test_mode | !test_mode"`` (the arc's own
       input), which is always true
   * - ``min_clock_tree_path``, ``max_clock_tree_path``
     - as ``write_timing_model`` writes them, without the derates

The checks of an input hold its registers only. Its paths to outputs are in the
input-to-output arcs.

The arcs already contain the tile's OCV, so you must not derate the tile again at the
top. Exclude its cell from your global derates, for example with
``set_timing_derate -cell_delay -early 1.0`` and ``-late 1.0`` on the library cell
``huasco_tile``. The arcs contain no clock uncertainty, so you set the tile's
uncertainty (40 ps for setup and 10 ps for hold on ``clk``, 75 ps and 10 ps on the array
clocks) on the clocks at the top. They are written with no driving cell on the inputs,
so that you add your own driver once. Each output table spans loads of 1.44 to 92.16 fF
and matches the tile at its constraints' load of 10 fF.

The reset bound of the tile ignores clock latency, so a plain setup arc to the clock
cannot hold it. Constrain each reset path at the top with a
``set_max_delay -ignore_clock_latency`` to the tile's reset pins, as the tile does from
its pins. The model's reset arc then counts the tile's own part of the path against your
bound.

These limits remain, because a Liberty model of this kind cannot represent them:

- The input checks are scalars. They hold for an input with an ideal edge and take no
  account of your driver's slew, which lengthens the tile's input buffers.
- Away from 10 fF, each output table changes by the driver's own delay without the 5%
  derate. At 46 fF the late arc of the SS model lacks 5.2 to 5.8 ps for this reason, and
  the early arc holds as much too much.
- A Liberty cell keeps one arc for each pin pair and condition, hence the condition on
  the early arc. OpenSTA keeps both arcs and takes the late one for setup and the early
  one for hold. If your timer drops a conditional arc or keeps only one of the pair, time
  hold at the outputs on the netlist with its SPEF.
- The hold arcs of ``scan_en`` and ``test_mode`` to ``adc0_clk`` and ``adc1_clk`` keep
  the values of ``write_timing_model``, without derates. The tile's constraints make
  those paths false for hold, as crossings from ``clk``, so no derated value exists.
- The clock tree arcs carry no OCV and are informative only. The clock-to-output and
  check arcs contain the tree.

The hand-off SDC is for timing the tile's netlist with its SPEF. It loads with the
netlist and the kit's Liberty alone and sources nothing (``make views-check-sdc``).
Its port delays count from a reference pin, the register nearest the mean arrival
of its clock, and its head lists those mean arrivals at SS. In the SDC of release 1.3
they are 302.4 ps on ``clk``, 218.0 ps on ``adc0_clk`` and 195.5 ps on ``adc1_clk``; for
the first routed tile, whose tree was an earlier one, they were 463.3, 242.6 and
214.7 ps.

Port-timing tolerance
---------------------

``make views-check-ports`` times every port of the tile twice at each corner: the model
in one session, and the netlist with its SPEF in another, under the same constraints with
every port delay counted from the clock port, inputs with an ideal edge and outputs at
10 fF. The derates stay on the netlist and are taken off the model. It compares the setup
and hold slack of every port, reset bounds included, and holds the models to 10 ps of the
netlist on every check. ``PORT_TIMING_PORTS`` restricts a trial to some ports (for
example ``dac0_data[1?] rst_*``), and such a trial never passes.

The tolerance is the largest model error that the top can take without a margin of its
own. It equals the tile's hold uncertainty, the smallest margin of the tile's
constraints, and it is 0.8% of the core clock period. A model that is 10 ps optimistic on
a hold check takes the whole of that uncertainty, so the check fails any port beyond it.

At the check's conditions the arcs are exact by construction, because they are timed in
the same parasitics with ideal input edges and 10 fF, so the check shows that the values
reached the model and that the timer reads both clock-to-output arcs. It cannot show the
limits above. A trial on 101 ports with a ``BUFx2_ASAP7_75t_R`` driver on every data
input and 46.08 fF on every output, timed alike on both sides, gave these differences:

.. list-table:: Model slack less netlist slack (ps), driven inputs and 46.08 fF
   :header-rows: 1

   * - Check
     - SS
     - Outside 10 ps
     - FF
     - Outside 10 ps
   * - inputs, setup
     - +4.4 to +22.6
     - 11 of 50
     - +1.8 to +5.3
     - 0 of 50
   * - inputs, hold
     - -12.1 to -2.8
     - 1 of 50
     - -3.3 to -1.2
     - 0 of 50
   * - reset inputs, against their bound
     - +4.0 to +4.6
     - 0 of 3
     - +1.8 to +1.9
     - 0 of 3
   * - outputs, setup
     - +7.5 to +13.9
     - 17 of 48
     - +4.1 to +8.5
     - 0 of 48
   * - outputs, hold
     - -0.1 to +3.1
     - 0 of 48
     - -2.3 to +0.8
     - 0 of 48

So with a driver like the tile's own and loads up to 46 fF, keep 25 ps of setup margin on
paths into the tile and 15 ps on paths out of it when you time the tile with the SS model,
or time those paths on the netlist with its SPEF and the hand-off SDC. The FF model, which
you use for hold, stayed within the tolerance, and the input hold errors are on the safe
side at both corners. The figures come from the run record "Port timing of the timing
models".

Before the rewrite of the arcs, the models of the first routed tile missed this tolerance
on 1,108 of 1,387 checks at SS and 593 at FF. A positive difference is more slack in the
model than in the netlist:

.. list-table:: Model slack less netlist slack (ps), first routed tile
   :header-rows: 1

   * - Check
     - SS, before
     - SS, after
     - FF, before
     - FF, after
   * - inputs on ``clk``, setup and hold
     - +14.6 to +43.4
     - 0.00
     - +8.4 to +20.9
     - -0.01 to +0.01
   * - inputs on the array clocks, setup and hold
     - +10.3 to +16.9
     - 0.00 to +0.01
     - +6.4 to +11.4
     - -0.01 to +0.01
   * - outputs, setup
     - -14.4 to +13.1
     - 0.00 to +0.01
     - -3.0 to +12.7
     - 0.00
   * - outputs, hold
     - +56.2 to +94.5
     - 0.00
     - +31.6 to +54.5
     - 0.00
   * - reset inputs, against their bound of 1.25 ns
     - +463.8 to +489.0
     - 0.00
     - +342.6 to +359.2
     - 0.00

The input arcs lacked the OCV of the data path and of the capture tree, the outputs had
the late clock-to-output for hold, and the reset arcs took the capture latency off a bound
that ignores it. The figures before come from the views of the run record "Project checks
on bad inputs", section "Hand-off view checks", and those after from the run record "Port
timing of the timing models".

Figures that rest on the SRAM models
------------------------------------

The kit gives the four SRAMs one typical Liberty view, which serves every corner with a
10% derate on its cells. Every figure that involves an SRAM is therefore an estimate:
the setup and hold slack of paths to and from the SRAMs, the stage C path of the
specification, the SRAM clock pins in the insertion delay and skew, and the SRAMs' share
of power and drop. No port path of the tile passes through an SRAM, because every port
has its own flip-flop, so the port arcs of the models do not rest on these views.
