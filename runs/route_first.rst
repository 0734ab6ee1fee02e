First routed tile
=================

This is the first pass of the tile through every stage: the RTL at 38f770b (the frozen
RTL, 96,006 cells after synthesis), the scan chains stitched in flow order after
repair, the clock tree of ``flow/cts.tcl`` with cloned gates (runs/cts_next.rst), global
and detailed routing, fill and the stream-out, followed by the whole sign-off run. It
was run with the flow at df92a55 and ``FLOW_SKIP_HOLD_REPAIR=1``, so hold was repaired after the tree only and
not again at global route, for the reason below. Every stage ran on 8 threads up to
global route and on 14 for detailed routing and after.

Global route and hold
---------------------

After the tree, with placement parasitics and clock wire estimated on M5, hold at FF
was -34.2 ps on 319 endpoints, after 10,869 hold buffers. Global routing had no overflow
(M2 44.0%, M3 51.1% usage), but on its parasitics hold fell to -154.1 ps on 2,018
endpoints, most of them scan inputs::

   timing: clk        setup slow WNS -7.2 ps  TNS -54.7 ps  failing endpoints 13
   timing: clk        hold  fast WNS -154.1 ps  TNS -92711.5 ps  failing endpoints 2018
   timing: adc0_clk   hold  fast WNS -20.0 ps  TNS -1286.2 ps  failing endpoints 154
   timing: adc1_clk   hold  fast WNS -5.3 ps  TNS -81.8 ps  failing endpoints 51

The same report shows why. The upper nets of the tree break the slew limit once they are
routed, because the router takes them on M2 and M3 like any signal::

   clk_quadrant_3/A                      320.0  430.4 -110.4 (VIOLATED)
   clk_quadrant_1/A                      320.0  399.9  -79.9 (VIOLATED)
   clk_quadrant_4/A                      320.0  387.5  -67.5 (VIOLATED)
   clk_leaf_29/A                         320.0  375.5  -55.5 (VIOLATED)

The tree was balanced on the M5 estimate, so slow trunk and quadrant nets move whole
quadrants apart. Hold repair at global route then made one fix every one to two
seconds and did not move the worst endpoint (-131.5 ps) in a first run with the
repair in, which was stopped. A run with every clock net kept on M4 to M7 made setup
worse instead (-179.6 ps on 541 endpoints before repair, against -32.6 ps), and that
change was taken back. The fix left for the next pass is to route only the trunk,
quadrant and branch nets on M6 and M7 with a wide rule, as the specification plans, and
to reorder each scan chain by clock leaf after the tree, so that a scan input seldom
follows a flip-flop on another leaf.

.. list-table:: The tile after each stage of this pass
   :header-rows: 1

   * - Figure
     - Clock tree
     - Global route
   * - clk setup WNS at SS (ps)
     - 0.9
     - -7.2 (13 endpoints)
   * - clk hold WNS at FF (ps)
     - -34.2 (319 endpoints)
     - -154.1 (2,018 endpoints)
   * - design area (um2)
     - not read
     - 21,633 (63%)
   * - insertion and skew at SS (ps)
     - 378.6 and 106.6
     - not read

Detailed route, fill and stream-out
-----------------------------------

Detailed routing ran on 14 threads in 53 minutes (peak 19.8 GB) and ended with no
violation after its fourth pass::

   [INFO DRT-0199]   Number of violations = 41202.
   [INFO DRT-0199]   Number of violations = 7590.
   [INFO DRT-0199]   Number of violations = 5933.
   [INFO DRT-0199]   Number of violations = 386.
   [INFO DRT-0199]   Number of violations = 35.
   [INFO DRT-0199]   Number of violations = 0.

It laid 780,650 um of signal wire (M2 142,512, M3 313,284, M4 166,425, M5 101,039,
M6 42,559, M7 14,830) with 1,236,680 vias, and nothing above M7. The final stage
placed 396,694 filler cells of both flavours; its first run stopped with DPL-0050,
because the LVT rows take no RVT filler. The stream-out merged the kit's cell layouts
into the routed DEF with the four SRAM abstracts left empty, as they have no layout.

On the parasitics that the final stage extracted (read back for SS and for FF):

.. code-block:: none

   timing: clk        setup slow WNS -56.0 ps  TNS -479.4 ps  failing endpoints 18
   timing: clk        hold  fast WNS -132.6 ps  TNS -87788.0 ps  failing endpoints 2044
   timing: adc0_clk   setup slow WNS 974.6 ps  TNS 0.0 ps  failing endpoints 0
   timing: adc0_clk   hold  fast WNS -20.0 ps  TNS -1200.3 ps  failing endpoints 141
   timing: adc1_clk   setup slow WNS 813.8 ps  TNS 0.0 ps  failing endpoints 0
   timing: adc1_clk   hold  fast WNS -4.5 ps  TNS -59.1 ps  failing endpoints 40
   timing: path_delay setup slow WNS 107.2 ps  TNS 0.0 ps  failing endpoints 0

