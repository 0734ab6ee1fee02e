Whole run with the routed clock balancing
=========================================

This run was meant to become release 1.1. It did not pass sign-off, so no release was
cut from it.

The repository was cloned at ba1ba57 into a new folder with ``build/`` a link to an
empty folder, and ``make signoff SIGNOFF_RECORD=--record`` started at 10:01 UTC on the
pinned thread counts (8; 12 for detailed routing, the final stage and the ECO; every
resizer repair on one thread) on the 15-core machine. During its global route stage the
clone was fast-forwarded to 9b6354b, whose only flow change is in the ECO stage, before
that stage began. The first pass ended at 12:32. The clone was then fast-forwarded to
a7d4683 (tie split in the ECO and the pending list), and ``make signoff`` ran again in
the same build folder from 12:48 to 13:54. Make rebuilt the ECO stage and everything after
it, because only their inputs had changed. A second clone of 9b6354b was built from an
empty folder beside it from 10:41, to test whether the build repeats, and was stopped
after its ECO stage.

Repeat
------

The two builds were compared stage by stage. Every database from synthesis to the
restitch stage is byte-identical. The global route stage's databases differ in 28 bytes
of internal tables, but the placement, the connectivity, the non-default rules, the
route guides and the timing report are the same. The detailed route database is
byte-identical, the final stage's DEF and timing report are identical, and its SPEF
differs only in its date line. The ECO stage at 9b6354b gave the same DEF, timing report
and clock figures in both builds (the GDS differs in its header). Before the resizer
repairs ran on one thread, two runs of the global route stage on one database gave
different results (runs/repeat.rst).

Clock tree
----------

The global route stage now holds the upper tree in place after balancing, and all eight
branch nets stayed on M6/M7 to the end of the stage (checked on the guides of a probe of
that stage). The ECO balanced the gates, group buffers and delay buffers on the final
stage's extraction in one round: 10 cells stepped up and 458 down, of which 423 were
taken back, 6 delay buffers removed and 65 added. Late arrivals at SS by branch, on the
flow's extraction:

.. list-table::
   :header-rows: 1

   * - Branch
     - Release 1.0 (final stage)
     - This run, before the ECO
     - This run, after the ECO
   * - 1
     - 302.4 to 337.6, mean 319.4
     - 302.1 to 339.1, mean 319.4
     - 301.7 to 337.7, mean 318.8
   * - 2
     - 288.1 to 334.9, mean 311.4
     - 282.7 to 343.8, mean 314.6
     - 282.3 to 343.9, mean 316.7
   * - 3
     - 293.6 to 335.8, mean 319.6
     - 293.3 to 334.3, mean 318.5
     - 292.9 to 334.5, mean 319.0
   * - 4
     - 295.2 to 374.6, mean 333.8
     - 293.7 to 365.3, mean 326.6
     - 289.2 to 352.4, mean 325.1
   * - 5
     - 289.4 to 335.0, mean 311.2
     - 293.5 to 337.0, mean 314.7
     - 292.3 to 337.1, mean 314.3
   * - 6
     - 289.0 to 331.0, mean 315.3
     - 290.1 to 331.1, mean 315.7
     - 285.2 to 330.1, mean 316.3
   * - 7
     - 285.5 to 373.3, mean 322.3
     - 289.1 to 346.0, mean 316.5
     - 287.0 to 345.6, mean 314.7
   * - 8
     - 288.6 to 333.2, mean 315.0
     - 289.8 to 334.6, mean 316.2
     - 292.9 to 334.7, mean 317.0
   * - insertion, skew
     - 374.6, 129.7
     - 365.3, 123.2
     - 352.4, 106.9

The project's routed check on the ECO database read 352.4 ps of insertion delay and
106.9 ps of skew (limits 350 and 80), against 375.0 and 130.0 ps in release 1.0. The
latest sink is ``u_net_dma/turn[3]`` behind branch 4, leaf 52 and group buffer 68: the
branch net to leaf 52 takes 108.1 ps and the leaf net 59.7 ps, so the lateness sits
above the cells that the ECO steps. The earliest sink reads 282.3 ps late and 245.5 ps
early, and most of the early gates that the ECO stepped down were taken back on the
72 ps clock-pin slew bound. The sign-off command's own figures on the same database are
294.3 ps of mean latency and 61.5 ps of skew (what each counts: specification, Skew
figures). The clock-pin slew at TT read 57.3 ps, no pin over 60 ps, in both passes.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass (ECO of 9b6354b)
     - Second pass (ECO of a7d4683)
   * - verdict
     - FAIL: clocks (stale pending row), electrical
     - FAIL: slack, electrical
   * - setup at SS
     - +2.1 ps
     - -0.8 ps on 1 of 41,083 endpoints (``u_net_rx/entry_next[25][3]``)
   * - hold at FF, TT, SS
     - +3.6, +11.4, +23.9 ps
     - +3.6, +10.8, +23.4 ps
   * - slew over limit
     - 5 pins at FF, 325.3 ps worst, loads of one TIELOx1 with 55 loads
     - 9 pins at FF, 330.8 ps worst, clock-gate SE pins on tie nets that the split made
   * - clock-pin slew at TT
     - 53.3 ps
     - 57.3 ps
   * - port skew, IR drop, power
     - 30.1 ps, 1.46%, 27.57 mW
     - 29.9 ps, 1.46%, 27.57 mW
   * - DRC, routing
     - 0, 0
     - 0, 0

The tie split of a7d4683 groups a tie net's loads by row, so one group can span the
whole tile, and nine of its loads read 330.8 ps at FF. It needs groups by place. The
setup miss is on the same ``u_net_rx`` paths that bound setup in release 1.0.

Failed or unchecked
-------------------

- Sign-off failed on setup (-0.8 ps) and on slew at FF (9 pins). No release was cut.
- The routed clock check failed on insertion (352.4 ps) and skew (106.9 ps).
- The ECO balances in one round; a second round of route and extraction is not built.
- No whole run from a clean checkout of a7d4683 was made; its stages up to the final
  stage are those of ba1ba57, which the second build repeated.
