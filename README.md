# Doronicum-MLSE

Doronicum-MLSE is an eight-state maximum-likelihood sequence estimator for one
real dimension of probabilistically shaped 64QAM. It takes four 8-bit samples
per cycle from the equalizer and gives four 3-bit amplitude decisions per
cycle to the demapper, each a fixed number of cycles after its sample. It is
built as an ASAP7 hard macro at 850 MHz: eight hardened tiles (`mlse_tile`),
each decoding one window of 112 symbols at one symbol per cycle, under a top
(`mlse_top`) that schedules the windows through four feeder SRAMs and puts the
decisions back in order through two reorder SRAMs.

![Routed top](runs/top_route_4.png)

The routed top of release run 1: the top's own cells by unit and its clock
wiring, beside the tiles and SRAMs drawn as outlines.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the integration notes in
[doc/integration.rst](doc/integration.rst) and the design review in
[doc/design_review.rst](doc/design_review.rst).

## Status

The latest release is 1.0 (commit db011cd), and the table below gives its
figures. This branch holds work toward release 1.1, which recovers the
area and power that the hold buffers of release 1.0 take by fixing each
clock skew where it starts. That work is not released and is not signed
off as a whole; its state is under "Toward release 1.1" below.

**Release 1.0.** Release run 1 (`runs/release_1.rst`) rebuilt both levels
from a clean checkout of commit 2cbf2ed with an empty `build/`, by the
steps of `make signoff` (`scripts/release_run.sh`): tile run 5 and top run
4, each to GDS, the top's ECO, `signoff run` at each level, the project's
own checks, and `signoff run --release` at each level. Every figure below
comes from that run unless its row says otherwise. The RTL is frozen from
commit a0f6011; since then only assertions and the arming of a simulation
check have changed (commits c597f0f, a2e43ef, 669f59e), and synthesis
removes both.

* `mlse_tile`: **signed off**, SIGNOFF PASS (28 checks) and the release
  bars passed, on tile run 5.
* `mlse_top`: **signed off**, SIGNOFF PASS (30 checks) and the release
  bars passed, on top run 4.
* Own checks on the same layouts: clock report, flat timing, scan shift
  simulation, four-state run and targets all PASS.
* Hand-off views of both levels from these layouts (`make handoff`):
  plain SDC read back within 1 ps of sign-off, view checks and manifest
  passed.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 1176 ps, slack at least 0 | tile +24.5 ps; top +214.0 ps | sign-off, release run 1 |
| Hold at SS, TT and FF | slack at least 0 | tile +6.3 ps (FF); top +18.5 ps (FF) | sign-off, release run 1 |
| Port skew | within 5% of the period of the mean (58.8 ps) | tile 37.9 ps; top 40.8 ps | sign-off, release run 1 |
| Clock-path transition | at most 40 ps at every clock pin, every corner | none over at either level: tile worst 35.5 ps, top worst 38.7 ps, both at SS; tiles' `clk` pins 10.3 to 11.1 ps | `scripts/clock_tree.sh`, release run 1 |
| `axi_clk` against `clk` | mean register arrivals within 15 ps (aim) | 6.5 ps later at SS, 5.3 ps earlier at FF | `scripts/clock_tree.sh`, release run 1 |
| Uncertainty, OCV | 35 ps setup, 8 ps hold, 5% derates | in both levels' SDC, judged by sign-off (sdc) | `constraints/` |
| Sample input, decision output, AXI4-Lite delays | 470, 530 and 1180 ps | met at the top (sign-off slack and port budgets) | sign-off, release run 1 |
| Flat timing, both levels' netlists | slack at least 0 | setup +24.5 ps (SS), hold +7.6 ps (FF); across tile boundaries +18.7 ps hold | `scripts/flat_timing.sh`, release run 1 |
| Throughput | 4 decisions per cycle | 4.00 | bench `test=workload` |
| Latency, port to port | one value, at most 256 cycles | 110 cycles, spread 0 | bench `test=workload` |
| Survivor depth | 40 to 64, nearest 27,000 cells per tile | S = 40, 28,868 cells | `runs/sizing.rst` |
| Tile outline | square, 52% starting utilization | 88.56 um square, 52.0% | `runs/tile_route_4.rst` |
| Static IR drop | 0.5% tile, 2.5% top (3% per rail) | tile 0.17%; top 2.46% (VSS) | sign-off, release run 1 |
| Power, workload at TT | reported | tile 8.28 mW; whole macro 101.15 mW with 2 mW per SRAM | sign-off, release run 1 |
| Hold buffers at the top | a few hundred (aim) | 7,124 (4,063 from the base flow) | `scripts/hold_buffers.tcl`, release run 1 |
| Scan chains | at most 800 flops | tile 8 chains, longest 409; top 69 chains, longest 554; all shifted in simulation | `scripts/scan_shift.sh`, release run 1 |
| DRC, LVS | no class of error beyond a stock block's | 0 violations in the sampled windows and LVS passed at both levels; 0 router violations | sign-off, release run 1 |
| Mutants | 85% of all, 70% of control | tile 100% and 85%, top 90% and 80% | sign-off, release run 1 |
| Coverage | 90% of lines and branches | tile 100% and 100%, top 99.79% and 99.53% | sign-off, release run 1 |
| SLVT share | at most 28% of cells | not recorded by release run 1; tile run 6 21.3%, top run 7 22.8%, macro 21.3% (work toward release 1.1) | `scripts/targets.sh` |
| Sign-off | SIGNOFF PASS at both levels | tile PASS, top PASS, and `--release` at both | `runs/release_1.rst` |

