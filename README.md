# Doronicum-MLSE

Doronicum-MLSE is an eight-state maximum-likelihood sequence estimator for one
real dimension of probabilistically shaped 64QAM. It takes four 8-bit samples
per cycle from the equalizer and gives four 3-bit amplitude decisions per
cycle to the demapper, each a fixed number of cycles after its sample. It is
built as an ASAP7 hard macro at 850 MHz: eight hardened tiles (`mlse_tile`),
each decoding one window of 112 symbols at one symbol per cycle, under a top
(`mlse_top`) that schedules the windows through four feeder SRAMs and puts the
decisions back in order through two reorder SRAMs.

![Routed top](runs/top_route_1.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the integration notes in
[doc/integration.rst](doc/integration.rst) and the design review in
[doc/design_review.rst](doc/design_review.rst).

## Status

Both levels are **signed off**: `signoff run` gave SIGNOFF PASS for
`mlse_tile` (26 checks passed) and for `mlse_top` (29 checks passed, the
levels check included), and the project's own scripts (flat timing, scan
shift simulation, four-state run after reset, targets) pass on the same
layouts. These are the first such runs, made one level at a time on this
machine.

**RTL freeze.** The RTL is frozen from commit a0f6011. The outlines that the
runs settled are a tile of 88.560 by 88.560 um and a top of 469.152 by
200.880 um. From here an RTL change needs a reason from a report, a review
finding or a failing test.

Figures come from the sign-off runs of commit 2232730 (tile run 2 and top
run 1 in `runs/`, their main figures in `runs/signoff.csv`), the own scripts
run on the same layouts, and the bench on the same RTL.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 1176 ps, slack at least 0 | tile +12.4 ps, top +30.6 ps, flat +12.4 ps | sign-off runs, `scripts/flat_timing.sh` |
| Hold at SS, TT and FF | slack at least 0 | tile +10.1 ps, top +6.4 ps, flat +2.0 ps (FF) | sign-off runs, flat timing |
| Uncertainty, OCV | 35 ps setup, 8 ps hold, 5% derates | in both levels' SDC, judged by sign-off (sdc) | `constraints/` |
| Sample input, decision output, AXI4-Lite delays | 470, 530 and 1180 ps | met at the top (sign-off slack and port budgets) | top sign-off run |
| Throughput | 4 decisions per cycle | 4.00 | bench `test=workload` |
| Latency, port to port | one value, at most 256 cycles | 110 cycles, spread 0 | bench `test=workload`, `scripts/targets.sh` |
| Survivor depth | 40 to 64, nearest 27,000 cells per tile | S = 40, 28,868 cells | `runs/sizing.rst` |
| Top's own logic | about 14,000 cells | 8,939 cells synthesized, 14,387 placed with 4,900 hold buffers | top sign-off run |
| SLVT share | at most 28% of cells | tile 19.9%, top 15.9%, whole macro 19.6% | `scripts/targets.sh` |
| Tile outline | square, 52% starting utilization | 88.56 um square, 52.0% | `runs/tile_route_2.rst` |
| Channels between tiles | at most 12 um | 10.80 to 11.66 um | `scripts/targets.sh` |
| Routing layers | tile M1 to M6, top to M7, M8 and M9 for power | as specified, judged by sign-off (routing) | sign-off runs |
| Static IR drop | 0.5% tile, 2.5% top (3% per rail), 2 mW per SRAM | tile 0.17%, top 2.45% (VSS) and 1.43% (VDD) | sign-off runs |
| Power, workload at TT | reported | tile 8.18 mW, whole macro 98.9 mW with 2 mW per SRAM | sign-off runs |
| Scan chains | at most 800 flops | tile 409, top 554, all 69 top chains and the tile's 8 shifted in simulation | `scripts/scan_shift.sh` |
| Reset, four-state | no control output unknown after reset | passes on the RTL and both netlists | `scripts/four_state.sh` |
| SRF fence | one fence abutting the ACS | all SRF cells inside, ACS on its west side in 160 of 189 rows | `scripts/targets.sh` |
| DRC, LVS | no class of error beyond a stock block's | 0 violations and LVS passed at both levels | sign-off runs |
| Mutants | 85% of all, 70% of control | tile 30 of 30 and 17 of 20, top 27 of 30 and 16 of 20 | sign-off runs |
| Coverage | 90% of lines and branches | tile 100% and 100%, top 99.79% and 99.52% | sign-off runs, in CI |
| Sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels | `runs/tile_route_2.rst`, `runs/top_route_1.rst` |

Closed: specification, interface and design review; reference model and
vectors; RTL of both levels at full size, frozen; the top-level bench with
twelve runs; sizing; constraints by level and mode; scan chains stitched by
placement with their shift simulation; the four-state run after reset;
clock trees, routing and GDS at both levels; the tile's views from its
routed layout; power grids with static IR drop; a whole sign-off run at
each level; flat timing; coverage in CI.

Open and weak points. The tiles' `clk` pins see 91 to 248 ps of clock
slew at SS, because the tree builder's leaf nets for the tiles run about
100 um along the channels and each drives two tiles. Sign-off judges
register clock pins only (worst 28.7 ps at TT), and the tile views time
their arcs at the slew given, so it passes, but a buffer beside each tile's
pin is the next fix (`scripts/clock_tree.sh`). The `axi_clk` registers are
balanced against `clk` from placement estimates and came out 73 ps later
at SS and 1.5 ps earlier at FF. Hold margins are thin: +6.4 ps at the top
and +2.0 ps in the flat run, both at FF. SRAM timing rests on a typical-only
Liberty with a 10% derate, so every figure through an SRAM is an estimate.
The DRC deck ran on its default sample of windows (36 of 81 in the tile,
198 of 987 at the top). Surviving mutants that no input reaches are listed
in `runs/function_1.rst`. `make signoff` has not yet been run in one go from
a clean checkout; its steps were run one at a time on the layouts above.
The top's last violations are fixed by the scripted ECO (`make top-eco`),
which the sign-off configuration reads.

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
| `make handoff` | collects GDS, LEF, Liberty (SS, FF, TT), netlist, SPEF and SDC of both levels in `build/flow/handoff/` |
| `make top-bumps` | writes the bump feed points of the top's grid into `signoff/mlse_top.power.toml` |
| `make signoff` | both levels to GDS, `signoff run` on each, then flat timing, the clock report, the scan shift simulation, the four-state run and the targets script |
| `scripts/flat_timing.sh`, `scripts/clock_tree.sh`, `scripts/scan_shift.sh`, `scripts/four_state.sh`, `scripts/targets.sh` | the project's own checks of what the sign-off command does not measure |

CI took 13 minutes from a clean clone of commit 6b6e688 with an empty
HOME on this machine.

`build/` holds every result and is not committed; it may be a link to a
folder elsewhere.
