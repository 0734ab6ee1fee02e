Port timing of the timing models
================================

Where this record says release 1.0, it means the first whole run from a clean
checkout (runs/release.rst), which was at first named so; release 1.0 is now the run
of runs/release_1_0.rst.

``make views-check-ports`` failed on the SS and FF models of the first routed tile, with
1,108 of 1,387 checks outside 10 ps at SS and 593 at FF. These runs traced the causes and
rewrote the model arcs in ``flow/views.tcl``. Every run read ``build/handoff_dev/final.odb``,
the copy of the first routed tile's final database, with the netlist, SPEF and abstract
that ``make views`` wrote from it (``build/handoff_dev/views_make``). The checkout stood at
0a2902b with the changed files in the work tree.

Cause
-----

One port of each kind was reported with ``-format full_clock_expanded`` on the netlist
with SPEF at SS and on the SS model in its wrapper, under ``constraints/views.sdc``:

.. list-table:: Probe at SS, old model against netlist (ps)
   :header-rows: 1

   * - Port, check
     - Netlist
     - Model
     - Reading
   * - ``net_rx_flit[0]``, hold
     - capture tree 372.56, data 74.37, hold time 6.44
     - hold arc 282.97
     - 304.63 with the 5% derates, 282.9 without them
   * - ``net_tx_flit[5]``, hold
     - early arrival 755.98
     - 850.50 (fall)
     - the model holds the late arrival
   * - ``rst_n``, setup to ``max_delay`` 1,250
     - data 1,067.76, ICG setup 68.88, no clock latency
     - setup arc 672.79
     - 1,136.64 less a capture latency of 463.9

The installed ``write_timing_model`` has neither a min/max switch nor a derate option. The
OpenSTA source of a version with the same options (``MakeTimingModel.cc``) swaps the port delays, port loads and derating
factors out of the session before it times the arcs, measures each input's margins from an
unclocked arrival, and builds each clock-to-output table from the late arrival
(``min_max_`` is ``MinMax::max()``). So the input arcs came without the OCV of data path
and capture tree, whichever SDC the session read. The clock-to-output tables of the old
models did agree with the derated netlist within the output-setup spread below, so the
outputs missed only at hold. Why they carry the derates under the same swap was not
traced. The reset arcs subtract the capture latency, while the
tile's bound on the resets ignores it.

Fix
---

The SS and FF sessions of ``flow/views.tcl`` still call ``write_timing_model``, then time
every arc again with the derates in place: for each input and clock the worst setup and
hold margin, with the data delay less the capture latency plus the check's margin (the
tool's own formula), and for the resets without the latency; for each output the late and
the early arrival at the constraints' 10 fF. The check arcs get these margins, and every
clock-to-output table is shifted so that it gives the arrival at 10 fF, once late and once
early. The port delays of that session now count from the clock port, because a reference
pin gives the input the slew of its register's clock (the hold data delay of
``net_rx_flit[0]`` was 64.4 ps that way against 74.37 ps on the netlist). The tool's own
model from such a session differed from the old one in 40 lines, the first of them two
timing groups of one pin in the other order. The two were not compared further.

OpenSTA keeps one arc per pin pair and condition. A plain copy of the early arc was
dropped on reading and hold took the late one. With ``when : "clk | !clk"`` on the copy,
setup took the late arc and hold the early one. The check still takes the derates off the
model side, which now holds them in its arcs.

Runs::

   VIEWS_VIEW=SS VIEWS_INPUT=build/handoff_dev/final.odb \
     VIEWS_SPEF=build/ports_dev/views/huasco_tile.spef VIEWS_PARASITICS=extracted \
     VIEWS_OUTPUT=build/ports_dev/views/huasco_tile_SS.lib.new \
     openroad -no_splash -no_init -exit -threads 2 flow/views.tcl

and the same for FF, both at once (12 and 13 minutes), then
``make -j2 views-check-ports VIEWS_DIR=build/ports_dev/views
VIEWS_INPUT=build/handoff_dev/final.odb`` (11 minutes). The netlist, SPEF and abstract
were copied from ``build/handoff_dev/views_make``, and the two hash files of the folder
were written as make writes them, so that make took them as current::

   views: 1666 input margins from 92598 path ends
   views: 1124 output arrivals
   views: 2790 arcs derated, 8 kept as written: {scan_en adc1_clk hold rise} ...
   compare_ports: output hold: model - netlist +0.00 to +0.00 ps, 0 of 281 outside 10 ps
   compare_ports: 1387 checks compared, 0 outside 10 ps
   views-check-ports: PASS at SS and FF

