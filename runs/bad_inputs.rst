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

Test modes and latencies in the tile testbench
----------------------------------------------

The bench's checks of the test modes and of the latencies were run on copies of the RTL
under build/, each built with Verilator and run with the cases of ``tests/cases``.

With the ``scan_en`` gating of ``net_tx_valid``, ``net_rx_credit`` and both DAC valids
removed from ``huasco_tile``, the ``reset_core`` run failed in the shift during traffic::

   [cycle 3330] shift mode for 240 cycles with the resets high
   ERROR cycle 3331: scan_en is high with net_tx_valid 0, net_rx_credit 00, dac0_valid 0, dac1_valid 1
   BENCH FAIL: 1 errors, first at: scan_en is high with net_tx_valid 0, net_rx_credit 00, dac0_valid 0, dac1_valid 1

A copy of the bench that reports every cycle instead of the first one counted 14 cycles
with ``dac1_valid`` high in that shift, 16 with ``dac0_valid``, 8 with
``net_rx_credit[0]`` and 5 with ``net_tx_valid``. ``net_rx_credit[1]`` was never high,
because no configuration flit arrives during the shift, so that bit is not exercised.

With ``scan_out`` driven from ``net_tx_valid`` instead of 0, every run failed, for
example ``isa``::

   ERROR cycle 695: scan_out is 0001 with test_mode low

With one bit of the count of core 0's source operand buffer inverted (the survivor in
``core_vfu_buffer`` of the mutants record, applied here to both cores), the ``isa`` run
failed on the start-cycle latency::

   [cycle 12377] core 0: 2 cycles (MVM starts 6 to 7 less 2 to 3), required 1 to 1
   BENCH FAIL: 1 errors, first at: core 0: 2 cycles between MVM starts 6 to 7 less 2 to 3, required 1 to 1

With the limits of ``model/make_cases.py`` tightened in a copy of the ``isa`` case (77
cycles for the pass behind a pass, 5 for the load), the same run failed on the pass and
on both loads::

   ERROR cycle 12375: core 0: 78 cycles between MVM starts 4 to 5 less 2 to 3, required 77 to 77
   ERROR cycle 12375: core 0: 6 cycles between MVM starts 12 to 13 less 10 to 11, required 1 to 5
   ERROR cycle 12375: core 0: 13 cycles between MVM starts 16 to 17 less 14 to 15, required 8 to 12

With the early reads of a waiting store switched off in ``core_mu`` (the other survivor
of the mutants record, here in both cores), the ``isa`` run failed on both store
measurements::

   [cycle 12393] core 0: 2 cycles (MVM starts 22 to 23 less 20 to 21), required 1 to 1
   [cycle 12393] core 0: 9 cycles (MVM starts 24 to 25 less 20 to 21), required 1 to 8

A span check that finds fewer MVM starts than it names fails with ``too few for span``,
which was not run on a bad input.

The final netlist in the main flow's folder still came from the RTL before the
``scan_en`` gating and from a stitching without the ``test_mode`` gate on ``scan_out``.
``signoff run signoff/huasco_tile.toml --only gatesim -j 3`` failed it from every start,
while all 44 runs on the synthesized netlist of the present RTL passed::

   run.test=isa.seed1.log: ERROR cycle 0: scan_out is 5a2a with test_mode low
   run.test=reset_core.seed1.log: ERROR cycle 0: scan_en is high with net_tx_valid 1, net_rx_credit 01, dac0_valid 0, dac1_valid 1

Hand-off view checks
--------------------

The views were written from ``build/handoff_dev/final.odb``, a copy of the final database
of the first routed tile (flow at df92a55, RTL at 38f770b), with its SPEF, and checked
with the scripts of ``scripts/views``. The GDS is the stream-out of the same database.

``scripts/views/check_lef.py`` passed on the new abstract (``check_lef: PASS, 0 failed``)
and failed on two bad inputs. The abstract that ``make views`` wrote before the M8 pins
were added gave::

   check_lef: FAIL VDD has 0 rectangles on M8
   check_lef: FAIL VSS has 0 rectangles on M8
   check_lef: FAIL, 4 failed

