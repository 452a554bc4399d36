# Doronicum-MLSE

Doronicum-MLSE is an eight-state maximum-likelihood sequence estimator for one
real dimension of probabilistically shaped 64QAM. It takes four 8-bit samples
per cycle from the equalizer and gives four 3-bit amplitude decisions per
cycle to the demapper, each a fixed number of cycles after its sample. It is
built as an ASAP7 hard macro at 850 MHz: eight hardened tiles (`mlse_tile`),
each decoding one window of 112 symbols at one symbol per cycle, under a top
(`mlse_top`) that schedules the windows through four feeder SRAMs and puts the
decisions back in order through two reorder SRAMs.

![Routed top](runs/top_route_8.png)

The routed top of release run 2 (top run 9, whose picture is top run 8's
byte for byte): the top's own cells by unit and its clock
wiring, beside the tiles and SRAMs drawn as outlines.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the integration notes in
[doc/integration.rst](doc/integration.rst) and the design review in
[doc/design_review.rst](doc/design_review.rst).

## Status

The latest release is 1.0 (commit db011cd, section "Release 1.0" below).
Release 1.1, which recovers the area and power that release 1.0's hold
cells take by fixing each clock skew where it starts, was built in
release run 2 (`runs/release_2.rst`) from a clean clone of commit c4a362e
with an empty `build/`, by the steps of `make signoff`
(`scripts/release_run.sh`): tile run 11 and top run 9, each to GDS, the
top's ECO, `signoff run` at each level, the project's own checks, and
`signoff run --release` at each level. It is **not released**: both
levels pass sign-off, but the project's flat timing check fails at FF by
4.5 ps of hold on paths from the tiles' outputs into the top (first open
point below). The table gives release run 2's figures; release 1.0's are
in `runs/release_1.rst`. The RTL is that of release 1.0, frozen from
commit a0f6011.

* `mlse_tile`: SIGNOFF PASS (27 checks) and the release bars passed, on
  tile run 11; its lock check, which the clone's folder hid from the
  release steps, passed in a run of its own on the same clone
  (`runs/release_2.rst`).
* `mlse_top`: SIGNOFF PASS (30 checks, the lock among them) and the
  release bars passed, on top run 9.
* Own checks on the same layouts: clock report, power by group, scan
  shift simulation, four-state run and targets PASS; flat timing **FAIL**
  (hold -4.5 ps at FF).
