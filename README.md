# Doronicum-MLSE

Doronicum-MLSE is an eight-state maximum-likelihood sequence estimator for one
real dimension of probabilistically shaped 64QAM. It takes four 8-bit samples
per cycle from the equalizer and gives four 3-bit amplitude decisions per
cycle to the demapper, each a fixed number of cycles after its sample. It is
built as an ASAP7 hard macro at 850 MHz: eight hardened tiles (`mlse_tile`),
each decoding one window of 112 symbols at one symbol per cycle, under a top
(`mlse_top`) that schedules the windows through four feeder SRAMs and puts the
decisions back in order through two reorder SRAMs.

![Routed top](runs/top_route_10.png)

The routed top of top run 10 (closure run 6): the top's own cells by unit
and its clock wiring, beside the tiles and SRAMs drawn as outlines.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the integration notes in
[doc/integration.rst](doc/integration.rst) and the design review in
[doc/design_review.rst](doc/design_review.rst).

## Status

The latest release is **1.1** (section "Release 1.1" below), which
recovers the area and power that release 1.0's hold cells took by fixing
each clock skew where it starts. Release run 3 (`runs/release_3.rst`), a
clean clone of commit 3dbc8c1 with an empty `build/`, built both levels
in one go and gave SIGNOFF PASS and the `--release` bars at both levels,
every own check passing, and `make handoff`'s view checks, view timing
and read-back passing; its manifest stopped on run names that the built
commit could not yet hold and was written by a second `make handoff` from
commit c7c082d on the same `build/`. Its tile (tile run 12) and top (top
run 11) repeat tile run 10 and top run 10, whose `signoff run --record`
wrote the record that the release compares with. Release 1.0 (commit
db011cd) stays buildable from its commit. The RTL is that of release 1.0,
frozen from commit a0f6011; the top-level bench is the one locked for
release 1.1.

* `mlse_tile`: SIGNOFF PASS (28 checks, the lock check included) and
  `--release` PASS in release run 3.
* `mlse_top`: SIGNOFF PASS (30 checks, the lock check included) and `--release` PASS in release
  run 3, the record check passing every item.
* Own checks on release run 3's layouts: flat timing PASS (no pin over
  its transition or capacitance limit), clock report, power by group,
  scan shift simulation, four-state run and targets PASS.
* Hand-off (`make handoff` in release run 3): view checks, view timing
  and the plain SDC's read-back PASS at both levels, the views at most
  0.83 ps kinder than flat timing at any tile input or output, and the
  manifest written (26 files) on a second `make handoff` from
  commit c7c082d, which adds the run rows that the run named
  (`runs/release_3.rst`, section "The manifest").

