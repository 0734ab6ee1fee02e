Release 1.2 runs: the synchronized reset assertion
==================================================

Release 1.2 carries the RTL change of the reset synchronizers, which now take the
assertion as well as the release, the ADC FIFO's core-side hold that the change needed,
and the assertions that stand down in test modes. The tile was synthesized and laid out
again for them.

Runs
----

All runs used the pinned thread counts (8; 12 for detailed routing, the final stage and
the ECO; every resizer repair on one thread) on the machine of 15 cores.

* First build, a clone of the head in /work/r14 with ``build/`` a link to an empty folder,
  ``make signoff SIGNOFF_RECORD=--record``. At 5989d03 the global placement stage stopped
  on 5 unconstrained endpoints, the synchronizers' first-stage D pins, which the reset
  pins now reach as data (fixed in 4d9545b by an input delay on the reset pins). At
  4d9545b it was stopped in its global route stage once the bench had found the ADC FIFO
  fault (fixed in d8fa9b0). At 6e89bdb it ran from synthesis to the end, 04:02 to about
  07:20 UTC, and ended ``SIGNOFF FAIL huasco_tile (not signed off): 26 passed; failed:
  crossings, electrical``. The reset crossing entries still named the second stages,
  which the pins no longer reach (fixed in 2c47265; ``--only crossings`` on the same
  database then passed, 8 of 8).
* Release run, a clone of bc6e787 in /work/r15 whose build folder was a copy of the first
  build's up to the final stage, ``make signoff SIGNOFF_RECORD=--record`` from 07:05 to
  08:05 UTC. ``make`` took the stages up to the final stage as done, since their inputs'
  content had not changed, and ran the ECO, the views, the sign-off command and the own
  checks. Its ECO netlist is byte-identical to the first build's, because the slew margin
  of bc6e787 sized the same single driver. runs/signoff.csv, runs/routed.png,
  runs/clock_tree.png and runs/paths_release_1_2.rst (``make paths``) come from this run.
* ECO probe, a clone of 2c47265 with ``repair_design -slew_margin 20`` in the ECO, in
  /work/r16 on a copy of the same build folder: ``make eco`` from 07:32 to 08:28 UTC, then
  the sign-off command and ``make check-clock-tree-routed`` on its database (section ECO
  probe).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - synthesis
     - 96,078 cells (96,088 instances with the SRAMs), 19,561 flip-flops; no SLVT
   * - floorplan
     - die 231.93 x 156.06 um, starting utilization 53.72%
   * - clock tree
     - 850 clock-gate clones, 220 group buffers, 207 delay buffers, 11,059 hold buffers;
       own check on the stage's estimate 305.9 ps of insertion, 76.7 ps of skew
   * - restitch
     - 16 chains, 1,363 leaf changes
   * - global route
     - no overflow, 1,060,845 um; 140 upper tree cells held; ``repair_design`` resized
       459 cells and inserted 1,911 buffers; 1,095 hold buffers, ending at the bound
       (RSZ-0060); clk setup +10.1 ps, hold -12.6 ps at FF on 8 endpoints
   * - detailed route
     - no violation, 30 min 21 s; 848,263 um, 1,250,975 vias
   * - final stage, flow's extraction
     - clk setup -16.0 ps on 17 endpoints, hold -26.1 ps at FF on 33
   * - ECO, flow's extraction
     - 1,337 clock pins over 72 ps at SS, 91 drivers sized up; four tie nets split into
       16 tie cells; clock balancing as below; setup repaired with 10 ps of margin; 597
       hold buffers; every signal net routed again, no violation; clk setup +12.8 ps, hold
       +0.6 ps at FF; 3 clock-gate SE pins over the slew limit on extracted wire

Electrical miss
---------------

The SE pins of ``u_net_rx/u_entry_gate/u_icg``, ``u_icg_clone_1`` and ``u_icg_clone_3``
hang on net2419, 27 pins over a box of 45 x 50 um driven by a ``BUFx24`` that the global
route stage's repair placed on ``test_mode``. On the final stage's route and extraction
they read 283 ps, under the 288 ps that the ECO's ``repair_design -slew_margin 10``
aims at, so the ECO left the net alone and its slew rounds had no stronger driver to
step to. The ECO's full reroute then lengthened the net, and the ECO's own extraction
read 3 pins over 320 ps, which it only reports. Sign-off read 320.8 ps at SS and 323.5 ps
at FF. The tighter bound of bc6e787 for the slew rounds (310 ps) did not help, since the
pins were under it before the route.

