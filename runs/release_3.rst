Release run 3
=============

Release 1.1, rebuilt from a clean clone of commit 3dbc8c1 with an empty
``build/``, in one go, by ``scripts/release_run.sh``: the steps of ``make
signoff``, with those that do not depend on each other side by side,
``signoff run --release`` at each level, and ``make handoff`` with its
view checks, view timing, read-back and manifest. The tile is tile run 12
and the top is top run 11; they repeat tile run 10 (closure run 5,
``runs/closure_5.rst``) and top run 10 (closure run 6,
``runs/closure_6.rst``), whose ``signoff run --record`` wrote the figures
that this run's sign-off compares with. The RTL, the bench and its
vectors are those of release 1.0 (RTL frozen at a0f6011; the bench as
locked for release 1.1).

Both levels passed sign-off and the release sign-off, every own check
passed, and the hand-off's views, view timing and read-back passed. The
hand-off's last command, the manifest, failed: the run named its layouts
tile run 12 and top run 11, whose rows the commit that it built could not
yet hold (section "The manifest"). ``make handoff`` was run again on the
run's ``build/`` from a checkout of commit c7c082d, which adds those rows
and nothing else, and wrote the manifest (26 files). Release 1.1 is
released on this run.

.. image:: top_route_10.png
   :width: 600

The top's own cells by unit and its clock wiring, beside the tiles and
the SRAMs drawn as outlines. ``make top-final-image`` on top run 11 drew this picture of top run 10
byte for byte, and ``make tile-final-image`` on tile run 12 that of tile
run 10, so neither is committed twice. The tile's picture is
``tile_route_10.png``.

What release 1.1 changes
------------------------

Release 1.1 recovers the hold cells of release 1.0 by fixing each clock
skew where it starts (closure runs 2 to 6; the specification's sections
"Clock trees" and "Tile budgets" give the targets and their
derivations):

- Tile: hold is repaired to 3 ps over sign-off's uncertainty at every
  stage (was 15 ps), the scan chains are stitched again after the tree in
  clock branch order, branches that launch short paths into later ones
  get delay buffers, and hold repair may use the kit's delay cells
  (HB1xp67 to HB4xp67).
- Top: the register tree is levelled after the tree, a delay chain of
  mixed kinds meets the tiles' mean register arrival at SS and FF, the
  ``axi_clk`` chain's mix is chosen as a whole, each SRAM's clock is
  tapped by arrival when the tree is built, and the chains are stitched
  again after the tree.
- Views: the tile's setup and hold arcs are timed again with the SDC's
  derates, one corner a session, from an SDC without port drivers; each
  output carries its latest and earliest arrivals at the port as two
  arcs, each input a capacitance range and a transition limit, and each
  output a load limit. ``make handoff`` holds every tile input's and
  output's view against flat timing, and flat timing fails on any pin
  over its transition or capacitance limit. The flow-only 12 ps at the
  tiles' ``clk`` pins is gone.
- ECO: each round routes only the nets it changed, with every other wire
  held (near the changed nets as obstructions), and a check with every
  wire in place judges each pass.

How it ran
----------

The clone held commit 3dbc8c1 and stood beside a link to the
specification's locked limits, so that both levels' lock checks ran;
``build/`` was a link to an empty folder under ``/var/cache``. It was
started as ``HANDOFF_TILE_RUN=tile_route_12 HANDOFF_TOP_RUN=top_route_11
scripts/release_run.sh`` at 23:20:50 UTC on 2026-12-27, on a machine of
the same kind (15 cores, 48 GB) that had just been started, with no
earlier build on it. Wall times, from the run's own log
(``steps.txt``; steps on one line ran side by side)::

   tile           9,679 s   tile to GDS with the ECO rounds, and its views
   signoff-tile     715 s   then release-tile 716 s, beside the top's step
   top            6,918 s   top base flow, ECO, final report and GDS
   signoff-top    3,674 s   beside release-top 3,684 s, handoff-views
                            3,035 s (views, view checks, view timing),
                            scan-shift 1,195 s, four-state 174 s and
                            targets 62 s
   handoff          753 s   (FAIL: the manifest) beside flat-timing
                            1,219 s, clock-report 285 s and power-groups
                            1 s
   stages             4 s   the flow's stage times
   whole run     21,780 s   from 23:20:50 to 05:23:50 UTC; one step failed
                            (handoff), the run's last line reads
                            done failed_steps=1

   handoff again    771 s   from a checkout of c7c082d on the same build/:
                            READ-BACK PASS, manifest written (26 files)

