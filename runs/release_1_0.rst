Release 1.0 run: one make signoff from a clean checkout
=======================================================

This is the run of release 1.0. The repository was cloned at 0e50ad7 into a new folder,
with ``build/`` a link to an empty folder, and ``make signoff SIGNOFF_RECORD=--record``
ran there once, from 00:33 to 02:56 UTC, on the pinned thread counts (8; 12 for detailed
routing, the final stage and the ECO) on a machine of 15 cores. It built every stage from
synthesis to the ECO and its stream-out, then ran the sign-off command beside the views
and the own checks. Nothing was changed in the clone during the run. The hand-off views
of the release (LEF, SS and FF Liberty, netlist, SPEF, SDC and the Vt-mix report) are
those that this run wrote in ``build/flow/views``. runs/signoff.csv is the figure record
that ``--record`` wrote. runs/routed.png and runs/clock_tree.png were drawn from this
run's ECO database with ``flow/image.tcl`` and ``flow/tree_image.tcl``.

Probe sessions of 2 or 3 threads ran beside the run on the spare cores (sections below);
they read copies of its databases and wrote nothing into its build folder.

After the run, the pending list of the release commit was put into the clone, and the
sign-off command was run twice more on the same database, once for the verdict and once
with ``--release`` (see the last sections).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - synthesis
     - 95,639 cells (sign-off's count), no SLVT
   * - floorplan
     - core 227.61 x 151.74 um, die 231.93 x 156.06 um (36,195 um2), starting
       utilization 53.63%
   * - clock tree (clock nets routed alone)
     - gates 284.4 to 323.4 ps at SS after balancing, 224 delay buffers; 10,605 hold
       buffers; own check on the stage's estimate: insertion 308.0 ps, skew 76.3 ps,
       clock-pin slew at TT 50.0 ps, all within their limits
   * - restitch
     - 1,348 leaf changes, 73,204 um of scan hops; chain lengths 1,275 to 1,331 on
       ``clk``, 657 on each array clock
   * - global route
     - no overflow, 1,023,360 um; balancing added 150 delay buffers (gates 293.9 to
       360.8 ps); ``repair_design`` inserted 1,659 buffers and resized 436 cells; hold
       repair ended at its bound of 1% of the cells (1,087 buffers, RSZ-0060); stage
       report: clk setup -34.1 ps on 1 endpoint, hold -22.0 ps at FF on 11,
       ``adc1_clk`` hold -3.2 ps on 3; design area 21,332 um2 (62%)
   * - detailed route
     - no violation, 23 min 59 s on 12 threads; 816,130 um, 1,231,884 vias
   * - final stage, flow's extraction
     - clk setup -11.0 ps on 6 endpoints, hold -25.1 ps at FF on 45; array clocks hold
       -2.8 and -10.1 ps, setup +940.6 and +767.0 ps; 516,699 instances with fill, no
       SLVT
   * - ECO, flow's extraction
     - 1,109 clock pins over 72 ps at SS, 71 drivers sized up (two gates had no stronger
       cell); 1 slew driver sized up; 638 hold buffers; every signal net routed again,
       no violation, 22 min 49 s; 816,277 um, 1,235,485 vias; clk setup +7.6 ps at SS,
       hold +1.5 ps at FF; array clocks hold +8.9 and +9.1 ps, setup +940.9 and
       +771.9 ps; no SLVT

This run did not repeat the earlier run of the same flow (runs/spokes_whole.rst) exactly.
The stages up to the restitch gave the same figures (the same chain report, 1,348 leaf
changes and 73,204 um of hops), but the global route stage's repairs ended differently
(setup -34.1 ps on 1 endpoint against -1.4 ps on 3, 1,087 hold buffers against 1,088,
21,332 um2 against 21,329 um2), and every later figure differs a little. The two runs
ran on machines of different core counts with the same pinned thread counts; the cause
of the difference was not traced.

Sign-off
--------

``make signoff`` ended ``signoff: failed: signoff check-targets``. The sign-off
command ended::

   SIGNOFF FAIL huasco_tile (not signed off): 27 passed; failed: clocks; not applicable:
   frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - slack
     - setup +7.6 ps (func, SS); hold +1.5 ps at FF, +16.6 ps at TT, +23.1 ps at SS;
       shift mode setup +4,459 ps at SS
   * - clocks (failed)
     - clock-pin slew at TT 61.1 ps against 60 ps on 4 of 19,553 pins (worst
       ``g_core[0].u_core/u_xbar_out/g_block[1].g_column[15].high[2]``); port registers on
       ``clk`` within 51.5 ps of the mean arrival at SS against 62.5 ps; mean ``clk``
       arrival 294.2 ps at SS; the report's clock skew figure 84.2 ps
   * - electrical
     - slew 316.7 ps worst at SS against 320 ps, no pin over; capacitance 17.89 fF
       worst against 23.04 fF
   * - ir
     - 1.53% on VDD (9.63 mV, at ``u_net_rx/u_buffer_high/u_macro_clock_buffer``),
       1.14% on VSS (7.20 mV, at ``clk_branch_7``), against 3%
   * - power
     - 27.52 mW at SS on the workload: internal 9.32, switching 6.26, leakage 0.94;
       clock tree 4.10, registers 6.44, logic 5.62, SRAMs 11.36
   * - drc
     - no violation (the deck ran on 77 of the die's 384 windows; 38,031 markers in 17
       rules that stock blocks break too are not judged)
   * - routing
     - 816,277 um, 1,235,485 vias, 0 opens, 0 shorts, 0 violations
   * - gatesim
     - every bench run passes on the synthesized and on the final netlist from the fills
       seed1, seed2, seed3 and ones, ``reset_core``, ``reset_array`` and ``review2``
       included
   * - bench, coverage, mutants
     - 16 of 16 items; 100% of lines and of branches; 100% of mutants and of control
       mutants; ``bench_mvm_cycles`` 79.89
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
     - fail: insertion 375.0 ps, skew 130.0 ps, clock-pin slew at TT 61.1 ps on 4 pins;
       mean late arrival 317.8 ps, spread of late arrivals 88.7 ps
   * - ``check-scan-shift``
     - pass on the 16 restitched chains (1,431 cycles, no mismatch)
   * - ``check-four-state``
     - pass, 641 checks, no miss
   * - ``views-check``
     - pass: LEF against the pin plan and the GDS, stand-alone SDC, and 0 of 1,387 port
       checks outside 10 ps at SS and at FF (model less netlist 0.00 to 0.01 ps)

Vt mix of the run (``build/flow/views/vt_mix.rpt``, excerpt; the final and ECO counts
include fill)::

   stage                R       L      SL    SRAM   macro unknown   total  result
   synth            51252   44387       0       0      10       0   95649  pass
   detail_place     58366   44454       0       0      10       0  102830  pass
   cts              68957   46325       0       0      10       0  115292  pass
   final           303543  213146       0       0      10       0  516699  pass
   eco             304649  211056       0       0      10       0  515715  pass
   vt: 5 stages, 0 missing, 0 failed

What limited the open items
---------------------------

Clock-pin slew. The four pins over 60 ps at TT are loads of one clone of a clock gate,
``g_core[0].u_core/u_xbar_out/g_block[1].u_accumulator_gate/u_icg_clone_3``, an ICGx5
with 24 flip-flops, whose loads read up to 79.0 ps at SS (a probe session that read
the ECO database with its SPEF). The ECO steps the driver of every clock pin over 72 ps
at SS one drive up, and it reported that this gate, and its twin in block 0, had no
stronger cell: ICGx5 is the strongest whole drive, and the ECO bars the kit's fractional
and ``DC`` drives. The earlier run (runs/spokes_whole.rst) read 59.9 ps, 0.1 ps inside
the limit. A fix must split such a gate's load or let the ECO take a stronger gate.

Clock tree. The latest sink reads 375.0 ps, behind branch 7, leaf 98 and a delay buffer
(``clk_delay_354``, 40.6 ps) that balancing put in on the estimate; from branch 7's output
to leaf 98's output the path reads 85.1 ps, wire and leaf buffer together. A probe
session that read the ECO database with its SPEF took the arrival at every leaf input
less that of its branch output: the routed wire from branch 4 to its 15 leaves reads 12.0
to 50.7 ps and from branch 7 3.1 to 36.4 ps, against 3.9 to 18.3 ps on the other six
branches. In the global route stage's guides of this run, branches 4 and 7 run mostly on
M4 and M5 (branch 4: M4 99.8 um, M5 120.3, M6 20.5, M7 63.3; branch 7: M4 55.9, M5 151.6,
M6 29.6, M7 34.2), where the other six run on M6 and M7 under the wide clock rule. A probe
session that read the stage's database and routed the whole design again put both on M6
and M7 (branch 4: M6 122.5 um, M7 186.4; branch 7: M6 101.5, M7 174.4). A second probe,
which ran the stage from the restitch database and routed the whole design again after
balancing, also put all eight branches on M6 and M7. So one of the stage's two
incremental routes, after ``repair_design`` and after the hold repair, moves them; which
one, and why, was not traced. A closing whole route is no fix as it stands: the stage's
repairs were made on the earlier route, and after it the probe read clk setup -106.0 ps
on 288 endpoints and many slew misses at SS. The next section gives a probe that kept the
upper tree on M6 and M7, which did not lower the insertion delay.

Probe: the upper tree kept on M6 and M7
---------------------------------------

A copy of ``flow/global_route.tcl`` was run on this run's restitch database in a probe
session (3 threads, from 02:09), with two changes after balancing: a whole route of the
design on the balanced tree, and then a lock on the upper tree for the rest of the stage
(trunk, root, spoke, branch and leaf buffers placed FIRM and ``dont_touch``, and
``dont_touch`` on the 19 nets between them), taken off again at the end of the stage. The
stage's other steps were unchanged. Its database was then routed, in a copy of this run's
build folder, by ``flow/detail_route.tcl`` and ``flow/final.tcl`` on 12 threads (03:28 to
04:05), and the own clock check read the final database with its SPEF. The same check was
run on this run's final database for comparison.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run, final stage
     - Probe, final stage
   * - upper tree guides on M6 and M7 at the end of the global route stage
     - branches 4 and 7 mostly on M4 and M5
     - all eight branches on M6 and M7 (3,340 um; 442 um on other layers, the pin
       stubs)
   * - global route stage report, clk setup at SS and hold at FF
     - -34.1 ps on 1 endpoint; -22.0 ps on 11
     - +10.9 ps; -18.5 ps on 9
   * - wire from branch 4 and branch 7 to their leaves
     - 12.0 to 51.1 ps; 3.0 to 35.6 ps
     - 10.2 to 25.5 ps; 4.4 to 27.1 ps
   * - spoke output to branch input, slowest
     - 14.8 ps (spoke 6)
     - 33.4 ps (spoke 6, 102.9 ps of slew at the branch input)
   * - branch outputs
     - 182.2 to 203.5 ps
     - 196.9 to 231.2 ps
   * - insertion delay and skew (own check)
     - 374.6 ps and 129.7 ps
     - 389.8 ps and 134.4 ps
   * - clock-pin slew at TT, before the ECO
     - 74.9 ps on 9 pins
     - 58.2 ps, no pin over
   * - detailed route
     - no violation, 23 min 59 s
     - no violation, 28 min 40 s; 815,325 um

Keeping the upper tree on M6 and M7 halves the leaf wire of branches 4 and 7, but the
second whole route came after balancing and laid slower spoke nets, and nothing balanced
the tree again on it, so the branches arrive 10 to 33 ps later and the insertion delay
and skew grow. The lock is not taken into the flow. A fix needs the tree balanced on the
route that the upper nets keep to the end of the stage. The probe's ECO was started and
stopped, since its tree was worse than the release's.

Verdict with the pending list of the release commit
---------------------------------------------------

The pending list of the release commit holds two rows (their reasons were reworded after
these two runs, with the same keys): the clock-pin slew
(``huasco_tile:clocks:slew/*``) and the own clock tree check (``clock_tree``). With it in
the clone, the sign-off command on the same database
(``signoff run signoff/huasco_tile.toml --out build/signoff/huasco_tile_verdict -j 6``,
03:00 to 03:24) ended::

   SIGNOFF OPEN huasco_tile (not signed off): 28 passed; open: clocks; not applicable:
   frozen, antenna, rebuilt, levels, faults

The record check passed on the runs/signoff.csv that the run had written. The release
bars (``signoff run signoff/huasco_tile.toml --release --out
build/signoff/huasco_tile_release -j 6``, at the same time) ended::

   SIGNOFF FAIL huasco_tile (not signed off): 28 passed; failed: clocks; not applicable:
   frozen, antenna, rebuilt, levels, faults

since the release bars allow no open item. Release 1.0 is therefore not signed off. The
own routed clock check, which the sign-off command does not run, fails as well.
