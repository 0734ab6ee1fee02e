Release 1.1 run: one make signoff from a clean checkout
=======================================================

This is the run of release 1.1. The repository was cloned at df6da05 into a new folder,
with ``build/`` a link to an empty folder, and ``make signoff SIGNOFF_RECORD=--record``
ran there from 16:15 to 19:03 UTC on the pinned thread counts (8; 12 for detailed routing,
the final stage and the ECO; every resizer repair on one thread) on the machine of 15
cores. It built every stage from synthesis to the ECO and its stream-out, then ran the
sign-off command beside the views and the own checks. Nothing was changed in the clone
during the run. The hand-off views of the release (LEF, SS and FF Liberty, netlist, SPEF,
SDC and the Vt-mix report) are those that this run wrote in ``build/flow/views``.
runs/signoff.csv is the figure record that ``--record`` wrote. runs/routed.png and
runs/clock_tree.png were drawn from this run's ECO database with ``flow/image.tcl`` and
``flow/tree_image.tcl``, and runs/paths_release_1_1.rst is ``make paths`` on it.

A first clean clone of df6da05 started at 15:20 was stopped by mistake at 16:13, in its
global route stage, and a repeat build beside it was stopped at the same time; this run
was started from empty folders after that. A clone of a later candidate commit ran beside
this one from 16:15 and was stopped at 17:00, in its global route stage, once its ECO had
failed on a copy of an earlier final database (runs/leaf_steps.rst). Probe sessions of 4
to 8 threads ran beside the run on copies of databases, niced, and wrote nothing into its
build folder.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - synthesis to restitch
     - byte-identical to release 1.0's run and to the two builds of runs/routed_balance.rst
       (the same netlist, floorplan, tree and restitch databases and chain report):
       95,639 cells, die 231.93 x 156.06 um, starting utilization 53.63%, 224 delay
       buffers and 10,605 hold buffers at the tree, 1,348 leaf changes at the restitch
   * - global route
     - no overflow, 1,023,360 um; balancing as in release 1.0 (gates 293.9 to 360.8 ps,
       150 delay buffers), 138 upper tree cells held in place; ``repair_design`` inserted
       1,659 buffers and resized 436 cells; 1,663 hold buffers, the first repair ending
       at its bound (RSZ-0060); stage report: clk setup -11.0 ps on 43 endpoints, hold
       -9.5 ps at FF on 3, ``adc1_clk`` hold -3.2 ps on 3; design area 21,369 um2 (62%)
   * - detailed route
     - no violation, 24 min 41 s on 12 threads; 814,505 um, 1,235,398 vias
   * - final stage, flow's extraction
     - clk setup +0.4 ps, hold -14.2 ps at FF on 27 endpoints; array clocks hold -2.8 and
       -10.0 ps, setup +950.8 and +770.2 ps; 516,031 instances with fill, no SLVT
   * - ECO, flow's extraction
     - 1,142 clock pins over 72 ps at SS, 76 drivers sized up; four tie nets of 64, 64, 55
       and 128 loads split into 4, 4, 4 and 8 groups (16 tie cells; widest group 56.3 um
       in half perimeter, on ``u_config``); clock balancing as below; no slew driver left
       to size; setup repair on 6 endpoints under the 10 ps margin (worst +27.0 ps in the
       session); 335 hold buffers; every signal net routed again, no violation, 26 min 19
       s; 813,807 um, 1,235,374 vias; no pin over its slew limit on the extracted route;
       clk setup +20.6 ps at SS, hold +1.7 ps at FF; array clocks hold +10.1 and
       +10.6 ps, setup +949.8 and +769.1 ps

Repeat
------

The stages up to the restitch gave the same databases as release 1.0's run and as both
builds of runs/routed_balance.rst. The global route stage did not: its inputs had the same
content (the stage's input hash differs only through the build folder's path in the
technology set-up), its balancing report was line for line the same, and
``repair_design`` reported the same 436 resized cells and 1,659 buffers, but the
placement before the legalization that follows it read 674,714.4 um of HPWL here against
674,714.7 um in runs/routed_balance.rst, and from there the repairs differ (455 setup
endpoints against 452, 1,663 hold buffers against 2,031, clk setup -11.0 ps against
+7.0 ps at the end of the stage). Of the stage's databases, 2,506 instances differ in
place or master, among them delay buffers and group buffers that the balancing places.
The builds of runs/routed_balance.rst ran two at a time on the same machine and agreed;
this one ran beside one other whole build and two ECO probes.

After the release, the global route stage was run twice more, side by side at its pinned
eight threads, each in a clone of df6da05 with a copy of this run's build folder up to
the restitch (``make global_route``, 19:29 to 20:22 UTC). Both gave this run's result: the
same 674,714.4 um before legalization, 455 setup endpoints, 1,663 hold buffers, timing
report and route guides (the databases differ only in their bytes, as in
runs/routed_balance.rst). So the stage repeats on this machine, and the two builds of
the earlier session, which agreed with each other, agree with neither. The machine is
replaced between sessions; which step of the stage is sensitive to that was not traced,
so a rebuild of df6da05 elsewhere may differ from the global route stage on.

Clock tree
----------

The ECO balanced the gates, group buffers and delay buffers on the final stage's
extraction in one round: 7 cells stepped up and 460 down, of which 427 were taken back;
6 delay buffers removed and 67 added. Late arrivals at SS by branch, on the flow's
extraction:

