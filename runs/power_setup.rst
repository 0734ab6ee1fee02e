Power and drop set-up at the bump sites
=======================================

Commit 6b2f409 gives sign-off's power and ir checks the corner and feed points that the
specification's sections "IR drop" and "Bump sites" ask for. ``[power]`` in
``signoff/huasco_tile.toml`` now sets ``corner = "SS"`` and lists 169 feed points on
M9, written by ``scripts/power/bump_sources.py``. Without sources the check would feed
each rail over its block pins, which are the whole length of all 21 M9 straps.

.. list-table:: Feed of the drop check
   :header-rows: 1

   * - Item
     - Before
     - After 6b2f409
   * - corner
     - TT (sign-off's default), 0.7 V
     - SS, 0.63 V
   * - VDD fed at
     - 21 M9 straps, 151.8 um each
     - 7 bump sites, 82 points on 11 strap crossings
   * - VSS fed at
     - 21 M9 straps, 151.8 um each
     - 8 bump sites, 87 points on 11 strap crossings
   * - power and drop figures
     - none (no routed database)
     - none (no routed database)

Feed points
-----------

The points were generated from the grid stage's database. The die and straps read from
it match ``flow/pdn.tcl`` (21 M9 straps of each rail, 1.6 um wide at 10.8 um pitch,
VDD centred at x = 6.86 um and VSS at 4.16 um, from y = 2.151 to 153.909 um)::

   $ openroad -threads 2 -python -exit scripts/power/bump_sources.py \
         build/flow/pdn/huasco_tile.odb --write signoff/huasco_tile.toml
   bump_sources: read build/flow/pdn/huasco_tile.odb, die 231.930 x 156.060 um
   bump_sources: VDD has 21 M9 wires
   bump_sources: VSS has 21 M9 wires
   bump_sources: 15 sites at 40.0 um pitch, 7 VDD and 8 VSS
   bump_sources: VDD gets 82 points on 11 strap crossings
   bump_sources: VSS gets 87 points on 11 strap crossings
   bump_sources: wrote 169 points into signoff/huasco_tile.toml

The same command on the placed database copied from ``cts_next/old_detail_place.odb``
gave the same points, and ``--check`` on it passed (``every point in
signoff/huasco_tile.toml lies on its net``). Shifting the array with ``--phase`` gave 24
sites at (20, 20) um, 20 at (0, 20), (-4, -2) and (4, 2), and 18 at (20, 0), against 15
when centred. ``signoff validate signoff/huasco_tile.toml`` reads the file: "The keys,
types and limits are valid. No check was run."

The script was seen to fail on three bad inputs:

.. list-table::
   :header-rows: 1

   * - Input
     - Output (exit code 1)
   * - ``--pad 1``, pads that miss most straps
     - ``FAIL, site VSS at (35.965, 38.030) has no VSS strap under its pad``, on all 15
       sites
   * - ``build/flow/floorplan/huasco_tile.odb``, before the grid
     - ``FAIL, no net VDD in build/flow/floorplan/huasco_tile.odb``
   * - ``--check`` of a copy with ``sources.VDD`` and ``sources.VSS`` swapped
     - ``FAIL, VDD point M9 (198.56, 125.597) is on no VDD M9 wire`` and
       ``FAIL, 169 of the points in build/power_dev/swapped.toml are off their nets``

Scratch sign-off runs
---------------------

The routed database did not exist yet, so a scratch copy of the configuration in
``build/power_dev/`` (not committed) pointed ``[files] odb`` at the placed database
above, with no GDS, and ran::

   signoff run build/power_dev/scratch.toml --only power,ir --out build/power_dev/out -j 2

The first run stopped in the workload, because that netlist was synthesized before
38f770b, which holds ``net_tx_head`` and ``net_tx_class`` at 0 between flits, and the
bench now checks it::

   ERROR power        0 of 1 items passed, 427 s
           error run: the workload test=workload fails on the final netlist: BENCH FAIL:
           1 errors, first at: net_tx_valid is low with net_tx_head 0 and net_tx_class 1

The second run took the RTL and bench of 235f797, the parent of 38f770b, through a
scratch ``design.json`` with the workload run alone. The workload then passed on the
placed netlist (``FIGURE mvm_cycles 79.89``, ``BENCH PASS``) and gave its activity, but
extraction found no wires, and both checks stopped there (7.5 minutes)::

   [WARNING RCX-0107] Nothing is extracted out of 99427 nets!
   ERROR power        0 of 1 items passed, 447 s
           error run: extraction found no routed net; see .../parasitics/SS.log
   ERROR ir           0 of 1 items passed, 447 s
           error run: extraction found no routed net; see .../parasitics/SS.log

The power and ir checks therefore need a routed database, and neither gave a figure.

Unchecked
---------

No power, drop or per-bump current was measured, so the 3% limit at the bump sites is
not known to be met. The check's window is the whole workload run, program loading and
the closing status reply included, which may read lower than the steady loop. Only the
centred alignment is configured. The points have not been checked against
``build/flow/final/huasco_tile.odb``; once it exists, run the script's ``--check`` on it
and then ``signoff run signoff/huasco_tile.toml --only power,ir``.