A copy with ``dac1_valid`` moved to x = 20 um gave::

   check_lef: FAIL 197 pins dac1_* adc1_* on the south edge on M5 east_half dac1_valid (south M5 x 20.012)
   check_lef: FAIL every signal pin has its label on its layer in the stream dac1_valid
   check_lef: FAIL every signal pin lies on a pin shape of the stream dac1_valid

``scripts/views/check_sdc.tcl`` reads the hand-off SDC with the kit's own Liberty and
LEF and the netlist view, in an empty folder. ``make views`` with ``VIEWS_INPUT`` set to
the copy and ``VIEWS_DIR=build/handoff_dev/views_make`` wrote every view, stopping only
at the Vt mix below, and ``make views-check-lef views-check-sdc`` then passed on its
abstract and on its SDC (``no warning``, clocks ``adc0_clk adc1_clk clk``). The SDC heads
its body with the mean arrivals at SS: 463.3 ps on ``clk``, 242.6 ps on ``adc0_clk`` and
214.7 ps on ``adc1_clk``. A copy with a ``set_load`` on a
port ``dac0_spare`` gave ``FAIL, 843 warnings, first: [WARNING STA-0366] port
'dac0_spare' not found``, and a copy that begins with ``source /opt/signoff/sdc.tcl``
gave ``FAIL, 2 statements are not plain SDC, first: line 1: source``.

``scripts/views/port_timing.tcl`` timed every port on the netlist with SPEF (about 8
minutes a corner) and on the model (10 s), and ``scripts/views/compare_ports.py``
compared them with a tolerance of 10 ps. Both corners fail::

   compare_ports: input hold: model - netlist +10.63 to +30.36 ps, 411 of 411 outside 10 ps
   compare_ports: input setup: model - netlist +10.30 to +488.99 ps, 414 of 414 outside 10 ps
   compare_ports: output hold: model - netlist +56.23 to +94.52 ps, 281 of 281 outside 10 ps
   compare_ports: output setup: model - netlist -14.39 to +13.14 ps, 2 of 281 outside 10 ps
   compare_ports: 1387 checks compared, 1108 outside 10 ps

That is the SS model. The FF model has 593 of 1,387 checks outside. The miss stays in
``make views-check-ports``. The Huasco tile integration guide gives the differences by
class and their likely causes. In a copy of the SS model with 50 ps added to every
clock-to-output value of ``dac0_valid``, the setup of that port, 0.03 ps from the
netlist before, was reported 50.03 ps off, and output setup had 3 checks outside
instead of 2.

The SS and FF models give the core clock's tree as ``min_clock_tree_path`` of 306.5 and
333.0 ps (rise, fall) and ``max_clock_tree_path`` of 508.7 and 541.1 ps at SS, and 214.2,
233.2, 377.5 and 419.8 ps at FF.

The Vt mix now names the ECO database among its inputs. Run with the copies of the
stages in ``build/handoff_dev/stages`` and no ECO database::

   stage                R       L      SL    SRAM   macro unknown   total  result input
   synth            51456   44291       0       0      10       0   95757  pass   build/handoff_dev/stages/synth.v
   detail_place     58490   44661       0       0      10       0  103161  pass   build/handoff_dev/stages/detail_place.odb
   cts              69372   46253       0       0      10       0  115635  pass   build/handoff_dev/stages/cts.odb
   final           315585  197133       0       0      10       0  512728  pass   build/handoff_dev/stages/final.odb
   eco                  -       -       -       -       -       -       -  missing build/handoff_dev/stages/eco/huasco_tile.odb
   vt: 5 stages, 1 missing, 0 failed
   views: Vt mix failed, see build/handoff_dev/views/vt_mix.rpt.failed

The synthesized netlist is that of a later synthesis run, as the one of the routed tile
had been overwritten.

Flow stops in CI
----------------

CI runs the flow through global placement and the floorplan check on its database. The
four faults that must stop it are caught as follows, each seen once on a bad input.

