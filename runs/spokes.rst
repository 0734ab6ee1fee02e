Clock tree on spokes, balanced again at global route (stopped in global route)
==============================================================================

This run tried the third well-founded change to the clock tree after runs/cts_first.rst,
runs/cts_next.rst and runs/cts_routed.rst: eight spoke buffers beside the root, each
driving one branch over a wire of its own, a wide rule of three times the minimum width
on the upper tree, and a second balancing of the tree on the global route of the whole
design (flow/clock_balance.tcl). It did not reach detailed routing.

What was run
------------

A clean clone at d0d293c, then 5c7d0a3 and 9a7b2b5 (these change only the global route
stage), built with ``make restitch`` and then ``make signoff SIGNOFF_RECORD=--record``,
from an empty ``build/``, on the pinned thread counts. Synthesis, floorplan (53.6%,
die 231.93 x 156.06 um), placement, the clock tree and the restitch completed. The
global route stage was run three times:

1. At d0d293c it stopped at ``repair_design`` with EST-0104 (inconsistent parasitics
   state): the cells that balancing resizes stay on the estimator's list of changed
   nets, which the routed estimate does not empty. The same error was reproduced on the
   placed ``gcd`` example of the installed flow with one ``replace_cell`` between two
   routed estimates, and a placement estimate ahead of the routed one removed it there.
   5c7d0a3 puts that estimate into the stage.
2. At 5c7d0a3 the stage passed balancing, ``repair_design`` and the setup repair, and
   its hold repair (20 ps margin at FF) found 16,631 endpoints. Total negative slack
   fell from -5,111.5 ps to -96.6 ps by about iteration 280 (681 buffers), and from
   then on the repair added one buffer an iteration without changing it, the worst
   endpoint staying at -21.8 ps (``u_net_rx/queue_tail[100]`` scan input, -1.8 ps without
   the margin). It was stopped at iteration 2,280 with 2,788 buffers.
3. At 9a7b2b5 the hold repair had ``-max_iterations 400``, which did not bound it: it
   was stopped at iteration 8,150 with 8,344 buffers, the slack unchanged. The stage's
   next setting bounds the buffer count at 1% of the cells instead; it has not been
   run.

Clock tree figures at SS
------------------------

Clock tree stage, on its route of the clock nets alone (stage log of this run):

.. list-table::
   :header-rows: 1

   * - Level
     - Before balancing (ps)
     - After balancing (ps)
   * - trunk
     - 51.6
     - 51.6
   * - root
     - 112.0
     - 110.4
   * - spokes
     - 143.4 to 147.7
     - 141.8 to 152.1
   * - branches
     - 187.8 to 205.8
     - 185.3 to 204.0
   * - leaves
     - 237.0 to 257.5
     - 237.9 to 265.2
   * - gates
     - 266.2 to 317.2
     - 284.4 to 323.4
   * - group buffers
     - 270.7 to 309.0
     - 288.9 to 318.4

The stage put 224 delay buffers ahead of early gates and group buffers, left clk setup
at +0.6 ps (SS) and hold at +9.5 ps (FF), and added 10,605 hold buffers.

Global route stage, on the route of the whole design: leaves 242.5 to 280.4 ps and
gates 289.8 to 342.0 ps before its balancing; after it (150 delay buffers) leaves
241.6 to 280.3 ps, gates 293.9 to 360.8 ps and group buffers 298.8 to 339.9 ps. The
latest gate came out later, not earlier: stepping up the late leaves and gates did
little, and the spread of the gate outputs grew from 52 ps to 67 ps before the derates. With
the 10% between the early and late derates (about 30 ps) on top, this tree would miss
the 80 ps skew limit by the same margin as before; the insertion at the latest gate
(360.8 ps plus the flip-flop wire) is over 350 ps.

What limits the tree
--------------------

The route of the whole design takes the leaf nets on longer paths than the route of the
clock nets alone, and it does so unevenly: the spread of the leaves grew from 27 ps to
38 ps between the two routes. Balancing by cell size reaches only the early side (a
cell can be made slower and smaller, but the latest leaves already have the largest
buffers). Closing the skew needs the late leaves' loads moved closer to their buffers
(clustering by route, not by placement), which has not been tried.

Other readings of this session
------------------------------

- ``bash .ci/run`` in a fresh clone at 5c7d0a3 (CI=true, empty HOME): exit 0 in about
  9 minutes, last line "test: 4 passed, 0 failed".
- A probe of ``power`` and ``ir`` (``signoff run --only power,ir`` on a copy of the
  configuration) on the release database, with the SRAMs' power taken from the
  specification through run-time copies of the kit's SRAM Liberty without their
  internal power: 27.14 mW at SS (internal 9.08, switching 6.13, leakage 0.92; clock
  3.82, registers 6.45, logic 5.51, SRAMs 11.36) and a drop of 1.35% (8.5 mV), under the
  3% limit. Its report folder was lost with the machine; the pending row for the drop
  stays until a whole run confirms it.
