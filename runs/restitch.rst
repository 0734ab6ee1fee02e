Scan chains restitched by clock leaf
====================================

Where this record says release 1.0, it means the first whole run from a clean
checkout (runs/release.rst), which was at first named so; release 1.0 is now the run
of runs/release_1_0.rst.

The first routed tile missed hold by 132.6 ps at FF on 2,070 endpoints, most of them scan
inputs fed by a flip-flop on another clock leaf, while the tree stage had already put in
10,869 hold buffers. The chains were stitched before the tree, in bands from the west edge
and back, so consecutive flip-flops of a chain sat on leaves whose arrivals differed by up
to the full spread of the tree.

The new ``restitch`` stage (``flow/restitch.tcl``) runs after the tree. It reads each chain
back from its ``scan_out`` gate, takes off the buffers that serve a scan path alone, and
stitches the chains again as the specification gives it (Huasco tile specification, Scan
chain order): compact regions of whole leaves for the 14 core chains, leaves from the latest
arrival to the earliest, flip-flops of one leaf by distance. The stitching stage before
legalizing now also ends each chain on an AND gate with ``test_mode``.

Trial on the present tree
-------------------------

The stage was first run on a trial build from the RTL at 95a3668: the flow's placement,
the tree stage as it stood at 59b2eae (``build/trial/cts``, 8 threads, 768 s), then the
restitch stage from a copy in ``build/trial``. Leaf arrivals were taken from the placement
estimate in this first version::

   restitch: 9380 scan path buffers removed
   restitch: 1309 clock leaves
   restitch: chain 0 on clk, 1301 flip-flops on 59 leaves, leaf arrivals 364.6 to 344.0 ps
   restitch: 1309 leaf changes, 71697 um of scan hops between flip-flops

.. list-table:: Before and after the restitch, trial build, FF, placement estimate
   :header-rows: 1

   * - Figure
     - Tree stage output
     - Restitched
   * - hold buffers in the design
     - 11,063
     - 1,683
   * - hold endpoints failing at FF
     - 0 (after the stage's repair)
     - 292 (43 of them scan inputs)
   * - worst hold slack at FF (ps)
     - above 0
     - -21.5 (a network input register)
   * - scan wire between flip-flops (um)
     - 44,412
     - 71,698

The longer scan wire (27 mm, about 3.5% of the routed wire of the first tile) is the cost
of ordering by arrival inside each region. The 292 endpoints are repaired at global route.

A trial global route of the restitched database with the upper tree on M6/M7 then found
2,289 hold endpoints at FF (worst -55.1 ps on scan inputs), because the routed upper tree
ranks the leaves differently from the placement estimate. Hold repair did not converge on
the worst endpoint in 560 iterations, and the trial was stopped. The stage therefore reads
the leaf arrivals on a global route with the clock rules (5bf5ff8). On the same trial tree
that changed the ranges of leaf arrivals from 344.0 to 364.6 ps to 315.2 to 334.1 ps on
chain 0, for example.

In the flow
-----------

The flow at b1ae8f1 ran the stages by ``make`` in ``build/flow`` (RTL at 95a3668, 8
threads): the clock tree stage of ccaef77, then the restitch stage with the leaf arrivals
from a global route, then the global route stage with hold repair. The same stages of the
release run from a clean checkout of b1ae8f1 wrote an identical chain report::

   restitch: 8783 scan path buffers removed
   restitch: 1309 leaf changes, 68823 um of scan hops between flip-flops
   global_route: 843 hold buffers
   timing: clk        hold  fast WNS -7.9 ps  TNS -34.8 ps  failing endpoints 8

.. list-table:: Hold at the global route stage, first routed tile and this flow
   :header-rows: 1

   * - Figure
     - First routed tile (df92a55)
     - This flow (b1ae8f1)
   * - hold buffers left from the tree stage
     - 10,869
     - 2,060 (10,843 put in, 8,783 taken off the scan paths)
   * - hold buffers put in at global route
     - none (repair left out)
     - 843
   * - clk hold at FF after global route (ps)
     - not repaired
     - -7.9 on 8 endpoints (repair stopped within its 10 ps margin)
   * - design area after global route (um2)
     - 21,633 after routing
     - 21,073

Not checked
-----------

The trial figures come from the tree of 59b2eae, not from the present tree. The scan
shift simulation of the restitched netlist runs in ``make signoff``; its result is in the
record of that run. Hold after detailed routing and extraction is read there too.