Closed: specification, interface and design review (read against the
frozen RTL and the release layouts); reference model and vectors; RTL of
both levels, frozen; the top-level bench; constraints by level and mode
with no flow-only branch; scan chains and their shift simulation; the
four-state run after reset; the clock repaired on routed wires at both
levels, with no clock pin over 40 ps; the project's own checks seen to
fail on bad inputs (`runs/check_faults_1.rst`, and the clock report in
`runs/top_route_2.rst`); the hand-off views, their checks and the
integration notes; the release run.

Open, estimated and weak points:

* The top's hold buffers: 7,124 against the specification's aim of a few
  hundred. By the pins they guard (`scripts/hold_buffers.tcl`), 3,410 sit
  on scan paths between the top's own flops, which are stitched by
  placement before the tree, and the ECO repairs hold to a 25 ps margin
  because each full reroute moves the arrivals by some ps. The tiles'
  registers also arrive 94 ps (FF) to 176 ps (SS) after the top's, so
  paths into the tiles carry buffers too (737 before the tiles'
  `scan_in`). The specification's section "Clock trees" names the next
  steps.
* SRAM clock leads at SS: 58.9 to 83.8 ps against the planned 80 ps,
  except reorder 1 at 35.6 ps, whose hold the flow's buffers cover.
* In release 1.0 the flow repairs hold into the tiles with 12 ps over
  sign-off's 8 ps, because the tile's Liberty view read one scan input's
  hold about 10 ps more kindly than flat timing did in closure run 1 (the
  cause is fixed toward release 1.1).
* SRAM timing rests on a typical-only Liberty with a 10% derate, so every
  figure through an SRAM is an estimate, and the SRAMs have no layout.
* The DRC deck runs on its default sample of windows.
* Mutant survivors that no port shows (tile 104, 107 and 110, top 0, 6, 13,
  96, 100, 105 and 107) are listed in `runs/function_2.rst`; the
  assertions added for 104, 107 and 96 catch them in RTL simulation, but
  the sign-off's mutant check reads the RTL without assertions.

## Toward release 1.1

Release 1.1 recovers the hold buffers of release 1.0 by fixing each clock
skew where it starts. It is not released yet: its layouts of record,
tile run 10 and top run 8 (closure run 5, `runs/closure_5.rst`), were
built and signed off with `--record`, which wrote their figures into the
sign-off record (`runs/signoff.csv`), but no run of it has yet gone
from a clean checkout with an empty `build/` to sign-off (the release
run). The work is in closure runs 2 to 5 (`runs/closure_2.rst` to
`runs/closure_5.rst`), in commits 2894f1e to the current one:

