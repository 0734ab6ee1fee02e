Release 1.3 run: the ECO's second session and the restored orientation
======================================================================

Release 1.3 carries the head's ECO: a second session on the extraction of the ECO's own
route, which balances the clock again, mends slew and hold there and routes every signal
net again, and a restore that gives a tree cell moved in legalization its former size,
place and orientation. Its RTL, constraints and every stage before the ECO are those of
release 1.2, and its bench has the case "rst_n while a receive is refused" of
``reset_core``. The sign-off command ended ``SIGNOFF PASS``. The project's routed clock
check fails, as listed in signoff/pending.

Run
---

A clone of 5665971 in /work/rel5 with ``build/`` a link to an empty folder, ``make
signoff SIGNOFF_RECORD=--record`` from 18:11 UTC on 2026-12-26, with the pinned thread
counts (8; 12 for detailed routing, the final stage and the ECO; every resizer repair on
one thread), on a machine of 15 cores (AMD EPYC). The checkout was not changed while it
ran. The ECO ended at 22:22 UTC and the sign-off command at about 22:50 UTC; ``make
signoff`` ended at 22:55 UTC. runs/signoff.csv, runs/routed.png, runs/clock_tree.png
(``flow/image.tcl`` and ``flow/tree_image.tcl`` on the ECO database) and
runs/paths_release_1_3.rst (``make paths`` in the same clone after the run) come from
this run.

Stages
------

Every stage gave the figures of the same stage in the whole run of c836cfc (run record
"Whole run of the ECO's second session: two leaf buffers flipped"), read from this run's
own logs; the restitch stage's chains.tsv is the same as release 1.2's, chain by chain.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
     - Database written (UTC)
   * - synthesis
     - 96,078 cells (96,088 instances with the SRAMs), 19,561 flip-flops; no SLVT
     - 18:16
   * - floorplan
     - core 227.61 x 151.74 um, die 231.93 x 156.06 um, starting utilization 53.72%
     - 18:16
   * - clock tree
     - 11,059 hold buffers; took 598 s; own check on the stage's estimate 305.9 ps of
       insertion, 76.7 ps of skew, 49.3 ps of clock-pin slew at TT
     - 18:32
   * - restitch
     - 16 chains, 1,363 leaf changes
     - 18:38
   * - global route
     - no overflow, 1,060,845 um; 140 upper tree cells held; 1,095 hold buffers, ending
       at the bound (RSZ-0060); clk setup +10.1 ps, hold -12.6 ps at FF on 8 endpoints
     - 19:54
   * - detailed route
     - no violation, 32 min 25 s
     - 20:32
   * - final stage, flow's extraction
     - clk setup -16.0 ps on 17 endpoints, hold -26.1 ps at FF on 33
     - 20:33
   * - ECO, first session
     - 1,337 clock pins over 72 ps at SS, 91 drivers sized up; four tie nets split into
       16 tie cells; 498 hold buffers; clk_leaf_59 moved in legalization and was put back;
       1,386 nets changed and every other signal net stripped and routed again, no
       violation in 36 min 46 s; on its extraction 351.6 ps and 114.4 ps, clk setup
       +17.3 ps, hold -0.5 ps at FF on one endpoint, 5 SE pins of
       ``u_net_rx/u_entry_gate`` over their slew limit
     - 21:29
   * - ECO, second session
     - 199 clock pins over 72 ps at SS, 20 drivers sized up; 11 delay buffers removed
       ahead of late cells; net2419 split, 13 of 26 loads on ``eco_split_1``; 14 hold
       buffers; 55 cells new or changed; clk_leaf_59 and clk_leaf_65 moved in
       legalization and were put back; 127 nets changed and every other signal net
       stripped and routed again, no violation in 30 min 49 s, 847,721 um and 1,252,647
       vias; on its extraction 351.0 ps and 104.2 ps, no pin over 310 ps, clk setup
       +13.4 ps, hold +1.2 ps at FF, ``adc0_clk`` setup +979.5 ps, ``adc1_clk`` +834.3 ps;
       one pass
     - 22:22

Leaf orientation
----------------

