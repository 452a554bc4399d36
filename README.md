# Doronicum-MLSE

Doronicum-MLSE is an eight-state maximum-likelihood sequence estimator for one
real dimension of probabilistically shaped 64QAM. It takes four 8-bit samples
per cycle from the equalizer and gives four 3-bit amplitude decisions per
cycle to the demapper, each a fixed number of cycles after its sample. It is
built as an ASAP7 hard macro at 850 MHz: eight hardened tiles (`mlse_tile`),
each decoding one window of 112 symbols at one symbol per cycle, under a top
(`mlse_top`) that schedules the windows through four feeder SRAMs and puts the
decisions back in order through two reorder SRAMs.

![Routed top](runs/top_route_12.png)

The routed top of top run 12 (release run 4): the top's own cells by unit
and its clock wiring, beside the tiles and SRAMs drawn as outlines.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the integration notes in
[doc/integration.rst](doc/integration.rst) and the design review in
[doc/design_review.rst](doc/design_review.rst).

## Status

The latest release is **1.2** (section "Release 1.2" below). Its AXI4-Lite
slave carries out a write or read only at an edge where the channel's valid
and ready are both high, so a transfer that the master drops in its own
reset before a handshake is never carried out (design review DR-22), and
CI's floorplan check holds every scan chain, not their mean, to 800 flops.
Release run 4 (`runs/release_4.rst`) rebuilt both levels from clean clones
with an empty `build/`: the tile (tile run 13) from commit 1272174, whose
tile inputs are those of the release, and the top (top run 12), both
sign-offs, the own checks and the hand-off from commit c5b84e5. It gave
SIGNOFF PASS and the `--release` bars at both levels, every own check
passing, and `make handoff`'s view checks, view timing, read-back and
manifest passing. The top's sign-off record was renewed on top run 12
(commit 9eae2ea, the release commit), because the slave's repair moved
the top's layout. The
RTL changed only in the slave; the bench gained run `test=reset_offer`.
Releases 1.0 (commit db011cd) and 1.1 (commit 3dbc8c1) stay buildable from
their commits.

* `mlse_tile`: SIGNOFF PASS (28 checks, the lock check included) and
  `--release` PASS in release run 4, the record check passing every item.
* `mlse_top`: SIGNOFF PASS (30 checks, the lock check included) and
  `--release` PASS in release run 4, the record check passing every item
  against the renewed record.
* Own checks on release run 4's layouts: flat timing PASS (no pin over its transition or capacitance limit), clock report
  PASS (no clock pin over 40 ps), power by group, scan shift simulation, four-state run and
  targets PASS, and the floorplan check on the placed top (every chain
  traced, the longest 554 flops).
* Hand-off (`make handoff` in release run 4): view checks, view timing,
  the plain SDC's read-back and the manifest PASS, the views at most
  0.99 ps kinder than flat timing at any tile input or output.

