Clock tree with cloned gates
============================

This run built the core clock tree of the tile with ``flow/cts_next.tcl``, a new stage that
reads ``FLOW_INPUT`` and writes ``FLOW_OUTPUT`` like ``flow/cts.tcl`` and repairs timing the
same way (SDC read again with ``::clock_tree_built 1``, setup at SS, hold at FF with a
10 ps margin, legalizing, ``global_connect``). It read the legalized placement from before
scan stitching (``build/cts_next/old_detail_place.odb``, the input of the first tree) and
ran on 4 threads in 12.9 minutes::

   FLOW_INPUT=build/cts_next/old_detail_place.odb FLOW_OUTPUT=build/cts_next/huasco_tile.odb \
     openroad -no_splash -no_init -exit -threads 4 flow/cts_next.tcl

The script was run from a copy in ``build/cts_next`` that differs from the committed file
in one word of a comment. The checkout stood at 990649c. Every figure rests on placement
parasitics with clock wire estimated on M5.

The tree
--------

The stage changes the tree in four ways:

- Each of the 133 clock gates on ``clk`` is cloned once for every group of at most 24 of
  its flip-flops, and a group spans at most 30 um (width plus height). The 133 gates and
  801 clones are ``ICGx5_ASAP7_75t_L`` at the centre of their group and drive the
  flip-flops directly. No gate has a subtree of its own, so no delay chain is needed.
- The 3,703 free flip-flops are split the same way into 222 groups, each behind a
  ``BUFx5_ASAP7_75t_L``, so that they sit one cell below the tree as the gated ones do.
- Each SRAM gets a ``BUFx16f_ASAP7_75t_L`` just outside the edge that holds its clock pins.
- The tree below the trunk is built by the script from the leaves up: 117 leaf buffers
  (``BUFx16f``, at most 10 loads), 15 branch buffers (``BUFx24``, at most 8 loads) and
  4 quadrant buffers (``BUFx24``) on the root at the tile centre. The trunk is a
  ``BUFx12`` under the pin and the ``BUFx24`` root, with no buffer halfway.
  ``clock_tree_synthesis`` builds only the array clock trees, with the nets behind their
  eight gates listed in ``-clk_nets``.

After the tree is built, the gates and group buffers that are early at SS are stepped
down in size, inside LVT, as long as they stay below the 99th percentile of the gate
outputs (369.4 ps) and keep one drive unit for six flip-flops.

Results
-------

The tree misses both limits, by less than the first tree did. ``scripts/checks/clock_tree.tcl``
on the saved database gave exit status 1::

   clock_tree: 19569 register and macro clock pins, 16 of them on SRAMs
   clock_tree: 18251 sinks on clk, 1318 on other clocks or none
   clock_tree: mean late arrival 360.0 ps, spread of late arrivals 65.3 ps
   clock_tree: FAIL, insertion delay 376.5 ps is over 350.0 ps
   clock_tree: FAIL, skew 107.3 ps is over 80.0 ps

The stage itself reported::

   cts: clk        setup slow WNS -0.310085 ps  TNS -0.3 ps  failing endpoints 1
   cts: clk        hold  fast WNS 6.064732 ps  TNS 0.0 ps  failing endpoints 0
   cts: port registers at slow: 398 on clk, mean clk arrival 334.7 ps, worst offset -22.3 ps (u_net_rx/in_flit[24]$_DFF_P_)
   cts: port registers at fast: 398 on clk, mean clk arrival 222.6 ps, worst offset -13.8 ps (u_net_tx/net_tx_flit[33]$_SDFFE_PP0P_)
   cts: 2583 hold buffers

The port registers are those on timed paths from the network inputs and to the network,
DAC and scan outputs. Their arrival is taken midway between early and late, as the port
budgets take it. ``report_check_types`` listed no slew, capacitance or fanout violation.

.. list-table:: First tree and this run, placement parasitics
   :header-rows: 1

   * - Figure
     - First tree (``flow/cts.tcl``)
     - This run (``flow/cts_next.tcl``)
   * - insertion delay at SS (ps)
     - 615.7
     - 376.5
   * - skew at SS (ps)
     - 165.1
     - 107.3
   * - mean late arrival at SS (ps)
     - 545.9
     - 360.0
   * - spread of late arrivals at SS (ps)
     - 94.7
     - 65.3
   * - clk setup WNS at SS after repair (ps)
     - 3.8
     - -0.3 (one endpoint)
   * - clk hold WNS at FF after repair (ps)
     - 9.0
     - 6.1
   * - adc0_clk / adc1_clk hold WNS at FF (ps)
     - 10.1 / 10.3
     - 10.1 / 10.0
   * - adc0_clk / adc1_clk setup WNS at SS (ps)
     - 1160.9 / 1195.8
     - 1147.0 / 1170.9
   * - max-delay paths setup WNS at SS (ps)
     - 49.2
     - 65.2
   * - hold buffers
     - 5,506
     - 2,583
   * - design area (um2)
     - 21,887 (63%)
     - 20,977 (61%)
   * - stage run time
     - 12.5 min, 6 threads
     - 12.9 min, 4 threads

