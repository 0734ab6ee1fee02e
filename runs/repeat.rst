Global route stage run twice on one database
============================================

A clean rebuild of the release 1.0 commit matched the release run through the restitch
stage and then differed from the global route stage's repairs on (setup -4.7 ps against
-34.1 ps, 1,086 hold buffers against 1,087). To find the step that differs, the global
route stage of that commit was run four times on the release run's own restitch
database: twice at the pinned eight threads (A and B) and twice at one thread (C and
D), side by side on the 15-core machine. A copy of flow/global_route.tcl wrote the
placement (name, master, location, orientation, status of every instance) and the route
guides after each step, and the copies were compared by checksum.

.. list-table::
   :header-rows: 1

   * - Step
     - A against B (8 threads)
     - C against D (1 thread)
     - B against C
   * - pin access
     - same
     - same
     - same
   * - whole global route
     - same
     - same
     - same
   * - balancing, with its incremental route
     - same
     - same
     - same
   * - ``repair_design``
     - **3 of 1,659 new buffers differ**
     - same
     - same
   * - first legalization and incremental route
     - differ (from the step before)
     - same
     - same
   * - ``repair_timing -setup``
     - differ
     - same
     - same
   * - ``repair_timing -hold``
     - differ
     - same
     - same
   * - second legalization and incremental route
     - differ
     - same
     - same

After ``repair_design`` at eight threads, run A had ``wire13194`` as ``BUFx12`` where B
had ``BUFx12f``, ``wire13874`` as ``BUFx3`` where B had ``BUFx6f``, and ``wire13195`` one
row apart. Everything before that step is the same in all four runs, and every step
after it repeats at one thread and between B and the one-thread runs. The results:

.. list-table::
   :header-rows: 1

   * - Run
     - clk setup at SS
     - clk hold at FF
     - Hold buffers
     - Guides
   * - release run (00:49 to 01:27 UTC)
     - -34.1 ps, 1 endpoint
     - -22.0 ps, 11 endpoints
     - 1,087
     - ``8eda9829c716``
   * - A, 8 threads
     - -34.1 ps, 1 endpoint
     - -22.0 ps, 11 endpoints
     - 1,087
     - ``8eda9829c716``
   * - B, 8 threads
     - -1.4 ps, 3 endpoints
     - -17.3 ps, 7 endpoints
     - 1,088
     - ``a246422a1337``
   * - C and D, 1 thread
     - -1.4 ps, 3 endpoints
     - -17.3 ps
     - 1,088
     - same as B
   * - clean rebuild of the release commit
     - -4.7 ps, 1 endpoint
     - -10.1 ps, 3 endpoints
     - 1,086
     - not kept

So ``repair_design`` at eight threads gives one of at least three results on the same
input, and at one thread it repeats. The repair took about 12 minutes at eight threads
and at one thread alike. Every call of ``repair_design`` and ``repair_timing`` in the
flow (repair, detailed placement, tree, global route and ECO stages) now runs on one
thread through ``serial`` in flow/settings.tcl; pin access, routing and extraction keep
their pinned counts.

Branches off M6/M7
------------------

The same dumps show where branches 4 and 7 left the upper layers. After the whole route
and after balancing, all eight branch nets lie on M6 and M7. After the first
legalization and its incremental route, branch 4 had 54 um of guide on M4 and 149 um on
M5, and branch 7 45 um and 88 um, while the other six stayed on M6/M7. That
legalization had moved seven tree cells, among them leaves 48 (branch 4), 93 and 103
(branch 7), and spoke 5. A moved leaf leaves its branch net without a route, and the
incremental route took some of those nets lower. The global route stage now holds the
trunk, spokes, branches and leaves in place (FIRM) from balancing to the end of the
stage, so that legalization moves their neighbours instead and the upper nets keep the
whole route.

Not run
-------

The second repair at one thread was compared between two runs only, and the other
stages' repairs were not run twice; they are made serial on the evidence of this stage.
