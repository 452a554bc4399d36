# Doronicum-MLSE

Doronicum-MLSE is an eight-state maximum-likelihood sequence estimator for one
real dimension of probabilistically shaped 64QAM. It takes four 8-bit samples
per cycle from the equalizer and gives four 3-bit amplitude decisions per
cycle to the demapper, each a fixed number of cycles after its sample. It is
built as an ASAP7 hard macro at 850 MHz: eight hardened tiles (`mlse_tile`),
each decoding one window of 112 symbols at one symbol per cycle, under a top
(`mlse_top`) that schedules the windows through four feeder SRAMs and puts the
decisions back in order through two reorder SRAMs.

![Routed top](runs/top_route_2.png)

The routed top of run 2: the top's own cells by unit and its clock wiring,
beside the tiles and SRAMs drawn as outlines.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the integration notes in
[doc/integration.rst](doc/integration.rst) and the design review in
[doc/design_review.rst](doc/design_review.rst).

## Status

The constraints now carry a 40 ps clock-path transition limit in both
levels' SDC, and hold no flow-only branch (the flow adds its own in
`flow/*/flow.sdc`), so both levels are being rebuilt and signed off again
on them.

* `mlse_tile`: **signed off** again, SIGNOFF PASS (27 checks) on tile run 3
  (`runs/tile_route_3.rst`, layout of flow commit 57f8f0b, sign-off on
  commit 669f59e). The project's clock report still finds one register
  clock pin over the 40 ps limit at SS (`sample_q[0]`, 42.0 ps); sign-off's
  own clock slew and electrical checks pass.
* `mlse_top`: **not signed off on the current constraints.** Top run 2 on
  tile run 3 (`runs/top_route_2.rst`, flow commit 407f36d) failed one
  sign-off item, the port skew at SS (73.2 ps against 58.8), with every
  other check passing; the project's clock report finds 34 clock pins over
  40 ps at SS on it. Top run 1 (`runs/top_route_1.rst`, commit 2232730)
  passed sign-off on the earlier SDC, with the flow-only crossing hold
  margin and 91 to 248 ps of slew at the tiles' clock pins.

**RTL freeze.** The RTL is frozen from commit a0f6011. Since then only
assertions and the arming of a simulation check have changed (commits
c597f0f, a2e43ef, 669f59e), and synthesis removes both. The outlines are a
tile of 88.560 by 88.560 um and a top of 469.152 by 200.880 um, which the
specification's limits now hold as goals.

Tile figures come from tile run 3 and top figures from top run 2 (runs
marked run 1 come from the top's sign-off of commit 2232730 on the earlier
SDC).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 1176 ps, slack at least 0 | tile +24.5 ps; top +124.0 ps | sign-off runs |
| Hold at SS, TT and FF | slack at least 0 | tile +7.7 ps (FF); top +2.2 ps | sign-off runs |
| Clock-path transition | at most 40 ps at every clock pin, every corner | tile 42.0 ps at one pin at SS (33.7 at FF, 36.2 at TT); top 34 pins over at SS, worst 129.2 ps; tiles' clk pins 10.5 ps (91 to 248 in run 1) | `scripts/clock_tree.sh` |
| Uncertainty, OCV | 35 ps setup, 8 ps hold, 5% derates | in both levels' SDC, judged by sign-off (sdc) | `constraints/` |
| Sample input, decision output, AXI4-Lite delays | 470, 530 and 1180 ps | met at the top (sign-off slack and port budgets) | top sign-off run |
| Throughput | 4 decisions per cycle | 4.00 | bench `test=workload` |
| Latency, port to port | one value, at most 256 cycles | 110 cycles, spread 0 | bench `test=workload` |
| Survivor depth | 40 to 64, nearest 27,000 cells per tile | S = 40, 28,868 cells | `runs/sizing.rst` |
| Tile outline | square, 52% starting utilization | 88.56 um square, 52.0% | `runs/tile_route_3.rst` |
| Static IR drop | 0.5% tile, 2.5% top (3% per rail) | tile 0.20%; top 2.46% | sign-off runs |
| Power, workload at TT | reported | tile 8.27 mW; whole macro 100.8 mW with 2 mW per SRAM | sign-off runs |
| Scan chains | at most 800 flops | tile 8 chains, longest 409, shifted in simulation | `scripts/scan_shift.sh` |
| DRC, LVS | no class of error beyond a stock block's | 0 violations and LVS passed at both levels | sign-off run |
| Mutants | 85% of all, 70% of control | tile 30 of 30 and 17 of 20, top 27 of 30 and 16 of 20 | sign-off runs |
| Coverage | 90% of lines and branches | tile 100% and 100%, top 99.79% and 99.53% | sign-off runs |
| Sign-off | SIGNOFF PASS at both levels | tile PASS (run 3); top FAIL on port skew (run 2) | `runs/` |

Closed: specification, interface and design review; reference model and
vectors; RTL of both levels, frozen; the top-level bench; constraints by
level and mode with no flow-only branch; scan chains and their shift
simulation; the four-state run after reset; the tile to GDS and sign-off on
the current constraints; the project's own checks seen to fail on bad
inputs (`runs/check_faults_1.rst`, and the clock report in
`runs/top_route_2.rst`); the hand-off scripts (plain SDC with read-back,
view checks, manifest) and the integration notes.

Open and weak points:

* The top's sign-off on the current constraints: port skew at SS, and 34
  clock pins over 40 ps, mostly on the SRAM branches, because every clock
  edit in the top's global-route step stopped OpenROAD on EST-0104 and the
  ECO only reports slow clock nets (`runs/top_route_2.rst`).
* One tile clock pin at 42.0 ps at SS, against the 40 ps limit.
* The top's hold buffers: 4,580, against 4,888 in run 1; removing the
  crossing margin and planning the SRAM clocks did not bring them to a few
  hundred, because global routing eroded the SRAMs' clock lead and the
  repaired tree spreads the registers over 179 ps.
* `axi_clk` registers arrive 62 ps after `clk` at SS and 0.3 ps before it
  at FF on the routed top; the chain was balanced on placement parasitics
  only (the aim is 15 ps at both corners). A chain of buffers scales by 1.6
  to 1.9 from FF to SS and the `clk` tree by less, so even balanced it
  comes to about 20 ps apart at the two corners.
* The top's Liberty view gives a `clk` max_clock_tree_path below its min,
  because it leaves out the tiles' own trees, so `make handoff` stops at
  its view check.
* SRAM timing rests on a typical-only Liberty with a 10% derate, so every
  figure through an SRAM is an estimate.
* The DRC deck runs on its default sample of windows.
* Mutant survivors that no port shows (tile 104, 107 and 110, top 0, 6, 13,
  96, 100, 105 and 107) are listed in `runs/function_2.rst`; the
  assertions added for 104, 107 and 96 catch them in RTL simulation, but
  the sign-off's mutant check reads the RTL without assertions.
* `make signoff` has not been run in one go from a clean checkout, and
  release 1.0 is not declared.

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