Figures below come from release run 3 (commit 3dbc8c1) unless the row
names another run.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 1176 ps, slack at least 0 | tile +43.6 ps; top +180.7 ps | sign-off, release run 3 (tile run 12, top run 11) |
| Hold at SS, TT and FF | slack at least 0 | tile +3.0 ps (FF); top +2.5 ps (FF) | sign-off, same runs |
| Port skew | within 5% of the period of the mean (58.8 ps) | tile 39.8 ps; top 31.7 ps | sign-off, same runs |
| Clock-path transition | at most 40 ps at every clock pin, every corner | none over at either level: tile worst 33.3 ps, top worst 36.5 ps, both at SS | `scripts/clock_tree.sh`, release run 3 |
| `axi_clk` against `clk` | mean register arrivals within 15 ps (aim) | 2.5 ps later at SS, 4.6 ps earlier at FF | `scripts/clock_tree.sh`, same layouts |
| Tiles against the top | mean register arrivals within 20 ps at SS and FF | tiles 16.5 ps later at SS and 2.9 ps later at FF (release 1.0: 175.5 and 94.2 ps later) | `scripts/clock_tree.sh`, same layouts |
| Uncertainty, OCV | 35 ps setup, 8 ps hold, 5% derates | in both levels' SDC, judged by sign-off (sdc); no flow-only margin | `constraints/` |
| Sample input, decision output, AXI4-Lite delays | 470, 530 and 1180 ps | met at the top (sign-off slack and port budgets) | sign-off, release run 3 |
| Flat timing, both levels' netlists | slack at least 0, every pin within its limits | setup +43.6 ps (SS, inside a tile), hold +2.5 ps (FF); no pin over its transition or capacitance limit | `scripts/flat_timing.sh`, release run 3 |
| Tiles' views against flat timing | within 2 ps or pessimistic | at most 0.83 ps kinder (SS setup, `u_tile_6/smp_data[1]`) over every tile input and output | `flow/handoff/view_timing.sh`, same layouts |
| Throughput | 4 decisions per cycle | 4.00 | bench `test=workload` |
| Latency, port to port | one value, at most 256 cycles | 110 cycles, spread 0 | bench `test=workload` |
| Survivor depth | 40 to 64, nearest 27,000 cells per tile | S = 40, 28,868 cells | `runs/sizing.rst` |
| Tile outline | square, 52% starting utilization | 88.56 um square, 52.0% | `runs/tile_route_4.rst` |
| Static IR drop | 0.5% tile, 2.5% top (3% per rail) | tile 0.17%; top 2.45% | sign-off, release run 3 |
| Power, workload at TT | reported | tile 8.14 mW; whole macro 99.99 mW with 2 mW per SRAM; the top's own cells 4.16 mW clock, 0.05 mW hold cells, 4.13 mW logic | sign-off and `scripts/power_groups.py`, same runs |
| Hold cells | a few hundred at the top (aim at most 700) and a few hundred a tile (aim at most 300), specification, section "Clock trees" | top 671; tile 88 each; macro 1,375 (release 1.0: 7,124, 2,368 and 26,068) | `scripts/hold_buffers.tcl`, release run 3 |
| Scan chains | at most 800 flops | tile 8 chains, longest 409; top 69 chains, longest 554; all shifted in simulation | `scripts/scan_shift.sh`, release run 3 |
| DRC, LVS | no class of error beyond a stock block's | 0 violations in the sampled windows and LVS passed at both levels; 0 router violations | sign-off, same runs |
| Mutants | 85% of all, 70% of control | tile 100% and 85%, top 90% and 80% | sign-off, same runs |
| Coverage | 90% of lines and branches | tile 100% and 100%, top 99.79% and 99.53% | sign-off, same runs |
| SLVT share | at most 28% of cells | tile 21.3% (6,111 of 28,639), top 22.0% (2,389 of 10,849), macro 21.4% (51,277 of 239,961) | `scripts/targets.sh`, same layouts |
| Sign-off | SIGNOFF PASS at both levels | PASS and `--release` PASS at both levels | `runs/release_3.rst` |

Closed: specification, interface and design review (read against the
frozen RTL and the release layouts); reference model and vectors; RTL of
both levels, frozen; the top-level bench, locked for release 1.1;
constraints by level and mode with no flow-only branch; scan chains,
ordered by clock branch after the tree at both levels, and their shift
simulation; the four-state run after reset; the clock repaired on routed
wires at both levels, with no clock pin over 40 ps; the tiles' registers
within 20 ps of the top's at SS and FF; the hold cells at the
specification's aims at both levels; the ECO routing only the nets it
changes; the tiles' views against flat timing at every tile input and
output, with the inputs' transition limits and capacitance ranges and the
outputs' load limits; the project's own checks seen to fail on bad inputs
(`runs/check_faults_1.rst`, the clock report in `runs/top_route_2.rst`,
and flat timing's limit check and the outputs of view timing on release
run 2's layouts in `runs/closure_6.rst`); the integration notes.

Open, estimated and weak points:

* Release run 3 took 6 hours 3 minutes, which ends inside an eight-hour
  session but not well inside it on a machine of this kind that runs 12
  to 17% slower than the one of release run 2. The top's sign-off and
  release sign-off, side by side, each spent about 61 minutes in the DRC
  deck; running the release sign-off after the read-back instead, or
  sharing one DRC run between the two, was not tried.
* The views' tables hold a lumped load. Behind a long net at the top
  they read a tile's outputs kind against flat timing (up to 4.5 ps on
  setup at FF, 2.8 ps on hold at SS, on release run 2's layouts with
  nets of up to 37 fF); the outputs' load limits now keep such nets
  short, and in top run 10 no output is over 2 ps. `view_timing.sh`
  lists, and does not judge, outputs whose flat slack is at least a
  tenth of the period.
* The top's own views give `scan_in[8]` to `scan_in[15]` transition
  limits of 150.7 to 284.4 ps at SS (the port slew at which a cell behind
  reaches 320 ps; the other inputs 288.7 to 320 ps), which a parent must
  meet; the tile's lie between 308 and 320 ps.
* The tile's port skew is 39.8 ps against 37.9 ps in release 1.0 (limit
  58.8 ps), the one figure that release 1.1 was to keep and does not. Its
  latest port register is `u_config/g_level[49].entry[6]`, behind its
  level's clock gate, at 325.8 ps at SS against the mean of 286.0 ps
  (tile sign-off). An OpenSTA session on the tile's sign-off netlist and
  SS extraction (functional SDC, late arrivals with its derates) puts the
  64 configuration levels' gates at 211.6 to 277.0 ps and their
  registers at 283.7 to 350.4 ps. The five latest levels (18, 22, 49, 50
  and 60) hang from leaves 11 and 13, which sit behind
  `clock_slew_split_91407`: the clock slew repair after the tree
  (`flow/clock_slew.tcl`, a 34 ps target on placement estimates) put that
  buffer between `delaybuf_16_clk` and the far half of its loads, about
  31 ps later than leaf 9 on the same driver (gates at 276.8 against
  252.6 ps), and nothing balances the half that a split delays. Release
  1.0's tile layout is not kept, so the two trees were not compared.
