Release run 1
=============

Both levels rebuilt from a clean checkout of commit 2cbf2ed with an empty
``build/``, in one go, by ``scripts/release_run.sh``: the steps of ``make
signoff``, with those that do not depend on each other side by side. The
tile is tile run 5 and the top is top run 4. Flow, constraints and RTL are
those of commit dd0d854 (RTL frozen at a0f6011); the later commits add the
sign-off record, ``scripts/hold_buffers.tcl`` and the wrapper.

.. image:: top_route_4.png
   :width: 600

The top's own cells by unit and its clock wiring, beside the tiles and
the SRAMs drawn as outlines. The tile's routed picture is
``tile_route_5.png``.

What changed since closure run 1
--------------------------------

Commit dd0d854 made two changes at the top, each at the cause that closure
run 1 showed:

- Clock repeaters round the hard macros (``flow/clock_slew.tcl``). The one
  clock pin over 40 ps in closure run 1 (133.9 ps at SS) was a wire
  between two repeaters of feeder 0's SRAM clock, which the ECO had set on
  a straight line across ``u_tile_0`` and placement had put down on both
  sides of the tile. Where the straight line from a driver to its load
  crosses a tile or an SRAM, repeaters and split buffers now follow the
  shortest path of horizontal and vertical runs that keeps a micron off
  every macro, a macro's load counts at its pin, and the ECO's clock moves
  skip nets that a macro stands between. On closure run 1's layout the
  same chain, repaired by the new code in a scratch session, went round
  the tile's north side: repeaters at (124.9, 191.1), (79.9, 191.1) and
  (35.0, 191.1) um.
- Hold into the tiles (``flow/top/flow.sdc``). Flat timing in closure run
  1 missed hold by 2.2 ps at FF on ``scan_in[11]`` into tile 1, which the
  top's sign-off, timing the tile by its Liberty view, held by +7.6 ps. The
  flow now repairs hold at the tiles' ``clk`` pins with 20 ps of
  uncertainty, 12 ps over the SDC's 8 ps. An OpenSTA session on closure
  run 1's sign-off netlist showed that uncertainty on the tiles' pins
  applies to that path's check (+15.6 ps became +3.6 ps with 12 ps) and
  only to the tiles' own arcs.

How it ran
----------

Three starts, the last of them the release run:

1. Attempt 1, commit dd0d854 (runs.csv ``release_1_attempt_1``). The tile
   passed its sign-off, but ``signoff run --release --record`` stopped at
   once (``SIGNOFF ERROR: CI and releases compare figures with the record;
   write it in a run of your own``), and the top's sign-off would have
   compared its figures with closure run 1's in ``runs/signoff.csv``. It
   was stopped by hand in the top's ECO. Beside it, the top was built at
   the same commit on the tile of closure run 1, whose database and views
   are byte for byte the attempt's, and signed off with ``--record``
   (runs.csv ``top_route_4_trial``, SIGNOFF PASS). Its figures are the
   record that the release compares with (commit 55e7e72).
2. Attempt 2, commit 55e7e72. Tile, tile sign-off and ``--release`` at the
   tile passed, and the top's ECO finished, but the wrapper then made
   ``signoff-top``, whose prerequisite ``top-eco`` deletes the ECO's
   results and starts it again, while the scan shift, four-state and
   targets checks were reading them. Stopped by hand; the wrapper now runs
   the sign-off command itself after the targets it needs (commit 2cbf2ed).
3. The release run, commit 2cbf2ed.

Determinism. Attempt 1's tile, attempt 2's tile and the release's tile
have the same database and views, byte for byte (``cmp``). The release's
top has the same final netlist as the recording run's, byte for byte, and
the same sign-off figures (the record check passed all 19 items). The
flow runs at eight threads throughout.

Wall times, from the run's own log (``steps.txt``; steps on one line ran
side by side)::

   tile           4,047 s   tile to GDS with the ECO rounds, and its views
                            (3,202 s in attempt 2, which had the machine
                            to itself)
   signoff-tile     356 s   then release-tile 345 s, beside the top's step
   top            4,409 s   top base flow, ECO, final report and GDS
   signoff-top    1,001 s   beside scan-shift 374 s, four-state 39 s and
                            targets 12 s
   release-top    1,005 s   beside flat-timing 444 s and clock-report 128 s
   whole run     10,462 s   from 19:25:30 to 22:19:52 UTC, no step failed

``make handoff`` on the run's layouts, from a copy of its ``build/`` in a
checkout of commit b3eb83b (which adds the run rows that the manifest
names), took 577 s beside the top's release sign-off.

Results
-------