.. list-table::
   :header-rows: 1

   * - Fault
     - Caught by
     - Bad input
     - Result
   * - unconstrained endpoint
     - ``check_setup`` at the end of ``flow/global_place.tcl``
     - the output delays of the DAC ports taken out of a copy of ``tile_timing.sdc``,
       global placement run on the CI scan database
     - ``Warning: There are 132 unconstrained endpoints.`` and
       ``Error: global_place.tcl, 19 global_place: 132 unconstrained endpoints``
   * - constraint that matches nothing
     - the stop on SDC warnings in ``flow/common.tcl``, every stage
     - ``net_rx_vld`` for ``net_rx_valid`` in a copy of ``tile_timing.sdc``, taps stage
     - ``Error: taps.tcl, 3 flow: the SDC gave 1 warnings, first: [WARNING STA-0366]
       port 'net_rx_vld' not found.``
   * - illegal macro
     - ``scripts/checks/floorplan.tcl``: orientation, core edges, fixed status, overlaps,
       stacking, and now the SRAM signal pins on their layer's tracks
     - bank 0 moved up by 24 nm, half an M4 track, in a copy of the CI global placement
     - ``check: FAIL SRAM signal pins on their layer's tracks {bank0 (267 pin shapes)}``
       and ``check: FAIL no SRAMs overlap bank0/attribute0``, 60 passed and 2 failed
   * - unconnected supply
     - ``scripts/checks/floorplan.tcl``: every supply pin on ``VDD`` or ``VSS``, and
       ``check_power_grid`` on both nets
     - the ``VDD`` pin of the high receive-buffer SRAM disconnected in a copy of the
       CI global placement
     - ``check: FAIL 1 supply pins off VDD and VSS``, 61 passed and 1 failed

The same copy of the CI global placement passed the floorplan check with 62 checks. A
pattern with a bus index on a port that does not exist (``net_tx_credits[*]``) also
stops the taps stage, but with the bare message ``Error: huasco_tile.sdc, 6 stoi``
rather than a named port. ``check_power_grid`` passed on the disconnected SRAM, because
the pin was off the net rather than off the grid, so only the pin check caught it. The
manufacturing grid is not checked by the script, because at 1,000 database units a
micron every location of the ASAP7 grid is on it.

With these checks in, ``bash .ci/run`` ran in a fresh clone of 465f12c with the changed
scripts copied in and an empty build folder, on 8 threads, and ended ``test: 4 passed, 0
failed`` in 1,378 s (23.0 minutes, against 20.5 for the last CI run). The function run
took 7 minutes, the floorplan check passed with 62 checks, and ``signoff run --early``
passed placement, exceptions, constrained and sdc. Lock was not applicable, as the clone
has no shared folder beside it. Other jobs shared the machine during the run (load
average about 21 at its start), so the time is not a clean measure of the change.

Port timing of the rewritten models
-----------------------------------

The models whose arcs ``flow/views.tcl`` now times again with the derates (run record
"Port timing of the timing models") pass ``make views-check-ports`` at SS and FF. The
check was run on three bad inputs. The tables of the models as ``write_timing_model``
wrote them, from the hand-off view checks above, still fail with the changed
``compare_ports.py`` (``1387 checks compared, 1108 outside 10 ps`` at SS, 593 at FF). A
copy of the new SS model without the condition on its early clock-to-output arcs, timed
on the model side against the netlist table of the passing run, gave::

   compare_ports: output hold: model - netlist +48.26 to +105.95 ps, 281 of 281 outside 10 ps
   compare_ports: FAIL net_tx_flit[5] hold: netlist 745.98 ps, model 851.93 ps, off by +105.95 ps
   compare_ports: 1387 checks compared, 281 outside 10 ps

OpenSTA had kept the late arc of each pair, so hold took the late arrival again. A trial
with ``PORT_TIMING_PORTS`` set times only the matching ports, and ``compare_ports.py``
then ends ``compare_ports: FAIL, the tables hold a subset of the ports``. The trial of
that run record at FF ended so with 0 of 199 checks outside 10 ps.
Reset cases in the tile testbench
---------------------------------

The reset cases added to ``reset_array`` and ``review2`` were run on copies of the RTL and
of the case generator under build/resets_dev, built with Verilator as the sign-off bench
builds it. On the RTL itself, ``reset_array`` fails on the status reply after an array
reset of a stopped core, which shows error code 0 where the specification gives 3
(bits 7:4 expected 3, received 0)::

   [cycle 239] status to tile 67 from tile 36: running 0 0, code 0 0, pc 0 0, stray 0 0, cut 0, overflow 0, in use 0
   ERROR cycle 239: packet differs from the model, header 78690004000000000000000000000000