* Hand-off views (`make handoff`, from a checkout of commit 214f473 on a
  copy of the run's `build/`): the plain SDC's read-back and the view
  checks passed at both levels; the views' timing against flat timing
  (`flow/handoff/view_timing.sh`) and the manifest did not end in this
  run, and a first reading of the view timing's partial tables suggests
  views up to 5.4 ps kinder on hold at a tile input than flat timing,
  not confirmed (`runs/release_2.rst`).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 1176 ps, slack at least 0 | tile +43.6 ps; top +46.0 ps | sign-off, release run 2 |
| Hold at SS, TT and FF | slack at least 0 | tile +3.0 ps (FF); top +3.0 ps (FF) | sign-off, release run 2 |
| Port skew | within 5% of the period of the mean (58.8 ps) | tile 39.8 ps; top 37.9 ps | sign-off, release run 2 |
| Clock-path transition | at most 40 ps at every clock pin, every corner | none over at either level: tile worst 33.3 ps, top worst 36.5 ps, both at SS | `scripts/clock_tree.sh`, release run 2 |
| `axi_clk` against `clk` | mean register arrivals within 15 ps (aim) | 3.5 ps later at SS, 1.4 ps earlier at FF | `scripts/clock_tree.sh`, release run 2 |
| Tiles against the top | mean register arrivals within 20 ps at SS and FF | tiles 8.9 ps later at SS and 1.1 ps earlier at FF (release 1.0: 175.5 and 94.2 ps later) | `scripts/clock_tree.sh`, release run 2 |
| Uncertainty, OCV | 35 ps setup, 8 ps hold, 5% derates | in both levels' SDC, judged by sign-off (sdc); no flow-only margin | `constraints/` |
| Sample input, decision output, AXI4-Lite delays | 470, 530 and 1180 ps | met at the top (sign-off slack and port budgets) | sign-off, release run 2 |
| Flat timing, both levels' netlists | slack at least 0 | **FAIL**: setup +43.6 ps (SS); hold -4.5 ps at FF on three paths from tile outputs into the top (first open point) | `scripts/flat_timing.sh`, release run 2 |
| Throughput | 4 decisions per cycle | 4.00 | bench `test=workload` |
| Latency, port to port | one value, at most 256 cycles | 110 cycles, spread 0 | bench `test=workload` |
| Survivor depth | 40 to 64, nearest 27,000 cells per tile | S = 40, 28,868 cells | `runs/sizing.rst` |
| Tile outline | square, 52% starting utilization | 88.56 um square, 52.0% | `runs/tile_route_4.rst` |
| Static IR drop | 0.5% tile, 2.5% top (3% per rail) | tile 0.17%; top 2.45% | sign-off, release run 2 |
| Power, workload at TT | reported | tile 8.14 mW; whole macro 99.91 mW with 2 mW per SRAM; the top's own cells 4.14 mW clock, 0.04 mW hold cells, 4.07 mW logic | sign-off and `scripts/power_groups.py`, release run 2 |
| Hold cells | a few hundred at the top (aim at most 700) and a few hundred a tile (aim at most 300), specification, section "Clock trees" | top 609; tile 88 each; macro 1,313 (release 1.0: 7,124, 2,368 and 26,068) | `scripts/hold_buffers.tcl`, release run 2 |
| Scan chains | at most 800 flops | tile 8 chains, longest 409; top 69 chains, longest 554; all shifted in simulation | `scripts/scan_shift.sh`, release run 2 |
| DRC, LVS | no class of error beyond a stock block's | 0 violations in the sampled windows and LVS passed at both levels; 0 router violations | sign-off, release run 2 |
| Mutants | 85% of all, 70% of control | tile 100% and 85%, top 90% and 80% | sign-off, release run 2 |
| Coverage | 90% of lines and branches | tile 100% and 100%, top 99.79% and 99.53% | sign-off, release run 2 |
| SLVT share | at most 28% of cells | tile 21.3% (6,111 of 28,639), top 22.5% (2,398 of 10,639), macro 21.4% (51,286 of 239,751) | `scripts/targets.sh`, release run 2 |
| Sign-off | SIGNOFF PASS at both levels | tile PASS, top PASS, and `--release` at both | `runs/release_2.rst` |

Closed: specification, interface and design review (read against the
frozen RTL and the release layouts); reference model and vectors; RTL of
both levels, frozen; the top-level bench, locked for release 1.1;
constraints by level and mode with no flow-only branch; scan chains,
ordered by clock branch after the tree at both levels, and their shift
simulation; the four-state run after reset; the clock repaired on routed
wires at both levels, with no clock pin over 40 ps; the tiles' registers
within 20 ps of the top's at SS and FF; the hold cells at the
specification's aims at both levels; the ECO routing only the nets it
changes; the project's own checks seen to fail on bad inputs
(`runs/check_faults_1.rst`, and the clock report in
`runs/top_route_2.rst`); the integration notes.

Open, estimated and weak points:

* Flat timing misses hold at FF on three paths from the tiles' outputs
  into the top (release run 2): `u_tile_7` `dec_data[0]` into
  `u_collector_7` by -4.5 ps, `dec_data[11]` by -3.4 ps, and `u_tile_6`
  `dec_data[0]` into `u_collector_6` by -0.6 ps. The top's sign-off times
  the same paths through the tile's view and finds +3.4 ps on the worst:
  the view's clock-to-output arc for `dec_data[0]` reads 237.3 ps at FF
  from the tile's `clk` pin, against about 226.5 ps for the same path in
  flat timing, so the view is about 11 ps kinder on an output. The hold
  repair now leaves 3 ps over sign-off's at both levels, which no longer
  covers that. `make handoff` holds only the tiles' inputs in the views
  against flat timing (`flow/handoff/view_timing.sh`), not their outputs.
  Release 1.1 is held back until the outputs' arcs agree with flat timing
  or are pessimistic and the top is repaired on them.
* Long unbuffered nets into the tiles. The top drives some tile inputs
  from the readers and the configuration bus at the west end over up to
  about 300 um of unbuffered wire, because the tile's Liberty view gives
  its inputs no transition limit, so the top's repair never sees one.
  Flat timing of both netlists of tile run 10 and top run 8, which
  release run 2 repeats byte for byte (an OpenSTA session of the flat
  timing script's set-up, SS, functional mode), finds 50 pins inside
  tiles 1, 3, 5, 6 and 7 over the kit's 320 ps transition limit, each the
  input of a hold cell right behind a tile input, the worst 1,459.9 ps.
  Neither sign-off sees them, and the flat timing check reads slack only.
  The same nets break the specification's tile budget (200 ps for the
  top's part of an input path; the worst takes about 574 ps), and they set
  the top's worst setup path (+46.0 ps, through a view table extrapolated
  from 640 ps to 1.42 ns of transition; flat timing finds +46.3 ps on the
  same path). In a trial with a 280 ps limit on the view's inputs the
  top's ECO ended at +293 ps setup with no tile pin over the limit, but
  with 758 hold cells against the aim of 700 (`runs/release_2.rst`, "Why
  the top's setup slack fell").
* The tile's port skew is 39.8 ps against 37.9 ps in release 1.0 (limit
  58.8 ps); why was not read.
* SRAM clock leads at SS: +54.5 ps (feeder 3) to +77.2 ps (reorder 0),
  reorder 1 +75.4 ps (was 35.6 ps), by the ECO's final lines, against the
  planned 80 ps. The ECO's clock rounds still move the clock buffers of feeders 0 to 2, whose
  lead was off by 30.6 to 37.6 ps after the tree: the taps planned when
  the tree is built are not yet close enough.
* The top's register tree spreads 119.9 ps at SS and 77.3 ps at FF over
  its 2,215 `clk` registers (clock report, release run 2) after the
  repairs that follow its levelling, and its global route's stock repair
  still inserts BUFx2.
* Each ECO pass on the tile takes 3 to 10 minutes however few nets it
  routes, because the router gives access points to every pin of the held
  nets near them.
* SRAM timing rests on a typical-only Liberty with a 10% derate, so every
  figure through an SRAM is an estimate, and the SRAMs have no layout.
* The DRC deck runs on its default sample of windows.
* Mutant survivors that no port shows (tile 104, 107 and 110, top 0, 6, 13,
  96, 100, 105 and 107) are listed in `runs/function_2.rst`; the
  assertions added for 104, 107 and 96 catch them in RTL simulation, but
  the sign-off's mutant check reads the RTL without assertions.

## Toward release 1.1

Release 1.1 recovers the hold cells of release 1.0 by fixing each clock
skew where it starts. It is not released (see "Status"). Its candidate is
commit c4a362e, which release run 2 built and signed off at both levels
(`runs/release_2.rst`); its layouts are tile run 11 and top run 9, which repeat tile run 10 and top run 8 of closure
run 5 (`runs/closure_5.rst`), whose `signoff run --record` wrote the
sign-off record that the release compares with. The work is in closure
runs 2 to 5 (`runs/closure_2.rst` to `runs/closure_5.rst`), and the
specification's section "Clock trees" gives the targets and their
derivations:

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
  leave over the limit.

Against release 1.0, the whole macro holds 1,313 hold cells instead of
26,068, the top's cell area is 1,685 um2 instead of 2,107 and the tile's
3,936.8 instead of 4,103.8, and the macro takes 99.91 mW at TT instead of
101.15; the top's setup slack fell from +214.0 to +46.0 ps (see the
second open point). `runs/release_2.rst` has the full before-and-after
table.

