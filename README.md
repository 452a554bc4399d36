# Doronicum-MLSE

Doronicum-MLSE is an eight-state maximum-likelihood sequence estimator for one
real dimension of probabilistically shaped 64QAM. It takes four 8-bit samples
per cycle from the equalizer and gives four 3-bit amplitude decisions per
cycle to the demapper, each a fixed number of cycles after its sample. It is
built as an ASAP7 hard macro at 850 MHz: eight hardened tiles (`mlse_tile`),
each decoding one window of 112 symbols at one symbol per cycle, under a top
(`mlse_top`) that schedules the windows through four feeder SRAMs and puts the
decisions back in order through two reorder SRAMs.

![Routed top](runs/top_route_3.png)

The routed top of run 3: the top's own cells by unit and its clock wiring,
beside the tiles and SRAMs drawn as outlines.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the integration notes in
[doc/integration.rst](doc/integration.rst) and the design review in
[doc/design_review.rst](doc/design_review.rst).

## Status

Both levels were rebuilt from a clean checkout in closure run 1
(`runs/closure_1.rst`), with the clock repaired once more on the routed
and extracted wires at both levels (`flow/eco_lib.tcl`, trials in
`runs/eco_trials.rst`). Figures below come from that run: tile run 4
(`runs/tile_route_4.rst`, flow commit cf92b50 with the ECO rounds of
f538eee) and top run 3 (flow commit 6268ee0), RTL frozen at commit a0f6011, with the own scripts of commit
6ffe475.

* `mlse_tile`: **signed off**, SIGNOFF PASS (28 checks) on tile run 4.
  Its clock is repaired once more after detailed routing on extracted
  wires, which took the last register clock pin over 40 ps (42.0 ps at SS
  in tile run 3) under the limit.
* `mlse_top`: every check of the layout passes on top run 3 (port skew
  43.7 ps against 58.8, slack, clocks, DRC, LVS, levels against tile run
  4). The run's own verdict was SIGNOFF FAIL on the record check alone,
  because `runs/signoff.csv` still held top run 2's figures. Run again
  with `--record` on the same layout, it gave **SIGNOFF PASS** (29 checks)
  and wrote the new figures.
  The ECO (`flow/eco.tcl`) now repairs the clock, the port registers, the
  SRAM clocks and the `axi_clk` chain on extracted wires.

**RTL freeze.** The RTL is frozen from commit a0f6011. Since then only
assertions and the arming of a simulation check have changed (commits
c597f0f, a2e43ef, 669f59e), and synthesis removes both. The outlines are a
tile of 88.560 by 88.560 um and a top of 469.152 by 200.880 um, which the
specification's limits hold as goals.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 1176 ps, slack at least 0 | tile +24.5 ps; top +86.3 ps | sign-off, closure run 1 |
| Hold at SS, TT and FF | slack at least 0 | tile +6.3 ps (FF); top +7.6 ps (FF) | sign-off, closure run 1 |
| Port skew | within 5% of the period of the mean (58.8 ps) | tile 37.9 ps; top 43.7 ps (73.2 in top run 2) | sign-off, closure run 1 |
| Clock-path transition | at most 40 ps at every clock pin, every corner | tile: none over, worst 35.5 ps at SS; top: one pin at 133.9 ps on feeder 0's SRAM branch (34 pins, worst 129.2, in top run 2); tiles' clk pins 10.3 to 10.6 ps | `scripts/clock_tree.sh`, closure run 1 |
| Uncertainty, OCV | 35 ps setup, 8 ps hold, 5% derates | in both levels' SDC, judged by sign-off (sdc) | `constraints/` |
| Sample input, decision output, AXI4-Lite delays | 470, 530 and 1180 ps | met at the top (sign-off slack and port budgets) | sign-off, closure run 1 |
| Throughput | 4 decisions per cycle | 4.00 | bench `test=workload` |
| Latency, port to port | one value, at most 256 cycles | 110 cycles, spread 0 | bench `test=workload` |
| Survivor depth | 40 to 64, nearest 27,000 cells per tile | S = 40, 28,868 cells | `runs/sizing.rst` |
| Tile outline | square, 52% starting utilization | 88.56 um square, 52.0% | `runs/tile_route_4.rst` |
| Static IR drop | 0.5% tile, 2.5% top (3% per rail) | tile 0.17%; top 2.47% | sign-off, closure run 1 |
| Power, workload at TT | reported | tile 8.28 mW; whole macro 101.6 mW with 2 mW per SRAM | sign-off, closure run 1 |
| Scan chains | at most 800 flops | tile 8 chains, longest 409; top 69 chains, longest 554; all shifted in simulation | `scripts/scan_shift.sh` |
| DRC, LVS | no class of error beyond a stock block's | 0 violations in the sampled windows and LVS passed at both levels; 0 router violations | sign-off, closure run 1 |
| Mutants | 85% of all, 70% of control | tile 100% and 85%, top 90% and 80% | sign-off, closure run 1 |
| Coverage | 90% of lines and branches | tile 100% and 100%, top 99.79% and 99.53% | sign-off, closure run 1 |
| Sign-off | SIGNOFF PASS at both levels | tile PASS (run 4); top PASS with `--record` (run 3) | `runs/closure_1.rst` |

