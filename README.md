# Doronicum-MLSE

Doronicum-MLSE is an eight-state maximum-likelihood sequence estimator for one
real dimension of probabilistically shaped 64QAM. It takes four 8-bit samples
per cycle from the equalizer and gives four 3-bit amplitude decisions per
cycle to the demapper, each a fixed number of cycles after its sample. It is
built as an ASAP7 hard macro at 850 MHz: eight hardened tiles (`mlse_tile`),
each decoding one window of 112 symbols at one symbol per cycle, under a top
(`mlse_top`) that schedules the windows through four feeder SRAMs and puts the
decisions back in order through two reorder SRAMs.

![Top level after placement](runs/top_place_1.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the integration notes in
[doc/integration.rst](doc/integration.rst) and the design review in
[doc/design_review.rst](doc/design_review.rst).

## Status

The design is **not signed off**. Both levels are placed at the target clock;
clock trees, routing, GDS and the full sign-off run have not been made yet.

Figures come from commit 1aa166e (flow runs on the RTL of c14dd50, which
later commits leave unchanged) and from the bench and mutant runs of commit
bdc8667. Each names its record in `runs/`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV, after placement | 1176 ps, WNS -59 ps or better at placement | tile +117.0 ps, top +339.2 ps (ideal clocks) | `runs/tile_place_3.rst`, `runs/top_place_1.rst` |
| Throughput | 4 decisions per cycle | 4.00 | bench `test=workload` |
| Latency, port to port | one value, at most 256 cycles | 110 cycles, spread 0 | bench `test=workload` |
| Survivor depth | 40 to 64, nearest 27,000 cells per tile | S = 40 (33,683 cells) | `runs/sizing.rst` |
| Top's own logic | about 14,000 cells | 8,937 cells | `runs/top_place_1.rst`, `runs/sizing.rst` |
| SLVT share | at most 28% of cells | tile 22.1%, top 23.7% | placement checks |
| Tile starting utilization | 52% | 51.8% (93.69 um square) | `runs/tile_place_3.rst` |
| Channels between tiles | at most 12 um | 11.72 um and 9.99 um | `runs/top_place_1.rst` |
| Mutants | 26 of 30 and 14 of 20 | top 27 of 30 and 16 of 20, tile 30 of 30 and 17 of 20 | `runs/function_1.rst` |
| Coverage | 90% of lines and branches | 99.78% of lines, 99.51% of branches at the top (not yet in CI) | `runs/function_1.rst` |
| Hold at FF | no violation | not judged (no clock tree yet) | open |
| Scan chains | at most 800 flops | flops swapped, chains not stitched | open |
| Static IR drop | 3% per rail (0.5% tile, 2.5% top) | not run | open |
| Sign-off | SIGNOFF PASS at both levels | not run | open |

Closed: specification, interface and design review; reference model and
vectors; RTL of both levels at full size; the top-level bench with twelve
runs; sizing; constraints by level and mode; the flow through placement at
both levels with its checks; CI (model tests, `signoff run --only
lock,design,bench,mutants` at both levels, the flow through placement, and
`signoff run --early` on both placed levels).

Open: scan stitching and the scan shift simulation, the top-level
four-state simulation after reset, clock trees, routing, GDS, power grid
analysis, the tiles' views from routed layouts, the whole sign-off run at
both levels, and the RTL freeze. The top's placement gate in functional
mode fails until the tile chains are stitched (the tiles' scan outputs have
no timing arcs yet), so CI runs the top's floorplan check and its shift-mode
gate only. CI took 13 minutes from a clean clone of commit 1aa166e on this
machine, with the flow and the mutant runs side by side.

## Tools

The project needs the sign-off command `signoff` (its verdict is the only
sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys
(with `read_slang`), Verilator 5, Icarus Verilog, and Python 3 with `venv`
(the Makefile installs pytest and numpy from PyPI into `build/venv`).

## Use

| Command | What it does |
|---|---|
| `.ci/run` | the test command: everything below that CI runs |
| `make model-test` | the reference model's tests |
| `make vectors` | regenerates the bench's vectors in `tests/cases/` from the model |
| `make bench` | builds the top-level bench with Verilator and runs all its runs |
| `make signoff-function` | `signoff run --only lock,design,bench,mutants` at both levels |
| `make tile-place`, `make top-place` | the flow through placement (ORFS, eight threads) |
| `make tile-check`, `make top-check` | placement gates and floorplan checks |
| `make signoff-early` | `signoff run --early` on the placed tile and the top |

`build/` holds every result and is not committed; it may be a link to a
folder elsewhere.
