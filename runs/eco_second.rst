Second timing ECO on the routed tile
====================================

Where this record says release 1.0, it means the first whole run from a clean
checkout (runs/release.rst), which was at first named so; release 1.0 is now the run
of runs/release_1_0.rst.

These runs made the ECO stage (``flow/eco.tcl``, ``make eco``) route to zero violations
on the routed tile. Runs 1, 2 and 4 read the final database of the release run (see
"Release run from a clean checkout") and the SPEF that its final stage wrote beside it.
Every run ran on 4 threads from a copy of the stage in ``build/eco_dev``::

   FLOW_INPUT=<release>/build/flow/final/huasco_tile.odb \
     FLOW_OUTPUT=build/eco_dev/run1/huasco_tile.odb \
     openroad -no_splash -no_init -exit -threads 4 \
     -log build/eco_dev/run1/stage.log build/eco_dev/run1/eco.tcl

Run 1 is the committed ``flow/eco.tcl``. Runs 2 to 4 are copies cut off after the
repairs or after legalization, with timing reports added there.

Cause
-----

The first attempt (see "First timing ECO on the routed tile") extracted the routed tile
in the ECO session and then routed in the same session. Extraction rewrites the wire of
every net in the database. A probe read the final database, wrote a DEF, ran
``extract_parasitics`` and wrote a second DEF (``build/eco_dev/probe``). The DEF shrank
from 171,298,159 to 106,006,210 bytes, and the patch rectangles and the zero end
extensions of the routed wires were gone, for example on the first net that differs::

   before   NEW M2 ( 6165 38835 ) RECT ( -23 -9 0 9 )
            NEW M3 ( 6165 40005 ) RECT ( -9 -23 9 0 )  ;
   after    NEW M3 ( 6165 40041 ) ( * 40347 ) VIA23 ;

The detailed router then reads untouched nets whose shapes break minimum area and end of
line rules across the whole die, which fits the 1.6 million markers of the first
attempt and its "marker bloat" warnings on untouched nets. The first attempt was not run
again with extraction in the session, so this cause is inferred from the probe and from
run 1, which differs from it in that respect and routed clean.

Neither fault that was suspected before explains the explosion. The database carries
route guides: after ``read_db`` of the final database, ``grt::have_routes`` is 1 and
104,156 of the 104,158 signal nets have both guides and wires. Unlocking before
legalization did let the legalizer handle every cell (104,098 against 976 in run 1, with
3,155 nets stripped against 1,896), but the nets of moved cells were stripped and routed
again.

Fix
---

- The stage reads the SPEF that the final stage writes beside its database, or
  sign-off's SPEF for each corner through ``ECO_SPEF_DIR``, and stops if the file is
  missing. It extracts only after the ECO database is written, as the final stage does.
- The repairs run with every cell PLACED, so that cells can be resized. Cells whose
  place, orientation and master are unchanged are LOCKED around ``detailed_placement``
  and set back to PLACED after it.
- Wires are stripped from every net on a new, moved or resized cell and from every net
  whose list of pins changed, so that a net merged by buffer removal is routed again too.
- Incremental global routing uses the layer adjustment of the global route stage.
- If the router stops with ``DRT-1231`` (a pin without access point), the wires of that
  pin's net are stripped and the route is run again, at most three times.
- The stage stops if ``route_drc.rpt`` lists any violation.

Run 1
-----

