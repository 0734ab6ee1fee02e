# Huasco-IMC tile

Huasco-IMC is the digital compute tile of an analog in-memory inference accelerator.
One tile, `huasco_tile`, holds two in-order cores, a shared memory of two banks with a
valid bit and consumer count on every word, and a credit-based network port. Each core
streams its 128 INT8 inputs to an abutting 128 x 64 analog crossbar, accumulates the
returned ADC codes, and applies scale, bias and a piecewise-linear activation in its
vector unit. The tile is built in ASAP7 at 800 MHz without SLVT cells, with ten SRAM
macros, as one flat level.

![Routed tile](runs/routed.png)

The picture shows the cells of the routed tile of the last whole run (runs/spokes_whole.rst):
the shared-memory banks face each other in the middle of the south edge with their
attribute SRAMs above them, the receive-buffer SRAMs stand on the north edge, and each
core's instruction SRAM and register file stand at its outer edge. runs/clock_tree.png
shows the routed upper clock tree of the same run: the trunk from the clock pin at the
northeast corner to the root, and the eight spokes and their branches.

## Status

The tile's last whole run (runs/spokes_whole.rst) built it from an empty `build/` and
ran `make signoff` twice in the same checkout: at ea87b29, and then with the ECO of
17e9558, which sizes up the drivers of slow clock pins and of the last slew misses. In
the second, every sign-off check passes; the sign-off command on that database with the
pending list of this commit ends SIGNOFF PASS (29 checks passed). The project's own check of the routed
clock tree still fails on insertion delay and skew, so the tile misses two of the
specification's targets:

| Open miss | Best figure | Cause, and attempts recorded |
|---|---|---|
| Clock insertion and skew (own check) | routed and extracted: 369.7 ps and 129.2 ps (limits 350 and 80 ps); after the tree, on the stage's estimate: 308.0 and 76.3 ps, within them | The full route lengthens the branch and leaf nets unevenly (branch 4 to leaf 52 reads 108 ps of wire), and the latest sink sits behind a delay buffer that balancing put in on the estimate. Four trees are recorded (runs/cts_first.rst, runs/cts_next.rst, runs/cts_routed.rst, runs/spokes.rst with runs/spokes_whole.rst); balancing on routed parasitics has not been tried. |

Closed at their cause since release 1.0, in that run: setup (+10.3 ps at SS, was
-4.0 ps) and hold (+6.4 ps at FF, was -38.9 ps on 185 endpoints) after an ECO on the
routed tile that now routes clean, static IR drop (1.45% on VDD and 1.16% on VSS, was
4.22% and 3.88%) with the SRAMs' power as the specification gives it, the M6.W.3
markers (none, with a clock rule of three times the minimum width), the clock-pin slew
at TT (59.9 ps, was 88.6 ps on 5 pins) and the slew at SS (319.1 ps, was 377.7 ps on 40
pins) by driver sizing in the ECO, the hand-off models' port timing, and the figure
record. The clock-pin slew and the slew pass by 0.1 ps and 0.9 ps. No release was made
from this run; release 1.0 stays as it was (runs/release.rst).

## Targets

Figures are from `make signoff` with the ECO of 17e9558 (runs/spokes_whole.rst, section
"Second ECO and sign-off"), unless the row says otherwise.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Core clock setup at SS, routed and extracted, 5% OCV, 40 ps uncertainty | 1.25 ns, slack not negative | +10.3 ps | sign-off `slack` |
| Hold, routed and extracted | slack not negative | +6.4 ps at FF, +16.6 ps at TT, +21.0 ps at SS | sign-off `slack` |
| Array clocks at SS | 2.5 ns | setup +940.8 ps (`adc0_clk`), +768.2 ps (`adc1_clk`) | ECO stage, flow's extraction |
| Sustained rate | at most 88 core cycles a MVM | 79.89 cycles (`bench_mvm_cycles`) | sign-off `bench` |
| Bench, coverage and mutants | every run passes; 90% of lines and branches; 26 of 30 and 14 of 20 mutants | every bench item passes; 100% of lines and of branches; 100% of mutants and of control mutants | sign-off `bench`, `coverage`, `mutants` |
| Bench on the netlists | every run passes | pass on the synthesized and on the final netlist | sign-off `gatesim` |
| Core clock insertion delay at SS | 350 ps | 308.0 ps after the tree (estimate); 369.7 ps routed and extracted, missed | `make check-clock-tree`, `make check-clock-tree-routed` |
| Core clock skew at SS (latest late less earliest early) | 80 ps | 76.3 ps after the tree (estimate); 129.2 ps routed and extracted, missed | same checks |
| Clock-pin slew at TT | 60 ps | 59.9 ps, 0 of 19,553 pins over | sign-off `clocks` |
| Port registers against the mean `clk` arrival | sign-off's bound (62.5 ps) | 38.2 ps at SS | sign-off `clocks` |
| Slew, capacitance, fanout | the Liberty's and the SDC's | slew 319.1 ps worst at SS against 320 ps, no pin over; capacitance and fanout pass | sign-off `electrical` |
| Static IR drop per rail | 3% | 1.45% on VDD (9.11 mV), 1.16% on VSS (7.33 mV) | sign-off `ir` |
| Power at SS on the workload | (reported) | 27.51 mW: clock tree 4.10, registers 6.45, logic 5.61, SRAMs 11.36, of which leakage 0.94 | sign-off `power` |
| SLVT instances | 0 | 0 at synthesis, placement, clock tree, final stage and ECO | `make check-vt` |
| Starting utilization | 54% | 53.63% after rounding to whole rows | `make check-utilization` |
| Standard cells | bar 150,000 (planned size corrected to the count at freeze) | 95,639 at synthesis | sign-off `size` |
| Die outline | 36,190 to 36,200 um2 | 36,195 um2 (231.93 x 156.06 um) | sign-off `placement`, `goals` |
| Routing | no violation | 0 after the ECO's detailed route; 815,262 um of wire, 1,234,727 vias | ECO stage, sign-off `routing` |
| DRC | no class beyond a stock block's | no violation | sign-off `drc` |
| LVS, equivalence, RTL match, crossings, structure | pass | pass | sign-off |
| Scan chains | 16 | 16 chains restitched by clock leaf (14 on `clk`, one on each array clock); shift simulation of the restitched netlist passes on every chain | `make check-scan-shift` |
| No control output unknown after each reset (four-state simulation) | none unknown | none unknown in 641 checks on the synthesized netlist | `make check-four-state` |
| Hand-off views | LEF, Liberty and SDC usable alone; model ports within 10 ps of the netlist | pass: LEF, stand-alone SDC, and 0 of 1,387 port checks outside 10 ps at SS and at FF | `make views-check` |

