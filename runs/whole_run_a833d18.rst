Whole run of the restored orientation: stopped in the ECO
=========================================================

This run was to be release 1.3, at 5ec2e92. Its RTL, constraints and every stage before
the ECO are those of release 1.2, and its ECO is that of c836cfc with the restore of
a833d18, which gives a tree cell that moves in legalization its former orientation as
well as its size and place. 5ec2e92 itself changes only signoff/pending. The run was
stopped in the ECO's second session, before any sign-off verdict, because the session
had to land its work; on this machine the detailed routes ran about 1.6 times as long
as in the run of c836cfc. No release came of it, and release 1.2 stays the last release.

Run
---

A clone of 5ec2e92 in /work/rel4 with ``build/`` a link to an empty folder, ``make signoff
SIGNOFF_RECORD=--record`` from 17:54 UTC on 2026-12-25, with the pinned thread counts (8;
12 for detailed routing, the final stage and the ECO; every resizer repair on one thread)
on a machine of 15 cores (Xeon at 2.0 GHz). The checkout was not changed while it ran.
The run was stopped at 23:14 UTC. ``bash .ci/run`` in a fresh clone of 5ec2e92 with
an empty home folder and ``CI=true`` passed beside it, 21:02 to 21:28 UTC ("test: 5
passed, 0 failed").

Stages
------

Every stage up to the final stage gave the figures of release 1.2's stages, read from
this run's own logs; the restitch stage's chains.tsv is the same, chain by chain.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
     - Database written (UTC)
   * - synthesis
     - 96,078 cells; no SLVT (vt_mix.rpt)
     - 17:59
   * - clock tree
     - 11,059 hold buffers; took 938 s
     - 18:25
   * - restitch
     - 16 chains, 1,363 leaf changes
     - 18:32
   * - global route
     - no overflow, 1,060,845 um; 140 upper tree cells held; 1,095 hold buffers, ending
       at the bound (RSZ-0060); clk setup +10.1 ps, hold -12.6 ps at FF on 8 endpoints
     - 20:16
   * - detailed route
     - no violation, 1 h 0 min 36 s; 848,263 um, 1,250,975 vias
     - 21:26
   * - final stage, flow's extraction
     - clk setup -16.0 ps on 17 endpoints, hold -26.1 ps at FF on 33
     - 21:28
   * - ECO, first session
     - 1,337 clock pins over 72 ps at SS, 91 drivers sized up; four tie nets split into 16
       tie cells; 498 hold buffers; clk_leaf_59 moved in legalization and was put back;
       1,386 nets changed and every other signal net stripped and routed again, no
       violation in 1 h 2 min 31 s; on its extraction 351.6 ps and 114.4 ps, clk setup
       +17.3 ps, hold -0.5 ps at FF on one endpoint, 5 SE pins of ``u_net_rx/u_entry_gate``
       over their slew limit, which the second session mends
     - about 23:12
   * - ECO, second session, up to its route
     - as in c836cfc's second session (fix.log): 11 delay buffers removed ahead of late
       cells; net2419 split, 13 of 26 loads on ``eco_split_1``; 14 hold buffers; 55 cells
       new or changed; clk_leaf_59 and clk_leaf_65 moved in legalization and were put
       back; 127 nets changed and every other signal net stripped; the route was running
       when the run was stopped
     - none

Leaf orientation
----------------

In the ECO's first session legalization moved clk_leaf_59, as it did in the run of c836cfc,
and ``eco_legalize`` put it back. In the first session's DEF (round1.def) it stands
``N`` at (86.454, 148.500) um, as after the final stage, where the same session of
c836cfc left it ``FS``. clk_leaf_65 stands ``FS`` at (124.470, 55.890) um, as after the
final stage. This was read from the DEFs only; no sign-off check ran on this database.
The first session's clock and slack figures equal those of c836cfc's first session.

Not done
--------

- No sign-off verdict: the run did not reach the ECO's end, the views, the sign-off
  command or the own checks. So the mend of a833d18 is not seen in ``grid``, ``routing``,
  ``ir`` or ``lvs``, and the slew and clock repairs of the ECO's second session are in no
  release.
- The last whole run that finished is that of c836cfc (run record "Whole run of the
  ECO's second session: two leaf buffers flipped"): SIGNOFF FAIL on ``grid``, ``routing``,
  ``ir`` and ``lvs``, with `electrical` and `slack` passing and a routed clock of 351.0 ps
  and 104.2 ps.
- On this machine a whole run from an empty folder takes longer than a session can
  give it and still land: here the stages to the final stage took 3 h 34 min and the
  ECO's first session about 1 h 44 min, 5 h 18 min in all, where the whole run of
  c836cfc took 4 h 18 min.
