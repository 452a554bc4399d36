Closure run 5: held wires as obstructions, and the build of record
===================================================================

Closure run 4 left the ECO's routing without a bound on the tile: the
router, in its own session, did not hold its new wires to the
corner-spacing rule against the special wires that stood in for the held
nets, and the checks that caught it cost 5 to 8 minutes each. This run
found a form of stand-in that the router keeps every rule against, tried
it on both levels, and built the tile and the top of record for release
1.1 on the result.

What was run
------------

On this machine (15 cores, 48 GB), side by side.

- A trial of the stand-ins on tile run 9's routed tile before its ECO
  (``5_2_route_pre_eco.odb``): the wires of 60 nets taken up (every
  signal net of the cells within 6 um of the tile's centre, the first 60
  by name), routed again in a session of their own with every other net
  held, and the result checked with every wire in place over the squares
  around the new wires, as ``flow/eco_route.tcl`` does, at six threads.
  The same 60 nets were routed three times, with three forms of the held
  wires.
- Trial 10: the top's ECO of commit d72cb2c on top run 7's routed base
  (commit 71d2208, tile run 6's views), at four threads, its final report
  and GDS, and ``signoff run --only routing,slack`` on the result with an
  ``--out`` of its own.
- Tile run 10 and top run 8, the build of record: the tile from tile
  run 9a's global route (the stages before detailed routing have the same
  inputs at commit d72cb2c), detailed routing with the ECO rounds, finish
  and views, then the top from synthesis to its ECO and GDS
  (``make top-eco``), all at eight threads. The build started at commit
  0508aad; its ECO rounds, which the routing step sources once detailed
  routing ends, ran the code of commit d72cb2c, which changed only
  ``flow/eco_route.tcl`` and the documents. The top was still in its
  flow when the first part of this record was written.

The stand-ins
-------------

The 60 nets, routed with the rest held in three forms (router markers
from its own report, the check's from ``drt::check_drc_cmd`` over 107
squares of 4 um around the new wires)::

   held wires as                          routing   router   check: new   left from before
   special wires, vias as vias              251 s      5          3            114
   special wires, vias as their boxes       326 s      5          6            130
   obstructions, vias as their boxes        543 s      2          0            101

Each of the three new markers of the first form was corner spacing on
M3 between the enclosure of a new ``VIA34`` and that of a held net's
``VIA23``, 18 nm across and 2 nm along (18.1 nm against 20 nm), for
example ``net1364`` against ``u_acs/_09489_`` at (63.522, 47.117) um.
The router had passed all three. With obstructions it found the rule
itself and the check found nothing new. The router's five markers in the
first two forms were one short and four end-of-line keep-out markers of
``branch_metrics[227]`` against a patch of the held net
``u_acs/_01372_`` by a pin, which four iterations did not clear; its two
markers with obstructions were end-of-line keep-out at the same place,
which the check, with the held net's own wire in place, did not find.

So the held wires near the set now stand in as obstructions, and the
held nets stay regular nets with no wire and no guides; nets further off
are still made special with no shapes (commit d72cb2c). Because the
router reports end-of-line keep-out against obstructions that the check
does not find, the check now runs after every pass and its markers, not
the router's, decide it. Obstructions cost time: every regular net's
pins are given access points, which took the pin access step from 34 s
to 2 min 44 s at six threads, and the pass from 468 s to 757 s in the
tile's first timing pass.

Top: trial 10
-------------

::

   [INFO FLW-0967] eco clock_0_0: detailed routing of 25 nets ended with 0 violations in 426 s
   [INFO FLW-0992] eco: 59 squares around the new wires checked with every wire in place in 71 s, 0 new violations, 3 left from before
   [INFO FLW-0967] eco clock_1_0: detailed routing of 6 nets ended with 0 violations in 79 s
   [INFO FLW-0992] eco: 5 squares around the new wires checked with every wire in place in 8 s, 0 new violations, 0 left from before
   [INFO FLW-0967] eco timing_0_0: detailed routing of 361 nets ended with 1 violations in 794 s
   [INFO FLW-0992] eco: 280 squares around the new wires checked with every wire in place in 455 s, 1 new violations, 43 left from before
   [INFO FLW-0967] eco timing_0_1: detailed routing of 22 nets ended with 0 violations in 255 s
   [INFO FLW-0992] eco: 28 squares around the new wires checked with every wire in place in 84 s, 0 new violations, 11 left from before
   [INFO FLW-0961] eco timing_0: 375 nets rerouted, every other wire kept
   [INFO FLW-0965] eco final: setup 179.8 ps, hold 0.4 ps
   [INFO FLW-0960] eco: 0 clock nets over 40 ps on the extracted layout

