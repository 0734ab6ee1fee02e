First routed tile
=================

This is the first pass of the tile through every stage: the RTL at 38f770b (the frozen
RTL, 96,006 cells after synthesis), the scan chains stitched in flow order after
repair, the clock tree of ``flow/cts.tcl`` with cloned gates (runs/cts_next.rst), global
and detailed routing, fill and the stream-out, followed by the whole sign-off run. It
was run with ``FLOW_SKIP_HOLD_REPAIR=1``, so hold was repaired after the tree only and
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
