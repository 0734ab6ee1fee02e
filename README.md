# Huasco-IMC tile

Huasco-IMC is the digital compute tile of an analog in-memory inference accelerator.
One tile, `huasco_tile`, holds two in-order cores, a shared memory of two banks with a
valid bit and consumer count on every word, and a credit-based network port. Each core
streams its 128 INT8 inputs to an abutting 128 x 64 analog crossbar, accumulates the
returned ADC codes, and applies scale, bias and a piecewise-linear activation in its
vector unit. The tile is built in ASAP7 at 800 MHz without SLVT cells, with ten SRAM
macros, as one flat level.

![Routed tile](runs/routed.png)

The picture shows the cells of the routed tile of release 1.0 (runs/release_1_0.rst):
the shared-memory banks face each other in the middle of the south edge with their
attribute SRAMs above them, the receive-buffer SRAMs stand on the north edge, and each
core's instruction SRAM and register file stand at its outer edge. runs/clock_tree.png
shows the routed upper clock tree of the same run: the trunk from the clock pin at the
northeast corner to the root, and the eight spokes and their branches.

## Releases

| Release | Commit | Run that made its figures | Verdict |
|---|---|---|---|
| 1.0 | 91373a3, message "Release 1.0: README, specification, ..." | `make signoff` in a clean clone of 0e50ad7, 2026-12-23 00:33 to 02:56 UTC (runs/release_1_0.rst) | SIGNOFF FAIL (`clocks`), not signed off |
| 1.1 (not cut) | none; the attempt ran at a7d4683 | `make signoff` in a clone of ba1ba57 fast-forwarded before the ECO (runs/routed_balance.rst) | SIGNOFF FAIL (`slack` -0.8 ps, `electrical` 9 pins at FF), so no release |
| withdrawn | ac7050a, message "Release 1.0: the first make signoff ..." | `make signoff` at c0f3fbe (runs/release.rst) | SIGNOFF FAIL, then OPEN; superseded by 91373a3 and no release |

## Release 1.0: not signed off