The top's two sign-offs took 61 minutes each, nearly all of it the DRC
deck (3,667 and 3,677 s), run side by side with the hand-off's views and
the own checks.

Flow stages, from the flow's own logs (``util/genElapsedTime.py``)::

   tile  synthesis to global route   1,504 s   (4_1_cts 329 s, 5_1_grt 462 s)
         5_2_route                   7,003 s   detailed routing 4,112 s; then
                                               one clock round with nothing to
                                               change and one timing round (6
                                               hold cells) in four passes:
                                               routing 677, 571, 243 and 349 s,
                                               checks with every wire in place
                                               393, 251, 31 and 112 s
         fill, GDS, final report       192 s
         views, three corners side     about 500 s
         by side
   top   synthesis to global route   1,439 s   (4_1_cts 801 s, 5_1_grt 257 s)
         5_2_route                   2,059 s
         fill, GDS, final report       268 s
         ECO                         2,427 s   (clock rounds of 35 and 5 nets
                                               and one with nothing to change;
                                               one timing round of 446 nets in
                                               two passes: routing 614 and
                                               226 s, checks 304 and 61 s)
         ECO's final report, GDS       263 s

Against release run 2 on the earlier machine, the tile's detailed routing
took 4,112 s instead of 3,660 s and the top's clock tree step 801 s
instead of the 682 s of top run 10: this machine ran the same work about
12 to 17% slower.

A first attempt of this run, on the same commit and on another machine of
this kind, was ended by that machine's shutdown while the top's ECO ran;
its tile steps had passed. Nothing of it is used here.

Determinism. The earlier layouts are not on this machine, so the
layouts were not compared file by file. Tile run 12's sign-off gave the
figures of tile run 10 that the record holds (the record check passed 18
of 18 items, with setup +43.6 ps, hold +3.0 ps, 3,936.8 um2, 144,378 um
of wire and 8.136 mW as recorded), and its picture
(``make tile-final-image``) is tile run 10's byte for byte. Top run 11's
ECO ended with top run 10's final lines (setup 180.7 ps, hold 2.5 ps, the
same six SRAM clock leads and port register spreads), its sign-off gave the figures of top run 10 that the record holds (the
record check passed 19 of 19 items), and its
picture is top run 10's byte for byte. The hold cells counted on both
final layouts are those of tile run 10 and top run 10. The flow runs at
eight threads throughout.

Results
-------

Sign-off, from the run's steps::

   signoff-tile   SIGNOFF PASS mlse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
                  PASS  lock    3 of 3 items passed
                  PASS  record  18 of 18 items passed
   release-tile   SIGNOFF PASS mlse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
                  PASS  record  18 of 18 items passed
   signoff-top    SIGNOFF PASS mlse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
                  PASS  lock    3 of 3 items passed
                  PASS  levels  1 of 1 items passed
                  PASS  record  19 of 19 items passed
   release-top    SIGNOFF PASS mlse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
                  PASS  record  19 of 19 items passed

   tile figures: setup_slack_ns=0.043615 hold_slack_ns=0.003046 power_mw=8.1362 cell_area_um2=3936.8
                 wire_length_um=1.4438e+05 timed_endpoints=13362
   top figures:  setup_slack_ns=0.18067 hold_slack_ns=0.002529 power_mw=99.992 cell_area_um2=1705.3
                 wire_length_um=1.4579e+05 timed_endpoints=10882

   tile  clocks port_skew/func/SS/clk     0.039849 ns (at most 0.0588), u_config/g_level[49].entry[6]$_DFF_P_/CLK at 0.3258, mean 0.286
   top   clocks port_skew/func/SS/clk     0.031744 ns (at most 0.0588), u_collector_1/word[4]$_DFFE_PP_/CLK at 0.7808, mean 0.7491
   tile  ir drop/VSS                      0.16786 % (at most 0.5)
   top   ir drop/VSS                      2.4477 % (at most 2.5), 17.1 mV at u_feeder_2/u_ram