The repair found the same misses as the first attempt::

   [INFO RSZ-0038] Inserted 4 buffers in 12 nets.
   [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 971 hold buffers.
   total displacement       1693.0 u
   max displacement           12.8 u
   eco: 1896 nets to route again

The legalizer placed 976 cells, the 975 new buffers and the resized cell, with all
others locked. The detailed route ended clean after seven passes:

.. list-table::
   :header-rows: 1

   * - Pass
     - Kind
     - Violations after
     - Minutes
   * - 0
     - optimization
     - 2,695
     - 20.8
   * - 1
     - optimization
     - 214
     - 16.6
   * - 2
     - optimization
     - 197
     - 1.9
   * - 3
     - optimization
     - 6
     - 1.3
   * - 4
     - guides tiles
     - 1
     - 0.1
   * - 5
     - guides tiles
     - 1
     - 0.0
   * - 6
     - stubborn tiles
     - 0
     - 0.7

The flow's own detailed route of the same tile counted 39,291 violations after its
first pass. The stage took 78 minutes (05:30 to 06:48): 5 to read the database and the
SPEF, 3 for the repairs and legalization, 23.5 for the router's pin access of all
108,982 instances, 1 for track assignment, 41.5 for the passes above and 5 for fill,
writing and extraction. It placed 413,638 filler cells and wrote the database, DEF,
netlist, SPEF and ``timing.rpt`` in ``build/eco_dev/run1``.

Timing on the flow's extraction before the ECO and on the stage's own extraction after
it, in ps (failing endpoints in parentheses):

.. list-table::
   :header-rows: 1

   * - Group
     - Setup SS before
     - Setup SS after
     - Hold FF before
     - Hold FF after
   * - clk
     - -4.0 (1)
     - 11.2 (0)
     - -38.9 (184)
     - -4.0 (1)
   * - adc0_clk
     - 955.8
     - 955.8
     - 5.9
     - 10.8
   * - adc1_clk
     - 730.9
     - 730.9
     - 4.5
     - 9.4
   * - path delay
     - 153.2
     - 152.4
     - none
     - none

Hold miss after the ECO
-----------------------

One clk endpoint misses hold after the ECO, although the repair ended with every
endpoint above its 10 ps margin. The path, before and after, with load and slew::

   before   15.6  96.2  61.6  254.1 ^ g_bank[0].u_bank/store_data[42]$_DFF_P_/QN
                        13.6  267.7 ^ g_bank[0].u_bank/hold5518/A
                               0.3   slack (MET)
   after     1.2  14.0  32.5  225.2 ^ g_bank[0].u_bank/store_data[42]$_DFF_P_/QN
             0.5   5.0  13.2  238.5 ^ g_bank[0].u_bank/hold15152/Y
             7.5  27.5  19.0  257.5 ^ g_bank[0].u_bank/hold15077/Y
                         3.4  261.0 ^ g_bank[0].u_bank/hold5518/A
                              -4.0   slack (VIOLATED)  (at u_data/u_macro/wd_in[106])

The repair split the long net from the register with two buffers at the register. Nets
that a repair changes get no new parasitics in the session (``EST-0027``), so one part
of the split was still timed with the old net's extracted parasitics (15.6 fF) and the
other with no wire. The split nets were stripped, and the long part's new route carries
7.5 fF, so the data path came out about 14 ps faster than the repair assumed.

Run 2 estimated every net on its global route before reading the SPEF, so that the
repairs would estimate the nets that they change. The first repair stopped with
``[ERROR EST-0104] inconsistent parasitics state``, so the change was dropped.

Run 3 read run 1's database and SPEF, as a second ECO round would, and stopped after
legalization. On run 1's extraction the repairs found more to do::

   [INFO RSZ-0034] Found 9 slew violations.
   [INFO RSZ-0038] Inserted 1 buffers in 9 nets.
   [INFO RSZ-0046] Found 39 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 31 hold buffers.
   timing: clk        hold  fast WNS 10.0 ps  TNS 0.0 ps  failing endpoints 0

The 39 endpoints are those below the 10 ps margin, of which one is below zero. The
legalizer moved 32 cells by 32.1 um in all. This round was not routed.

Run 4 set the parasitics source to placement after the hold repair, estimated the 1,896
changed nets alone (``est::estimate_parasitic_net``) and repaired hold again. The
second repair found nothing to do, and the session timed the missing path at +15.7 ps,
with the register's output at 2.2 fF but still at the old 93.4 ps slew. A net's
parasitics cannot be trusted in the session once a repair has changed it, so the
dependable remedy found is a second round on the ECO's own extraction, as in run 3.

Checks and what was not run
---------------------------

- The stop on a missing SPEF was run once on a database with no SPEF beside it
  (``build/eco_dev/bad_spef``) and failed as it should::

     Error: eco.tcl, 22 eco: build/eco_dev/bad_spef/huasco_tile.spef is missing

- The stop on routing violations was not reached. Its count, applied to the router's
  report after pass 5 of run 1 and to the flow's report after pass 15, gave 1 and 3.
- The retry on ``DRT-1231`` was not reached, so it is untested.
- Run 1 leaves one hold miss (-4.0 ps on clk) and 9 nets over their slew or
  capacitance limits on its own extraction, as run 3 found.
- The stage took 78 minutes on 4 threads, more than the hour aimed for. Pin access
  alone took 23.5 minutes and runs on every instance, however small the change.
- ``make eco`` was not run, so the stage's GDS was not streamed, and sign-off was not run
  on the ECO database.
