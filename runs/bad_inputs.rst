Project checks on bad inputs
============================

Each check that the flow adds was run once on an input made wrong on purpose, under
build/, to see it fail. None of these inputs is kept.

Vt mix
------

One ``BUFx2_ASAP7_75t_R`` of the work-tree netlist of the first placements was renamed
to its SLVT twin, and ``scripts/tech/vt_mix.tcl`` was run on the copy::

   flavour  instances
   R            56036
   L            41479
   SL               1
   ...
   vt_mix: FAIL, 1 SLVT and 0 unknown instances

It exits with 1. A netlist with a master that no flavour of the kit has stops earlier,
at ``[ERROR ORD-2013] instance u_bad LEF master BUFx2_ASAP7_75t_X not found``.

Floorplan check
---------------

In a copy of the global placement of the first placements, bank 1 was turned to MY and
core 0's register file was moved 5 um off the west edge. ``scripts/checks/floorplan.tcl``
gave::

   check: FAIL bank1 orientation MY (planned R0)
   check: FAIL rf0 inside the core, flush or 14.0 um from each edge west 5.00 um
   check: FAIL attribute SRAM 1 on its bank with pin edges in line
   check: FAIL bank channel 7.28 um (planned 24.0)
   check: FAIL 424 rows inside the 2.16 um SRAM keep-out
   floorplan check: 56 passed, 5 failed

Turning the SRAM about its origin also moved it, hence the narrower channel. The check
also failed on real faults of the flow: on the trial grid (``PSM-0069``, see the
floorplan trial) and on 3,994 unconnected supply pins of new buffers (see the full RTL
run).

Constraints
-----------

A copy of ``tile_timing.sdc`` that names ``net_rx_header`` instead of ``net_rx_head``
was given to the taps stage through ``FLOW_SDC``::

   [WARNING STA-0366] port 'net_rx_header' not found.
   Error: taps.tcl, 3 flow: the SDC gave 1 warnings, first: [WARNING STA-0366] port 'net_rx_header' not found.

The stop on unconstrained endpoints at the end of global placement failed on a real
fault, a false path from ``scan_en`` that left every SE pin untimed::

   Warning: There are 17198 unconstrained endpoints.
   Error: global_place.tcl, 21 global_place: 17198 unconstrained endpoints

Starting utilization
--------------------

The target checks and the views below were run before the Makefile included
``scripts/checks/targets.mk`` and ``flow/views.mk``, through a make file under
``build/views_dev`` that includes all three, with ``CHECK_DIR`` under that folder. The
commands are shown as they read once the Makefile includes them.

``make check-utilization`` runs ``scripts/checks/utilization.tcl``, which takes the
cells and SRAMs of the floorplan over its core and holds them to 54% within one point.
It first compares the floorplan's instances, master by master, with the totals of the
synthesis report, so that a floorplan built from an older netlist is caught. On copies
of the CI run's floorplan and synthesis report it passed at 53.72%. The target was then
moved by an override::

   make check-utilization UTILIZATION_TARGET=56 \
     UTILIZATION_FLOORPLAN=build/views_dev/floorplan.odb \
     UTILIZATION_SYNTH_STAT=build/views_dev/floorplan_synth_stat.txt

   utilization: starting utilization 53.72% (cells and SRAMs over core), target 56.0% +- 1.0
   utilization: FAIL, starting utilization 53.72% is off the 56.0% target by more than 1.0 points

With the synthesis report of the later synthesis run against the same floorplan, it
failed on the stale pair::

   utilization: build/views_dev/synth_stat.txt lists 96006 instances of 114 masters
   utilization: floorplan has 95962 instances, cells 12840.6 um2, 10 SRAMs 5711.6 um2, core 227.610 x 151.740 um
   utilization: FAIL, 99 masters differ between synthesis and floorplan, so one of them is stale: {AND2x2_ASAP7_75t_L 639/631} ...

Vt mix of the stages
--------------------

``make check-vt`` runs ``scripts/tech/vt_mix.tcl`` through ``scripts/checks/vt_stages.sh``
on the synthesized netlist and the databases of detailed placement, clock tree and
routing. In a copy of the synthesized netlist one ``BUFx2_ASAP7_75t_R`` was renamed to
its SLVT twin, and the routed database was named where none exists::

   make check-vt CHECK_VT_INPUTS="build/views_dev/slvt/synth.v build/views_dev/placed.odb \
     build/views_dev/cts.odb build/views_dev/final.odb"

   stage                R       L      SL    SRAM   macro unknown   total  result input
   synth            51424   44571       1       0      10       0   96006  FAIL   build/views_dev/slvt/synth.v
     synth: vt_mix: FAIL, 1 SLVT and 0 unknown instances
   placed           59147   43969       0       0      10       0  103126  pass   build/views_dev/placed.odb
   cts              65636   47427       0       0      10       0  113073  pass   build/views_dev/cts.odb
   final                -       -       -       -       -       -       -  missing build/views_dev/final.odb
   vt: 4 stages, 1 missing, 1 failed

It exits with 1. A stage is also failed when its session crashes or its log has no
count table.

Clock tree
----------

``make check-clock-tree`` runs ``scripts/checks/clock_tree.tcl`` unchanged. On a copy of
a clock tree database of the clock tree trials it failed on the real tree::

   make check-clock-tree CLOCK_TREE_INPUT=build/views_dev/cts.odb

   clock_tree: FAIL, insertion delay 644.9 ps is over 350.0 ps
   clock_tree: FAIL, skew 194.3 ps is over 80.0 ps

With ``CLOCK_TREE_MAX_INSERTION=700`` and ``CLOCK_TREE_MAX_SKEW=200`` the same database
passed, so the limits reach the script. A missing database stops before OpenROAD
starts::

   check-clock-tree: FAIL, build/views_dev/missing.odb is missing

Hand-off views
--------------

Every view of ``make views`` is written under a temporary name and kept only when the
session ends without error and the file is not empty. The extraction was given the
unrouted placement, which has no wires to extract::

   make build/views_dev/views_bad/huasco_tile.spef VIEWS_INPUT=build/views_dev/placed.odb \
     VIEWS_DIR=build/views_dev/views_bad

   [WARNING RCX-0107] Nothing is extracted out of 99427 nets!
   [INFO RCX-0134] Can't execute write_spef command. There's no extraction data.
   Error: views.tcl, 83 views: build/views_dev/views_bad/huasco_tile.spef.new is missing or empty