Figures below come from release run 4 (tile run 13, top run 12; commit
9eae2ea, design content of c5b84e5) unless the
row names another run.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 1176 ps, slack at least 0 | tile +43.6 ps; top +59.5 ps | sign-off, release run 4 |
| Hold at SS, TT and FF | slack at least 0 | tile +3.0 ps (FF); top +3.0 ps (FF) | sign-off, same runs |
| Port skew | within 5% of the period of the mean (58.8 ps) | tile 39.8 ps; top 41.2 ps | sign-off, same runs |
| Clock-path transition | at most 40 ps at every clock pin, every corner | none over at either level: tile worst 33.3 ps, top worst 36.7 ps, both at SS | `scripts/clock_tree.sh`, release run 4 |
| `axi_clk` against `clk` | mean register arrivals within 15 ps (aim) | 3.2 ps later at SS, 3.3 ps earlier at FF | `scripts/clock_tree.sh`, same layouts |
| Tiles against the top | mean register arrivals within 20 ps at SS and FF | tiles 3.7 ps later at SS and 8.8 ps earlier at FF | `scripts/clock_tree.sh`, same layouts |
| Uncertainty, OCV | 35 ps setup, 8 ps hold, 5% derates | in both levels' SDC, judged by sign-off (sdc); no flow-only margin | `constraints/` |
| Sample input, decision output, AXI4-Lite delays | 470, 530 and 1180 ps | met at the top (sign-off slack and port budgets) | sign-off, release run 4 |
| Flat timing, both levels' netlists | slack at least 0, every pin within its limits | setup +43.6 ps (SS, inside a tile), hold +3.0 ps (FF); no pin over its transition or capacitance limit | `scripts/flat_timing.sh`, release run 4 |
| Tiles' views against flat timing | within 2 ps or pessimistic | at most 0.99 ps kinder (SS setup, `u_tile_5/scan_in[4]`) over every tile input and output | `flow/handoff/view_timing.sh`, same layouts |
| Throughput | 4 decisions per cycle | 4.00 | bench `test=workload` |
| Latency, port to port | one value, at most 256 cycles | 110 cycles, spread 0 | bench `test=workload` |
| Survivor depth | 40 to 64, nearest 27,000 cells per tile | S = 40, 28,868 cells | `runs/sizing.rst` |
| Tile outline | square, 52% starting utilization | 88.56 um square, 52.0% | `runs/tile_route_4.rst` |
| Static IR drop | 0.5% tile, 2.5% top (3% per rail), at 2 mW per SRAM | tile 0.17%; top 2.49%, with each SRAM at its Liberty power plus 2 mW | sign-off, release run 4 |
| Power, workload at TT | reported | tile 8.14 mW; whole macro 87.83 mW with 2 mW per SRAM (102.39 mW as sign-off counts it, each SRAM at its Liberty power plus 2 mW); the top's own cells 6.46 mW clock, 0.10 mW hold cells, 4.18 mW logic | sign-off and `scripts/power_groups.py`, same runs |
| Hold cells | a few hundred at the top (aim at most 700) and a few hundred a tile (aim at most 300), specification, section "Clock trees" | top 1,224, over the aim; tile 88 each; macro 1,928 (release 1.1: 671, 88 and 1,375) | `scripts/hold_buffers.tcl`, release run 4 |
| Scan chains | at most 800 flops | tile 8 chains, longest 409; top 69 chains, longest 554; all shifted in simulation | `scripts/scan_shift.sh`, release run 4 |
| DRC, LVS | no class of error beyond a stock block's | 0 violations in the sampled windows and LVS passed at both levels; 0 router violations | sign-off, same runs |
| Mutants | 85% of all, 70% of control | tile 100% and 85%, top 90% and 85% | sign-off, same runs |
| Coverage | 90% of lines and branches | tile 100% and 100%, top 99.79% and 99.54% | sign-off, same runs |
| SLVT share | at most 28% of cells | tile 21.3% (6,111 of 28,639), top 20.9% (2,527 of 12,078), macro 21.3% (51,415 of 241,190) | `scripts/targets.sh`, same layouts |
| Sign-off | SIGNOFF PASS at both levels | PASS and `--release` PASS at both levels | `runs/release_4.rst` |

Closed: specification, interface and design review (read against the
frozen RTL and the release layouts); reference model and vectors; RTL of
both levels, frozen but for the AXI4-Lite slave's repair in release 1.2;
the top-level bench; constraints by level and mode with no flow-only
branch; scan chains, ordered by clock branch after the tree at both
levels, each held to 800 flops by CI's floorplan check, and their shift
simulation; the four-state run after reset; the clock repaired on routed
wires at both levels, with no clock pin over 40 ps; the hold cells in the
tile at the specification's aim; the ECO routing only the nets it
changes; the tiles' views against flat timing at every tile input and
output; the project's own checks seen to fail on bad inputs
(`runs/check_faults_1.rst`, `runs/check_faults_2.rst`, the clock report
in `runs/top_route_2.rst`, and flat timing's limit check and the outputs
of view timing in `runs/closure_6.rst`); the integration notes.

Open, estimated and weak points:

* The top's layout moved with the slave's repair, which changed its
  synthesis by 28 cells: top run 12 holds 1,224 hold cells against 671
  in top run 11 and the specification's aim of at most 700, its clock
  network has 1,148 cells (748) and takes 6.46 mW (4.16), its cell area
  is 1,882.4 um2 (1,705.3) and its setup slack +59.5 ps (+180.7). Its `clk` register tree spreads 111.9 ps at SS and 71.8 ps at FF (clock report; top run 11: 66.3 and 46.5 ps), so short paths between early and late branches, most of them in the readers, took hold cells; why the tree came out wider was not examined.
  A second top run was not made in this release.
* The bench's `test=reset_offer` runs after `test=reset_transfer` in one
  simulation (`+then`), because sign-off takes at most twelve runs. Its
  two phases of `axi_clk` look the same to the slave, since the master
  changes the bus before the next `axi_clk` edge in both. Which address the
  bus carries in reset decides what a faulty slave would show, a read
  dropped but answered after the slave's reset arrives cannot be seen,
  and only the swap offers are held to their planned windows.
* Release run 4 took 5 hours 52 minutes (21,135 s) in two parts (`runs/release_4.rst`,
  section "How it ran"), inside an eight-hour session but not well inside
  it. The top's sign-off and release sign-off, side by side, each spent
  about 56 minutes in the DRC deck.
