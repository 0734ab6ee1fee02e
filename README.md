# Huasco-IMC tile

Huasco-IMC is the digital compute tile of an analog in-memory inference accelerator.
One tile, `huasco_tile`, holds two in-order cores, a shared memory of two banks with a
valid bit and consumer count on every word, and a credit-based network port. Each core
streams its 128 INT8 inputs to an abutting 128 x 64 analog crossbar, accumulates the
returned ADC codes, and applies scale, bias and a piecewise-linear activation in its
vector unit. The tile is built in ASAP7 at 800 MHz without SLVT cells, with ten SRAM
macros, as one flat level.

![Routed tile](runs/routed.png)

The picture is the routed and filled tile (runs/route_first.rst): the shared memory
banks face each other in the middle of the south edge with their attribute SRAMs above
them, the receive-buffer SRAMs stand on the north edge, and each core's instruction
SRAM and register file stand at its outer edge.

## Status

The tile has been taken through every stage once: synthesis, floorplan, grid, scan
swap, placement, repair, scan stitching, clock tree, global and detailed routing, fill,
stream-out and the hand-off views, followed by a whole `signoff run`. It is not signed
off. The misses of that run stand in `signoff/pending`, each with its figure, and the
run is recorded in runs/route_first.rst and runs/table.csv. The main ones are the clock
tree (over its insertion and skew limits), hold at FF on scan inputs, a few setup
endpoints, and the netlist simulations, in which the bench's checks of the scan outputs
and of quiet ports during shift hold for the RTL but not for the stitched netlist. The
last also stops the power and drop checks, which need the workload to pass on the final
netlist.

