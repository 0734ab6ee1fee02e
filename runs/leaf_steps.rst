ECO probes on the final database of the routed balancing run
=============================================================

These probes ran the ECO stage alone, at eight threads, on the final stage's database and
SPEF of the whole run in runs/routed_balance.rst (built from ba1ba57; no stage up to the
final one has changed since, and the release 1.1 run rebuilt the same synthesis, floorplan,
tree and restitch databases byte for byte). Each probe copied that build folder into a
clone of its own, ran ``make eco``, and then ran the sign-off command with ``--only
clocks,slack,electrical,drc,lvs,routing``, so its verdict is SIGNOFF FAIL or PARTIAL by
construction and no probe is a release. The clock figures are the ECO log's, on the flow's
own extraction after the ECO's route; the sign-off figures are the command's.

Where the latest sink is late
-----------------------------

A script read the ECO database of runs/routed_balance.rst with its SPEF and reported, for
each of the 120 leaves, the late arrival at SS at its branch's output, its own input and
output, and the latest sink below it. The leaf cells' own delays read 30.7 to 68.4 ps and
the wire from a branch to its leaves up to 40.9 ps. The latest leaves:

.. list-table::
   :header-rows: 1

   * - Leaf
     - Cell, loads
     - Branch wire (ps)
     - Leaf delay (ps)
     - Latest sink below (ps)
   * - clk_leaf_52 (branch 4)
     - BUFx5, 10
     - 40.2
     - 67.9
     - 352.4
   * - clk_leaf_59 (branch 4)
     - BUFx8, 10
     - 32.9
     - 67.4
     - 347.5
   * - clk_leaf_103 (branch 7)
     - BUFx5, 10
     - 15.1
     - 58.4
     - 345.6
   * - clk_leaf_28 (branch 2)
     - BUFx5, 10
     - 20.7
     - 56.4
     - 343.9

So the leaves, which the ECO did not step, hold much of the lateness. Leaf 52 stands at
(116.0, 79.7) um, beside the root, 48 um from its branch buffer.

Probe A: the ECO of release 1.1
-------------------------------

The ECO of df6da05 (tie split by place, setup repaired with 10 ps of margin), except that
this probe grouped the tie loads by their cells' origins rather than by their pins'
places. The four tie nets of more than 16 loads were split into 4, 4, 4 and 8 groups
(16 new tie cells); the clock-gate tie net of ``u_config`` had its widest group 56.3 um
in half perimeter. The setup repair found 2 endpoints under the margin, both on
``u_net_rx/entry_next[25]``, and took the worst to +14.8 ps in the session with one Vt
swap and one pin swap; 360 hold buffers.

- Routed clock on the flow's extraction: 350.4 ps of insertion and 105.4 ps of skew.
- Sign-off: setup +0.28 ps at SS (the same ``entry_next[25][3]`` endpoint), hold +3.4 ps at
  FF, no pin over its slew limit at any corner, clock-pin slew 53.7 ps at TT,
  ``clock_skew_ns`` 60.3 ps, DRC, LVS and routing clean. The only failed items were the
  pending rows of the earlier run, under which nothing failed any more.
- The route after the ECO took 14.5 ps from the worst setup path of the session. The
  path runs from ``u_net_rx/popped_entry[3]`` through a chain of six BUFx2 and BUFx3 of
  the select's buffer tree.

Probe B: balancing in rounds, with leaf steps
---------------------------------------------

``ECO_CLOCK_ROUNDS=1`` selects this balancing (``eco_balance_clock_rounds`` in
flow/clock_eco.tcl), with the ECO otherwise as in probe A. Each round steps up every leaf
whose latest sink is over the goal and takes back a step that gains nothing, then steps
gates and group buffers as before; delay buffers are removed and added once, after the
rounds. Late arrivals on the flow's extraction (the session's figures for the rounds):

.. list-table::
   :header-rows: 1

   * - Point
     - Insertion (ps)
     - Skew (ps)
     - Changes
   * - before balancing
     - 365.3
     - 123.2
     -
   * - round 1
     - 357.4
     - 115.4
     - 7 leaves up; 5 cells up and 463 down, 428 taken back
   * - round 2
     - 344.1
     - 102.1
     - 2 leaves up, 1 taken back; 3 cells up and 448 down, 446 taken back
   * - round 3
     - 357.4
     - 115.4
     - 1 leaf up; 6 cells up and 444 down, 446 taken back; the round was taken back whole
   * - after the ECO's route and extraction
     - 343.9
     - 110.4
     - 60 delay buffers added, none removed; 308 hold buffers

A first try of the same rounds without the take-back kept round 3 and ended the session
at 357.4 ps; it was stopped before its route, and the take-back was added. Late arrivals
by branch after the ECO, against probe A:

.. list-table::
   :header-rows: 1

   * - Branch
     - Probe A
     - Probe B
   * - 1
     - 300.1 to 337.6, mean 318.1
     - 302.0 to 338.4, mean 318.9
   * - 2
     - 281.6 to 342.9, mean 315.8
     - 282.3 to 343.9, mean 316.9
   * - 3
     - 292.7 to 334.0, mean 318.8
     - 293.5 to 334.4, mean 319.2
   * - 4
     - 287.8 to 350.4, mean 323.1
     - 279.9 to 341.0, mean 310.9
   * - 5
     - 292.0 to 335.2, mean 314.0
     - 293.2 to 337.6, mean 315.0
   * - 6
     - 285.0 to 330.0, mean 315.8
     - 285.6 to 331.4, mean 316.8
   * - 7
     - 286.7 to 345.8, mean 314.8
     - 271.7 to 325.8, mean 304.6
   * - 8
     - 291.9 to 333.3, mean 315.8
     - 293.2 to 334.9, mean 317.1

Insertion met 350 ps on routed wire for the first time, but skew grew, because leaf
steps on branches 4 and 7 made their earliest sinks earlier (279.9 and 271.7 ps). The
sign-off command failed ``slack``: setup -0.57 ps at SS on the same ``entry_next[25][3]``
endpoint, and hold -9.47 ps at FF on 7 endpoints, the worst the address pins of bank 0's
data SRAM, whose clock pin read 209.4 ps at FF. The session had repaired hold to +10.0 ps.
Electrical, clocks (clock-pin slew 53.4 ps at TT, ``clock_skew_ns`` 65.1 ps), DRC, LVS
and routing passed. Why the SRAM's hold moved by 19.5 ps between the session and the
extracted route was not traced; the 60 delay buffers that the balancing adds have no
parasitics in the session, which is the first suspect.

Conclusions and what was not done
---------------------------------

- Probe A's ECO, with the tie loads grouped by their pins' places, is the ECO of release
  1.1 (runs/release_1_1.rst). That run's global route stage did not repeat the database
  that these probes read, so its figures differ from probe A's.
- Probe B is not in any whole run, and the flow does not use it unless
  ``ECO_CLOCK_ROUNDS`` is set. Before it can: the session must time the new delay buffers'
  nets (or route and extract between rounds), the early side must be bounded when a leaf
  steps up, and the hold repair must hold on the extracted route.
- Two probes of the setup repair at 25 ps of margin have no result: one whole run was
  stopped before its ECO, to leave the machine to the release run, and an ECO on a copy
  of the release run's final database was killed by the kernel for want of memory in its
  detailed route, while the release run's sign-off ran beside it.
