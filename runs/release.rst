Release run from a clean checkout
=================================

This first whole run from a clean checkout was at first named release 1.0. Release 1.0
is now the run of runs/release_1_0.rst ("Release 1.0 run: one make signoff from a clean
checkout"), which supersedes it; where this record says release 1.0, it means this run.

This is the first whole run of ``make signoff``. The repository was cloned at b1ae8f1
into an empty folder with an empty ``build/``, and ``make signoff`` was started at 00:08
UTC. It built the tile through synthesis, placement, the clock tree, the restitch, global
and detailed routing and the final stage, all on the pinned thread counts (8, and 12 for
detailed routing and the final stage). A trial of the same stages in the working
checkout, started 25 minutes earlier, wrote the same chain report and the same timing
figures, so the stages repeat exactly.

The ECO stage then repaired hold but its detailed route did not converge (runs/eco_first.rst),
and the run was stopped at 02:58. The clone was advanced to c9c4c8b, which signs off the
final stage's database and runs the sign-off command beside the views, and then to
c0f3fbe, which holds the pending list below. Both commits change no input of any flow
stage, so ``make`` rebuilt nothing up to the final database. ``make gds`` streamed the
GDS, and ``make signoff`` at c0f3fbe ran the whole sign-off, the views and the own checks.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - synthesis
     - 95,757 cells, no SLVT
   * - floorplan
     - core 227.61 x 151.74 um, die 231.93 x 156.06 um (36,195 um2), 53.7%
   * - clock tree, clock nets routed alone
     - trunk 49.9 ps, root 129.1 ps, branches 207.5 to 221.5 ps, leaves 256.5 to
       285.3 ps, gates 282.5 to 335.7 ps at SS; 10,843 hold buffers
   * - clock tree, own check on the stage's estimate
     - insertion 296.9 ps (limit 350), skew 85.3 ps (limit 80), clock-pin slew at TT
       50.1 ps (limit 60)
   * - restitch
     - 8,783 scan-path buffers taken off, 1,309 leaves, 68,823 um of scan hops
   * - global route
     - no overflow; 843 hold buffers; clk setup +1.0 ps at SS, hold -7.9 ps at FF on 8
       endpoints; design area 21,073 um2 (61%)
   * - detailed route
     - no violation after 5 passes, 52 minutes on 12 threads; 799,563 um of wire,
       1,213,851 vias
   * - final stage, flow's extraction
     - clk setup -4.0 ps on 1 endpoint, hold -38.9 ps at FF on 184 endpoints; array
       clocks setup +955.8 and +730.9 ps, hold +5.9 and +4.5 ps; 524,050 instances
       with fill, no SLVT

The global-route estimate of setup (+1.0 ps) now lies within 5 ps of the extracted
figure (-4.0 ps), where the first routed tile read -7.2 ps at global route and -56.0 ps
after extraction (runs/estimate.rst).

Sign-off
--------

A probe of the final database (``signoff run`` of a copy of the configuration that reads
the final stage, ``--only gatesim,power,ir,slack,clocks,electrical,placement,goals``,
from 02:59 to 03:29) found the misses that the pending list now holds:

.. code-block:: none

   PASS  gatesim      22 of 22 items passed, 601 s
   PASS  power        5 of 5 items passed, 808 s
   FAIL  ir           0 of 2 items passed, 1230 s
           fail drop/VDD: 4.2213 % (at most 3), 26.6 mV at g_core[1].u_core/u_mu/u_rf/u_macro (225.59, 97.776)
           fail drop/VSS: 3.8783 % (at most 3), 24.4 mV at g_core[1].u_core/u_mu/u_rf/u_macro (225.59, 97.776)
   FAIL  slack        37 of 42 items passed, 717 s
           fail setup/func/SS: -0.003963 ns (at least 0), ... 1 of 41047 endpoints miss
           fail hold/func/FF: -0.038946 ns (at least 0), g_bank[0].u_bank/store_data[36]$_DFF_P_/QN
                to g_bank[0].u_bank/u_data/u_macro/wd_in[36]; 185 of 41036 endpoints miss
   FAIL  clocks       20 of 22 items passed, 1803 s
           fail slew/func/TT: 88.559 ps (at most 60), ...; 5 of 19553 pins over
   FAIL  electrical   11 of 13 items passed, 714 s
           fail slew/func/SS: 40 pins over; worst u_net_rx/_26423_/B 0.3777 ns (at most 0.32)

``make signoff`` at c0f3fbe then ran the whole sign-off (about 40 minutes from 03:29 UTC,
``-j 8``) beside the views and the own checks. It ended::

   FAIL  drc          3 of 4 items passed, 2252 s
           fail rule/M6.W.3: 48 of 'M6 vertical width may not be an even integer multiple of
           its minimum width' at (77.74, 103.12) in huasco_tile, (78.00, 103.12) ... stock blocks have none
   SIGNOFF FAIL huasco_tile (not signed off): 23 passed; failed: drc; open: ir, slack,
   clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

The 23 passed checks include lock, design, bench (11 of 11 runs, ``bench_mvm_cycles``
79.89), coverage, mutants, gatesim (11 of 11 runs on both netlists from four fills),
size, equiv, rtl, structure, crossings, placement, macros, grid, routing, lvs, corners,
parasitics, power, sdc, constrained, exceptions and goals. The grid's M6.W.2 and
V7.M7.EN.1 markers are gone. The M6.W.3 markers are new: the first routed tile had none,
and the only new M6 shapes are the upper clock tree's double-width rule (64 nm, twice the
minimum) and its vias. The markers' shapes were not read, and the row now stands in the
pending list. With it, ``signoff run signoff/huasco_tile.toml`` repeated in the same clone
at 78113de on the same database ended::

   SIGNOFF OPEN huasco_tile (not signed off): 23 passed; open: ir, drc, slack, clocks,
   electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults


Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-utilization``
     - pass, 53.66%
   * - ``check-vt``
     - pass, no SLVT at synthesis (95,757), placement (102,940), clock tree (115,367) and
       final (524,050 with fill)
   * - ``check-clock-tree`` (tree stage, estimate)
     - fail: insertion 296.9 ps passes, skew 85.3 ps over 80, clock-pin slew at TT 50.1 ps
       passes
   * - ``check-clock-tree-routed`` (final database, flow's SPEF)
     - fail: insertion 399.1 ps, skew 164.5 ps, clock-pin slew at TT 88.6 ps
   * - ``check-scan-shift`` (restitched netlist)
     - pass, every chain (lengths 1,275 to 1,320 on ``clk``, 657 on each array clock), 163 s
   * - ``check-four-state``
     - pass, 641 checks with no miss
   * - ``views-check``
     - fail: LEF and stand-alone SDC pass; port timing passes at FF (0 of 1,387 checks
       outside 10 ps) and misses at SS on 1 of 1,387 (``test_mode`` setup, model 21.85 ps
       pessimistic)

The routed clock tree is the largest gap between the tree stage and the routed tile. The
stage balances on a global route of the clock nets alone, which reads the gates at 282.5
to 335.7 ps, while the routed and extracted tile puts the latest sink at 399.1 ps and
spreads the sinks by 164.5 ps (the early derate included). The hand-off SS model gives a
``max_clock_tree_path`` of 367.6 ps (rise) without derates. Balancing on the global route
of the whole design, or on the extraction after routing, is the next step for the tree.

Power and drop
--------------

The workload run on the final netlist gave the activity, and the power at SS was 62.9 mW
in the drop analysis of VDD. The drop map of VDD (``runs/drop_vdd.png``, drawn by
``scripts/power/drop_map.py`` from the run's ``ir/VDD.voltage.csv``, blue for no drop and
red at the 3% limit and above, SRAMs black) shows the cause of the miss: the drop rises
toward the north corners and the east and west edges, which lie outside the last rows
and columns of bump sites (VDD sites at y = 30 to 126 um and x = 28 to 201 um), and the
worst points are the SRAM supply pins there, led by core 1's register file at
(225.59, 97.78) um with 26.6 mV.
