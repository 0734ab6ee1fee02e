# Huasco-IMC tile

Huasco-IMC is the digital compute tile of an analog in-memory inference accelerator.
One tile, `huasco_tile`, holds two in-order cores, a shared memory of two banks with a
valid bit and consumer count on every word, and a credit-based network port. Each core
streams its 128 INT8 inputs to an abutting 128 x 64 analog crossbar, accumulates the
returned ADC codes, and applies scale, bias and a piecewise-linear activation in its
vector unit. The tile is built in ASAP7 at 800 MHz without SLVT cells, with ten SRAM
macros, as one flat level.

![Routed tile](runs/routed.png)

The picture shows the cells of the routed tile of release 1.3 (runs/release_1_3.rst):
the shared-memory banks face each other in the middle of the south edge with their
attribute SRAMs above them, the receive-buffer SRAMs stand on the north edge, and each
core's instruction SRAM and register file stand at its outer edge. runs/clock_tree.png
shows the routed upper clock tree of the same run: the trunk from the clock pin at the
northeast corner to the root, and the eight spokes and their branches.

## Releases

| Release | Commit | Run that made its figures | Verdict |
|---|---|---|---|
| 1.3 | the commit whose message begins "Release 1.3:" | `make signoff SIGNOFF_RECORD=--record` in a clone of 5665971 with an empty build folder, 2026-12-26 18:11 to 22:55 UTC (runs/release_1_3.rst) | SIGNOFF PASS; the own routed clock check fails (351.0 ps and 104.2 ps, listed in signoff/pending) |
| none | 5ec2e92, an attempt at 1.3 | `make signoff SIGNOFF_RECORD=--record` in a clone of 5ec2e92 with an empty build folder, 2026-12-25 from 17:54 UTC, stopped at 23:14 UTC (runs/whole_run_a833d18.rst) | stopped in the ECO, no verdict |
| none | c836cfc, an attempt at 1.3 | `make signoff SIGNOFF_RECORD=--record` in a clone of 1afb42d with an empty build folder, fast-forwarded to c836cfc in the global route stage, 2026-12-24 20:59 UTC to 2026-12-25 01:17 UTC (runs/eco_second_session.rst) | SIGNOFF FAIL (`grid`, `routing`, `ir`, `lvs`: two leaf buffers flipped at their old places), so no release |
| none | 2c582b8, an attempt at 1.3 | `make signoff SIGNOFF_RECORD=--record` in a clone of 4a5dd37 fast-forwarded to 2c582b8 (runs/eco_post_route.rst) | stopped in the ECO's second session, no verdict |
| 1.2 | the commit whose message begins "Release 1.2:" | `make signoff SIGNOFF_RECORD=--record` in a clone of bc6e787 on the first build's stages up to the final stage, 2026-12-24 07:05 to 08:05 UTC (runs/release_1_2.rst) | SIGNOFF FAIL (`electrical`, 3 pins up to 3.5 ps over the slew limit), and the own routed clock check fails, so not signed off |
| 1.1 | df6da05, message "ECO: split tie nets by place, ..." | `make signoff SIGNOFF_RECORD=--record` in a clean clone of df6da05, 2026-12-23 16:15 to 19:03 UTC (runs/release_1_1.rst) | SIGNOFF PASS; the own routed clock check fails, so not signed off |
| 1.0 | 91373a3, message "Release 1.0: README, specification, ..." | `make signoff` in a clean clone of 0e50ad7, 2026-12-23 00:33 to 02:56 UTC (runs/release_1_0.rst) | SIGNOFF FAIL (`clocks`), not signed off |
| none | a7d4683, an attempt at 1.1 | `make signoff` in a clone of ba1ba57 fast-forwarded before the ECO (runs/routed_balance.rst) | SIGNOFF FAIL (`slack` -0.8 ps, `electrical` 9 pins at FF), so no release |
| withdrawn | ac7050a, message "Release 1.0: the first make signoff ..." | `make signoff` at c0f3fbe (runs/release.rst) | SIGNOFF FAIL, then OPEN; superseded by 91373a3 and no release |

## Release 1.3

Release 1.3 has the RTL, the constraints and every stage up to the final stage of
release 1.2, and a new ECO (Changes in release 1.3). Its figures come from one `make
signoff SIGNOFF_RECORD=--record` in a clone of 5665971 with an empty build folder, from
18:11 to 22:55 UTC on 2026-12-26, in which every stage ran from synthesis on and the
checkout was not changed (runs/release_1_3.rst). The release commit adds this run's
records and documents to 5665971 and restates the reason of the one row of
signoff/pending with this run's figures; it changes no file that the flow reads. The
hand-off views are the ones that run built.