| Target (the specification's) | Limit | Measured | Run and commit |
|---|---|---|---|
| Core clock setup at SS, routed, 5% OCV, 40 ps uncertainty | 1.25 ns, slack not negative | WNS -56.0 ps on 18 endpoints (flow's own extraction) | final stage, runs/route_first.rst |
| Hold at FF, routed | slack not negative | clk WNS -132.6 ps on 2,044 endpoints, most of them scan inputs; adc0_clk -20.0 ps | same run |
| Array clocks setup at SS, routed | 2.5 ns | WNS +974.6 ps (adc0_clk), +813.8 ps (adc1_clk) | same run |
| Sustained rate | at most 88 core cycles a MVM | 79.89 cycles (`bench_mvm_cycles`) | `bash .ci/run` in a fresh clone at f3fc29f |
| Bench, coverage and mutants | every run passes; 90% of lines and branches; 26 of 30 and 14 of 20 mutants | 11 of 11 runs; 100% of lines and of branches; 28 of 30 and 20 of 20 | same CI run |
| Bench on the netlists | every run passes | synthesized netlist: 11 of 11; final netlist: 0 of 11 | whole sign-off run, runs/route_first.rst |
| SLVT instances | 0 | 0 at synthesis, placement, clock tree and the final database | `make check-vt`, runs/route_first.rst |
| Starting utilization | 54% | 53.7% after rounding to whole rows | `make check-utilization` |
| Standard cells | about 50,000 | 96,006 at synthesis, with `LANES` = 2 | RTL freeze, below |
| Insertion delay and skew of `clk` at SS | 350 ps, 80 ps | 378.6 ps and 106.6 ps, missed | `make cts`, runs/cts_next.rst |
| Port registers against the mean `clk` arrival | sign-off's bound | worst -27.1 ps at SS, -18.3 ps at FF (placement parasitics) | same run |
| Routing | no violation | 0 after detailed routing, 780,650 um of wire, nothing above M7 | runs/route_first.rst |
| No control output unknown after each reset (four-state simulation) | none unknown | none unknown in 641 checks on the synthesized netlist of the frozen RTL | `make check-four-state`, runs/route_first.rst |
| Scan chains | 16 | 16 stitched in flow order (13 x 1,302 + 1,303 on `clk`, 657 on each array clock); shift simulation passes on every chain | `make check-scan-shift`, runs/route_first.rst |
| Static IR drop per rail | 3% | not measured: the power check needs the workload to pass on the final netlist | whole sign-off run |
| Port registers against the mean `clk` arrival, routed | 5% of the period (62.5 ps) | up to 109.8 ps at SS, 83 of 424 over | whole sign-off run, runs/route_first.rst |
| Clock-pin slew at TT | 60 ps | up to 94.0 ps on 70 of 19,553 pins | same run |
| DRC | no class beyond a stock block's | 278 M6.W.2 and 55 V7.M7.EN.1 markers on the grid's M5 to M8 via stacks | same run |
| LVS, equivalence, RTL match, crossings, structure | pass | pass | same run |

## Sign-off

The `signoff` command installed on this machine is the project's sign-off, and a tool
that the project needs. Only its verdict SIGNOFF PASS signs the tile off. The project
writes no check of its own where `signoff` has one; its own scripts cover the scan
shift, the four-state reset simulation and the targets that `signoff` does not measure
(starting utilization, zero SLVT at every stage, insertion delay and skew).

The last whole run, `signoff run signoff/huasco_tile.toml`, read the tile built by the
flow at df92a55 with the RTL at 38f770b, in both modes (`func`, `shift`) at SS, TT and
FF, and ended SIGNOFF FAIL: gatesim, power, ir, drc, slack, clocks and electrical
failed, and the other 21 checks passed (runs/route_first.rst). Each miss now stands in
`signoff/pending` with its figure, and the same run repeated on the same database at
3bf94d2 ended SIGNOFF OPEN, with 22 checks passed and gatesim, power, ir, drc, slack,
clocks and electrical open. No item is a fault of the command itself, so there
is no `tool:` row.

`make views` wrote the hand-off views of the same database: the LEF abstract, SS and
FF Liberty (each in a session with only its corner loaded, from an SDC without
`set_driving_cell`), the netlist, the SPEF, the SDC and the Vt mix of the synthesized,
placed, clock-tree and routed netlists. The stages were run one by one with `make`;
`make signoff` as a whole, from a clean checkout, has not been run yet.

The design is one flat level, so its timing is flat. The cell count is 1.9 times the
planned 50,000 with `LANES` at 2, the smallest value that meets the rate. The count
was not padded or cut to meet the plan. Most of the difference comes from the kit's
flip-flops, which have only an inverted output, and from the cores' memory engines
(the specification's section "Size"). Figures that involve the SRAMs rest on their
typical-only Liberty views and are estimates.

## RTL freeze

The RTL is frozen at 38f770b (the transmitter fix found by the four-state simulation).
The placement and clock tree runs called for no further RTL change: the core clock
paths that missed at legalized placement (-7.0 ps on 26 endpoints, ideal clocks) were
closed by timing repair after the tree (+0.9 ps at SS, `make cts`), and the bench,
coverage and mutants pass at that commit. A later RTL change needs a reason from a report, a review or a failing
test.

| Figure at freeze | Value | Source |
|---|---|---|
| Standard cells after synthesis | 96,006 (with the ten SRAMs) | `build/flow/synth/synth_stat.txt` |
| Cell area after synthesis | 12,828.8 um2 | floorplan stage, LEF areas |
| Macro area | 5,711.6 um2 (ten SRAMs) | floorplan stage |
| Core outline at 54% utilization | 227.61 x 151.74 um (53.7% after rounding to whole rows) | floorplan stage |
| Die outline | 231.93 x 156.06 um | floorplan stage |

The outline is the one that the specification sizes for 54%, and is now a target of the
design.

## Using the repository

You need the tools of this machine: Verilator, Yosys with `read_slang`, OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), the ASAP7 platform, Python 3, `rumur` (Debian)
for the protocol models, and `signoff`. The `signoff` command is the project's
sign-off: only its verdict SIGNOFF PASS signs the tile off, and the project writes no
check of its own where `signoff` has one.

| Command | What it does |
|---|---|
| `make` | The tile from RTL to GDS and the hand-off views, each stage saving its database under `build/flow` |
| `make test` | The test command, as CI runs it: regenerates the test cases and compares them, runs the bench, coverage, mutants and the rate goal in `signoff`, the flow through global placement with the floorplan and scan check, and `signoff run --early` on the placed database |
| `make signoff` | Rebuilds the tile to GDS and views, runs the whole `signoff run signoff/huasco_tile.toml` and the own checks, and names every failure (outside CI) |
| `make bench` | The bench on the RTL through `signoff` |
| `make model` | The two Murphi protocol models and their broken variants (outside CI) |
| `make place` | The flow through detailed placement: synthesis, floorplan, taps, grid, scan swap, global placement, repair, scan stitching, legalizing |
| `make cts` | The clock tree stage and the own check of insertion delay and skew |
| `make gds` | Global and detailed routing, fill and the stream-out to `build/flow/final/huasco_tile.gds` |
| `make views` | LEF abstract, SS and FF Liberty (one corner a session, from an SDC without `set_driving_cell`), netlist, SPEF, SDC and the Vt mix of every stage, in `build/flow/views` |
| `make eco` | A timing ECO on the routed database: repair with locked cells, incremental routing, fill and its own stream-out |
| `make check-targets` | Own checks of the targets that `signoff` does not measure: starting utilization, zero SLVT at every stage, insertion delay and skew |
| `make check-scan-shift` | Flushes a pattern through each of the 16 stitched scan chains |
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