.. list-table:: Model slack less netlist slack (ps)
   :header-rows: 1

   * - Check
     - SS before
     - SS after
     - FF before
     - FF after
   * - inputs, setup
     - +10.30 to +488.99
     - +0.00 to +0.01
     - +6.43 to +359.19
     - -0.01 to +0.01
   * - inputs, hold
     - +10.63 to +30.36
     - +0.00
     - +6.64 to +20.92
     - +0.00
   * - outputs, setup
     - -14.39 to +13.14
     - +0.00 to +0.01
     - -2.99 to +12.67
     - +0.00
   * - outputs, hold
     - +56.23 to +94.52
     - +0.00
     - +31.63 to +54.50
     - +0.00
   * - checks outside 10 ps
     - 1,108 of 1,387
     - 0
     - 593 of 1,387
     - 0

The input setup rows before include the three resets (+463.8 to +489.0 ps at SS).

What the check does not see
---------------------------

The arcs are taken from the same parasitics and conditions that the check uses (ideal input
edges, 10 fF on the outputs), so the agreement above shows that the values reached the
model and that OpenSTA reads both clock-to-output arcs. It does not show the error at
other conditions. A trial on a copy of ``scripts/views/port_timing.tcl`` that puts a
``BUFx2_ASAP7_75t_R`` driver on every data input and 46.08 fF on every output, after the
views constraints and on both sides alike, timed 101 ports at SS (``PORT_TIMING_PORTS``
with ``adc0_code[1?]``, ``net_tx_flit[1?]``, ``dac0_data[1?]``, the other buses alike,
``rst_*``, ``scan_in*``, ``scan_out*`` and five single ports, 4 minutes)::

   compare_ports: input hold: model - netlist -12.06 to -2.77 ps, 1 of 50 outside 10 ps
   compare_ports: input setup: model - netlist +3.96 to +22.56 ps, 11 of 53 outside 10 ps
   compare_ports: output hold: model - netlist -0.10 to +3.12 ps, 0 of 48 outside 10 ps
   compare_ports: output setup: model - netlist +7.46 to +13.88 ps, 17 of 48 outside 10 ps
   compare_ports: FAIL scan_in[15] setup: netlist 1082.17 ps, model 1104.73 ps, off by +22.56 ps
   compare_ports: 199 checks compared, 29 outside 10 ps
   compare_ports: FAIL, the tables hold a subset of the ports

The input setup row holds the resets (+3.96 to +4.58 ps). The input arcs are scalars
taken at an ideal edge, so the slower edge of a driver lengthens the tile's input buffers
on the netlist only, and the setup of an input comes out optimistic and its hold
pessimistic. The output tables keep the driver's underated slope, 5.2 to 5.8 ps at 46 fF
by the SS model's own tables, and the rest of the output setup difference was not traced.
The same trial at FF (4 minutes) stayed within 10 ps::

   compare_ports: input hold: model - netlist -3.29 to -1.23 ps, 0 of 50 outside 10 ps
   compare_ports: input setup: model - netlist +1.80 to +5.30 ps, 0 of 53 outside 10 ps
   compare_ports: output hold: model - netlist -2.30 to +0.78 ps, 0 of 48 outside 10 ps
   compare_ports: output setup: model - netlist +4.12 to +8.54 ps, 0 of 48 outside 10 ps
   compare_ports: 199 checks compared, 0 outside 10 ps
   compare_ports: FAIL, the tables hold a subset of the ports

The Huasco tile integration guide, section "Port-timing tolerance", takes these figures as
the margin to keep. ``make views-check-ports`` does not time this condition, so it passes
with the SS errors above.

The eight hold arcs of ``scan_en`` and ``test_mode`` to the array clocks keep the tool's
values without derates, because the constraints make those paths false for hold. The clock
tree arcs are the tool's, without derates. Neither is timed by the check. The FF model was
not probed by hand, and no timer other than OpenSTA read the models.