Own checks on the same layouts::

   scan-shift     PASS   tile 8 chains, 3,268 flops, longest 409;
                         top 69 chains, 28,458 flops, longest 554
   four-state     PASS   640 core and 647 AXI cycles checked after resets
                         of the minimum lengths (15 clk and 4 axi_clk
                         cycles), on the RTL and the netlists
   targets        PASS   SLVT share: tile 21.3% (6,111 of 28,639),
                         top 22.0% (2,389 of 10,849), macro 21.4% (51,277
                         of 239,961); longest scan chain 409 (tile), 554
                         (top); tile channels 10.80 to 11.66 um
   flat-timing    PASS

   mode   corner  setup WNS    setup TNS   hold WNS   failing  cross set cross hold   slew    cap
   func   slow        43.6          0.0       11.9         0      224.8       28.2      0      0  PASS
   func   fast       448.0          0.0        2.5         0      466.0        4.1      0      0  PASS
   shift  slow      1088.1          0.0       14.6         0     9048.8       28.2      0      0  PASS
   shift  fast      1130.5          0.0        2.5         0     9393.5        4.5      0      0  PASS
   FLAT TIMING PASS

Hand-off (``make handoff``)::

   views          VIEWS PASS at both levels (LEF pins on their edges and
                  layers; Liberty at SS, FF and TT with an arc or
                  constraint on every connected port and the layout's
                  clock tree figures)
   view timing    VIEW TIMING PASS

   mode   corner check   pins constant       flat      views     excess  at the worst excess          wide
   func   SS     setup    512        8     560.47     561.30       0.83  u_tile_6/smp_data[1]         0     PASS
   func   SS     hold     512        8      29.81      30.26       0.45  u_tile_7/dec_data[10]        0     PASS
   func   FF     setup    512        8     782.70     783.37       0.67  u_tile_4/cfg_wr_data[1]      0     PASS
   func   FF     hold     512        8      27.84      27.65      -0.19  u_tile_6/dec_data[0]         0     PASS
   (shift mode: the same excesses at the same pins)
   read-back      READ-BACK PASS: the plain SDC, the committed SDC and
                  sign-off equal at every level, mode and corner (top func
                  SS setup 180.671 ps, FF hold 2.529 ps; 295 ports)
   manifest       FAIL in the run ("no run of mlse_tile in runs/runs.csv
                  named tile_route_12"); written on the second
                  ``make handoff`` (26 files, tile run tile_route_12, top
                  run top_route_11)

Clock report (``scripts/clock_tree.sh``)::

   level corner mode    max slew  limit  over  pin
   tile  SS     func        33.3     40     0  clock_slew_split_81406/A
   tile  FF     func        28.8     40     0  cfg_wr_data_q[6]$_DFF_P_/CLK
   top   SS     func        36.5     40     0  wire2430/A
   top   FF     func        33.1     40     0  clock_slew_split_1122564/A
   (shift mode: the same pins and slews; TT: tile 29.5, top 33.3 ps)

   mlse_tile SS  clk registers  3268  248.6 to 326.6 ps, mean 286.0, spread 78.0
   mlse_tile FF  clk registers  3268  149.6 to 194.9 ps, mean 172.3, spread 45.2
   mlse_top  SS  clk registers  2215  729.3 to 795.6 ps, spread 66.3; axi_clk - clk 2.5 ps
                 mean tile register mid-point 765.5 ps, mean top clk register 749.1 ps, top - tiles -16.5 ps
   mlse_top  FF  clk registers  2215  461.6 to 508.1 ps, spread 46.5; axi_clk - clk -4.6 ps
                 mean tile register mid-point 478.4 ps, mean top clk register 475.6 ps, top - tiles -2.9 ps

Power by group (``scripts/power_groups.py``), at TT on the bench's
workload::

   POWER mlse_tile clock                            1.443 mW    887 cells
   POWER mlse_tile hold                             0.009 mW     88 cells
   POWER mlse_tile logic                            6.684 mW  63991 cells
   POWER mlse_tile total                            8.136 mW
   POWER mlse_top clock                            4.161 mW    748 cells
   POWER mlse_top hold                             0.054 mW    671 cells
   POWER mlse_top logic                            4.129 mW  91923 cells
   POWER mlse_top macro:fakeram7_128x64           14.559 mW      6 cells
   POWER mlse_top macro:mlse_tile                  0.000 mW      8 cells
   POWER mlse_top total                           22.903 mW

The top's sign-off counts each tile at its own run's 8.136 mW and each
SRAM at the configuration's 2 mW, which the per-instance table leaves
out, for 99.99 mW in all.

The manifest
------------

``flow/handoff/manifest.py`` takes each layout's run record from
``runs/runs.csv`` by the name given, and checks the read-back's worst
setup and hold against it. The run was started with
``HANDOFF_TILE_RUN=tile_route_12 HANDOFF_TOP_RUN=top_route_11``, the
names of the layouts that it was to build, and those rows cannot be in
the commit that the run builds from, so the manifest stopped. Commit
c7c082d adds the two rows (43.6 and 3.0 ps, 180.7 and 2.5 ps, as the
read-back found); ``make handoff`` from it on the run's ``build/`` ran the
read-back again (READ-BACK PASS, the same figures) and wrote the
manifest. The layouts and views were not made again. A release run that
names its own layouts needs their rows committed first, or it is started
without names, in which case the manifest names the last rows that
reached GDS.

Hold cells by what they guard
-----------------------------

``scripts/hold_buffers.tcl`` on each level's final layout (a cell counts
once for each kind of pin that it reaches through further buffers and
delay cells; the sources list the largest groups)::

   tile run 12 (each of the eight tiles)
   HOLD logic                            26
   HOLD register:D                       30
   HOLD register:SI                      32
   HOLD total 88 of 64966 instances
   HOLD source register:u_config                           27
   HOLD source register:(level)                            10
   HOLD source port:smp_data                               10
   HOLD source port:scan_in                                 8
   HOLD source port:cfg_wr_data                             8
   HOLD source port:cfg_addr                                7

   top run 11
   HOLD fakeram7_128x64:addr_in           1
   HOLD logic                           335
   HOLD mlse_tile:scan_en                 1
   HOLD mlse_tile:scan_in                29
   HOLD register:D                      283
   HOLD register:SE                       1
   HOLD register:SI                      26
   HOLD total 671 of 93356 instances
   HOLD source mlse_tile:cfg_rd_data                       84
   HOLD source port:smp_data                               76
   HOLD source register:u_reader_3                         59
   HOLD source register:u_reader_2                         53
   HOLD source register:u_reader_1                         46
   HOLD source register:u_config_bus                       40
   HOLD source register:u_feeder_writer                    37
   HOLD source port:scan_in                                31

