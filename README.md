# Huasco-IMC tile

Huasco-IMC is the digital compute tile of an analog in-memory inference accelerator.
One tile, `huasco_tile`, holds two in-order cores, a shared memory of two banks with a
valid bit and consumer count on every word, and a credit-based network port. Each core
streams its 128 INT8 inputs to an abutting 128 x 64 analog crossbar, accumulates the
returned ADC codes, and applies scale, bias and a piecewise-linear activation in its
vector unit. The tile is built in ASAP7 at 800 MHz without SLVT cells, with ten SRAM
macros, as one flat level.

![Routed tile](runs/routed.png)

The picture shows the cells of the routed tile of release 1.0 (runs/release.rst): the
shared-memory banks face each other in the middle of the south edge with their attribute
SRAMs above them, the receive-buffer SRAMs stand on the north edge, and each core's
instruction SRAM and register file stand at its outer edge. runs/clock_tree.png shows the
upper clock tree over the SRAMs.

## Status

Release 1.0 is built by `make signoff` from a clean checkout (runs/release.rst). It is
**not signed off**: the whole sign-off run ended SIGNOFF FAIL, with drc failed on 48
markers that the pending list did not hold yet and ir, slack, clocks, electrical and
record open, and the own clock tree and view checks failed. With the drc row added to
the pending list, a second whole run on the same database at 78113de ended SIGNOFF
OPEN. Every miss stands in `signoff/pending` with its figure and cause:

| Open miss | Best figure | Cause, and attempts recorded |
|---|---|---|
| Hold at FF and TT | -38.9 ps on 185 endpoints at FF, -13.0 ps on 14 at TT (was -132.6 ps on 2,070) | Mostly the banks' SRAM write-data pins and scan inputs after extraction. Hold repair at global route (runs/restitch.rst) left 8 endpoints at -7.9 ps on its estimate, and the ECO that cleared all of them on the flow's extraction did not route (runs/eco_first.rst). |
| Setup at SS | -4.0 ps on 1 of 41,047 endpoints (was -56.0 ps on 18) | A DMA receive-engine path; the global-route estimate now reads within 5 ps of extraction (runs/estimate.rst), and the ECO that would close it did not route. |
| Static IR drop | 4.22% on VDD, 3.88% on VSS, limit 3% | Worst at the SRAM supply pins near the east and west edges and the north corners, outside the rows and columns of bump sites (runs/drop_vdd.png). The SRAM power is also counted twice: the kit's SRAM views give 36 mW of their own on top of the 11 mW that the specification assigns. |
| Clock-pin slew at TT | 88.6 ps on 5 of 19,553 pins, limit 60 ps | One routed leaf net of the DMA send engine is longer than the tree stage's estimate, which read 50.1 ps. |
| Slew at SS | 377.7 ps on 40 pins in the receive buffer, limit 320 ps | Left by repair at global route on extracted wire; the ECO would repair them. |
| Clock insertion and skew (own check) | after the tree: insertion 296.9 ps passes, skew 85.3 ps; routed and extracted: 399.1 ps and 164.5 ps (limits 350 and 80 ps) | The stage balances on a route of the clock nets alone, and the full route lengthens and spreads the leaves. About 30 ps of each skew is the spread between early and late derates. Three trees are recorded (runs/cts_first.rst, runs/cts_next.rst, runs/cts_routed.rst). |
| DRC | 48 markers of M6.W.3 (M6 width an even multiple of its minimum) | The only new M6 shapes since the first routed tile are the upper clock tree's double-width rule (64 nm) and its vias; a width of three times the minimum would avoid the rule. The markers' shapes were not read. |
| Hand-off model port timing (own check) | 1 of 1,387 SS checks outside 10 ps (`test_mode` setup, 21.9 ps pessimistic); FF passes | The test controls' arcs through the output gates are kept as the model writer wrote them (runs/views_ports.rst). |
| Figure record | the rebuilt tile's figures differ from runs/signoff.csv by more than 2% | The next run with `--record` writes them. |

