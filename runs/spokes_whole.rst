Whole run of the spoke tree, from an empty build to sign-off
============================================================

Where this record says release 1.0, it means the first whole run from a clean
checkout (runs/release.rst), which was at first named so; release 1.0 is now the run
of runs/release_1_0.rst.

This is the first run of the spoke tree (runs/spokes.rst) that reached sign-off. It ran
in one checkout on an empty ``build/`` (the machine had been replaced), on the pinned
thread counts (8; 12 for detailed routing, the final stage and the ECO), from 17:37 to
22:41 UTC. Every stage ran on the committed content of its inputs; a stage's inputs did
not change after it ran, except the ECO's, which was run again as said below.

- ``make restitch``, then ``make global_route`` at ed98cd1 (the hold repair's buffer bound
  caught), then ``make detail_route`` and ``make eco`` (final stage, then the ECO of
  ecc9448, which stopped), then ``make eco`` again at ea87b29.
- ``make signoff SIGNOFF_RECORD=--record`` at ea87b29 (20:29 to 21:05), which found
  every flow stage current and ran the sign-off command beside the views and the own
  checks. The signoff report is ``build/signoff/huasco_tile/report.json`` of that run.
- ``signoff run signoff/huasco_tile.toml --out build/signoff/huasco_tile_pending -j 8``
  on the same database, with an updated pending list (see "Verdict of the first
  sign-off").
- ``make signoff SIGNOFF_RECORD=--record`` again with the ECO of 17e9558, which rebuilt
  the ECO and the views, and the sign-off command once more with the pending list of
  this commit (see the last two sections).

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
     - the same tree as runs/spokes.rst: gates 284.4 to 323.4 ps at SS after
       balancing, 224 delay buffers; clk setup +0.6 ps at SS, hold +9.5 ps at FF;
       10,605 hold buffers; own check on the stage's estimate: insertion 308.0 ps,
       skew 76.3 ps, clock-pin slew at TT 50.0 ps, all within their limits
   * - restitch
     - 8,528 scan-path buffers taken off, 1,348 leaf changes, 73,204 um of scan hops
   * - global route
     - no overflow, 1,023,360 um; balancing as in runs/spokes.rst (150 delay buffers,
       gates 293.9 to 360.8 ps); repair_design 984 slew and 3 capacitance misses,
       1,659 buffers, 436 cells resized; setup repair of 434 endpoints to +10.3 ps with
       its 10 ps margin; hold repair of 16,556 endpoints ended at its bound of 1% of the
       cells (1,088 buffers, RSZ-0060); stage report: clk setup -1.4 ps on 3 endpoints,
       hold -17.3 ps at FF on 7, ``adc1_clk`` hold -3.2 ps on 3; 12 pins over the slew
       limit on the estimate (worst 413.5 ps); design area 21,329 um2 (62%)
   * - detailed route
     - no violation, 23 min 45 s on 12 threads; 815,321 um, 1,233,130 vias
   * - final stage, flow's extraction
     - clk setup -5.9 ps on 6 endpoints, hold -19.2 ps at FF on 27; array clocks hold
       -3.1 and -10.1 ps, setup +940.2 and +768.6 ps; 516,792 instances with fill, no
       SLVT
   * - ECO, second attempt, flow's extraction
     - slew: 4 misses repaired (1 buffer, 1 cell resized); setup: 6 endpoints, 1 cell
       resized; hold: 476 endpoints, 493 buffers, worst +10.0 ps with its 10 ps margin;
       every signal net routed again, no violation, 21 min 39 s; 815,584 um,
       1,236,177 vias; clk setup +12.9 ps at SS, hold +7.2 ps at FF, array clocks hold
       +10.0 and +10.2 ps; no SLVT

Hold repair at global route
---------------------------

The worst endpoint at the bound was the scan input of ``u_net_rx/queue_tail[100]``, the
first flip-flop of chain 10. Its data comes from ``scan_in[10]``, whose input delay counts
from a port register clocked at 163.4 ps at FF, and its own clock arrives at 244.7 ps.
On the global route stage's database, a fresh session that ran ``repair_timing -hold
-hold_margin 0`` closed that endpoint with three buffers (11 buffers in all, worst hold
+0.9 ps). The stage's own repair at a 20 ps margin had stopped gaining on the same
endpoint; why was not traced. The ECO therefore bounds its hold repair at 2% of the
cells and calls it again at zero margin if an endpoint still misses (ecc9448); in this
run the first call ended at +10.0 ps and the second was not needed.

ECO: first attempt
------------------

At ecc9448 the ECO stripped the wires of the 993 nets whose pins changed or moved and
routed them again. The router's first pass reported 411 violations at 30%, then stopped
with DRT-1231 on the scan enable pin of one flip-flop; the stage stripped that net and
ran again, and the route stood at 411 violations from the fifth iteration to the 64th
(231 shorts, 142 end-of-line keep-outs, 17 metal spacings, 12 end-of-line spacings,
6 cut spacings, 3 cut shorts; 193 on M2, 142 on M3, 48 on M4, 19 on M6), spread over the
die. The stage stopped on them, as it should. Their cause was not traced. In the one
short that was read, neither net had a wire at that place in the final stage's DEF, so
that violation came from a wire that this route laid. The release tile's ECO, with the same stripping,
had routed clean (runs/eco_second.rst).

ECO: second attempt
-------------------

At ea87b29 the ECO strips every other signal net too, after the incremental global
route, keeping all guides, so that the detailed router builds the whole design again on
them. The sign-off command's guide ('signoff help closing') reports the same remedy,
destroying every wire and keeping the guides. It routed clean in 21 min 39 s, and the slack on the flow's extraction
(+12.9 ps setup, +7.2 ps hold) equals sign-off's below.

Sign-off
--------

``make signoff`` at ea87b29 ended ``SIGNOFF FAIL huasco_tile (not signed off): 23
passed; failed: ir, drc, slack, record; open: clocks, electrical``. The four failures
were each "nothing fails under the pending row: remove the row", so those misses are
closed:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - slack
     - setup +12.9 ps (func, SS); hold +7.2 ps at FF, +14.1 ps at TT, +20.2 ps at SS
   * - ir
     - 1.46% on VDD (9.17 mV, at ``u_net_rx/u_buffer_high/u_macro_clock_buffer``), 1.16% on
       VSS (7.29 mV), against 3%
   * - drc
     - no violation; the M6.W.3 markers of release 1.0 are gone with the rule of three
       times the minimum width
   * - record
     - runs/signoff.csv written by ``--record``
   * - power
     - 27.51 mW at SS on the workload: internal 9.31, switching 6.26, leakage 0.94; clock
       tree 4.10, registers 6.45, logic 5.61, SRAMs 11.36
   * - clocks (open)
     - clock-pin slew at TT 73.4 ps against 60 ps on 6 of 19,553 pins (worst
       ``u_net_rx/queue_tail[100]``); port skew 44.3 ps against 62.5 ps passes
   * - electrical (open)
     - 2 pins over 320 ps at SS, worst 352.3 ps on ``u_net_rx/_20820_/D``
   * - gatesim, bench, coverage, mutants, lvs, equiv, routing, goals and the rest
     - pass (23 checks)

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
     - fail: insertion 368.9 ps, skew 124.4 ps, clock-pin slew at TT 73.4 ps on 6 pins
   * - ``check-scan-shift``
     - pass on the 16 restitched chains
   * - ``check-four-state``
     - pass, 641 checks
   * - ``views-check``
     - pass: LEF, stand-alone SDC, and port timing at SS and FF (0 of 1,387 checks
       outside 10 ps at either corner)

What limited the open classes of the first sign-off
---------------------------------------------------

Slew. Both pins are the loads of one long net driven by a NAND2x1 (``u_net_rx/_17513_``,
20.9 fF). The driver's own slew passes, so ``repair_design`` found the net and changed
nothing, in the ECO and again in a probe on the ECO database; with 20 ps of slew margin
it inserted a wire buffer and left a new miss of 324.6 ps on that buffer's input. A
probe that sized the driver up to NAND2x2 on the ECO's parasitics cleared both pins,
with setup and hold unchanged.

Clock-pin slew. The six pins sit behind one group buffer (``clk_group_97``, 24
flip-flops of the receive queue), one bank's read clock gate and two gates of core 0's
output crossbar. A probe read every clock pin at SS and TT on the ECO database: the pins
over 60 ps at TT read 74.0 to 84.4 ps at SS, and none under 74 ps at SS was over 60 ps at
TT.

Clock tree. The routed tree misses insertion and skew by more than its estimate: the
latest sink reads 368.9 ps, behind branch 4, whose net to leaf 52 (48 um away) reads
108 ps of wire, and behind a delay buffer (``clk_delay_96``) that balancing on the
estimate put ahead of an early gate. The same gate is the latest on the routed tile, so
that delay buffer now adds about 75 ps to the insertion. Balancing on the routed
parasitics, which could take such buffers out again, has not been tried.

Verdict of the first sign-off
-----------------------------

The sign-off command, run again on the same database with the pending list of 2a127bf
(rows for setup, hold, drop, M6.W.3, the record and the model ports removed; the
rows for clock-pin slew, slew and the clock tree rewritten with this run's figures),
from 21:01 to 21:22, ended::

   SIGNOFF OPEN huasco_tile (not signed off): 27 passed; open: clocks, electrical; not
   applicable: frozen, antenna, rebuilt, levels, faults

Second ECO and sign-off (17e9558)
---------------------------------

17e9558 makes the ECO size up two kinds of driver ahead of its timing repairs, on the
final stage's parasitics: the driver of every clock net with a register, gate or SRAM
clock pin over 72 ps at SS (the probe above found the TT misses at 74.0 ps and more at
SS), and the driver of every pin that ``repair_design`` leaves over its slew limit. The
rule was first tried in a probe session on the ECO database of ea87b29 (79 clock drivers
and the NAND2x1 sized up, no slew miss left on those parasitics, worst hold 4.9 ps
before any repair). ``make signoff SIGNOFF_RECORD=--record`` in the same checkout at
2a127bf, whose flow inputs are those of 17e9558 (21:24 to 22:30), rebuilt only the ECO, its stream-out and the views, and ran the rest as before:

- ECO: 1,067 clock pins over 72 ps at SS, 74 clock drivers sized up (gates one drive
  up, ``clk_group_97`` from ``BUFx8`` to ``BUFx10``, five leaves); the NAND2x1 sized up
  to NAND2x2; 499 hold buffers, worst hold +10.0 ps with the margin; every signal net
  routed again, no violation; clk setup +10.3 ps at SS and hold +6.4 ps at FF on the
  flow's extraction; array clocks hold +9.3 and +10.0 ps.
- Sign-off: ``SIGNOFF FAIL huasco_tile (not signed off): 26 passed; failed: clocks,
  electrical``, both failures being "nothing fails under the pending row: remove the
  row". Figures: setup +10.3 ps (SS); hold +6.4 ps at FF, +16.6 ps at TT, +21.0 ps at
  SS; clock-pin slew at TT 59.9 ps, 0 of 19,553 pins over 60 ps; slew at SS 319.1 ps
  worst (``u_net_rx/_21475_/A``), 0 pins over 320 ps; port skew 38.2 ps against
  62.5 ps; drop 1.45% on VDD (9.11 mV) and 1.16% on VSS (7.33 mV); power 27.51 mW
  (clock tree 4.10, registers 6.45, logic 5.61, SRAMs 11.36, leakage 0.94); drc no
  violation; 815,262 um of wire, 1,234,727 vias; the clock skew figure of the report
  82.2 ps. The clock-pin slew and the slew pass with 0.1 ps and 0.9 ps to spare.
- Own checks: utilization, Vt mix, the tree stage's clock check, scan shift and
  four-state pass as in the first sign-off; the routed clock check fails on insertion
  369.7 ps and skew 129.2 ps, and passes the clock-pin slew at TT (59.9 ps).
  ``views-check`` passes: LEF, stand-alone SDC, and 0 of 1,387 port checks outside
  10 ps at SS and at FF.

Vt mix of the second ``make signoff`` (``build/flow/views/vt_mix.rpt``, excerpt; the
final and ECO counts include fill)::

   stage                R       L      SL    SRAM   macro unknown   total  result
   synth            51252   44387       0       0      10       0   95649  pass
   detail_place     58366   44454       0       0      10       0  102830  pass
   cts              68957   46325       0       0      10       0  115292  pass
   final           303794  212988       0       0      10       0  516792  pass
   eco             304838  211157       0       0      10       0  516005  pass
   vt: 5 stages, 0 missing, 0 failed

Verdict with the pending list of this commit
--------------------------------------------

With the rows for clock-pin slew and slew removed, only the own clock tree row stands
in the pending list. The sign-off command on the same database
(``signoff run signoff/huasco_tile.toml --out build/signoff/huasco_tile_verdict -j 8``,
from 22:19) ended::

   SIGNOFF PASS huasco_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own clock tree check on the routed tile still fails (insertion 369.7 ps, skew
129.2 ps), so the specification's insertion and skew targets are missed.

The release bars on the same database (``signoff run signoff/huasco_tile.toml --release
--out build/signoff/huasco_tile_release -j 6``, 22:45 to 23:11) ended::

   SIGNOFF PASS huasco_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``bash .ci/run`` in a fresh clone at 1f425bc (CI=true, empty HOME) passed from 22:41 to
22:52 with "test: 4 passed, 0 failed".