Release 1.0 is the commit whose message begins "Release 1.0:", the second of two
commits that follow 0e50ad7 with this run's results. Its figures come from one `make
signoff SIGNOFF_RECORD=--record` in a fresh clone of 0e50ad7 with an empty `build/`
(00:33 to 02:56 UTC; runs/release_1_0.rst). The commits after 0e50ad7 change only
documents, run records, runs/signoff.csv, the pictures and the pending list, so no flow
stage's input differs from that run's. The hand-off views are the ones that run built.

**The tile is not signed off.** The sign-off command of that run ended `SIGNOFF FAIL
huasco_tile (not signed off): 27 passed; failed: clocks`, and the project's own check of
the routed clock tree failed. With the two misses on the pending list, the sign-off
command on the same database ends `SIGNOFF OPEN huasco_tile (not signed off): 28 passed;
open: clocks`, and `signoff run signoff/huasco_tile.toml --release` on it ends `SIGNOFF
FAIL huasco_tile (not signed off): 28 passed; failed: clocks`, because the release bars
allow no open item.

| Open miss | Release run | Best figure | Cause |
|---|---|---|---|
| Clock-pin slew at TT (sign-off `clocks`), limit 60 ps | 61.1 ps on 4 of 19,553 pins | 59.9 ps, 0 pins over (runs/spokes_whole.rst, ECO of 17e9558) | The four pins are loads of one clock-gate clone (ICGx5, 24 flip-flops, 79.0 ps at SS). The ECO steps the driver of every clock pin over 72 ps at SS one drive up, and this gate already had the strongest whole-drive ICG that the ECO may take. |
| Core clock insertion and skew at SS (own check, routed and extracted), limits 350 and 80 ps | 375.0 ps and 130.0 ps | 369.7 ps and 129.2 ps routed (runs/spokes_whole.rst); 308.0 and 76.3 ps after the tree, on the stage's estimate, in both runs | The routed wire from branch 4 to its leaves reads 12 to 51 ps and from branch 7 3 to 36 ps, against 4 to 18 ps on the other six branches, and the latest sink sits behind a delay buffer that balancing put in on the estimate. An incremental route of the global route stage moves branches 4 and 7 from M6/M7 under the wide clock rule to M4/M5 at minimum width. A probe that kept them on M6/M7 cut their leaf wire to at most 26 and 27 ps but made the spoke wires slower, and read 389.8 ps and 134.4 ps (runs/release_1_0.rst), so that move is not the whole cause. |

**A clean rebuild of the release 1.0 commit gave another result.** One `make signoff`
in a clean clone of 91373a3 with an empty `build/` (05:54 to 08:32 UTC) matched the
release run through the restitch stage and then differed from the global route stage's
repairs on. It ended `SIGNOFF FAIL huasco_tile (not signed off): 27 passed; failed:
clocks, electrical`, with other figures:

| Figure | Release run | Rebuild of 91373a3 |
|---|---|---|
| Global route stage, clk setup at SS and hold at FF | -34.1 ps and -22.0 ps, 1,087 hold buffers | -4.7 ps and -10.1 ps, 1,086 hold buffers |
| Sign-off verdict | FAIL on `clocks` (clock-pin slew) | FAIL on `clocks` (pending row with nothing under it) and `electrical` (slew 359.2 ps at SS on 3 pins) |
| Setup at SS, hold at FF | +7.6 ps, +1.5 ps | +24.7 ps, +5.9 ps |
| Clock-pin slew at TT | 61.1 ps | 59.6 ps |
| Own routed clock check, insertion and skew | 375.0 ps and 130.0 ps | 358.9 ps and 117.9 ps |
| IR drop, power | 1.53%, 27.52 mW | 1.53%, 27.50 mW |

runs/repeat.rst traces the difference to `repair_design` at eight threads, which gave one
of three results on the same database.

Everything else that the specification and the sign-off command set is met in the
release run: setup, hold, slew, capacitance, the port registers' skew, static drop,
DRC, LVS, equivalence, the bench on the RTL and on both netlists, coverage, mutants,
zero SLVT, the scan chains and the hand-off views. Setup (+7.6 ps) and hold at FF
(+1.5 ps) pass with little to spare.

## Targets

Figures are from the release run (runs/release_1_0.rst), `make signoff
SIGNOFF_RECORD=--record` in a clean clone of 0e50ad7, unless the row says otherwise.

| Target (the specification's) | Limit | Measured | Run and commit |
|---|---|---|---|
| Core clock setup at SS, routed and extracted, 5% OCV, 40 ps uncertainty | 1.25 ns, slack not negative | +7.6 ps | sign-off `slack`, release run, 0e50ad7 |
| Hold, routed and extracted | slack not negative | +1.5 ps at FF, +16.6 ps at TT, +23.1 ps at SS | sign-off `slack`, release run, 0e50ad7 |
| Network input delay, from the mean `clk` arrival | 560 ps | worst setup slack +319.6 ps at SS (`u_net_rx/in_flit[13]`) | `make paths` on the release run's database and sign-off parasitics (runs/paths_release_1_0.rst), 0e50ad7 |
| Network output delay | 560 ps | worst setup slack +149.5 ps at SS (`net_tx_flit[26]`) | same |
| DAC port output delay | 440 ps | worst setup slack +461.3 ps at SS (`dac1_data[60]`) | same |
| ADC input delay, from the mean arrival of each array clock | 1.0 ns | worst setup slack +1065.6 ps (`adc0_*`) and +1137.7 ps (`adc1_*`) at SS | same |
| Array clocks at SS | 2.5 ns | setup +940.9 ps (`adc0_clk`), +771.9 ps (`adc1_clk`) | ECO stage, flow's extraction, release run, 0e50ad7 |
| Sustained rate | at most 88 core cycles a MVM | 79.89 cycles (`bench_mvm_cycles`) | sign-off `bench`, release run, 0e50ad7 |
| Bench, coverage and mutants | every run passes; 90% of lines and branches; 26 of 30 and 14 of 20 mutants | every bench item passes; 100% of lines and of branches; 100% of mutants and of control mutants | sign-off `bench`, `coverage`, `mutants`, release run, 0e50ad7 |
| Bench on the netlists | every run passes | pass on the synthesized and on the final netlist, from four memory fills | sign-off `gatesim`, release run, 0e50ad7 |
| Core clock insertion delay at SS | 350 ps | 308.0 ps after the tree (estimate); **375.0 ps routed and extracted, missed** | `make check-clock-tree`, `make check-clock-tree-routed`, release run, 0e50ad7 |
| Core clock skew at SS (latest late less earliest early) | 80 ps | 76.3 ps after the tree (estimate); **130.0 ps routed and extracted, missed** | same checks |
| Clock-pin slew at TT | 60 ps | **61.1 ps, 4 of 19,553 pins over, missed** | sign-off `clocks`, release run, 0e50ad7 |
| Port registers against the mean `clk` arrival | sign-off's bound (62.5 ps) | 51.5 ps at SS | sign-off `clocks`, release run, 0e50ad7 |
| Slew, capacitance, fanout | the Liberty's and the SDC's | slew 316.7 ps worst at SS against 320 ps, no pin over; capacitance 17.89 fF worst against 23.04 fF; fanout not limited | sign-off `electrical`, release run, 0e50ad7 |
| Static IR drop per rail | 3% | 1.53% on VDD (9.63 mV), 1.14% on VSS (7.20 mV) | sign-off `ir`, release run, 0e50ad7 |
| Power at SS on the workload | (reported) | 27.52 mW: clock tree 4.10, registers 6.44, logic 5.62, SRAMs 11.36, of which leakage 0.94 | sign-off `power`, release run, 0e50ad7 |
| SLVT instances | 0 | 0 at synthesis, placement, clock tree, final stage and ECO | `make check-vt`, release run, 0e50ad7 |
| Starting utilization | 54% | 53.63% after rounding to whole rows | `make check-utilization`, release run, 0e50ad7 |
| Standard cells | bar 150,000 (planned size corrected to the count at freeze) | 95,639 at synthesis | sign-off `size`, release run, 0e50ad7 |
| Die outline | 36,190 to 36,200 um2 | 36,195 um2 (231.93 x 156.06 um) | sign-off `placement`, `goals`, release run, 0e50ad7 |
| Routing | no violation | 0 after the ECO's detailed route; 816,277 um of wire, 1,235,485 vias | ECO stage and sign-off `routing`, release run, 0e50ad7 |
| DRC | no class beyond a stock block's | no violation | sign-off `drc`, release run, 0e50ad7 |
| LVS, equivalence, RTL match, crossings, structure | pass | pass | sign-off, release run, 0e50ad7 |
| Scan chains | 16 | 16 chains restitched by clock leaf (14 on `clk`, one on each array clock); shift simulation of the restitched netlist passes on every chain | `make check-scan-shift`, release run, 0e50ad7 |
| No control output unknown after each reset (four-state simulation) | none unknown | none unknown in 641 checks on the synthesized netlist | `make check-four-state`, release run, 0e50ad7 |
| Hand-off views | LEF, Liberty and SDC usable alone; model ports within 10 ps of the netlist | pass: LEF, stand-alone SDC, and 0 of 1,387 port checks outside 10 ps at SS and at FF | `make views-check`, release run, 0e50ad7 |

## Sign-off

The `signoff` command installed on this machine is the project's sign-off, and a tool
that the project needs. Only its verdict SIGNOFF PASS signs the tile off. The project
writes no check of its own where `signoff` has one; its own scripts cover the scan shift,
the four-state reset simulation, the hand-off views and the targets that `signoff` does
not measure (starting utilization, zero SLVT at every stage, insertion delay and skew).
No item is a fault of the command itself, so there is no `tool:` row.

`make signoff` runs the sign-off command and the own checks and fails if either fails,
so the release run's `make signoff` failed, on the sign-off command (`clocks`) and on
`check-targets` (the routed clock tree). signoff/pending lists every open miss. The runs
before the release are in runs/table.csv; the whole run before it (runs/spokes_whole.rst),
built in one checkout at successive commits, reached SIGNOFF PASS with 29 checks and
only the own clock tree row pending, and missed the same insertion and skew targets.

The first whole run from a clean checkout (runs/release.rst, `make signoff` at c0f3fbe)
was at first called release 1.0. It ended SIGNOFF FAIL and then SIGNOFF OPEN with ir,
drc, slack, clocks, electrical and record open, and its RTL lacks the change below.
Release 1.0 is the commit described above, which supersedes it.

## Since release 1.0

The flow at this commit differs from release 1.0 in four ways, and one whole run has
been made with it (runs/routed_balance.rst). **It did not pass sign-off, so release 1.1
was not cut, and release 1.0 remains the latest release, not signed off.**

- Every resizer repair runs on one thread. At eight threads `repair_design` gave one of
  three results on the same database, which is why a clean rebuild of release 1.0 gave
  another verdict (runs/repeat.rst). Two builds of the new flow from empty folders gave
  the same databases, DEF and timing through the final stage and the ECO.
- The global route stage holds the upper clock tree in place after balancing, so that
  branches 4 and 7 stay on M6/M7 under the wide rule.
- The ECO balances the core clock on extracted wire before its repairs and logs the late
  arrivals per branch before and after. It may step a clock gate to `ICGx8DC`, sizes
  slew drivers until no pin is over, and splits tie nets of more than 16 loads.
- `make paths` writes the five worst setup and hold paths and each port budget's worst
  path (runs/paths_release_1_0.rst for release 1.0).

In that run the clock-pin slew at TT read 57.3 ps (closed), the routed clock check read
352.4 ps and 106.9 ps against 350 and 80 ps (375.0 and 130.0 in release 1.0), and the
sign-off command ended `SIGNOFF FAIL huasco_tile (not signed off): 26 passed; failed:
slack, electrical`: setup -0.8 ps at SS on one endpoint, and 9 clock-gate SE pins at
330.8 ps at FF on tie nets that the tie split grouped by row. signoff/pending lists
these misses.

The sign-off command's `clock_skew_ns` (61.5 ps in that run) is the spread of the
midpoints between early and late arrival over the flip-flops only, while the project's
check takes the latest late arrival less the earliest early one over flip-flops and SRAM
pins (specification, Skew figures).

## Since the first whole run

- The bench gained the reset cases that the design review listed as gaps: an array reset
  on an idle core, a status request and an ADC beat in the first cycle after each array
  reset, and a start as the first flit after `rst_n` while the banks clear their
  attributes (doc/design_review.rst, Reset cases). One of them failed on the RTL of the
  first whole run, which left a stopped core's error code at 0 after an array reset, and
  the RTL was changed. Release 1.0 has that RTL, and the release run's `gatesim` passes
  every case on the final netlist.
- The clock tree has eight spoke buffers beside the root and a rule of three times the
  minimum width on its upper nets; the global route stage balances it again on the route
  of the whole design (runs/spokes.rst).
- The global route stage's hold repair is bounded by its buffer count, and the ECO's is
  bounded and called again at zero margin.
- The ECO routes every signal net again on its guide after its repairs, and sign-off,
  the views and the routed clock check read its database.
- Sign-off takes the SRAMs' power from the specification, through run-time copies of the
  kit's SRAM Liberty.
- 17e9558 sizes up, in the ECO, the drivers of clock pins over 72 ps at SS and of pins
  that `repair_design` leaves over their slew limit.

## RTL freeze

The RTL was frozen at 38f770b. One change followed, with its reason in its commit:
95a3668 holds `net_tx_valid`, `net_rx_credit` and both DAC valids inactive while
`scan_en` is high, because the final-netlist bench failed. After the first whole run a
second change sets error code 3 when an array reset meets a core that is already
stopped, because a new bench case of `reset_array` failed against the specification's
Resets section. The outline of the freeze, 231.93 x 156.06 um, is a goal of the design,
and release 1.0 has it (36,195 um2).

## Using the repository

You need the tools of this machine: Verilator, Yosys with `read_slang`, OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), the ASAP7 platform, Python 3, `rumur` (Debian)
for the protocol models, and `signoff`. The `signoff` command is the project's
sign-off: only its verdict SIGNOFF PASS signs the tile off, and the project writes no
check of its own where `signoff` has one.

| Command | What it does |
|---|---|
| `make` | The tile from RTL to GDS and the hand-off views, each stage saving its database under `build/flow` |
| `make test` | The test command, as CI runs it: regenerates the test cases and compares them, runs the bench, coverage and mutants in `signoff`, the flow through global placement with the floorplan and scan check, and `signoff run --early` on the placed database |
| `make signoff` | Rebuilds the tile to GDS, runs the whole `signoff run signoff/huasco_tile.toml` beside the views and the own checks, and names every failure (outside CI) |
| `make bench` | The bench on the RTL through `signoff` |
| `make model` | The two Murphi protocol models and their broken variants (outside CI) |
| `make place` | The flow through detailed placement: synthesis, floorplan, taps, grid, scan swap, global placement, repair, scan stitching, legalizing |
| `make cts` | The clock tree stage and the own check of insertion delay and skew |
| `make restitch` | Restitches the scan chains in clock-leaf order on the built tree |
| `make gds` | Global and detailed routing, fill and the stream-out to `build/flow/final/huasco_tile.gds` |
| `make views` | LEF abstract, SS and FF Liberty (one corner a session, port arcs timed again with the sign-off derates), netlist, SPEF, stand-alone SDC and the Vt mix of every stage, in `build/flow/views` |
| `make views-check` | Checks the LEF against the GDS and the pin plan, loads the SDC alone with the kit's views, and compares every port of each model with the netlist |
| `make eco` | A timing ECO on the routed database: driver sizing for slew, repair with locked cells, incremental global routing, detailed routing of every signal net on its guide, fill and its own stream-out |
| `make check-targets` | Own checks of the targets that `signoff` does not measure: starting utilization, zero SLVT at every stage, insertion delay and skew after the tree and on the routed database |
| `make check-scan-shift` | Flushes a pattern through each of the 16 restitched scan chains |
| `make check-four-state` | A four-state Icarus simulation of the synthesized netlist: no control output unknown after each reset |
| `make lint` | Verilator lint of the RTL |

`build/` is not committed. Every result is rebuilt from committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `macros/` | behavioural models of the four SRAM macros |
| `tb/` | the self-checking tile testbench; `tb/unit/` holds the unit benches |
| `model/` | the reference model, the case generator and the Murphi protocol models |
| `tests/cases/` | generated test inputs and expected results |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow's SDC |
| `flow/` | ORFS synthesis settings and the project's own OpenROAD stages |
| `scripts/` | technology set-up, Vt-mix report and the floorplan check |
| `signoff/` | the sign-off configuration and the locked limits |
| `doc/` | specification, interface, design review and protocol models |
| `runs/` | the table of runs, a record of each run that decided something, and the layout picture |