With ``ERR_ARRAY_RESET`` replaced by ``ERR_NONE`` in ``core_issue``, the same run also
failed on the replies requested in the first cycle after the reset of a core in a loop
(cycles 1479 and 3360) and on core 0's reply between the release and the restart after
the reset in an MVM::

   [cycle 5111] status to tile 69 from tile 36: running 0 1, code 0 0, pc 34 31, stray 0 0, cut 0, overflow 0, in use 64
   ERROR cycle 5111: packet differs from the model, header 78a90004000000000000000000000000

With the array side of both ADC FIFOs reset straight from the pins, without the
synchronizer on the array clock, the beat in the first array cycle after a release was
counted as stray. ``review2`` failed on the reply after ``rst_n``, and ``reset_array`` on
the reply after the reset of a stopped core::

   [cycle 2646] status to tile 65 from tile 0: running 0 0, code 0 0, pc 0 0, stray 2 2, cut 0, overflow 0, in use 0
   [cycle 1009] status to tile 65 from tile 36: running 0 0, code 0 0, pc 114 0, stray 3 1, cut 0, overflow 0, in use 0

With the bank granting requests during the attribute clear (``clearing`` taken out of
the grant block of ``tile_smem_bank`` and the two assertions on it removed, since they
stop the simulation first), ``review2`` failed in the attribute clear. Core 1's packet
left 35 cycles after the release, which the check at 64 cycles caught, and core 0's store
never completed::

   ERROR cycle 8354: unexpected packet, header 0e201006c10000000000000000000000
   ERROR cycle 8382: 1 packets received since the mark, expected 0
   ERROR cycle 28683: timed out after 20000 cycles: 2 packets and 0 MVMs missing, 0 data and 0 configuration flits unsent

A copy of the case generator that flips one bit of core 0's input register in the model
before the restart, and sends 15 words instead of 14 from the restarted core, made
``reset_array`` fail on the DAC input and the result of the MVM on the kept input
register, and on the 17th data flit, for which the tile holds no credit::

   ERROR cycle 1497: core 0 MVM 1: DAC input differs from the model
   ERROR cycle 1663: packet differs from the model, header 09090c23380000000000000000000000
   ERROR cycle 21475: timed out after 20000 cycles: 1 packets and 0 MVMs missing, 0 data and 0 configuration flits unsent


Receive engine state at ``rst_n``
---------------------------------

The case "rst_n while a receive is refused" of ``reset_core`` (c1b57cf) was run with
``signoff run signoff/huasco_tile.toml --only design,bench`` on a copy of the tree
outside the repository, with every ``assert property`` of the RTL taken out, as the
mutants check simulates the RTL, and with one reset of ``tile_net_dma_receive`` taken
out at a time. Without ``pending <= '0``, the refused packet's words in slot 2 of both
banks were written after the release, and the plain send read them (flit 3 of 5)::

   ERROR cycle 3624: packet differs from the model, header 07002023d00000000000000000000000
     expected 455261ae463a20bab1827a68bda3a9c8 mask ffffffffffffffffffffffffffffffff
     received f8b2c075069ad2c87e812af81e160777

With the reset 101, 102, 103 and 104 cycles after the flits instead of 100, the same run
failed in the same way each time. With the committed cases of 302c0ac, which lack this
case, the bench passed 17 of 17 with the same fault. Without ``waiting <= '0``, three
slots stayed waiting after the release, and the one-flit receive never ended::

   ERROR cycle 23544: timed out after 20000 cycles: 2 packets and 0 MVMs missing, 0 data and 0 configuration flits unsent

Without ``active <= 1'b0`` the run failed too. Without ``last_seen <= 1'b0`` or
``arrival <= '0`` every run passed. What either register feeds is used only while
``active`` is set or a flit arrives, and the edge that sets ``active`` also clears both,
before the first flit of the command can arrive. That no output can show these two is
reasoned from the RTL; no proof was run.