Closed: specification, interface and design review (read against the
frozen RTL and the current layouts); reference model and vectors; RTL of
both levels, frozen; the top-level bench; constraints by level and mode
with no flow-only branch; scan chains and their shift simulation; the
four-state run after reset; the clock repaired on routed wires at both
levels; the project's own checks seen to fail on bad inputs
(`runs/check_faults_1.rst`, and the clock report in `runs/top_route_2.rst`);
the hand-off scripts (plain SDC with read-back, view checks with the top's
clock tree path over its port registers, manifest) and the integration
notes.

Open and weak points:

* The top's clock report: one clock pin at 133.9 ps at SS, on feeder 0's
  SRAM branch. The ECO moved that SRAM's clock buffer in its third round
  to a net whose route runs round the SRAM column, and the last round's
  repeater there was not measured again (`runs/closure_1.rst`).
* Flat timing (both levels' netlists together) misses hold by 2.2 ps at FF
  on one path, `scan_in[11]` into the first scan flop of a chain in tile
  1, in the functional mode; sign-off, which times the tile by its view,
  gives the top +7.6 ps.
* The top's hold buffers: 7,848, against 4,580 in top run 2 and an aim of
  a few hundred. The base flow already adds 4,627, and the ECO repairs
  hold to a 25 ps margin because each full reroute moves the clock
  arrivals.
* SRAM clock leads at SS: feeder 0 -1.2 ps and reorder 1 +3.3 ps against
  the planned 80 ps (the other four 53 to 69 ps).
* `axi_clk` registers arrive 15.7 ps after `clk` at SS and 5.8 ps before it
  at FF (aim 15 ps at both; 62.2 and 0.3 in top run 2).
* Closure run 1 moved its checkout to later commits while it ran (top
  files only, listed in its record), so it is not the release run. The
  release run from one commit in one go, `signoff run --release` and
  release 1.0 are still to come, as is `make handoff` on the new layouts
  and the integration notes' figures from them (they still name tile run
  2 and top run 1).
* SRAM timing rests on a typical-only Liberty with a 10% derate, so every
  figure through an SRAM is an estimate.
* The DRC deck runs on its default sample of windows.
* Mutant survivors that no port shows (tile 104, 107 and 110, top 0, 6, 13,
  96, 100, 105 and 107) are listed in `runs/function_2.rst`; the
  assertions added for 104, 107 and 96 catch them in RTL simulation, but
  the sign-off's mutant check reads the RTL without assertions.

## Tools

The project needs the sign-off command `signoff` (its verdict is the only
sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD, OpenSTA and
Yosys (with `read_slang`), KLayout, Verilator 5, Icarus Verilog, and
Python 3 with `venv` (the Makefile installs pytest and numpy from PyPI into
`build/venv`).

## Use

| Command | What it does |
|---|---|
| `.ci/run` | the test command: model tests, `signoff run --only lock,design,bench,coverage,mutants` at both levels, both levels through placement with their gates, `signoff run --early` on both |
| `make model-test` | the reference model's tests |
| `make vectors` | regenerates the bench's vectors in `tests/cases/` from the model |
| `make bench` | builds the top-level bench with Verilator and runs all its runs |
| `make tile-final`, `make top-final` | a level through the flow to GDS (ORFS, eight threads); the top first writes the tile's views from its routed layout |
| `make tile-check`, `make top-check` | placement gates and floorplan checks |
| `make top-eco` | the scripted ECO on the routed top, whose result sign-off reads |
| `make handoff` | GDS, LEF, Liberty (SS, FF, TT), netlist, SPEF and a plain SDC per mode and corner of both levels in `build/flow/handoff/`, the SDC read back against sign-off's figures, the views checked against the layout and the documents, and a manifest |
| `make tile-final-image`, `make top-final-image` | pictures of the routed levels, the top's with its clock wiring |
| `make top-bumps` | writes the bump feed points of the top's grid into `signoff/mlse_top.power.toml` |
| `make signoff` | both levels to GDS, `signoff run` on each, then flat timing, the clock report, the scan shift simulation, the four-state run and the targets script |
| `scripts/flat_timing.sh`, `scripts/clock_tree.sh`, `scripts/scan_shift.sh`, `scripts/four_state.sh`, `scripts/targets.sh` | the project's own checks of what the sign-off command does not measure; the clock report fails on any clock pin over the SDC's transition limit |
| `scripts/check_faults.sh` | plants the bad inputs of `tests/faults/` in a scratch copy and requires each own check to fail on them |

CI took 13 minutes from a clean clone of commit 6b6e688 with an empty
HOME on this machine.

`build/` holds every result and is not committed; it may be a link to a
folder elsewhere.