* SRAM clock leads at SS: +53.1 ps (feeder 1) to +93.4 ps (reorder 0),
  reorder 1 +78.5 ps (was 35.6 ps in release 1.0), by the top ECO's
  final lines in top run 10, against the planned 80 ps; the taps planned
  when the tree is built still leave the ECO's clock rounds to move
  them.
* The top's register tree spreads 66.3 ps at SS and 46.5 ps at FF over
  its 2,215 `clk` registers (clock report, top run 10), and its global
  route's stock repair still inserts BUFx2.
* Each ECO pass on the tile takes 3 to 11 minutes however few nets it
  routes, because the router gives access points to every pin of the held
  nets near them.
* SRAM timing rests on a typical-only Liberty with a 10% derate, so every
  figure through an SRAM is an estimate, and the SRAMs have no layout.
* The DRC deck runs on its default sample of windows.
* Mutant survivors that no port shows (tile 104, 107 and 110, top 0, 6, 13,
  96, 100, 105 and 107) are listed in `runs/function_2.rst`; the
  assertions added for 104, 107 and 96 catch them in RTL simulation, but
  the sign-off's mutant check reads the RTL without assertions.

## Release 1.1

Release 1.1 recovers the hold cells of release 1.0 by fixing each clock
skew where it starts. It rests on commit 3dbc8c1, on which release run 3
(`runs/release_3.rst`) passed from a clean clone with an empty `build/`;
the commits after it add records, documents and pictures only. Its
layouts are tile run 12 and top run 11 of that run, which repeat tile run
10 (closure run 5, `runs/closure_5.rst`) and top run 10 (closure run 6,
`runs/closure_6.rst`), whose `signoff run --record` wrote the sign-off
record that the release compares with. Its records are
`runs/release_3.rst`, `runs/runs.csv` and `runs/signoff.csv`. The work is
in closure runs 2 to 6, and the specification's sections "Clock trees"
and "Tile budgets" give the targets and their derivations:

