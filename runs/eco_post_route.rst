ECO post-route round: the release 1.3 attempt
=============================================

This record covers the ECO that the tile needs after release 1.2: a second session that
reads the extraction of the ECO's own route, and clock balancing by size steps that the
session times. The ECO decided on the final stage's extraction and then routed every
signal net again, so a net could leave it over a limit. In release 1.2 a ``test_mode``
net read 283 ps on the final stage's route and 320.8 ps at sign-off. No release came of
this work. The whole run that was to be release 1.3 stopped in the ECO stage; the later
whole run of c836cfc is recorded in runs/eco_second_session.rst.

The ECO of this record runs in two sessions. flow/eco.tcl works on the final stage's extraction as
before, with size steps judged in the session and delay buffers added ahead of early
cells, and routes every signal net again. flow/eco_fix.tcl then reads the extraction of
that route. It balances the clock again by size steps, removes the delay buffer ahead of
each cell still late where that keeps the cell's earliest arrival 2 ps above the tile's
earliest, sizes up the drivers of pins over 310 ps and splits the nets it cannot mend so,
repairs hold to 2 ps, routes only the nets whose pins changed or moved, extracts, and
stops the stage without a database if any pin is over its slew limit.

Release attempt
---------------

All runs used the pinned thread counts (8; 12 for detailed routing, the final stage and
the ECO; every resizer repair on one thread) on the machine of 15 cores.

A clone of 4a5dd37 in /work/rel with ``build/`` a link to an empty folder ran ``make
signoff SIGNOFF_RECORD=--record`` from 15:22 UTC. Its stages up to the detailed route
matched release 1.2's run (848,263 um and 1,250,975 vias after the detailed route). The
ECO of 4a5dd37 left the clock at about 355 ps in a probe on release 1.2's final database
(below), so the clone was fast-forwarded to a18248f at 16:49, in the global route stage.
Each later commit changes only the ECO's files, which no stage before the ECO reads.

.. list-table::
   :header-rows: 1

   * - ECO of
     - Session
     - Insertion (ps)
     - Skew (ps)
     - Result
   * - a18248f
     - first, after its size steps
     - 348.9
     - 108.1
     - four rounds; 5 delay buffers added; 498 hold buffers
   * - a18248f
     - first, on its route's extraction
     - 376.8
     - 140.6
     - a step up moved clk_leaf_59 3.6 um in legalization, branch 4's wide-rule net was
       routed again, and every sink of branch 4 came out about 15 ps later; hold -26.1 ps
       at FF on 36 endpoints. Stopped at 18:24 in the second session.
   * - 2c582b8
     - first, on its route's extraction
     - 351.6
     - 114.4
     - clk_leaf_59 moved and was restored; clk setup +17.3 ps, hold -0.5 ps at FF on one
       endpoint; 5 SE pins of ``u_net_rx/u_entry_gate`` over 320 ps on net2419
   * - 2c582b8
     - second, in the session
     - 354.0
     - 106.5
     - 20 clock drivers sized up for slew, six rounds, 11 delay buffers removed; the
       ``BUFx24`` driver of net2419 cannot step and ``repair_design`` at 5% left 6 pins
       over 310 ps, so the round would have stopped the stage. Stopped at 19:57 in its
       route.

The ``make`` was restarted at 18:31 after the fast-forward to 2c582b8. It found every
stage up to the final stage unchanged in content and reran only the ECO. A clean clone
of a18248f (started 16:51) and one of 2c582b8 (started 18:31) ran niced beside it and
were stopped in their global route stages, when the ECO of their commit was seen to
fail.

``repair_design`` times nets on its own estimate, not on the SPEF that the session reads,
which is why it did not see net2419. 1e56dc6 splits each net still over 310 ps instead:
a ``BUFx12f`` of the driver's flavour takes the half of the loads farther from the
driver. Its post-route session ran by hand on 2c582b8's first-session database, at 12
threads, as the stage would (section Post-route session of 1e56dc6).

Probes on release 1.2's final database
--------------------------------------

These probes ran the ECO of the commits named on a copy of the final stage's database and
SPEF of release 1.2's release run, in clones of their own, at 12 threads for the ECO
sessions and 2 to 6 threads for sessions that only time and report. The clock figures
are the flow's own, on its extraction; the routed clock check and the sign-off command
were not run on them.