The sign-off command ended `SIGNOFF PASS huasco_tile: 28 passed; not applicable:
frozen, antenna, rebuilt, levels, faults, record`. `signoff run signoff/huasco_tile.toml --release` on the same database, in the same clone after the run, ended `SIGNOFF PASS huasco_tile: 29 passed`, its `record` check comparing the run's figures with runs/signoff.csv. The tile is signed
off by the sign-off command. One target of the specification, which only the project's
own check measures, is missed, and it stands in signoff/pending:

| Open miss | Release run | Cause and next step |
|---|---|---|
| Core clock insertion and skew at SS (own check, routed and extracted), limits 350 and 80 ps | 351.0 ps and 104.2 ps, within release 1.1's 353.2 ps and 105.9 ps | The latest sink, at 351.0 ps, lies behind branch 2, whose routed net to leaf 26 and that leaf take 85.1 ps, and behind a delay buffer that adds 34.8 ps. The late arrivals spread over 65.3 ps (285.7 to 351.0 ps), and the earliest early arrival is 246.8 ps. Next: balance the late arrivals on the routed tree and bring the early side closer to the late side. |

The sign-off command's own `clock_skew_ns` on the same database is 58.4 ps. It counts the
spread of the midpoints between early and late arrival over the flip-flops only, while
the project's check takes the latest late arrival less the earliest early one over
flip-flops and SRAM pins (specification, Skew figures).

| Figure | Release 1.1 run | Release 1.2 run | Release 1.3 run |
|---|---|---|---|
| Sign-off verdict | PASS | FAIL on `electrical` | PASS |
| Setup at SS, hold at FF | +20.6 ps, +1.75 ps | +12.8 ps, +0.59 ps | +13.4 ps, +0.57 ps |
| Worst slew at SS and FF (limit 320 ps) | 312.1 ps, 306.5 ps | 320.8 ps, 323.5 ps | 286.3 ps, 284.5 ps |
| Clock-pin slew at TT | 53.1 ps, none over | 58.3 ps, none over | 57.5 ps, none over |
| Own routed clock check, insertion and skew | 353.2 ps and 105.9 ps | 360.7 ps and 125.1 ps | 351.0 ps and 104.2 ps |
| IR drop, power | 1.46%, 27.56 mW | 1.42%, 27.72 mW | 1.42%, 27.71 mW |

## Release 1.2

Release 1.2 is the commit whose message begins "Release 1.2:" (runs/release_1_2.rst). It
changed the RTL so that every reset reaches the logic in step with its clock (Changes in
release 1.2). Its sign-off command ended `SIGNOFF FAIL huasco_tile (not signed off): 27
passed; failed: electrical`, on three clock-gate SE pins on `test_mode` at 320.8 ps at
SS and 323.5 ps at FF against 320 ps, and its routed clock read 360.7 ps and 125.1 ps.

## Release 1.1

Release 1.1 is commit df6da05 (runs/release_1_1.rst). Its sign-off command ended
`SIGNOFF PASS huasco_tile: 28 passed`, with setup +20.6 ps, hold +1.75 ps at FF and a
routed clock of 353.2 ps and 105.9 ps, so the own clock check failed. Its RTL lets the
reset pins clear the synchronizers at once, which release 1.2 corrects.

## Release 1.0: not signed off

Release 1.0 is the commit whose message begins "Release 1.0:", the second of two
commits that follow 0e50ad7 with its run's results (runs/release_1_0.rst). Its sign-off
run ended `SIGNOFF FAIL huasco_tile (not signed off): 27 passed; failed: clocks`, on the
clock-pin slew at TT (61.1 ps on 4 of 19,553 pins), and its routed clock read 375.0 ps
and 130.0 ps. A clean rebuild of 91373a3 (05:54 to 08:32 UTC) matched that run through
the restitch stage and then differed from the global route stage's repairs on, ending
`SIGNOFF FAIL` on `clocks` and `electrical` with setup +24.7 ps, hold +5.9 ps and a
routed clock of 358.9 ps and 117.9 ps. runs/repeat.rst traced that difference to
`repair_design` at eight threads, which every stage now runs on one thread instead.

## Targets