Since the first routed tile, these misses were closed at their cause: the final netlist
now passes all 11 bench runs (the stitching stage gates `scan_out` with `test_mode`, and
the RTL holds the transfer starts inactive during shift), power is measured, the grid's
via stacks pass the deck (runs/grid_drc.rst), the capacitance limit and the port-register skew
pass, and hold went from -132.6 ps on 2,070 endpoints to -38.9 ps on 185
after the chains were restitched by clock leaf (runs/restitch.rst). The global-route
estimate now holds within 5 ps of extraction (runs/estimate.rst).

## Targets

Figures are from the release run at c0f3fbe (flow inputs of b1ae8f1) unless the row says
otherwise.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Core clock setup at SS, routed and extracted, 5% OCV, 40 ps uncertainty | 1.25 ns, slack not negative | -4.0 ps on 1 of 41,047 endpoints, missed | sign-off `slack` |
| Hold, routed and extracted | slack not negative | -38.9 ps at FF on 185 endpoints, -13.0 ps at TT on 14, missed; +6.6 ps at SS | sign-off `slack` |
| Array clocks at SS | 2.5 ns | setup +955.8 ps (`adc0_clk`), +730.9 ps (`adc1_clk`) | final stage, flow's extraction |
| Sustained rate | at most 88 core cycles a MVM | 79.89 cycles (`bench_mvm_cycles`) | sign-off `bench` |
| Bench, coverage and mutants | every run passes; 90% of lines and branches; 26 of 30 and 14 of 20 mutants | 11 of 11 runs; 100% of lines and of branches; 30 of 30 and 20 of 20 | sign-off `bench`, `coverage`, `mutants` |
| Bench on the netlists | every run passes | 11 of 11 on the synthesized and on the final netlist, from four initial fills each | sign-off `gatesim` |
| Core clock insertion delay at SS | 350 ps | 296.9 ps after the tree (estimate); 399.1 ps routed and extracted, missed | `make check-clock-tree`, `make check-clock-tree-routed` |
| Core clock skew at SS (latest late less earliest early) | 80 ps | 85.3 ps after the tree (estimate); 164.5 ps routed and extracted, missed | same checks |
| Clock-pin slew at TT | 60 ps | 88.6 ps on 5 of 19,553 pins, missed | sign-off `clocks` |
| Port registers against the mean `clk` arrival | sign-off's bound | pass at every corner | sign-off `clocks` |
| Slew, capacitance, fanout | the Liberty's and the SDC's | slew 377.7 ps on 40 pins at SS against 320 ps, missed; capacitance and fanout pass | sign-off `electrical` |
| Static IR drop per rail | 3% | 4.22% on VDD (26.6 mV), 3.88% on VSS (24.4 mV), missed | sign-off `ir` |
| Power at SS on the workload | (reported) | 62.9 mW: clock tree 3.8, registers 6.4, logic 5.5, SRAMs 47.1, of which leakage 2.2 | sign-off `power` |
| SLVT instances | 0 | 0 at synthesis, placement, clock tree and the final database (the ECO did not complete) | `make check-vt` |
| Starting utilization | 54% | 53.7% after rounding to whole rows | `make check-utilization` |
| Standard cells | bar 150,000 (planned size corrected to the count at freeze) | 95,757 at synthesis | sign-off `size` |
| Die outline | 36,190 to 36,200 um2 | 36,195 um2 (231.93 x 156.06 um) | sign-off `placement`, `goals` |
| Routing | no violation | 0 after detailed routing; 799,563 um of wire, 1,213,851 vias | detailed route stage, sign-off `routing` |
| DRC | no class beyond a stock block's | 48 markers of M6.W.3, missed; the grid's M6.W.2 and V7.M7.EN.1 markers are gone | sign-off `drc` |
| LVS, equivalence, RTL match, crossings, structure | pass | pass | sign-off |
| Scan chains | 16 | 16 chains restitched by clock leaf (14 on `clk`, one on each array clock); shift simulation of the restitched netlist passes on every chain (lengths 1,275 to 1,320 and 657) | `make check-scan-shift` |
| No control output unknown after each reset (four-state simulation) | none unknown | none unknown in 641 checks on the synthesized netlist | `make check-four-state` |
| Hand-off views | LEF, Liberty and SDC usable alone; model ports within 10 ps of the netlist | LEF and SDC pass; ports pass at FF and miss at SS on 1 of 1,387 checks (`test_mode` setup, 21.9 ps pessimistic) | `make views-check` |