One comment of ``flow/views.tcl`` was reworded after these runs. The patterns of
``PORT_TIMING_PORTS`` were changed after the full run so that brackets stand for
themselves. The trial used the new patterns, and the full run does not set the variable.

Input-to-output arcs of the test controls
-----------------------------------------

The release run's ``make views-check`` failed on one of the 1,387 port checks of the SS
model, the setup of ``test_mode`` (model 21.85 ps pessimistic), and passed at FF. These
runs read the release run's final database with its netlist, SPEF and abstract, linked
into ``build/views_dev/fix``. The checkout stood at 94f755c with the changed files in the
work tree.

The setup of ``test_mode`` was reported with ``-format full_clock_expanded`` on the
netlist with SPEF at SS and on the SS model in its wrapper, under ``constraints/views.sdc``.
Both end at ``scan_out[14]``, bounded by the ``set_max_delay`` of 5,000 ps less the output
delay of 1,250 ps and 75 ps of uncertainty:

.. list-table:: ``test_mode`` to ``scan_out[14]``, late rise at SS (ps)
   :header-rows: 1

   * - Figure
     - Netlist
     - Release model
   * - path
     - ``scan_out_enable_buffer`` (BUFx4, 16 loads), ``scan_out_gate_14`` (AND2x2),
       ``_27_`` (BUFx2), 13.06 fF at the port
     - combinational arc at 13.06 fF
   * - delay
     - 226.55 with the 5% derate
     - 248.40
   * - slack
     - 2823.45
     - 2801.60

At the pin's own capacitance of 3.06 fF the tool's table gives 215.76 ps, which is the
netlist delay at 13.06 fF without the derate (226.55 / 1.05). The table then adds the
BUFx2's delay from 3.06 to 13.06 fF on top (32.64 ps), so the 10 fF load is counted twice
and the derate is missing. Why ``write_timing_model`` measures this delay with the port
load in place was not traced. ``flow/views.tcl`` kept all 21 input-to-output arcs as
written: ``test_mode`` to ``scan_out[0]`` to ``scan_out[15]``, and ``scan_en`` to
``dac0_valid``, ``dac1_valid``, ``net_tx_valid``, ``net_rx_credit[0]`` and
``net_rx_credit[1]``.

A second fault of the script hid these arcs at the other ports. The margin loop left out
paths to outputs only when they were output delay ends, but the ``set_max_delay`` on
``test_mode`` and ``scan_en`` makes them path delay ends. So the setup arcs of
``test_mode`` to the array clocks and of ``scan_en`` to ``clk`` held an output path with its
output delay (1,476.55 ps = 1,250 + 226.55 ps for ``test_mode`` to ``adc0_clk``), and they
gave the netlist's slack by another arc. The release model's arc of ``scan_en`` to
``net_tx_valid`` was 10.00 ps optimistic (slack 2999.56 ps against 2989.56 ps), hidden in
this way.

The check had a fault of its own. ``scripts/views/port_timing.tcl`` took the first path
that ``find_timing_paths -group_path_count 1`` returns, but that command returns one path
for each path group, in the order of the groups, so an input that reaches several clocks
got the slack of its first group. On the netlist only ``scan_en`` setup changed with the
least slack of all groups: 3769.69 to 2989.56 ps at SS, 4057.63 to 3359.48 ps at FF.

Fix
~~~

In ``flow/views.tcl`` the margin loop now leaves out every path end at an output port, and
each input-to-output arc is timed again like a clock-to-output arc: the late and the early
delay from the input's arrival to the output at 10 fF with the derates, a late arc and an
early copy with ``when : "test_mode | !test_mode"`` (or ``scan_en``), each table shifted to
that delay. The hold of ``test_mode`` to ``scan_out[14]`` and ``scan_out[15]`` is a false
path (``clk`` to an array clock), so the early delay is taken with ``-unconstrained``. In
``scripts/views/port_timing.tcl`` each row gets the least slack of the returned paths.

Runs::

   VIEWS_VIEW=SS VIEWS_INPUT=/work/release/build/flow/final/huasco_tile.odb \
     VIEWS_SPEF=build/views_dev/fix/huasco_tile.spef VIEWS_PARASITICS=extracted \
     VIEWS_OUTPUT=build/views_dev/fix/huasco_tile_SS.lib.new \
     openroad -no_splash -no_init -exit -threads 2 flow/views.tcl