* The views' tables hold a lumped load. Behind a long net at the top
  they read a tile's outputs kind against flat timing (up to 4.5 ps on
  setup at FF, 2.8 ps on hold at SS, on release run 2's layouts with
  nets of up to 37 fF); the outputs' load limits keep such nets short.
  `view_timing.sh` lists, and does not judge, outputs whose flat slack is
  at least a tenth of the period (one in release run 4, 2.27 ps kind).
* The top's own views give some `scan_in` inputs transition limits below
  the kit's 320 ps (the port slew at which a cell behind reaches 320 ps),
  which a parent must meet; the tile's lie between 308 and 320 ps.
* The tile's port skew is 39.8 ps against 37.9 ps in release 1.0 (limit
  58.8 ps). Its latest port register is `u_config/g_level[49].entry[6]`,
  behind its level's clock gate, at 325.8 ps at SS against the mean of
  286.0 ps (tile sign-off); the five latest levels hang from leaves
  behind `clock_slew_split_91407`, which the clock slew repair after the
  tree (`flow/clock_slew.tcl`) put between `delaybuf_16_clk` and the far
  half of its loads (`runs/release_3.rst`, section "Left open").
* SRAM clock leads at SS: +51.8 ps (feeder 0) to +95.8 ps (reorder 0),
  by the top ECO's final lines in top run 12, against the planned 80 ps;
  the taps planned when the tree is built still leave the ECO's clock
  rounds to move them.
* Each ECO pass on the tile takes 3 to 11 minutes however few nets it
  routes, because the router gives access points to every pin of the held
  nets near them.
* SRAM timing rests on a typical-only Liberty with a 10% derate, so every
  figure through an SRAM is an estimate, and the SRAMs have no layout.
* The DRC deck runs on its default sample of windows.
* Mutant survivors that no port shows: tile 104, 107 and 110, top 0, 6,
  13, 96, 100 and 106 in release run 4's sign-off. Tile 104 and 107 and
  top 96 are explained in `runs/function_2.rst`, where assertions catch
  them in RTL simulation, but the sign-off's mutant check reads the RTL
  without assertions. Top 100 loads the slave's `request_swap` in state
  `IDLE` as well as in `WRITE_READY`, from the address registered one edge
  earlier; while a master keeps its address stable until the handshake,
  as AXI requires, that is the same value, so no legal input shows it.
  This was reasoned, not proved.

## Release 1.2

Release 1.2 repairs the AXI4-Lite slave and CI's scan chain check. It
rests on commit 9eae2ea, whose design content is that of commit c5b84e5
with the top's sign-off record renewed and the run rows that the manifest
names. Release run 4 (`runs/release_4.rst`) built the top from c5b84e5,
and its checkout was moved to 9eae2ea, which changes only those two
files, before its sign-offs compared their records; the tile was built in
the same run from commit 1272174, and `git diff 1272174 c5b84e5` touches
no file that the tile's flow reads. The commits after 9eae2ea add
records, documents and the picture only. Its layouts are tile run 13,
which repeats tile run 10, and top run 12. Its records are
`runs/release_4.rst`, `runs/check_faults_2.rst`, `runs/runs.csv` and
`runs/signoff.csv`.

* The slave's states `WRITE_READY` and `READ_READY` complete a transfer
  only if its valids are high at that edge, and otherwise return to
  `IDLE` with no response and no request (`rtl/mlse_axil_slave.sv`,
  design review DR-22). Before, a write or `SWAP` that the master offered
  with ready low and dropped at an AXI reset was answered and carried out
  with whatever the bus held, because the slave's reset arrives two or
  three `axi_clk` edges after the master's.
* The bench's run `test=reset_offer` offers table writes, swaps with a
  half-loaded shadow and reads, and drops each at an AXI reset in both
  phases of `axi_clk`, with the bus held or changed in reset; it checks
  the entries, the decisions and that no response follows. It failed on
  the slave of release 1.1 (`write response (BVALID 1) 5 cycles after the
  AXI reset that dropped the write to 0x0c8`).
* `flow/check_floorplan.tcl` traces each of a level's own chains from its
  port and fails on any over 800 flops, where it held only the level's
  flops against 800 times its chains (`runs/check_faults_2.rst`).
* The documents now give `dec_valid` after `rst_n` falls, the reset value
  of `SWAP` and `STATUS`, when a transfer offered at either reset's
  release is accepted, the slave's outputs in an AXI reset, reads against
  writes, the power basis of the SRAMs, and the integration notes'
  figures of release run 4's layouts.

Release 1.2 is rebuilt by checking out commit 9eae2ea with an empty
`build/` and running `HANDOFF_TILE_RUN=tile_route_13
HANDOFF_TOP_RUN=top_route_12 scripts/release_run.sh` (or `make signoff`,
which runs the same steps one after another).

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