ECO probe
---------

With ``repair_design -slew_margin 20`` (256 ps) the ECO buffered 51 nets with 39 buffers
before the route, among them net2419, and after the route its own extraction read no pin
over the slew limit, with clk setup +9.7 ps and hold +0.7 ps at FF, 848,120 um and
1,253,794 vias. The sign-off command on that database (08:30 to 08:51 UTC) ended
``SIGNOFF PASS huasco_tile: 28 passed``, with the SE pins at 306.4 ps at SS and 307.9 ps
at FF, setup +9.7 ps at SS, hold +0.73 ps at FF, clock-pin slew 57.3 ps at TT and 1.42%
of drop. Its routed clock check read 359.4 ps and 123.7 ps, still over the limits. The flow
takes this margin from f0720d1 on, and no
whole run from an empty folder has it yet; the views and the other own checks were not
run on the probe's database.

Clock tree
----------

The ECO balanced the gates, group buffers and delay buffers on the final stage's
extraction in one round: 27 cells stepped up and 216 down, of which 197 were taken back;
13 delay buffers removed and 7 added. Insertion and skew on the flow's extraction went
from 361.4 and 127.9 ps to 360.7 and 125.1 ps. The project's routed check read the same
360.7 ps and 125.1 ps (limits 350 and 80 ps), against 353.2 and 105.9 ps in release
1.1. The latest sink is behind branch 2 (102.3 ps of routed net to leaf 28), leaf 28
(63.7 ps) and group buffer 47. Branch 7's earliest late arrival, 274.2 ps, sets the other
end. The sign-off command's figures on the same database are 301.7 ps of mean latency
and 78.6 ps of skew, and the clock-pin slew at TT read 58.3 ps, no pin over 60 ps.

Sign-off
--------

``make signoff`` ended ``signoff: failed: signoff check-targets``. The sign-off command
ended::

   SIGNOFF FAIL huasco_tile (not signed off): 27 passed; failed: electrical; not
   applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - slack
     - setup +12.8 ps (func, SS; ``u_net_dma/g_engine[0].u_send/pending[7]``); hold
       +0.59 ps at FF, +11.2 ps at TT, +21.6 ps at SS; shift mode setup +4,514 ps at SS
   * - clocks
     - clock-pin slew at TT 58.3 ps, 0 of 19,561 pins over 60 ps; port registers on
       ``clk`` within 31.3 ps of the mean arrival at SS against 62.5 ps
   * - electrical
     - fail: 2 pins over 320 ps at SS (320.8 ps) and 3 at FF (323.5 ps), the SE pins
       above; capacitance 15.79 fF worst against 23.04 fF
   * - ir
     - 1.42% on VDD (8.94 mV), 1.14% on VSS (7.18 mV), against 3%
   * - power
     - 27.72 mW at SS on the workload: clock tree 4.23, registers 6.46, logic 5.66,
       SRAMs 11.36, leakage 0.94
   * - drc, routing
     - no violation; 848,527 um, 1,255,089 vias
   * - bench, coverage, mutants, gatesim
     - 17 of 17 bench items (12 runs, ``shift`` among them); 100% of lines and of
       branches; 100% of mutants and of control mutants; ``bench_mvm_cycles`` 79.89; every
       run passes on both netlists
   * - crossings
     - 8 of 8, the ADC pointers' bit 2 and the array reset's synchronizer among them
   * - the other checks
     - pass

Own checks of the same ``make signoff``: utilization 53.72% pass; no SLVT at any stage;
tree-stage clock check pass (305.9 and 76.7 ps, slew 49.3 ps); routed clock check fail
(360.7 and 125.1 ps); scan shift pass on 16 chains; four-state pass, 641 checks;
views-check pass. ``make test-resets`` is not part of ``make signoff``; it passed on the
RTL of the run.

Not done
--------

The first build's stages were not rebuilt in the release run's own folder. No whole run
from an empty folder has the ECO of the probe. The global route stage was not compared
with a second build on this machine.