.. list-table::
   :header-rows: 1

   * - Branch
     - Before the ECO
     - After the ECO
   * - 1
     - 301.6 to 338.3, mean 319.1
     - 303.2 to 339.8, mean 320.4
   * - 2
     - 283.3 to 345.2, mean 316.0
     - 288.0 to 339.2, mean 317.5
   * - 3
     - 292.8 to 334.1, mean 318.4
     - 294.0 to 336.6, mean 320.3
   * - 4
     - 291.7 to 361.5, mean 325.3
     - 291.6 to 353.2, mean 325.8
   * - 5
     - 295.8 to 336.7, mean 315.3
     - 294.8 to 336.7, mean 315.2
   * - 6
     - 290.7 to 331.6, mean 316.4
     - 288.0 to 333.1, mean 317.7
   * - 7
     - 286.0 to 343.0, mean 314.2
     - 287.4 to 343.7, mean 315.1
   * - 8
     - 289.3 to 334.9, mean 315.8
     - 299.4 to 334.2, mean 317.1
   * - insertion, skew
     - 361.5, 119.0
     - 353.2, 105.9

The project's routed check on the ECO database read 353.2 ps of insertion delay and
105.9 ps of skew (limits 350 and 80 ps), against 375.0 and 130.0 ps in release 1.0 and
352.4 and 106.9 ps in runs/routed_balance.rst. The latest sink is
``u_net_dma/answer_data[73]``, behind branch 4, leaf 52 and group buffer 131, as in the
earlier run: the branch net to leaf 52 takes 109.1 ps and the leaf net 58.3 ps. The
earliest sink reads 287.4 ps late and 247.4 ps early; the mean late arrival is 318.8 ps
and the late arrivals spread over 65.8 ps. The sign-off command's figures on the same
database are 295.1 ps of mean latency and 59.2 ps of skew (what each counts:
specification, Skew figures), and the clock-pin slew at TT read 53.1 ps, no pin over
60 ps. The leaf steps of runs/leaf_steps.rst would be the next step on this miss, once
their hold loss is understood.

Sign-off
--------

``make signoff`` ended ``signoff: failed: check-targets``, on the routed clock check
alone. The sign-off command ended::

   SIGNOFF PASS huasco_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
   faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - slack
     - setup +20.6 ps (func, SS; ``g_core[1].u_core/u_decode/operand_b[10]``); hold
       +1.75 ps at FF, +13.5 ps at TT, +25.9 ps at SS; shift mode setup +4,484 ps at SS
   * - clocks
     - clock-pin slew at TT 53.1 ps, 0 of 19,553 pins over 60 ps; port registers on
       ``clk`` within 30.8 ps of the mean arrival at SS against 62.5 ps; mean ``clk``
       arrival 295.1 ps at SS; the report's clock skew figure 59.2 ps
   * - electrical
     - slew 312.1 ps worst at SS against 320 ps, and 306.5 ps at FF on a clock-gate SE pin,
       no pin over; capacitance 15.02 fF worst against 23.04 fF
   * - ir
     - 1.46% on VDD (9.21 mV, at ``u_net_rx/u_buffer_high/u_macro_clock_buffer``), 1.10%
       on VSS (6.96 mV, at ``clk_branch_7``), against 3%
   * - power
     - 27.56 mW at SS on the workload: internal 9.35, switching 6.27, leakage 0.94; clock
       tree 4.15, registers 6.45, logic 5.61, SRAMs 11.36
   * - drc
     - no violation (the deck ran on 77 of the die's 384 windows; 37,722 markers in rules
       that stock blocks break too are not judged)
   * - routing
     - 813,808 um, 1,235,374 vias, 0 violations
   * - bench, coverage, mutants, gatesim
     - 16 of 16 items; 100% of lines and of branches; 100% of mutants and of control
       mutants; ``bench_mvm_cycles`` 79.89; every bench run passes on both netlists
   * - lvs, equiv, structure, crossings, constrained, exceptions, sdc, corners,
       parasitics, macros, grid, placement, size, goals, design, lock
     - pass
   * - record
     - not applicable: 14 figures written to runs/signoff.csv, not compared

The own checks of the same ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-utilization``
     - pass, 53.63%
   * - ``check-vt``
     - pass: no SLVT at synthesis, placement, clock tree, final stage and ECO
   * - ``check-clock-tree`` (tree stage, estimate)
     - pass: insertion 308.0 ps, skew 76.3 ps, clock-pin slew at TT 50.0 ps
   * - ``check-clock-tree-routed`` (ECO database, its SPEF)
     - fail: insertion 353.2 ps, skew 105.9 ps; clock-pin slew at TT 53.1 ps passes
   * - ``check-scan-shift``
     - pass on the 16 restitched chains
   * - ``check-four-state``
     - pass, 641 checks, no miss
   * - ``views-check``
     - pass: LEF against the pin plan and the GDS, stand-alone SDC, and 0 of 1,387 port
       checks outside 10 ps at SS and at FF

The release bars (``signoff run signoff/huasco_tile.toml --release --out
build/signoff/huasco_tile_release -j 8``, in the same clone after the run, with
runs/signoff.csv as ``--record`` had written it) ended::

   SIGNOFF PASS huasco_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
   faults

(19:02 to 19:24 UTC), with the record check comparing the figures against runs/signoff.csv.

The tile passes the sign-off command, and the own routed clock check still fails, so
it is not signed off: that takes SIGNOFF PASS and every own check passing. The routed clock stays on the pending list.

What failed or went unchecked
-----------------------------

- The own routed clock check: 353.2 ps and 105.9 ps against 350 and 80 ps.
- The global route stage repeats on one machine but gave another result on the machine
  of the earlier session (section Repeat); the sensitive step was not traced.
- Hold at FF passes by 1.75 ps, which leaves no room for a change of route.
- The SRAMs' timing views are typical only, so paths into and out of them are estimates.