Figures are from the release 1.3 run (runs/release_1_3.rst), `make signoff
SIGNOFF_RECORD=--record` in a clone of 5665971 with an empty build folder, unless the row
says otherwise.

| Target (the specification's) | Limit | Measured | Run and commit |
|---|---|---|---|
| Core clock setup at SS, routed and extracted, 5% OCV, 40 ps uncertainty | 1.25 ns, slack not negative | +13.4 ps | sign-off `slack`, release run, 5665971 |
| Hold, routed and extracted | slack not negative | +0.57 ps at FF, +11.7 ps at TT, +18.5 ps at SS | sign-off `slack`, release run, 5665971 |
| Network input delay, from the mean `clk` arrival | 560 ps | worst setup slack +359.5 ps at SS (`u_net_rx/in_flit[50]`) | `make paths` on the release run's database and sign-off parasitics (runs/paths_release_1_3.rst), 5665971 |
| Network output delay | 560 ps | worst setup slack +263.7 ps at SS (`net_tx_flit[94]`) | same |
| DAC port output delay | 440 ps | worst setup slack +455.7 ps at SS (`dac1_data[14]`) | same |
| ADC input delay, from the mean arrival of each array clock | 1.0 ns | worst setup slack +1136.9 ps (`adc0_*`) and +1163.4 ps (`adc1_*`) at SS | same |
| Array clocks at SS | 2.5 ns | setup +979.5 ps (`adc0_clk`), +834.3 ps (`adc1_clk`) | ECO stage, flow's extraction, release run, 5665971 |
| Sustained rate | at most 88 core cycles a MVM | 79.89 cycles (`bench_mvm_cycles`) | sign-off `bench`, release run, 5665971 |
| Bench, coverage and mutants | every run passes; 90% of lines and branches; 26 of 30 and 14 of 20 mutants | 17 of 17 bench items in 12 runs; 100% of 1,418 lines and 716 branches; 30 of 30 mutants and 20 of 20 control mutants | sign-off `bench`, `coverage`, `mutants`, release run, 5665971 |
| Bench on the netlists | every run passes | pass on the synthesized and on the final netlist, from seed1, seed2, seed3 and ones | sign-off `gatesim`, release run, 5665971 |
| Resets change only at clock edges | every synchronized reset | pass, 129 changes on the second edge of their own clock | `make test-resets` in the clone of the release run, 5665971, and in CI |
| Core clock insertion delay at SS | 350 ps | 305.9 ps after the tree (estimate); **351.0 ps routed and extracted, missed** | `make check-clock-tree`, `make check-clock-tree-routed`, release run, 5665971 |
| Core clock skew at SS (latest late less earliest early) | 80 ps | 76.7 ps after the tree (estimate); **104.2 ps routed and extracted, missed** | same checks |
| Clock-pin slew at TT | 60 ps | 57.5 ps, no pin over | sign-off `clocks`, release run, 5665971 |
| Port registers against the mean `clk` arrival | sign-off's bound (62.5 ps) | 23.2 ps at SS | sign-off `clocks`, release run, 5665971 |
| Slew, capacitance, fanout | the Liberty's and the SDC's | slew 286.3 ps at SS and 284.5 ps at FF against 320 ps; capacitance 15.48 fF worst against 23.04 fF; fanout not limited | sign-off `electrical`, release run, 5665971 |
| Static IR drop per rail | 3% | 1.42% on VDD (8.94 mV), 1.14% on VSS (7.17 mV) | sign-off `ir`, release run, 5665971 |
| Power at SS on the workload | (reported) | 27.71 mW: clock tree 4.24, registers 6.45, logic 5.66, SRAMs 11.36, of which leakage 0.94 | sign-off `power`, release run, 5665971 |
| SLVT instances | 0 | 0 at synthesis, placement, clock tree, final stage and ECO | `make check-vt`, release run, 5665971 |
| Starting utilization | 54% | 53.72% after rounding to whole rows | `make check-utilization`, release run, 5665971 |
| Standard cells | bar 150,000 (planned size corrected to the count at freeze) | 96,078 at synthesis | sign-off `size`, release run, 5665971 |
| Die outline | 36,190 to 36,200 um2 | 36,195 um2 (231.93 x 156.06 um) | sign-off `placement`, `goals`, release run, 5665971 |
| Routing | no violation | 0 after the ECO's detailed route; 847,722 um of wire, 1,252,647 vias | ECO stage and sign-off `routing`, release run, 5665971 |
| DRC | no class beyond a stock block's | no violation | sign-off `drc`, release run, 5665971 |
| Power grid, LVS, equivalence, RTL match, crossings, structure | pass | pass | sign-off, release run, 5665971 |
| Scan chains | 16 | 16 chains restitched by clock leaf (14 on `clk`, one on each array clock); shift simulation of the restitched netlist passes on every chain | `make check-scan-shift`, release run, 5665971 |
| No control output unknown after each reset (four-state simulation) | none unknown | none unknown in 641 checks on the synthesized netlist | `make check-four-state`, release run, 5665971 |
| Hand-off views | LEF, Liberty and SDC usable alone; model ports within 10 ps of the netlist | pass: LEF, stand-alone SDC and port timing at SS and at FF, 0 of 1,387 checks outside 10 ps | `make views-check`, release run, 5665971 |

## Sign-off

The `signoff` command installed on this machine is the project's sign-off, and a tool
that the project needs. Only its verdict SIGNOFF PASS signs the tile off. The project
writes no check of its own where `signoff` has one; its own scripts cover the scan shift,
the four-state reset simulation, the hand-off views and the targets that `signoff` does
not measure (starting utilization, zero SLVT at every stage, insertion delay and skew).
No item is a fault of the command itself, so there is no `tool:` row.

`make signoff` runs the sign-off command and the own checks and fails if either fails.
signoff/pending holds one row, the project's own `clock_tree` check, which fails in the
release 1.3 run with 351.0 ps and 104.2 ps. The sign-off command passed every check in
that run, so it has no row.
The runs before the release are in runs/table.csv.

The first whole run from a clean checkout (runs/release.rst, `make signoff` at c0f3fbe)
was at first called release 1.0. It ended SIGNOFF FAIL and then SIGNOFF OPEN with ir,
drc, slack, clocks, electrical and record open, and its RTL lacks the change below.
Release 1.0 is the commit described above, which supersedes it.

## Changes in release 1.3

- `make eco` runs two sessions. The first balances the clock by size steps that the
  session times on the final stage's extraction, repairs slew 20% under each limit, then
  setup and hold, and routes every signal net again. The second reads the extraction of
  that route. It balances the clock again, removes the delay buffer ahead of each cell
  still late where the skew does not grow, sizes up the drivers of pins over 310 ps and
  splits each net that it cannot mend so, repairs hold with 6 ps of margin, routes every
  signal net again and extracts. While pins stay over 310 ps or hold at FF is negative it
  does this once more, and it stops the stage without a database if any pin is over its
  slew limit. In the release run one pass served.
- A trunk, spoke, branch or leaf cell that moves in legalization gets its former size,
  place and orientation back, so that a cell put back at its old place stands in that
  row's orientation. Without the orientation, a leaf buffer put back from a flipped row
  laid its `VDD` pin on the `VSS` rail.
- The bench adds a case to `reset_core`: `rst_n` while core 1's receive engine retries
  words that the bank refuses (doc/design_review.rst, Reset cases; runs/bad_inputs.rst,
  Receive engine state at `rst_n`). The release run's `bench` and `gatesim` pass it.

## Changes in release 1.2

- Each reset synchronizer samples its pin for the assertion as well as the release, so
  every reset that feeds synchronous logic changes only at an edge of its clock, and all
  the flip-flops of a domain enter reset at the same edge. Before, the pin cleared both
  stages at once and reached the functional flip-flops at any point of the cycle. The
  logic now enters reset at the second edge after the pin falls, and the transfer
  outputs are low from the fourth (Huasco tile interface, Clocks and resets).
- An ADC FIFO's core side stays in reset until it has seen its array side in reset and
  out again, since the array side of a short `rst_n` can enter reset after the core side
  has left it.
- Every assertion of the RTL stands down from the rise of `test_mode` until the next
  reset, since scan shift leaves arbitrary state.
- The reset pins get an input delay of 0 on `clk`, so that the synchronizers' first
  stages are timed by the pin-to-synchronizer bound.
- The bench has a `shift` run that enters shift with loads in flight, judges the
  transfer outputs at every edge from the fourth after `rst_n` falls with no grace of its
  own, and resets `rst_n` inside DAC streams. `make test` also runs `make test-resets`,
  which fails when a reset that the logic sees changes off an edge of its own clock.
- The crossing entry of the ADC FIFO pointers names bit 2 of each binary pointer only,
  the bit that synthesis merges with its Gray bit.

## Changes in release 1.1

- Every resizer repair runs on one thread. At eight threads `repair_design` gave one of
  three results on the same database, which is why a clean rebuild of release 1.0 gave
  another verdict (runs/repeat.rst).
- The global route stage holds the upper clock tree in place after balancing, so that
  branches 4 and 7 stay on M6/M7 under the wide rule.
- The ECO balances the core clock on extracted wire before its repairs and logs the late
  arrivals per branch before and after. It may step a clock gate to `ICGx8DC`, sizes
  slew drivers until no pin is over, splits tie nets of more than 16 loads into compact
  groups by place, and repairs setup with 10 ps of margin.
- `make paths` writes the five worst setup and hold paths and each port budget's worst
  path (runs/paths_release_1_1.rst, and runs/paths_release_1_0.rst for release 1.0).

The one whole run of these changes before the tie split by place and the setup margin
(runs/routed_balance.rst) ended SIGNOFF FAIL on setup (-0.8 ps) and on 9 clock-gate SE
pins at 330.8 ps at FF. The probes of runs/leaf_steps.rst ran the ECO alone on that run's
final database, among them the ECO of release 1.1 and the leaf steps that `ECO_CLOCK_ROUNDS`
selects.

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

## ECO procedures outside the flow

The flow no longer calls these procedures. The first two stay in flow/clock_eco.tcl for
the records that used them, and neither make nor CI runs any of them.

| Procedure | What it does | Where it ran |
|---|---|---|
| `eco_balance_clock` | One pass of size steps on the sink drivers, with delay buffers removed ahead of late cells and added ahead of early ones, on the final stage's extraction | the ECO of releases 1.1 and 1.2, flow/eco.tcl at df6da05 and at bc6e787 |
| `eco_balance_clock_rounds` | The same in rounds with leaf steps, selected by `ECO_CLOCK_ROUNDS=1` | probe B of runs/leaf_steps.rst, `make eco ECO_CLOCK_ROUNDS=1` at c92661a |
| `eco_clock_delay_chain` (runs/eco_delay_chain.patch, not applied) | A delay buffer ahead of each cell still early after the post-route round's size steps, selected by `ECO_FIX_DELAY_EARLY` | the stopped probe of runs/eco_post_route.rst; the patch applies to 4a5dd37 |

## RTL freeze

The RTL was frozen at 38f770b. One change followed, with its reason in its commit:
95a3668 holds `net_tx_valid`, `net_rx_credit` and both DAC valids inactive while
`scan_en` is high, because the final-netlist bench failed. After the first whole run a
second change sets error code 3 when an array reset meets a core that is already
stopped, because a new bench case of `reset_array` failed against the specification's
Resets section. Release 1.2 changes the reset synchronizers, the ADC FIFO's core-side
reset and the assertions, as listed under Changes in release 1.2. The outline of the freeze, 231.93 x 156.06 um, is a goal of the design,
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
| `make test` | The test command, as CI runs it: regenerates the test cases and compares them, runs the reset edge bench, the bench, coverage and mutants in `signoff`, the flow through global placement with the floorplan and scan check, and `signoff run --early` on the placed database |
| `make test-resets` | A Verilator bench of the tile in func mode that pulses each reset pin between clock edges and fails when a reset that the logic sees changes off an edge of its own clock or does not follow its pin |
| `make signoff` | Rebuilds the tile to GDS, runs the whole `signoff run signoff/huasco_tile.toml` beside the views and the own checks, and names every failure (outside CI) |
| `make bench` | The bench on the RTL through `signoff` |
| `make model` | The two Murphi protocol models and their broken variants (outside CI) |
| `make place` | The flow through detailed placement: synthesis, floorplan, taps, grid, scan swap, global placement, repair, scan stitching, legalizing |
| `make cts` | The clock tree stage and the own check of insertion delay and skew |
| `make restitch` | Restitches the scan chains in clock-leaf order on the built tree |
| `make gds` | Global and detailed routing, fill and the stream-out to `build/flow/final/huasco_tile.gds` |
| `make views` | LEF abstract, SS and FF Liberty (one corner a session, port arcs timed again with the sign-off derates), netlist, SPEF, stand-alone SDC and the Vt mix of every stage, in `build/flow/views` |
| `make views-check` | Checks the LEF against the GDS and the pin plan, loads the SDC alone with the kit's views, and compares every port of each model with the netlist |
| `make eco` | The timing ECO on the routed database in two sessions (Changes in release 1.3), fill and its own stream-out |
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