ECO of 4a5dd37, both sessions (15:20 to 16:33 UTC)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Point
     - Insertion (ps)
     - Skew (ps)
     - Notes
   * - final stage's extraction, before balancing
     - 361.4
     - 127.9
     - 1,337 clock pins over 72 ps at SS, 91 drivers sized up before balancing
   * - after the ECO's size steps, in the session
     - 357.8
     - 117.0
     - three rounds; 5 delay buffers added after them; 509 hold buffers
   * - ECO's route, its own extraction
     - 358.7
     - 120.7
     - every signal net routed again, no violation; no pin over its slew limit; clk setup
       +11.9 ps, hold -0.9 ps at FF on one endpoint
   * - post-route round, in the session
     - 354.9
     - 100.9
     - 156 clock pins over 72 ps at SS, 20 drivers sized up; four rounds, the late side
       stuck at 354.9 ps
   * - post-route round's route, its extraction
     - 355.0
     - 101.3
     - 35 cells new or changed, 3 hold buffers, 93 nets routed again in 10 min 50 s, no
       violation; no pin over 310 ps; clk setup +12.3 ps, hold +0.7 ps at FF

The late side stuck because the delay buffers of several late cells below one leaf
stepped up in the same round, each loaded the leaf, and each was taken back. The
latest cell, a clock gate of bank 1's store port with one flip-flop, sat behind a
``BUFx3`` delay buffer at the far end of its leaf's net (clk_leaf_65, from x = 124.5 um
to loads at x = 147 um, slew 74 to 81 ps there against 34 ps at the near loads). a18248f
gives each leaf one step a round, passes over a step that was taken back, and removes a
late cell's delay buffer where that keeps its earliest arrival 2 ps above the tile's
earliest. In a session on the same post-route database that reads, after six rounds,
354.0 ps and 100.0 ps, and 346.6 ps and 92.6 ps once 7 delay buffers are removed (the
clock inputs that move onto the leaf nets have no parasitics in that session). Those
rounds stepped leaves, which 2c582b8 keeps but restores where legalization moves one.

The early side
~~~~~~~~~~~~~~

The skew that the check measures is the latest late arrival less the earliest early one.
On release 1.2's ECO database, after the post-route round's size steps in a session of 4a5dd37's code, the 41 earliest cells had early
arrivals of 254.7 to 263.7 ps against late arrivals of 293.4 to 321.2 ps, a gap of 40 to
58 ps between the two sides of one cell; the largest gaps are on ``ICGx8DC`` gates that
the clock-pin slew bound sized up. 11 cells were under 260 ps, 65 under 265 ps, 195 under
270 ps and 429 under 275 ps. With an insertion of 346 ps, skew within 80 ps needs every
early arrival at 266 ps or more.

Delay chains on the early cells (stopped)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``ECO_FIX_DELAY_EARLY=5`` puts a ``BUFx2`` ahead of each cell more than 5 ps under the
early goal that stays within the late goal with one, ahead of any delay buffer it has
(``eco_clock_delay_chain`` in flow/clock_eco.tcl). It ran as the post-route round of
4a5dd37 on release 1.2's ECO database and added 48 delay buffers after the size steps
(346.1 ps and 91.4 ps in the session). Its detailed route met DRT-1231 on one scan input
and started again, and the session was stopped at 17:03 UTC, at 40% of that route, to
keep memory for the release run. It has no result.

The post-route check on a bad input
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``ECO_FIX_CHECK_ONLY=1`` runs only the post-route round's slew check on its input. On
release 1.2's ECO database it stopped with ``eco: 3 pins over their slew limit on
extracted wire: u_net_rx/u_entry_gate/u_icg/SE u_net_rx/u_entry_gate/u_icg_clone_1/SE
u_net_rx/u_entry_gate/u_icg_clone_3/SE`` and exit status 1, the three pins of that
release's electrical miss.

Post-route session of 1e56dc6
-----------------------------