## Sign-off

The `signoff` command installed on this machine is the project's sign-off, and a tool
that the project needs. Only its verdict SIGNOFF PASS signs the tile off. The project
writes no check of its own where `signoff` has one; its own scripts cover the scan shift,
the four-state reset simulation, the hand-off views and the targets that `signoff` does
not measure (starting utilization, zero SLVT at every stage, insertion delay and skew).
No item is a fault of the command itself, so there is no `tool:` row.

In the run of runs/spokes_whole.rst, `make signoff SIGNOFF_RECORD=--record` at ea87b29
ended SIGNOFF FAIL with 23 checks passed (ir, drc, slack and record failed only because
their pending rows no longer held anything; clocks and electrical open), and SIGNOFF
OPEN with 27 passed once those rows were taken out. `make signoff
SIGNOFF_RECORD=--record` with the ECO of 17e9558 then ended SIGNOFF FAIL with 26 passed
and clocks and electrical failed only because their pending rows no longer held
anything. With those rows taken out too, the sign-off command on the same database
(`signoff run signoff/huasco_tile.toml --out build/signoff/huasco_tile_verdict -j 8`)
ended `SIGNOFF PASS huasco_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults` (22:19 to 22:40). In both `make signoff` runs the own checks passed except the
routed clock tree check, which `make signoff` reports as a failure. The database was
built in one checkout whose stages ran at successive commits (each stage on the
committed content of its inputs, the ECO last at 17e9558); no single `make signoff`
from a clean checkout of this commit has been run. On the same database,
`signoff run signoff/huasco_tile.toml --release --out build/signoff/huasco_tile_release`
(22:45 to 23:11) also ended `SIGNOFF PASS huasco_tile: 29 passed`. No release was cut
from it, because the own clock tree check fails and the run was not one clean `make
signoff`.

Release 1.0 (runs/release.rst, `make signoff` at c0f3fbe) ended SIGNOFF FAIL and then
SIGNOFF OPEN with ir, drc, slack, clocks, electrical and record open; its figures are in
that record.

## Since release 1.0

- The bench gained the reset cases that the design review listed as gaps: an array reset
  on an idle core, a status request and an ADC beat in the first cycle after each array
  reset, and a start as the first flit after `rst_n` while the banks clear their
  attributes (doc/design_review.rst, Reset cases). One of them failed on the RTL of 1.0,
  which left a stopped core's error code at 0 after an array reset, and the RTL was
  changed. The run of runs/spokes_whole.rst has that RTL.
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
  that `repair_design` leaves over their slew limit; this closed the clock-pin slew and
  the slew.

## RTL freeze

The RTL was frozen at 38f770b. One change followed, with its reason in its commit:
95a3668 holds `net_tx_valid`, `net_rx_credit` and both DAC valids inactive while
`scan_en` is high, because the final-netlist bench failed. After release 1.0 a second
change sets error code 3 when an array reset meets a core that is already stopped,
because a new bench case of `reset_array` failed against the specification's Resets
section. The outline of
the freeze, 231.93 x 156.06 um, is a goal of the design, and release 1.0 has it
(36,195 um2).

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