Sign-off, from the run's steps::

   signoff-tile   SIGNOFF PASS mlse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   release-tile   SIGNOFF PASS mlse_tile: 28 passed (--release)
   signoff-top    SIGNOFF PASS mlse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
                  PASS  levels  1 of 1 items passed
                  PASS  record  19 of 19 items passed
   release-top    SIGNOFF PASS mlse_top: 30 passed (--release)

   tile figures: setup_slack_ns=0.02452 hold_slack_ns=0.006308 power_mw=8.2833 cell_area_um2=4103.8
   top figures:  setup_slack_ns=0.21402 hold_slack_ns=0.018484 power_mw=101.15 cell_area_um2=2107

The top's worst setup path at SS runs from ``u_axil_slave/tile_select[0]``
to ``u_config_bus/read_data[7]``, its worst hold (+18.5 ps at FF) from
``u_scheduler/holdoff`` to ``u_axil_slave/holdoff_q``, and its ``clk``
port registers lie within 40.8 ps of their mean at SS (limit 58.8 ps).

Own checks on the same layouts::

   scan-shift     PASS   tile 8 chains, 3,268 flops, longest 409;
                         top 69 chains, 28,458 flops, longest 554
   four-state     PASS   640 core and 647 AXI cycles checked after resets
                         of the minimum lengths, on the RTL and the netlists
   targets        PASS
   flat-timing    PASS

   mode   corner  setup WNS    setup TNS   hold WNS   failing  cross set cross hold
   func   slow        24.5          0.0       25.4         0      221.8       54.8  PASS
   func   fast       466.7          0.0        7.6         0      496.0       18.7  PASS
   shift  slow      1118.8          0.0       25.4         0     6552.0       54.8  PASS
   shift  fast      1144.0          0.0       17.9         0     6745.7       18.7  PASS

   clock-report   PASS   no clock pin over 40 ps at any corner or mode

   level corner mode    max slew  limit  over  pin
   tile  SS     func        35.5     40     0  cfg_addr_q[5]$_DFF_P_/CLK
   top   SS     func        38.7     40     0  clock_slew_split_1142428/A
   top   FF     func        36.7     40     0  clock_slew_split_1142428/A

   mean register arrival, axi_clk - clk: 6.5 ps at SS, -5.3 ps at FF

Hand-off on the same layouts (``make handoff``)::

   READ-BACK PASS   plain SDC of each level, mode and corner read back in
                    OpenSTA: worst setup and hold equal sign-off's
                    (top func SS +214.025 / +25.372 ps, FF +477.534 /
                    +18.484 ps)
   VIEWS PASS       LEF pins on their edges and layers, Liberty arcs for
                    every connected port, clock tree figures as the
                    layout's at both levels
   manifest         26 files, each with tile_route_5 or top_route_4 and
                    commit 2cbf2ed for the layouts

The hand-off's clock facts, plain SDC and top Liberty views are byte for
byte those that the same target wrote on the recording run's layouts.

Top
---

The base flow's clock work after the tree (``4_1_cts.log``)::

   [INFO FLW-0942] u_feeder_0/u_ram clock from net2260, the net of u_tile_0's clock buffer
   [INFO FLW-0971] clock_slew: 1 buffers resized, 151 inserted, 0 clock nets still over 34 ps
   [INFO FLW-0946] u_feeder_0/u_ram: 88 launching registers at 663.8 ps, clock at 576.2 ps with 3 delay buffers, 87.6 ps ahead at SS
   [INFO FLW-0946] u_reorder_1/u_ram: 213 launching registers at 587.9 ps, clock at 570.0 ps with 0 delay buffers, 17.9 ps ahead at SS
   [INFO FLW-0951] balance_clocks: 25 steps, chain BUFx12f_ASAP7_75t_L 1 BUFx4_ASAP7_75t_SL 2 BUFx4_ASAP7_75t_L 20, clk - axi_clk mean register arrival -16.8 ps at SS, 18.4 ps at FF

The ECO (``eco.log``) found 5 clock nets over 38 ps on the extracted
layout, against 30 in closure run 1, and its clock rounds ended after two
with nothing left to change::

   [INFO FLW-0965] eco clock_0: setup 168.3 ps, hold -26.1 ps
   [INFO FLW-0971] eco_clock_slew_0: 0 buffers resized, 5 inserted, 0 clock nets still over 38 ps
   [INFO FLW-0959] u_feeder_1/u_ram: clock +53.1 ps from its lead at SS, its buffer moved to u_feeder_2/net2489 (expected 0.1 ps off)
   [INFO FLW-0965] eco clock_1: setup 196.7 ps, hold -40.7 ps
   [INFO FLW-0971] eco_clock_slew_1: 0 buffers resized, 2 inserted, 0 clock nets still over 38 ps
   [INFO FLW-0961] eco clock_2: nothing changed, nothing rerouted
   [INFO FLW-0965] eco timing_0: setup 196.2 ps, hold -53.3 ps
   [INFO RSZ-0032] Inserted 563 hold buffers.
   [INFO FLW-0965] eco timing_1: setup 215.4 ps, hold -9.9 ps
   [INFO RSZ-0032] Inserted 272 hold buffers.
   [INFO FLW-0965] eco timing_2: setup 214.0 ps, hold 14.8 ps
   [INFO FLW-0960] eco: 0 clock nets over 40 ps on the extracted layout
   [INFO FLW-0952] eco final: u_reorder_1/u_ram clock at 505.7 ps, 35.6 ps ahead of its launching registers at SS
   [INFO FLW-0953] eco final: clk - axi_clk mean register arrival -6.5 ps at SS, 5.3 ps at FF

