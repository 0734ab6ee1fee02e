Whole run of the ECO's second session: two leaf buffers flipped
===============================================================

This run was to be release 1.3. Its RTL, constraints and every stage before the ECO are
those of release 1.2. Its ECO runs a second session on the extraction of its own route,
which mends slew and hold there and routes every signal net again. The sign-off command
ended ``SIGNOFF FAIL``: slew and timing passed, but two leaf buffers of the clock tree
stood at their old places in their new rows' orientation, which shorted ``VDD`` to
``VSS``. No release came of it, and release 1.2 stays the last release.

Runs
----

All runs used the pinned thread counts (8; 12 for detailed routing, the final stage and
the ECO; every resizer repair on one thread) on the machine of 15 cores.

* Whole run: a clone of 1afb42d in /work/rel3 with ``build/`` a link to an empty folder,
  ``make signoff SIGNOFF_RECORD=--record`` from 20:59 UTC. At 22:15 and 22:16 UTC, in the
  global route stage, the clone was fast-forwarded to 0bcaf48 and then c836cfc. 0bcaf48
  changes only signoff/pending, which only the sign-off command reads, and c836cfc only
  flow/eco_fix.tcl, which only the ECO stage reads (its input hash names the file). So
  every stage ran once from the empty folder, each on the content of c836cfc. The ECO
  ended at 00:44 UTC and the sign-off command at 01:08 UTC. The runs/signoff.csv
  that ``--record`` wrote in the clone was not taken into the repository, which keeps
  release 1.2's.
* Hand sessions: the second sessions of 1afb42d and c836cfc on the first-session database
  of the earlier attempt (runs/eco_post_route.rst). That database's round1.def is
  byte-identical to this run's, and the c836cfc session at 8 threads gave the same clock,
  slack and route figures as this run's at 12.
* Probes of the fix (after the run): see section Leaf orientation.

Stages
------

The stages up to the final stage gave the figures of release 1.2's stages, read from this
run's own logs.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - clock tree
     - 220 group buffers, 207 delay buffers; own check on the stage's estimate 305.9 ps
       of insertion, 76.7 ps of skew, 49.3 ps of clock-pin slew at TT
   * - restitch
     - 1,363 leaf changes
   * - global route
     - no overflow; 1,095 hold buffers, ending at the bound (RSZ-0060)
   * - detailed route
     - no violation, 36 min 54 s (a hand session ran beside it); 848,263 um, 1,250,975 vias
   * - final stage, flow's extraction
     - clk setup -16.0 ps on 17 endpoints, hold -26.1 ps at FF on 33
   * - ECO, first session
     - 1,337 clock pins over 72 ps at SS, 91 drivers sized up; 361.4 ps and 127.9 ps
       before balancing; four tie nets split into 16 tie cells; 498 hold buffers;
       clk_leaf_59 moved in legalization and was put back; every signal net routed
       again, no violation; on its extraction 351.6 ps and 114.4 ps, clk setup +17.3 ps,
       hold -0.5 ps at FF on one endpoint, 6 pins over 310 ps (the SE pins on net2419)
   * - ECO, second session
     - 20 clock drivers sized up for clock-pin slew; six rounds of size steps (354.0 ps and
       106.5 ps in the session); 11 delay buffers removed ahead of late cells; net2419
       split (13 of 26 loads on ``eco_split_1``); 14 hold buffers at 6 ps of margin; 55
       cells new or changed; clk_leaf_59 and clk_leaf_65 put back; all 107,113 signal
       nets routed again, no violation, 847,721 um and 1,252,647 vias; on its extraction
       351.0 ps and 104.2 ps, no pin over 310 ps, clk setup +13.4 ps, hold +1.2 ps at FF;
       one pass

Sign-off
--------

``make signoff`` ended ``signoff: failed: signoff check-targets``. The sign-off command
ended::

   SIGNOFF FAIL huasco_tile (not signed off): 24 passed; failed: grid, routing, ir, lvs;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - grid
     - fail: ``clk_leaf_59/VDD``, ``clk_leaf_65/VDD`` and their ``VSS`` pins cut off, with
       two M1 shapes each at (86.45, 148.49) um and (124.47, 56.15) um
   * - lvs
     - fail: 2 shorts of ``VDD`` to ``VSS``; ``VDD`` and ``VSS`` open at ``clk_leaf_59``
   * - routing
     - fail: 1 short of ``VDD`` to ``VSS`` on M1 at (86.454, 148.500) um; 847,722 um of wire
   * - ir
     - error: ``VDD`` and ``VSS`` are not in one piece, so no drop was read
   * - electrical
     - pass: worst slew 286.3 ps at SS (``u_net_rx/_18484_/B``) and 284.5 ps at FF (an SE pin
       of ``u_net_dma``) against 320 ps; capacitance 15.48 fF worst against 23.04 fF
   * - slack
     - pass: setup +13.4 ps (func, SS); hold +0.57 ps at FF, +11.7 ps at TT, +18.5 ps at SS
   * - clocks
     - pass: clock-pin slew at TT 57.5 ps, 0 of 19,561 pins over 60 ps; port registers
       within 23.2 ps of the mean arrival at SS against 62.5 ps; mean latency 302.4 ps,
       skew by midpoints 58.4 ps
   * - power
     - 27.71 mW at SS on the workload: clock tree 4.24, registers 6.45, logic 5.66, SRAMs
       11.36, leakage 0.94
   * - drc
     - pass, no violation
   * - the other checks
     - pass, bench, coverage, mutants and gatesim among them (``bench_mvm_cycles`` 79.89)

Own checks of the same ``make signoff``: utilization 53.72% pass; no SLVT at
synthesis, placement, clock tree, final stage and ECO; tree-stage clock check pass
(305.9 and 76.7 ps, slew 49.3 ps); routed clock check fail (351.0 ps and 104.2 ps,
clock-pin slew at TT 57.5 ps); scan shift pass on 16 chains; four-state pass, 641 checks;
views-check pass (LEF, SDC, 0 of 1,387 port checks outside 10 ps at SS and at FF). The
``make signoff`` ended at 01:17 UTC.

Leaf orientation
----------------

Legalization after the size steps moved clk_leaf_59 (first session) and clk_leaf_65
(second session) into a neighbouring row. ``eco_legalize`` then gave each its former
master and place back but kept the orientation of the new row: in the DEFs, clk_leaf_59
is ``N`` at (86.454, 148.500) um after the final stage and ``FS`` at the same place after
the first session, and clk_leaf_65 ``FS`` at (124.470, 55.890) um after the first session
and ``N`` after the second. A flipped cell lays its ``VDD`` pin on the ``VSS`` rail.
a833d18 sets the former orientation as well.

A probe (a scratch script, not in the repository) read this run's final-stage database,
swapped clk_leaf_59 to ``BUFx24`` with every other cell as recorded, and called
``eco_legalize``. Legalization moved the leaf to (86.886, 144.450) um, ``MX``. With the
procedure of c836cfc it came back as ``BUFx5`` at (86.454, 148.500) um in ``MX``, not
the recorded ``R0``, and the probe failed. With that of a833d18 it came back in ``R0``,
and the probe passed.

Not done
--------

- No whole run has a833d18, so the fix is not seen in a sign-off verdict; nor in the
  ECO's route.
- The drop was not read, since the grid was not in one piece.
- The routed clock check reads 351.0 ps and 104.2 ps, under release 1.1's 353.2 ps and
  105.9 ps but over the specification's 350 ps and 80 ps.