and the same for FF, both at once (16 minutes), then ``scripts/views/port_timing.tcl`` on
both sides at both corners, one thread each (10 minutes for the netlist), and
``compare_ports.py`` with ``--tolerance-ps 10``::

   views: 1666 input margins from 92578 path ends
   views: 1124 output arrivals
   views: 84 input-to-output delays
   views: 2874 arcs derated, 8 kept as written: {scan_en adc0_clk hold rise} ...

The 42 ends fewer than in the release run are the 21 output paths of the test controls
at both input edges.

.. list-table:: ``compare_ports``, model slack less netlist slack (ps)
   :header-rows: 1

   * - Check
     - SS release
     - SS fixed
     - FF release
     - FF fixed
   * - inputs, setup
     - -21.85 to +0.01, 1 of 414 outside
     - -0.01 to +0.01, 0 of 414
     - -6.05 to +0.01, 0 of 414
     - -0.01 to +0.01, 0 of 414
   * - inputs, hold
     - +0.00, 0 of 411
     - +0.00, 0 of 411
     - +0.00, 0 of 411
     - +0.00, 0 of 411
   * - outputs, setup and hold
     - +0.00, 0 of 562
     - +0.00, 0 of 562
     - +0.00, 0 of 562
     - +0.00, 0 of 562
   * - result
     - FAIL test_mode setup, off by -21.85 ps
     - PASS
     - PASS
     - PASS

The lines of the SS model, release and fixed, the FF lines alike apart from the figures
above::

   compare_ports: input setup: model - netlist -21.85 to +0.01 ps, 1 of 414 outside 10 ps
   compare_ports: FAIL test_mode setup: netlist 2823.45 ps, model 2801.60 ps, off by -21.85 ps
   compare_ports: 1387 checks compared, 1 outside 10 ps

   compare_ports: input setup: model - netlist -0.01 to +0.01 ps, 0 of 414 outside 10 ps
   compare_ports: 1387 checks compared, 0 outside 10 ps
   compare_ports: PASS

The fixed columns come from the fixed check on both sides. The release columns come from
the release run's tables, and the fixed check on the release models gave the same lines.

.. list-table:: Setup arcs of the test controls (ps)
   :header-rows: 1

   * - Arc
     - SS release
     - SS fixed
     - FF release
     - FF fixed
   * - ``test_mode`` to ``clk``
     - 1266.30
     - 1266.30
     - 758.57
     - 719.21
   * - ``test_mode`` to ``adc0_clk``
     - 1476.55
     - 521.22
     - 1376.16
     - 281.84
   * - ``test_mode`` to ``adc1_clk``
     - 1462.19
     - 593.37
     - 1368.82
     - 359.81
   * - ``scan_en`` to ``clk``
     - 1345.44
     - 954.53
     - 975.52
     - 428.79

A probe of the fixed SS model against the netlist on ``scan_en`` to ``net_rx_credit[0]``
and ``net_tx_valid`` and ``test_mode`` to ``scan_out[14]``, each edge late and early,
gave the same arrival on both sides in all twelve paths (851.55 ps late and 191.05 ps
early for the rise at ``scan_out[14]``).

To see the fixed check fail, a copy of the fixed SS model was given 30 ps more in the late
fall of ``scan_en`` to ``net_tx_valid``. The old check passed it, because it read the
``adc0_clk`` group of ``scan_en``. The fixed check failed it::

   compare_ports: FAIL scan_en setup: netlist 2989.56 ps, model 2959.56 ps, off by -30.00 ps

What was not checked
~~~~~~~~~~~~~~~~~~~~

``make views`` and ``make views-check`` were not run as targets. The design hash covers
``flow/views.tcl``, so make would extract the SPEF and write the abstract and netlist again,
and ``make views`` also writes the Vt mix from the main run's stage databases. The early
input-to-output arcs are not what the check reads at hold, because the worst hold of
both test controls ends at a register (-155.66 and -218.96 ps at SS). The model's output
slews stay the tool's underated driver tables (97.53 ps at ``scan_out[14]`` against
109.09 ps on the netlist). Whether the tool's clock-to-output tables carry the same double
load was not looked at, since the script shifts them to the timed arrival. The FF model
was not probed by hand, and the trial with drivers and 46.08 fF was not repeated. One
comment of ``flow/views.tcl`` was added after these runs.