(The ECO's hold figures are on the flow's SDC, which leaves ``scan_en``
free and adds the tiles' 12 ps. The repair's own count of hold buffers,
835, is below the 3,061 instances it added, as counted in the netlists
below.)

Hold buffers by the pins they guard (``scripts/hold_buffers.tcl`` on the
base flow's and the ECO's databases; a buffer counts once for each kind of
pin it reaches through further buffers)::

   kind                         base flow    after the ECO
   register SI (scan paths)        1,077          3,410
   other logic                     1,749          3,149
   register D                        850            975
   tile scan_in                      597            737
   SRAM inputs                       205            212
   tile samples, resets, config       53             78
   total                           4,063          7,124

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Top run 1
     - Top run 3 (closure run 1)
     - Top run 4 (release run 1)
   * - sign-off
     - PASS
     - PASS with ``--record``
     - PASS, and ``--release``
   * - setup slack, SS (ps)
     - +30.6
     - +86.3
     - +214.0
   * - hold slack, worst corner (ps)
     - +6.4 (FF)
     - +7.6 (FF)
     - +18.5 (FF)
   * - port skew of ``clk``, SS (ps, limit 58.8)
     - passed
     - 43.7
     - 40.8
   * - clock pins over 40 ps at SS (clock report)
     - 208, worst 248.3 ps
     - 1, 133.9 ps
     - none, worst 38.7 ps
   * - tiles' ``clk`` pins, slew at SS (ps)
     - 91 to 248
     - 10.3 to 10.6
     - 10.3 to 11.1
   * - mean register arrival, ``axi_clk`` - ``clk``, SS and FF (ps)
     - +73.4, -1.5
     - +15.7, -5.8
     - +6.5, -5.3
   * - SRAM clock lead over its launching registers at SS (ps, aim 80)
     - about 0
     - -1.2 to +68.8
     - +35.6 (reorder 1), the others +58.9 to +83.8
   * - tiles' registers against the top's, mean, SS and FF (ps)
     - not measured
     - 135.5 and 76.0 later
     - 175.5 and 94.2 later
   * - hold buffers in the final netlist
     - 4,888
     - 7,848 (4,627 from the base flow)
     - 7,124 (4,063 from the base flow)
   * - flow-only hold margin
     - 70 ps between the clocks
     - none
     - 12 ps at the tiles' ``clk`` pins
   * - flat timing, worst hold at FF (ps)
     - not run
     - -2.2 (``scan_in[11]`` into tile 1)
     - +7.6 (inside a tile); +18.7 across a tile boundary
   * - cell area (um2), placed cells
     - 1,886.2, 14,387
     - 2,171.1, 17,681
     - 2,107.0, 16,952
   * - power, workload at TT, whole macro (mW)
     - 98.9
     - 101.6
     - 101.15
   * - static IR drop, worst rail
     - 2.45%
     - 2.47%
     - 2.46% (VSS)

The tile's figures are those of tile run 4 (``runs/tile_route_4.rst``),
whose database tile run 5 repeats byte for byte: setup +24.5 ps at SS,
hold +6.3 ps at FF, port skew 37.9 ps, 8.28 mW, worst clock pin 35.5 ps at
SS.

Left open
---------

- The top's hold buffers, 7,124 against the aim of a few hundred. The
  scan paths between the top's own flops carry 3,410 of them: the chains
  are stitched by placement before the tree, so neighbours on a chain can
  sit on branches whose clocks arrive far apart. The ECO repairs hold to
  25 ps because each full reroute moves the arrivals by some ps, and the
  tiles' registers arrive 94 to 176 ps after the top's, because the delay
  buffers ahead of the tiles' pins were set against placement estimates.
- Reorder 1's SRAM clock leads by 35.6 ps at SS; no clock net within
  reach arrives nearer its lead.
- The record of each level was written by a run of its own before the
  release (closure run 1 for the tile, the recording run above for the
  top), as the sign-off command requires.