* hold is repaired to 3 ps over sign-off's at every stage and in the ECO
  at both levels (was 15 ps, and 25 ps in the top's ECO), and the
  flow-only 12 ps at the tiles' `clk` pins is gone, because the tile's
  views now time their setup and hold arcs with the derates
  (`flow/view_checks.tcl`, checked by `flow/handoff/view_timing.sh`);
* the chains of both levels are stitched again after the tree in clock
  branch order (`flow/scan_order.tcl`), and clock branches that launch
  short paths into later ones get delay buffers (`flow/balance_tree.tcl`);
* the top's register tree is levelled bottom up after the tree
  (`flow/level_tree.tcl`), which took its spread at SS from 167 and
  223 ps to 29 and 30 ps in two top trials; a delay chain of mixed kinds ahead of it meets
  the tiles' mean register arrival at SS and FF, and the `axi_clk`
  chain's mix is chosen as a whole, which met `clk` within 1.2 ps at both
  corners in the trials (was 18.9 and 22.2 ps);
* each SRAM's clock is tapped by arrival when the tree is built;
* hold repair may use the kit's delay cells (HB1xp67 to HB4xp67), which
  halved the hold cells after the tree at both levels;
* the ECO rounds route only the nets they changed, with every other wire
  held (near the changed nets as obstructions, which the router keeps
  every rule against), keep what routed clean when a pass leaves
  violations, route every net that lost its wire, check the new wires
  with every other wire in place after every pass, and widen a pass only
  by the nets whose wires lie within 0.5 um of a marker
  (`flow/eco_route.tcl`);
* the tile's global routing takes fewer tracks on M2 and M3, which cut
  its detailed routing from nine iterations and 84 minutes to five and 52
  minutes and left 26 ps more setup slack;
* the clock slew repair mends the top's long clock nets that it used to
  leave over the limit.

Top run 7 (commit 71d2208 to its routed base and a8d13ab for its ECO, on
tile run 6's views, from the sixth top trial's placement) is the first top
built to GDS on this flow. It holds 659 hold cells against 7,124 in top
run 4, with 483 of them from the repair after the tree, and its ECO took
24 minutes against about 80, with every clock pin at 40 ps or less, the
SRAM clocks 60.3 to 95.3 ps ahead of their registers at SS (reorder 1
82.9 ps, was 35.6 ps) and `axi_clk` within 2.8 ps of `clk` at SS and FF.
Its SLVT share is 22.8%, and 21.3% for the macro with tile run 6. Its
sign-off fails by 2.4 ps of hold on one input (`scan_in[1]` into
`u_tile_0` at FF), because the ECO measured hold on the reference
registers that the SDC had chosen before its clock rounds; the ECO now
reads the SDC again after each extraction (commit a176ac5). In closure
run 4 the ECO of that commit, run again on top run 7's routed base,
passed the sign-off's slack check (36 of 36 items, hold +0.4 ps at the
ECO's end) and every check before routing.

On its sign-off's extraction the tiles' registers arrive 17.0 ps (SS)
and 5.5 ps (FF) after the top's, within the 20 ps aimed at (were 176 and
94 ps), and the scan shift simulation passed on it. Its sign-off also
fails on 31 corner-spacing violations, each between a net that the ECO
rerouted and a held one. With the checker's second opinion on (commit
7c3e5ab) the same ECO still left 33, because the check covered only the
passes after one that the router had left with violations; the check
now covers every net of the round (commit 26638f7), and in trials it
found and sent back 26, 19 and 12 such violations in turn. The DRC deck found the
same 31, and the record check fails on the figures the work moved (top
cell area 1,720.9 um2 against 2,107, setup +178.3 ps against +214.0 ps).
The other 24 checks passed, and the macro's power at TT is 101.17 mW
(101.15 mW in release run 1).

Tile runs 7 to 9 did not reach GDS: tile run 7 was stopped when its ECO
fell back to routing every wire, tile run 8 stopped at the end of
detailed routing on 23 nets that its ECO rounds had left without a wire
(the ECO now routes those too, commit a8d13ab), and tile run 9 (commit
535e15c, closure run 4) was stopped in the full reroute that its ECO's
timing round fell back to after eight passes, because the router in its
own session did not hold its new wires to corner spacing against the
special wires that stood in for the held nets. Held wires near the
changed nets now stand in as obstructions, which the router keeps every
rule against, and the check with every wire in place judges every pass
(commit d72cb2c, `runs/closure_5.rst`): in a trial of 60 nets the check
found 3 new violations with special wires and none with obstructions.

Tile run 10 (closure run 5, the tile of record for release 1.1) is the
first tile of this work at GDS: the build's detailed routing with the
ECO rounds of commit d72cb2c, on the global route of tile run 9a, whose
inputs are those of this commit. Its ECO's timing round routed 171 nets
in four passes and about 48 minutes, with every other wire kept, and
ended at +43.6 ps setup and +3.0 ps hold. It holds 88 hold cells of
64,966 instances (2,368 in tile run 5; the aim is 300), and its sign-off
with `--record` passed (SIGNOFF PASS, 27 checks): setup +43.6 ps, hold
+3.0 ps, cell area 3,936.8 um2 (4,103.8 in release run 1), power 8.14 mW
at TT. The same ECO code on top run 7's routed base (trial 10) routed
375 nets and passed sign-off's routing and slack checks, where it had
left 33 corner-spacing violations before.