Run time. Release run 2 took 5 hours 29 minutes on this machine (15 cores, 48 GB),
at eight threads for each flow step and eight jobs for each sign-off,
with the tile's sign-offs beside the top's flow and the own checks beside
the top's sign-offs (`runs/release_2.rst`), and `make handoff` ran beside the
top's release sign-off (37 minutes to the end of its view checks; its
view timing did not end). Four steps in a row set
that time: the tile's flow (144 minutes to GDS and views, of which
detailed routing took 61 and its ECO rounds 46), the top's flow (106
minutes: clock tree step 23, detailed routing 28, ECO 29), and the top's
two sign-offs (41 and 38 minutes, most of each in the DRC
deck's 198 windows). The ECO rounds route only the nets they change,
but each pass still costs 3 to 10 minutes on the tile (open points
above). On a slower machine of the same kind, detailed routing and the
ECO passes grow first. `make signoff` runs the same steps one after
another, without the two `--release` runs: the sum of those steps in
release run 2 is about 5 hours 45 minutes.

Release run 2's layouts are rebuilt by checking out commit c4a362e with
an empty `build/` and running `scripts/release_run.sh` (or `make
signoff`); `make handoff` needs commit 214f473 or later, whose view
writer keeps the arcs of the top's reset inputs (`runs/release_2.rst`).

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
