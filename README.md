# Huasco-IMC tile

Huasco-IMC is the digital compute tile of an analog in-memory inference accelerator.
One tile, `huasco_tile`, holds two in-order cores, a shared memory of two banks with a
valid bit and consumer count on every word, and a credit-based network port. Each core
streams its 128 INT8 inputs to an abutting 128 x 64 analog crossbar, accumulates the
returned ADC codes, and applies scale, bias and a piecewise-linear activation in its
vector unit. The tile is built in ASAP7 at 800 MHz without SLVT cells, with ten SRAM
macros, as one flat level.

![Placed tile](runs/placed.png)

The picture is the placed design after detailed placement (runs/rtl_c530631.rst): the shared
memory banks face each other in the middle of the south edge with their attribute
SRAMs above them, the receive-buffer SRAMs stand on the north edge, and each core's
instruction SRAM and register file stand at its outer edge.

## Status

The RTL, the testbench, the protocol models, the constraints and the flow through
detailed placement exist, and CI holds the bench, coverage, mutants, the rate goal, the
flow through global placement and the early sign-off to their bars. A first clock tree
and the scan chains exist beside the flow. Routing, GDS, hand-off views and a full
sign-off run do not exist yet, so the tile is not signed off.

| Target (the specification's) | Limit | Measured | Run and commit |
|---|---|---|---|
| Core clock at SS with 5% OCV and 40 ps uncertainty, at placement | 1.25 ns, WNS no worse than -62 ps | WNS -1.9 ps, TNS -1.9 ps, ideal clocks, placement parasitics | runs/rtl_c530631.rst, RTL at c530631 |
| Array clocks at placement | 2.5 ns | WNS +1287 ps (adc0_clk), +1308 ps (adc1_clk) | same run |
| Sustained rate | at most 88 core cycles a MVM | 79.89 cycles (`bench_mvm_cycles`) | `make test` in a fresh clone at 9220a6f |
| Bench, coverage and mutants | every run passes; 90% of lines and branches; 26 of 30 and 14 of 20 mutants | 11 of 11 runs; 100% of lines and of branches; 28 of 30 and 20 of 20 | `make test` in a fresh clone at 9220a6f; runs/mutants.rst |
| SLVT instances | 0 | 0 at synthesis, placement and the clock tree | `scripts/tech/vt_mix.tcl` at each flow stage |
| Starting utilization | 54% | 53.7% after rounding to whole rows | floorplan check, runs/rtl_c530631.rst |
| Standard cells | about 50,000 | 95,952 at synthesis, with `LANES` = 2 | runs/rtl_c530631.rst |
| Insertion delay and skew of `clk` at SS | 350 ps, 80 ps | 615.7 ps and 165.1 ps, missed | runs/cts_first.rst, RTL at c530631 |
| No control output unknown after each reset (four-state simulation) | none unknown | none unknown in 641 checks on the synthesized netlist | runs/scan.rst, 9220a6f |
| Scan chains | 16 | 16 stitched (14 on `clk`, one on each array clock); shift simulation passes on every chain | runs/scan.rst |
| Static IR drop per rail | 3% | from the bump sites: not run yet; a rough estimate fed over every M9 strap gave 1.65% on VDD | runs/rtl_c530631.rst |
| Setup and hold after routing, both modes, SS, TT, FF | met | not run yet | |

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