## Sign-off

The `signoff` command installed on this machine is the project's sign-off, and a tool
that the project needs. Only its verdict SIGNOFF PASS signs the tile off. The project
writes no check of its own where `signoff` has one; its own scripts cover the scan shift,
the four-state reset simulation, the hand-off views and the targets that `signoff` does
not measure (starting utilization, zero SLVT at every stage, insertion delay and skew).
No item is a fault of the command itself, so there is no `tool:` row.

`make signoff` at c0f3fbe, from a clean checkout (runs/release.rst), ended SIGNOFF FAIL
with 23 checks passed, drc failed on 48 markers of M6.W.3 that the pending list did not
hold yet, and ir, slack, clocks, electrical and record open. The same run repeated on
the same database at 78113de, with that row added, ended SIGNOFF OPEN with 23 checks
passed and ir, drc, slack, clocks, electrical and record open. The own checks
of that run: utilization, Vt mix, scan shift and four-state simulation pass, the clock
tree check fails as above, and the view check passes the LEF and the stand-alone SDC
and misses one of 1,387 port checks of the SS model (`test_mode` setup, 21.9 ps
pessimistic).

The ECO stage (`make eco`) is written and its repair works, but its detailed route did
not converge on the release database (runs/eco_first.rst), so the sign-off reads the
final stage's database and the ECO's Vt mix is not in the report.

## Since release 1.0

The bench gained the reset cases that the design review listed as gaps: an array reset
on an idle core, a status request and an ADC beat in the first cycle after each array
reset, and a start as the first flit after `rst_n` while the banks clear their
attributes (doc/design_review.rst, Reset cases). One of them failed on the RTL of 1.0,
which left a stopped core's error code at 0 after an array reset, and the RTL was changed.
With that change the bench passes all 11 runs on the RTL, with 100% of lines and of
branches and 30 of 30 mutants caught (20 of 20 in control logic), from `signoff run
--only lock,design,bench,coverage,mutants` on a work tree of the change. The layout of
release 1.0 has the earlier RTL, and no flow has been run since.

## Work after release 1.0 that no whole run has completed

The flow at the head of this repository differs from the one that built release 1.0:
the clock tree has eight spoke buffers beside the root and a wide rule of three times
the minimum width on its upper nets, the global route stage balances the tree again on
the route of the whole design, the ECO stage reads the final stage's SPEF and locks the
unchanged cells, sign-off reads the ECO database, and the SRAMs' power in sign-off is
the specification's, through run-time copies of the kit's SRAM Liberty. A clean run of
this flow (runs/spokes.rst) completed synthesis, placement, the clock tree and the
restitch, but its global route stage did not converge: its hold repair stopped gaining
at about 680 buffers and went on adding one buffer an iteration, and it was stopped.
Its tree also spread the gate outputs over 67 ps before the derates, so the skew miss
stands. The figures in this README are therefore still those of release 1.0, and the
head has no layout, views or sign-off verdict of its own. A probe of power and drop on
the release database with the specification's SRAM power read 27.14 mW and 1.35% of
drop (runs/spokes.rst); the drop row stays pending until a whole run confirms it.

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
| `make eco` | A timing ECO on the routed database: repair with locked cells, incremental routing, fill and its own stream-out (its routing does not converge yet) |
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