The ECO took 2,496 s at four threads (trial 9a: 1,765 s, with no check
of its first timing pass). Sign-off on the result::

   PASS  routing      6 of 6 items passed, 287 s
   figures: wire_length_um=1.4912e+05 period_ns=1.176 setup_slack_ns=0.17982 hold_slack_ns=0.000425

against 33 corner-spacing violations in trial 9a on the same base.

Tile run 10
-----------

Detailed routing took 4,045 s (the top trial ran beside it) and ended
with no violation. The ECO's clock round found nothing to do; its timing
round repaired 8 endpoints with 6 hold cells and routed them in four
passes::

   [INFO FLW-0967] eco timing_0_0: detailed routing of 47 nets ended with 3 violations in 607 s
   [INFO FLW-0992] eco: 172 squares around the new wires checked with every wire in place in 337 s, 8 new violations, 103 left from before
   [INFO FLW-0967] eco timing_0_1: detailed routing of 80 nets ended with 5 violations in 587 s
   [INFO FLW-0992] eco: 146 squares around the new wires checked with every wire in place in 310 s, 1 new violations, 104 left from before
   [INFO FLW-0967] eco timing_0_2: detailed routing of 2 nets ended with 0 violations in 256 s
   [INFO FLW-0992] eco: 11 squares around the new wires checked with every wire in place in 32 s, 1 new violations, 13 left from before
   [INFO FLW-0967] eco timing_0_3: detailed routing of 54 nets ended with 0 violations in 378 s
   [INFO FLW-0992] eco: 59 squares around the new wires checked with every wire in place in 155 s, 0 new violations, 49 left from before
   [INFO FLW-0961] eco timing_0: 171 nets rerouted, every other wire kept
   [INFO FLW-0965] eco final: setup 43.6 ps, hold 3.0 ps
   [INFO FLW-0960] eco: 0 clock nets over 40 ps on the extracted layout

The router's three markers of the first pass were spacing and
end-of-line keep-out against VSS on M3; after the first pass the check's
markers named only nets of the round, so the next passes took up their
neighbours by wire (80 and 54 nets). The third pass's one violation,
which the router had not reported, was not kept for reading (the check's
reports are removed after they are read). The routing step took 7,008 s
in all, so the ECO's rounds about 48 minutes, against about 75 minutes
and a full reroute in tile run 9. Hold cells inserted up to the routed
tile: 70 after the tree (91 endpoints), 3 and 9 at global route, 6 in the
ECO.

Sign-off of tile run 10 (``signoff run signoff/mlse_tile.toml
--record``, six jobs) passed, and wrote the tile's rows of
``runs/signoff.csv``::

   figures: bench_decisions_per_cycle=4 bench_latency_cycles=110 bench_latency_spread_cycles=0 bench_cycles=2995 synth_cells=28868 die_area_um2=7842.9 core_area_um2=7465 cell_area_um2=3936.8 wire_length_um=1.4438e+05 power_mw=8.1362 period_ns=1.176 setup_slack_ns=0.043615 hold_slack_ns=0.003046 timed_endpoints=13362 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS mlse_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

``scripts/hold_buffers.tcl`` on its final layout counts 88 hold cells of
64,966 instances (release 1.0's tile run 5: 2,368; the specification's
aim: 300): 32 before scan inputs, 30 before other register data pins and
26 in other logic; by what drives them, 50 from the tile's own registers
and 38 from its input ports.

.. image:: tile_route_10.png

Tile run 10's final layout, cells by unit (``make tile-final-image``).

Top run 8
---------