The second session of 1e56dc6 ran by hand (``openroad -threads 12 flow/eco_fix.tcl``)
from 19:42 UTC on 2c582b8's first-session database and its SPEF, writing to a scratch
folder. It sized up 20 clock drivers, stood at 354.0 ps and 106.5 ps after six rounds,
removed 11 delay buffers, and split net2419: 13 of its 26 loads moved to ``eco_split_1``
at (87.8, 134.6) um, after which the session read no pin over 310 ps. It added one hold
buffer and changed 42 cells. Legalization moved clk_leaf_59 and clk_leaf_65, which were
restored. Of the 101 nets routed again, the detailed route met DRT-1231 on a scan enable
input of ``u_xbar_out`` (net1410), whose wires were stripped and routed again.
The route met DRT-1231 again on net1952 and ran a third time, the last that the stage
allows, and ended at 20:32 UTC with 1,571 routing violations, so the session stopped with
an error and wrote no usable database. The ECO of 2c582b8 met the same two pins in its
own second session (about 3,100 violations at 90% of its third route when it was
stopped). The route of only the changed nets does not converge here: the new and
resized cells take pin access from the scan-enable pins of untouched ``u_xbar_out``
flip-flops. So ``make eco`` at the head stops in its second session on this design, and
no sign-off can run on it until that route is mended, for example by routing every
signal net again on its guide as the first session does.

Post-route session of 1afb42d
-----------------------------

1afb42d routes every signal net again on its guide in the second session, as the first
session does, and runs a second pass while pins stay over 310 ps. Its second session ran
by hand (``openroad -threads 8 flow/eco_fix.tcl``) from 21:04 to 22:06 UTC on the same
first-session database of 2c582b8, writing to a scratch folder. Up to the route it did
what 1e56dc6 did: 354.0 ps and 106.5 ps after six rounds, 11 delay buffers removed,
net2419 split, one hold buffer, 42 cells changed, clk_leaf_59 and clk_leaf_65 restored.
The detailed route of all 107,100 signal nets passed pin access without DRT-1231 and
ended with no violation (40 min 37 s, peak 21.4 GB; 1,252,611 vias). On its extraction:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - insertion and skew, core clock at SS
     - 353.0 ps and 106.0 ps; branch 2 holds the latest late arrival, branch 7 the
       earliest (287.8 ps)
   * - pins over 310 ps
     - none, so the pass loop ended after one pass
   * - clk setup at SS
     - +7.8 ps (+17.6 ps in the session before the route)
   * - clk hold at FF
     - -1.2 ps on one endpoint, ``g_core[1].u_core/u_xbar_out/g_block[1].g_column[11].copy[12]``
       from ``high[5]`` of the same column (+2.2 ps in the session before the route)
   * - array clocks
     - setup +978.9 ps and +833.7 ps, hold +10.1 ps and +10.4 ps

The session repairs hold to 2 ps ahead of its route, and the route took one endpoint
3.4 ps lower. c836cfc repairs to 6 ps and runs the second pass also while hold at FF is
negative after the route.

Post-route session of c836cfc
-----------------------------

The second session of c836cfc ran the same way (8 threads, same input) from 22:16 to
23:25 UTC, beside the release run. It differs from 1afb42d's only in the hold margin: 14
hold buffers, 55 cells new or changed, and 127 nets whose pins changed among the 107,113
routed again. The route ended with no violation (51 min 36 s beside the release run's
detailed route; 847,721 um, 1,252,647 vias). On its extraction: 351.0 ps of insertion and
104.2 ps of skew (branch 2 latest, branch 7 earliest at 287.6 ps), no pin over 310 ps,
clk setup +13.4 ps at SS and hold +1.2 ps at FF, array clocks' setup +979.5 ps and
+834.3 ps and hold +10.3 ps. The pass loop ended after one pass.

Not done
--------

- No whole ``make signoff`` ran on the commits of this record up to 1e56dc6. The whole run
  of c836cfc is recorded in runs/eco_second_session.rst.
- The early side of the skew was not attempted beyond the size steps. The delay-chain
  probe was stopped without a result; its patch, against 4a5dd37, is
  runs/eco_delay_chain.patch, and neither make nor CI applies it.
- The clock gates sized up for clock-pin slew carry the widest gaps between late and
  early arrival, and were not traced further.