The two leaves that legalization moved stand where the final stage left them, in the
same orientation, in the ECO's DEF: clk_leaf_59 ``N`` at (86.454, 148.500) um and
clk_leaf_65 ``FS`` at (124.470, 55.890) um. ``grid``, ``lvs`` and ``routing`` pass on
this database, and ``ir`` read the drop below. No other place in the flow puts a cell at a
place and then fixes it without a legalization: every other new or moved cell is
``PLACED`` when ``detailed_placement`` runs, which gives it its row's orientation (read
from ``flow/*.tcl``; no probe was run for this).

Clock tree
----------

The project's routed check on the ECO's database and SPEF reads 351.0 ps of insertion
delay and 104.2 ps of skew at SS, against the specification's 350 ps and 80 ps, and
within release 1.1's 353.2 ps and 105.9 ps. The latest sink,
``u_net_dma/g_engine[0].u_receive/g_slot[3].low[4]``, lies behind branch 2 (192.5 ps at
its output), leaf 26 (277.6 ps, 85.1 ps of routed net and leaf after the branch), the
delay buffer clk_delay_281 (312.5 ps) and a clock gate (348.9 ps). The earliest late
arrival is 285.7 ps and the earliest early arrival 246.8 ps, which sets the other end of
the skew; the late arrivals spread over 65.3 ps. The sign-off command's own figures on the
same database are 302.4 ps of mean latency and 58.4 ps of skew by midpoints, and the
clock-pin slew at TT reads 57.5 ps, no pin over 60 ps.

Sign-off
--------

The sign-off command ended::

   SIGNOFF PASS huasco_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
   faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - slack
     - setup +13.4 ps (func, SS; ``u_net_dma/g_engine[0].u_receive/pending[5]`` to
       ``u_net_dma/g_engine[0].u_send/pending[7]``); hold +0.57 ps at FF, +11.7 ps at TT,
       +18.5 ps at SS; shift mode setup +4,517.7 ps at SS
   * - clocks
     - clock-pin slew at TT 57.5 ps, 0 of 19,561 pins over 60 ps; port registers on
       ``clk`` within 23.2 ps of the mean arrival at SS against 62.5 ps
   * - electrical
     - worst slew 286.3 ps at SS (``u_net_rx/_18484_/B``) and 284.5 ps at FF (an SE pin of
       ``u_net_dma``) against 320 ps; capacitance 15.48 fF worst against 23.04 fF
   * - grid, lvs
     - pass: no supply pin or shape cut off; no short, no open of 107,223 nets
   * - ir
     - 1.42% on VDD (8.94 mV, at ``u_net_rx/u_buffer_high/u_macro_clock_buffer``), 1.14%
       on VSS (7.17 mV, at ``clk_branch_4``), against 3%
   * - power
     - 27.71 mW at SS on the workload: clock tree 4.24, registers 6.45, logic 5.66,
       SRAMs 11.36, leakage 0.94
   * - drc, routing
     - no violation; 847,722 um, 1,252,647 vias
   * - bench, coverage, mutants, gatesim
     - 17 of 17 bench items (12 runs, ``reset_core`` with the refused receive among them);
       100% of 1,418 lines and 716 branches; 30 of 30 mutants and 20 of 20 control
       mutants; ``bench_mvm_cycles`` 79.89; every run passes on the synthesized and the
       final netlist from seed1, seed2, seed3 and ones
   * - the other checks
     - pass

``signoff run signoff/huasco_tile.toml --release --out build/signoff/release`` in the same
clone on the same database, after the run (22:51 to 23:17 UTC), ended ``SIGNOFF PASS
huasco_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``; its
``record`` check compared the run's figures with the runs/signoff.csv that ``--record``
had written.

Own checks of the same ``make signoff``: utilization 53.72% pass; no SLVT at synthesis,
placement, clock tree, final stage and ECO; tree-stage clock check pass (305.9 and
76.7 ps, slew 49.3 ps); routed clock check fail (351.0 and 104.2 ps, slew 57.5 ps);
scan shift pass on 16 chains; four-state pass, 641 checks; views-check pass (LEF,
stand-alone SDC, 0 of 1,387 port checks outside 10 ps at SS and at FF). ``make signoff``
ended ``signoff: failed:check-targets``, on the routed clock check alone.

In the same clone after the run, ``make test-resets``, which ``make signoff`` does not
run, passed with 129 reset changes, each on the second edge of its own clock, and ``make
paths`` wrote runs/paths_release_1_3.rst (worst setup +13.4 ps at SS and hold +0.6 ps at
FF, both as sign-off read them).

Not done
--------

- The routed clock check fails; the row in signoff/pending gives its figures.
- No second whole run of this commit was made, so repeatability is seen only against the
  stages of the earlier whole runs named above.
