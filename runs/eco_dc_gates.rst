ECO after release 1.0: the kit's DC clock gates
===============================================

Release 1.0 misses the clock-pin slew at TT on four flip-flops behind one ``ICGx5``
clone (run record "Release 1.0 run: one make signoff from a clean checkout"). The ECO
steps the driver of every clock pin over 72 ps at SS one drive up, and it found no
stronger cell for that gate and its twin, because ICGx5 is the kit's strongest clock gate
with a plain whole drive. The kit also has ``ICGx8DC``, a clock gate of the same function
with twice the output capacitance limit (92.16 fF), which the cell lists allow and the
ECO's name rule left out.

The change
----------

``flow/eco.tcl`` now takes a whole drive with the suffix ``DC`` as a next drive too, so
an ``ICGx5`` steps to ``ICGx8DC``. Nothing else in the flow changed.

The run
-------

The ECO stage with this change ran once on the final database of the release run, in a
copy of that run's build folder (``flow/eco.tcl`` on 12 threads, 04:23 to 04:59 UTC),
followed by the own routed clock check, the stream-out, and ``signoff run
signoff/huasco_tile.toml --only clocks,slack,electrical,drc,lvs,routing`` on its
database. This is a probe of one stage, not a whole run: no ``make signoff`` has been
run with this ECO.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run's ECO
     - This ECO
   * - clock drivers sized up
     - 71; two ``ICGx5`` with no stronger cell
     - 75, four ``ICGx5`` to ``ICGx8DC``
   * - hold buffers
     - 638
     - 658
   * - detailed route of every signal net
     - no violation, 22 min 49 s
     - no violation, 23 min 1 s; 1,236,028 vias
   * - clk setup at SS and hold at FF, flow's extraction
     - +7.6 ps, +1.5 ps
     - +8.2 ps, +2.0 ps
   * - array clocks hold at FF
     - +8.9 and +9.1 ps
     - +9.5 and +9.4 ps
   * - clock-pin slew at TT (own routed check)
     - 61.1 ps on 4 pins
     - 57.7 ps, no pin over
   * - insertion delay and skew at SS (own routed check)
     - 375.0 ps and 130.0 ps
     - 374.9 ps and 129.6 ps

The sign-off command on that database, with the pending list of release 1.0
(``--out build/signoff/ecoc -j 8``, 05:00 to 05:15), ended::

   SIGNOFF FAIL huasco_tile (not signed off): 5 passed; failed: clocks; not run: lock,
   design, bench, ... (every other check)

where the one failed item is ``pending/slew/*``: "nothing fails under the pending row
``huasco_tile:clocks:slew/*``: remove the row". Its figures:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - clocks
     - clock-pin slew at TT 57.7 ps, 0 of 19,553 pins over 60 ps, in both modes; port
       registers on ``clk`` within 51.1 ps of the mean arrival at SS
   * - slack
     - setup +8.2 ps at SS; hold +2.0 ps at FF, +12.9 ps at TT, +24.1 ps at SS
   * - electrical
     - slew 313.0 ps worst at SS, no pin over 320 ps
   * - drc
     - no violation (77 of 384 windows; 37,786 markers in the 17 rules that stock blocks
       break too, not judged)
   * - lvs, routing
     - pass: 0 opens, 0 shorts, 0 router violations; 816,311 um, 1,236,028 vias

So the kit's ``ICGx8DC`` passes the deck and the layout checks, and this ECO closes the
clock-pin slew on the release run's final database with setup and hold still met. The
change is in the flow from this commit on. The pending row for the clock-pin slew stays
until a whole ``make signoff`` with it has been run, since release 1.0 still misses it.
Power, drop, the bench on this netlist and the views were not run on this database.
The insertion delay and skew are unchanged and still missed.