* hold is repaired to 3 ps over sign-off's at every stage and in the ECO
  at both levels (was 15 ps, and 25 ps in the top's ECO), and the
  flow-only 12 ps at the tiles' `clk` pins is gone, because the tile's
  views now time their setup and hold arcs with the derates
  (`flow/view_checks.tcl`, checked by `flow/handoff/view_timing.sh`);
* the chains of both levels are stitched again after the tree in clock
  branch order (`flow/scan_order.tcl`), and clock branches that launch
  short paths into later ones get delay buffers (`flow/balance_tree.tcl`);
* the top's register tree is levelled bottom up after the tree
  (`flow/level_tree.tcl`); a delay chain of mixed kinds ahead of it meets
  the tiles' mean register arrival at SS and FF, and the `axi_clk`
  chain's mix is chosen as a whole;
* each SRAM's clock is tapped by arrival when the tree is built;
* hold repair may use the kit's delay cells (HB1xp67 to HB4xp67);
* the ECO rounds route only the nets they changed, with every other wire
  held (near the changed nets as obstructions), route every net that lost
  its wire, check the new wires with every other wire in place after
  every pass, and widen a pass only by the nets within 0.5 um of a
  marker (`flow/eco_route.tcl`);
* the tile's global routing takes fewer tracks on M2 and M3;
* the clock slew repair mends the top's long clock nets that it used to
  leave over the limit;
* the tiles' views carry each output's latest and earliest arrivals at
  the port, each input's capacitance range and transition limit, and
  each output's load limit, so the top's sign-off times hold out of the
  tiles as flat timing does and keeps the wires at the tiles' ports
  short (`flow/view_checks.tcl`, checked by `flow/handoff/view_timing.sh`
  at every tile input and output, and by `scripts/flat_timing.sh`, which
  now also fails on any pin over its limits).

Against release 1.0, the whole macro holds 1,375 hold cells instead of
26,068, the top's cell area is 1,705.3 um2 instead of 2,107.0 and the
tile's 3,936.8 instead of 4,103.8, and the macro takes 99.99 mW at TT
instead of 101.15; the top's setup slack is +180.7 ps against +214.0 ps.
`runs/release_3.rst` has the full before-and-after table against release
run 1.

Run time. Release run 3 took 6 hours 3 minutes (21,780 s) on this machine (15 cores,
48 GB), at eight threads for each flow step and eight jobs for each
sign-off, with the tile's sign-offs beside the top's flow and the own
checks, the hand-off's views and the top's release sign-off beside the
top's sign-off (`runs/release_3.rst`). Four steps in a row set that time:
the tile's flow (161 minutes to GDS and views, of which detailed routing
took 69 and its ECO rounds about 48, in passes of 4 to 11 minutes), the
top's flow (115 minutes, of which its ECO took 40), the top's sign-off
(61 minutes, nearly all of it the DRC deck's windows, run beside the
release sign-off's own deck), then flat timing and the hand-off's
read-back (25 minutes). The same work ran 12 to 17% faster on the
machine of release run 2. On a slower machine of the same kind, detailed
routing, the ECO passes and the DRC deck grow first. `make signoff` runs
its steps one after another, without the `--release` runs and the
hand-off.

Where the figures come from: release run 3, a clean clone of commit
3dbc8c1 with an empty `build/` (tile run 12, top run 11), whose sign-off
figures are those of tile run 10 and top run 10 that the record holds.
Release 1.1 is rebuilt by checking out commit 3dbc8c1 with an empty
`build/` and running `scripts/release_run.sh` (or `make signoff`, which
runs the same steps one after another); `make handoff` then writes the
hand-off views with their manifest.

## Release 1.0

Release 1.0 is commit db011cd, whose design content (RTL, constraints, flow
and its ECO, the project's own checks and the sign-off record) is that of
commit 2cbf2ed, on which release run 1 passed; the commits since then add
records, documents and pictures only. Its records are
`runs/release_1.rst`, `runs/runs.csv` and `runs/signoff.csv`.

To rebuild it, check out the release commit with an empty `build/` and run
`scripts/release_run.sh` (or `make signoff`, which runs the same steps one
after another): about three hours on eight threads. `make handoff` then
writes the hand-off views into `build/flow/handoff/`: for each level GDS,
LEF, Liberty at SS, FF and TT, the final netlist, SPEF and plain SDC per
mode and corner, with a manifest that names the run and commit of every
file. The integration notes say what the chip must provide and what the
views rest on.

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
| `make handoff-views` | GDS, LEF, Liberty (SS, FF, TT), netlist, SPEF and a plain SDC per mode and corner of both levels in `build/flow/handoff/`, the views checked against the layout and the documents and timed against flat timing |
| `make handoff` | `make handoff-views` where needed, then the plain SDC read back against sign-off's figures and the manifest |
| `make tile-final-image`, `make top-final-image` | pictures of the routed levels, the top's with its clock wiring |
| `make top-bumps` | writes the bump feed points of the top's grid into `signoff/mlse_top.power.toml` |
| `make signoff` | both levels to GDS, `signoff run` on each, then flat timing, the clock report, the scan shift simulation, the four-state run and the targets script |
| `scripts/flat_timing.sh`, `scripts/clock_tree.sh`, `scripts/scan_shift.sh`, `scripts/four_state.sh`, `scripts/targets.sh` | the project's own checks of what the sign-off command does not measure; flat timing fails on negative slack and on any pin over its transition or capacitance limit, the clock report on any clock pin over the SDC's transition limit |
| `scripts/release_run.sh` | the release run: the steps of `make signoff` from a clean checkout with an empty `build/`, independent ones side by side, each timed, `signoff run --release` at both levels and `make handoff` |
| `scripts/hold_buffers.tcl` | counts a routed level's hold buffers by the pins they guard, by unit and by what drives each chain (`MLSE_DB=... openroad -exit scripts/hold_buffers.tcl`); run through the flow with `MLSE_PATHS`, `MLSE_SDC`, `MLSE_SPEF` and one corner, it also times the paths behind them with their launch and capture clock branches |
| `scripts/power_groups.py` | power at TT of each level by group of cells (clock network, hold cells, hard macros, the rest) from its sign-off folder (`make power-groups`) |
| `flow/handoff/view_timing.sh` | part of `make handoff-views`: every tile input's and output's setup and hold with the tiles' views against flat timing of both netlists, at SS and FF in both modes; fails where a view is more than 2 ps kinder at an input, or at an output with under a tenth of the period of flat slack |
| `scripts/check_faults.sh` | plants the bad inputs of `tests/faults/` in a scratch copy and requires each own check to fail on them |

CI took 27 minutes from a clean clone of commit 4380bdc with an empty
HOME on this machine.

`build/` holds every result and is not committed; it may be a link to a
folder elsewhere.