What sets the insertion
-----------------------

The latest sink is now a free flip-flop in the northwest, and the SRAM clock pins lie
inside the spread (340.7 to 367.6 ps late in the trial runs). The branch, from the sink
back to the port:

.. code-block:: none

   BUFx4_ASAP7_75t_L    clk_group_83     (43.4, 133.9)   371.5 ps   24 loads
   BUFx16f_ASAP7_75t_L  clk_leaf_43      (48.2, 126.4)   313.2 ps   10 loads
   BUFx24_ASAP7_75t_L   clk_branch_5     (34.0, 100.4)   267.5 ps    8 loads
   BUFx24_ASAP7_75t_L   clk_quadrant_1   (32.9,  57.2)   219.2 ps    4 loads
   BUFx24_ASAP7_75t_L   clk_trunk_root   (115.2, 78.0)   148.5 ps    4 loads
   BUFx12_ASAP7_75t_L   clk_trunk_pin    (208.5, 152.0)   46.3 ps    1 load

The trunk costs 148.5 ps from the port to the root output, 102.2 ps of it for the 170 um
from the pin buffer to the root (0.6 ps/um). That is the largest part, and the budget of 0.42 ps/um assumes the trunk
on M6/M7, while the stage and the check estimate every clock net on M5. The leg from the
root to a far quadrant buffer (103 um) costs 70.7 ps, and each stage below it 46 to 58 ps.

How the tree was chosen
-----------------------

Each variant below was built on the same placement and read with the check, without
timing repair:

.. list-table:: Tree variants at SS, before repair
   :header-rows: 1

   * - Variant
     - Insertion (ps)
     - Skew (ps)
   * - gates cloned, ``clock_tree_synthesis -no_insertion_delay`` on the root net
     - 451.8
     - 121.1
   * - as above with ``-sink_clustering_size 30 -sink_clustering_max_diameter 60 -sink_buffer_max_cap_derate 0.1``
     - 424.1
     - 121.4
   * - own leaf, branch and region levels, trunk buffer halfway
     - 406.8
     - 108.9
   * - no trunk buffer halfway, group span limit
     - 382.5
     - 99.6
   * - four quadrant buffers, gates sized by their number of flip-flops
     - 375.8
     - 107.0
   * - four quadrant buffers, full drive, then stepped down (this run)
     - 376.5
     - 107.3

With ``clock_tree_synthesis`` the binary H-tree put six buffers between the root and the
gates, and the builder moved the buffer that drives its root net to the centre, so a
trunk that ends halfway was not kept. ``-sink_clustering_size 30`` ran in this build
without STA-0562. The stepping down did not lower the skew, because the earliest sinks
sit behind early leaves, not behind fast gates. A trial that also stepped the early
leaf buffers down (``BUFx16f`` to ``BUFx6f``, up to the 95th percentile of the leaf
outputs) made the tree worse, with 387.0 ps of insertion and 115.3 ps of skew, so it is
not in the stage. Balancing by moving loads between leaves, and a trunk estimated and
routed on M6/M7, are the changes left to try.

Failed or unchecked
-------------------

Insertion delay (376.5 ps) and skew (107.3 ps) fail, and clk setup misses by 0.3 ps at one
endpoint after the last legalizing. So ``flow/cts_next.tcl`` is not ready to replace
``flow/cts.tcl``, although it reads and writes the same files. ``flow/cts.mk`` still
names ``flow/cts.tcl``, and ``make cts`` was not run with the new stage.

The scan-stitched placement was not used. At 17:40 UTC ``build/flow/detail_place/huasco_tile.odb``
was still dated 16:26, so every run here read the placement from before scan stitching.

An earlier full run stopped after repair, because this OpenSTA has no ``all_fanout``,
and it wrote no database. It also showed that with ``-clk_nets`` the nets behind the array
clocks' gates get no tree (1,569 ps slew at their flip-flops) unless they are listed,
which the stage now does. No routing, extraction or sign-off timing was run. The
clock-pin slew at typical, the check's figures at FF and the Vt mix were not read.

Taken into the flow
-------------------

Although it misses both limits, the stage replaced the first tree as ``flow/cts.tcl`` at
b2f3fe4, because it halves the insertion overshoot and the hold buffers. ``make
FLOW_DIR=build/flow2 cts`` then ran it on the scan-stitched placement of the RTL at
38f770b (8 threads, 595 s). The check gave 378.6 ps of insertion and 106.6 ps of skew
(exit status 1), and the stage reported::

   cts: clk        setup slow WNS 0.891509 ps  TNS 0.0 ps  failing endpoints 0
   cts: clk        hold  fast WNS -34.205307 ps  TNS -2051.1 ps  failing endpoints 319
   cts: port registers at slow: 424 on clk, mean clk arrival 333.7 ps, worst offset -27.1 ps
   cts: 10869 hold buffers

With the chains stitched, hold repair found 10,454 failing endpoints, most of them scan
inputs, where a flip-flop's output drives the next scan input directly and any skew
between the two leaves is a hold miss. It stopped with RSZ-0064 and 319 endpoints left.