Both levels' counts and groups are those of tile run 10 and top run 10.
The whole macro holds 8 x 88 + 671 = 1,375 hold cells, against 26,068 in
release 1.0 (2,368 in each tile and 7,124 at the top), within the
specification's aims of at most 300 a tile and 700 at the top (section
"Clock trees").

Before and after
----------------

Release run 1 is release 1.0 (tile run 5, top run 4); release run 3 is
release 1.1 (tile run 12, top run 11). Figures are sign-off's unless the
row names another source; release run 1's are those that
``runs/release_1.rst`` and ``runs/release_2.rst`` give.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run 1
     - Release run 3
   * - sign-off
     - PASS and ``--release`` at both levels
     - PASS and ``--release`` at both levels
   * - hold cells in each tile (``scripts/hold_buffers.tcl``)
     - 2,368; before its ECO rounds 2,408: 2,168 before ``SI``, 160
       before ``D``, 168 in logic (closure run 2)
     - 88: 32 before ``SI``, 30 before ``D``, 26 in logic
   * - hold cells at the top
     - 7,124: 3,410 before ``SI``, 3,149 in logic, 975 before ``D``, 737
       before the tiles' ``scan_in``, 212 before SRAM inputs, 78 before
       other tile inputs
     - 671: 335 in logic, 283 before ``D``, 29 before the tiles'
       ``scan_in``, 26 before ``SI``, one each before an SRAM address, a
       tile's ``scan_en`` and an ``SE`` pin
   * - hold cells in the macro
     - 26,068
     - 1,375
   * - placed cells and cell area, tile
     - 30,959, 4,103.8 um2
     - 28,639, 3,936.8 um2
   * - placed cells and cell area, top
     - 16,952, 2,107.0 um2
     - 10,849, 1,705.3 um2
   * - power at TT, workload, each tile
     - 8.28 mW
     - 8.14 mW
   * - power at TT, the top's own cells (``scripts/power_groups.py``):
       clock, hold cells, logic
     - not measured (the script came later, and the run's layouts are
       not kept)
     - clock 4.161 mW (748 cells), hold cells 0.054 mW (671), logic 4.129 mW (91,923, taps and fill included); tile: clock 1.443, hold 0.009, logic 6.684 mW
   * - power at TT, whole macro (2 mW per SRAM)
     - 101.15 mW
     - 99.99 mW
   * - setup slack at SS, tile and top
     - +24.5 ps, +214.0 ps
     - +43.6 ps, +180.7 ps
   * - hold slack, worst corner (FF), tile and top
     - +6.3 ps, +18.5 ps
     - +3.0 ps, +2.5 ps
   * - flow-only hold margin
     - 12 ps at the tiles' ``clk`` pins
     - none
   * - tile's register insertion at SS and FF (clock report)
     - 247.9 to 329.8 ps and 149.4 to 197.0 ps (tile run 5 before its
       ECO rounds, closure run 2)
     - 248.6 to 326.6 ps (78.0 ps) and 149.6 to 194.9 ps (45.2 ps)
   * - tiles' mean register arrival against the top's, SS and FF (clock
       report; target within 20 ps)
     - 175.5 and 94.2 ps later
     - 16.5 ps later at SS, 2.9 ps later at FF
   * - ``axi_clk`` against ``clk``, mean register arrival, SS and FF
     - +6.5 ps, -5.3 ps
     - +2.5 ps, -4.6 ps
   * - SRAM clock lead over its launching registers at SS (aim 80 ps;
       the ECO's final lines)
     - reorder 1 +35.6 ps, the others +58.9 to +83.8 ps
     - +53.1 (feeder 1) to +93.4 ps (reorder 0); reorder 1 +78.5 ps
   * - SLVT share (``scripts/targets.sh``, at most 28%)
     - not recorded
     - tile 21.3% (6,111 of 28,639), top 22.0% (2,389 of 10,849), macro
       21.4% (51,277 of 239,961)
   * - worst clock pin (clock report, limit 40 ps)
     - tile 35.5 ps, top 38.7 ps, both at SS
     - tile 33.3 ps, top 36.5 ps, both at SS
   * - port skew at SS (limit 58.8 ps), tile and top
     - 37.9 ps, 40.8 ps
     - 39.8 ps, 31.7 ps
   * - static IR drop, tile and top's worst rail
     - 0.17%, 2.46%
     - 0.17%, 2.45%
   * - scan chains (scan shift simulation)
     - tile 8, longest 409; top 69, longest 554
     - tile 8, longest 409; top 69, longest 554
   * - flat timing, worst setup and hold
     - +24.5 ps (SS), +7.6 ps (FF)
     - +43.6 ps (SS, inside a tile), +2.5 ps (FF); no pin over its transition or capacitance limit: PASS

Of the figures that release 1.1 was not to make worse than release 1.0
(setup and hold slack at least 0, no clock pin over 40 ps, port skew, IR
drop, scan lengths), only the tile's port skew is worse, by 1.9 ps and
within its limit (section "Left open").

Left open
---------

- The tile's port skew is 39.8 ps at SS against 37.9 ps in release 1.0
  (limit 58.8 ps). Its latest port register,
  ``u_config/g_level[49].entry[6]``, sits behind its level's clock gate
  at 325.8 ps against the mean of 286.0 ps. An OpenSTA session on tile
  run 10's sign-off netlist and SS extraction (the same layout as tile
  run 12) puts the 64 configuration levels' gates at 211.6 to 277.0 ps
  and their registers at 283.7 to 350.4 ps; the five latest levels (18,
  22, 49, 50 and 60) hang from leaves 11 and 13 behind
  ``clock_slew_split_91407``, which the clock slew repair after the tree
  (``flow/clock_slew.tcl``, a 34 ps target on placement estimates) put
  between ``delaybuf_16_clk`` and the far half of its loads, about 31 ps
  later than leaf 9 on the same driver. Nothing balances the half that
  a split delays. Release 1.0's tile layout is not kept, so the two
  trees were not compared.
- The run took 6 hours 3 minutes, inside an eight-hour session but not
  well inside it; the top's two DRC decks side by side set most of the
  last hour.
- The SRAM clock leads (53.1 to 93.4 ps against the planned 80 ps) are
  still moved by the ECO's clock rounds after the taps planned with the
  tree.
- The top's register tree spreads 66.3 ps at SS (clock report), and its
  global route's stock repair still inserts BUFx2.
- The views' lumped-load tables, the top's ``scan_in`` transition limits
  in its own views, the ECO passes' time on the tile (3 to 11 minutes a
  pass however few nets it routes), the SRAMs' typical-only timing, the
  DRC deck's sampled windows and the mutant survivors stand as the
  README lists them.