The top of the build, from synthesis on tile run 10's views (``make
top-eco``, 6,113 s): the clock tree step took 1,322 s and inserted 418
hold buffers (327 endpoints), detailed routing 1,650 s, and the ECO about
34 minutes. Its clock rounds took out 18 buffers that drove nothing and
moved the clock buffers of three SRAMs whose lead was off by more than
30 ps at SS (``u_feeder_0``: +37.6 ps, ``u_feeder_1``: +31.8 ps,
``u_feeder_2``: +30.6 ps). Its timing round repaired hold from -17.8 ps
and routed 263 nets in one pass, which the check found clean::

   [INFO FLW-0992] eco: 237 squares around the new wires checked with every wire in place in 153 s, 0 new violations, 45 left from before
   [INFO FLW-0961] eco timing_0: 263 nets rerouted, every other wire kept
   [INFO FLW-0965] eco final: setup 46.0 ps, hold 3.0 ps
   [INFO FLW-0960] eco: 0 clock nets over 40 ps on the extracted layout

``scripts/hold_buffers.tcl`` on its final layout counts 609 hold cells
of 93,103 instances (7,124 in top run 4, release 1.0; the specification's
aim: at most 700): 293 in logic, 273 before register data pins, 29
before scan inputs, 18 before the tiles' ``scan_in``. By what drives
them, the most come from the tiles' ``cfg_rd_data`` (86), the input
port ``smp_data`` (72) and the configuration bus's registers (71).

Its sign-off with ``--record`` failed on routing, with two markers at
one place::

   fail rules/Metal_Spacing/M1: 1 in .../routing/violations.txt: inst:FILLER_704_4188 and net2094 at 227.270 191.380 um
   fail rules/Min_Area/M1: 1 in .../routing/violations.txt: net2094 at 227.259 191.385 um

``net2094`` is a clock net that fed ``u_feeder_0/clock_slew_split_1162267``,
one of the 18 buffers that the clock round took out. The net kept its
wire, whose ``VIA12`` landing on the removed buffer's pin was left as a
lone M1 shape under the minimum area, beside the filler put in the
buffer's place. The ECO collected the nets to route before it took the
buffers out, so the feeding net was never routed again. Commit 9206cac
routes every net that fed a removed buffer with the round's other nets.
The 24 other checks that had run passed; the sign-off was stopped there,
before its DRC and mutant checks, and the top's ECO was run again from
the routed top with that commit (the recipe of ``make top-eco``, run
directly so that the stages before it, whose inputs had not changed,
were not made again).

The ECO again (commit 9206cac, 1,863 s with its report and GDS) routed
38 nets in its first clock pass (37 before, ``net2094`` now among them)
and ended as the first: 263 nets in one timing pass, setup +46.0 ps, hold
+3.0 ps, 609 hold cells. Its sign-off with ``--record`` (ten jobs,
2,549 s, most of it in the DRC deck's windows) passed and wrote the
top's rows of ``runs/signoff.csv``::

   figures: bench_decisions_per_cycle=4 bench_latency_cycles=110 bench_latency_spread_cycles=0 bench_cycles=2995 synth_cells=8939 die_area_um2=94243 core_area_um2=92801 cell_area_um2=1685 wire_length_um=1.4445e+05 power_mw=99.909 period_ns=1.176 setup_slack_ns=0.045951 hold_slack_ns=0.003044 timed_endpoints=10882 exceptions=10 excepted_endpoints=8 max_delays_ns=3.528
   SIGNOFF PASS mlse_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup slack at the top fell from +214.0 ps (release 1.0) and +179.8 ps
(top run 7) to +46.0 ps; its worst paths were not read in this run.

.. image:: top_route_8.png

Top run 8's final layout with its clock nets (``make top-final-image``).

Left open
---------

- The release run of 1.1 (a clean checkout, an empty ``build/``,
  ``make signoff`` and ``make handoff``) has not started; tile run 10 and
  top run 8 are its layouts of record. The clock report, the power by
  group, the targets (SLVT share) and the scan shift simulation were not
  run on them here.
- The top's setup slack fell to +46.0 ps; why was not read.
- The ECO's clock rounds still move the clock buffers of SRAMs whose lead
  is off by more than 30 ps at SS (three in top run 8), so their taps
  planned with the tree are not yet where the routed layout needs them.
- Each ECO pass on the tile costs 4 to 10 minutes however few nets it
  routes, most of it access points for the held nets' pins.
- The third check of tile run 10's timing round found one violation that
  the router had not reported; its kind was not kept.