Top run 8 (closure run 5, the top of record for release 1.1) was built
from synthesis on tile run 10's views. Its first ECO left one clock net
wired to a buffer that the ECO had taken out, which sign-off's routing
check found (commit 9206cac routes such nets again); its ECO was then run
again from the routed top. It holds 609 hold cells of 93,103 instances
(7,124 in top run 4; the aim is at most 700), its ECO routed 263 nets in
one timing pass with every other wire kept, and it ended at +46.0 ps
setup and +3.0 ps hold, with no clock net over 40 ps. The whole macro
thus holds 1,313 hold cells (609 and 88 in each tile) against 26,068 in
release 1.0. Its sign-off with `--record` passed
(SIGNOFF PASS, 29 checks): setup +46.0 ps (+214.0 ps in release 1.0; the
paths that moved were not read in this run), hold +3.0 ps, cell area
1,685 um2 (2,107), and 99.91 mW at TT for the whole macro (101.15 mW).

The top's hold aim is now derived from its budgets, group by group, at
most 700 hold cells (specification, section "Clock trees"): input ports
timed from a reference register with no common clock path, the tiles'
outputs timed through their views, paths between the clocks with 28 ps
of hold uncertainty, and register-to-register paths whose branches part
high in the tree. Top run 7's 659 are within it.

Open toward release 1.1: the release run itself (`make signoff` or
`scripts/release_run.sh` from a clean checkout of the release commit,
with an empty `build/`, then `make handoff`), which has not started, and
with it the clock report, power by group, targets (SLVT share) and scan
shift simulation on the layouts of record; why the top's setup slack fell
to +46.0 ps; the register tree's spread after the repairs that follow its levelling; the
top's global route, whose stock repair still inserts BUFx2; and the
ECO's clock rounds at the top, which still move an SRAM's clock buffer
when its lead is off by more than 30 ps at SS.

Run time. Detailed routing and the ECO set the run time of either
level. On eight threads here, tile run 10 took 143 minutes from
synthesis to GDS by its stages' logs (synthesis to global route 26
minutes, in the build of tile run 9a; detailed routing 67 minutes, with a
top trial beside it; its ECO rounds about 48 minutes; finish 6 minutes)
and its views 8 minutes more. Each ECO pass takes 4 to 10 minutes on
the tile however few nets it routes, because the router gives access
points to every pin of the held nets near them. Top run 8 took 102
minutes from synthesis to GDS: 22 minutes of clock tree, 27 of detailed
routing and about 34 of ECO. Sign-off takes about 12 minutes for the
tile and 15 for the top on this machine. A release run, which builds the
tile and then the top and signs off each, should therefore take about
four hours and three quarters here, most of it in the two levels' flows;
that figure is an estimate until the release run gives it. A release
run (`make signoff` or `scripts/release_run.sh`) records each flow
stage's wall time.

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
| `make handoff` | GDS, LEF, Liberty (SS, FF, TT), netlist, SPEF and a plain SDC per mode and corner of both levels in `build/flow/handoff/`, the SDC read back against sign-off's figures, the views checked against the layout and the documents, and a manifest |
| `make tile-final-image`, `make top-final-image` | pictures of the routed levels, the top's with its clock wiring |
| `make top-bumps` | writes the bump feed points of the top's grid into `signoff/mlse_top.power.toml` |
| `make signoff` | both levels to GDS, `signoff run` on each, then flat timing, the clock report, the scan shift simulation, the four-state run and the targets script |
| `scripts/flat_timing.sh`, `scripts/clock_tree.sh`, `scripts/scan_shift.sh`, `scripts/four_state.sh`, `scripts/targets.sh` | the project's own checks of what the sign-off command does not measure; the clock report fails on any clock pin over the SDC's transition limit |
| `scripts/release_run.sh` | the release run: the steps of `make signoff` from a clean checkout with an empty `build/`, independent ones side by side, each timed, then `signoff run --release` at both levels |
| `scripts/hold_buffers.tcl` | counts a routed level's hold buffers by the pins they guard, by unit and by what drives each chain (`MLSE_DB=... openroad -exit scripts/hold_buffers.tcl`); run through the flow with `MLSE_PATHS`, `MLSE_SDC`, `MLSE_SPEF` and one corner, it also times the paths behind them with their launch and capture clock branches |
| `scripts/power_groups.py` | power at TT of each level by group of cells (clock network, hold cells, hard macros, the rest) from its sign-off folder (`make power-groups`) |
| `flow/handoff/view_timing.sh` | part of `make handoff`: every tile input's setup and hold with the tiles' views against flat timing of both netlists, at SS and FF in both modes; fails where a view is more than 2 ps kinder |
| `scripts/check_faults.sh` | plants the bad inputs of `tests/faults/` in a scratch copy and requires each own check to fail on them |

CI took 13 minutes from a clean clone of commit 6b6e688 with an empty
HOME on this machine.

`build/` holds every result and is not committed; it may be a link to a
folder elsewhere.