The Vt mix of the final database has no SLVT instance (``vt_mix: PASS``). The design area
stayed at 21,633 um2 (63% of the core) from global route on. A shift simulation of the
stitched netlist (``make check-scan-shift``) passed on all 16 chains in 170 s.

Sign-off
--------

``signoff run signoff/huasco_tile.toml --out build/signoff/huasco_tile -j 12 --record``
read this database, its GDS and the synthesized netlist, built by the flow at df92a55
(RTL at 38f770b), and took 2,078 s. Its verdict, with the failing items shortened::

   FAIL  gatesim      11 of 22 items passed, 648 s
   ERROR power        0 of 1 items passed, 707 s
   ERROR ir           0 of 1 items passed, 707 s
   FAIL  drc          3 of 5 items passed, 1354 s
           fail rule/M6.W.2: 278 of 'Max. vertical width of M6 : 640nm'
           fail rule/V7.M7.EN.1: 55 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'
   FAIL  electrical   3 of 13 items passed, 973 s
           fail slew/func/SS: 247 pins over; worst clk_quadrant_3/A 0.4282 ns (at most 0.32)
   FAIL  slack        35 of 42 items passed, 983 s
           fail setup/func/SS: -0.055973 ns; 18 of 41052 endpoints miss
           fail hold/func/FF: -0.1326 ns; 2070 of 41041 endpoints miss
   FAIL  clocks       17 of 22 items passed, 2078 s
           fail port_skew/func/SS/clk: 0.10984 ns (at most 0.0625); 83 of 424 port registers over
           fail slew/func/TT: 94.01 ps (at most 60); 70 of 19553 pins over
   SIGNOFF FAIL huasco_tile (not signed off): 21 passed; failed: gatesim, power, ir, drc,
   slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

lock, design, bench, coverage, mutants, size, structure, crossings, equiv, rtl,
placement, macros, grid, routing, lvs, corners, parasitics, sdc, constrained,
exceptions and goals passed. ``--record`` wrote runs/signoff.csv. The run's
figures: 95,996 cells after synthesis, core 34,538 um2, cell area 15,780 um2, wire
780,650 um, setup slack -56.0 ps, hold slack -132.6 ps, ``bench_mvm_cycles`` 79.89.

The netlist simulations fail in every run on the final netlist, because the bench
requires ``scan_out`` to stay 0 in functional mode and the ports to stay quiet while it
runs shift mode with every reset asserted. Both hold for the RTL, where the scan
outputs are tied low and nothing shifts, and neither holds for the stitched chains.
The synthesized netlist passes all 11 runs. The workload run fails the same way, so
power and drop were not measured. The DRC markers sit on the grid's M5 to M8 via
stacks, whose M6 pads are 54 nm wide and 1.54 um tall under the 1.6 um M8 straps
(VDD at 126.83, 116.66 um). The 16 rules that stock blocks also break (42,434 markers)
are not judged, and the deck ran on 77 of the die's 384 windows.

Every miss above is listed in signoff/pending with its figure. The same command without
``--record``, run again on the same database after the rows were added (at 3bf94d2, 1,970 s),
ended::

   SIGNOFF OPEN huasco_tile (not signed off): 22 passed; open: gatesim, power, ir, drc,
   slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

with ``record`` passing against runs/signoff.csv. The own checks gave
(``make check-targets``): starting utilization 53.68% (pass), no SLVT at synthesis,
placement, clock tree and final (pass), insertion delay 378.6 ps and skew 106.6 ps
(fail). The four-state simulation of the synthesized netlist (``make check-four-state``)
passed with 641 checks and no miss in 27 s.

Next pass
---------

- Gate each scan output with ``test_mode`` in the stitch stage, so that the stitched
  netlist keeps the interface's functional-mode rule, and give the bench's shift-mode
  quiet-port check a netlist counterpart that does not judge ports while chains shift.
- Route the trunk, quadrant and branch nets of the tree on M6 and M7 with a wide rule,
  and reorder each scan chain by clock leaf after the tree, then repair hold at global
  route again.
- Limit the M5 to M8 via stacks of the grid to M6 pads of at most 640 nm.
- Recover the 18 setup endpoints by repair at global route, and by the ECO stage.
