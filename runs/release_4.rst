Release run 4
=============

Release 1.2: the AXI4-Lite slave's repair (design review DR-22) laid out
at the top, both levels signed off with the record, the own checks and
``make handoff``. The tile is tile run 13 and the top is top run 12.

Both levels passed sign-off and the release sign-off, every own check
passed, and the hand-off's views, view timing, read-back and manifest
passed. The slave's repair moved the top's whole layout: setup slack fell
from +180.7 to +59.5 ps and the top took 1,224 hold cells, over the
specification's aim of 700 (section "The top's layout").

.. image:: top_route_12.png
   :width: 600

The top's own cells by unit and its clock wiring, beside the tiles and the
SRAMs drawn as outlines (``make top-final-image`` on top run 12). The
tile's picture from ``make tile-final-image`` on tile run 13 is
``tile_route_10.png`` byte for byte, so it is not committed again.

How it ran
----------

The machine had no earlier build. To start the tile at once, a clean clone
of commit 1272174 (release 1.1's record) with an empty ``build/`` under
``/var/cache`` and the link to the locked limits beside it ran ``make
tile-final tile-abstract`` at 16:01:47 UTC on 2026-12-28, while the slave's
repair, its test and the scan chain check were written. ``git diff
1272174 c5b84e5`` touches none of the files that the tile's flow reads
(the tile's sources in ``designs/mlse_tile.json``, ``flow/tile/``, the
flow's hooks, ``constraints/mlse_tile.*``); the tile's bench list in that
file changed, which only its sign-off reads. When the tile ended, the same
clone was moved to commit c5b84e5 by a fast-forward, which rewrote only
the changed files, and the rest of ``scripts/release_run.sh`` ran from
there: the tile's sign-off and release sign-off beside the top's flow,
then the top's sign-off, release sign-off, the hand-off and the own
checks, side by side as the script runs them. Wall times, from the run's
own log (``steps.txt``)::

   tile           8,256 s   from 1272174: tile to GDS with the ECO rounds,
                            and its views
   signoff-tile     796 s   then release-tile 765 s, beside the top's step
   top            8,155 s   top base flow 3,908 s, ECO with its final
                            report and GDS about 4,250 s
   record-top      ~360 s   signoff run --record --only bench, size,
                            placement, routing, power, slack, exceptions,
                            constrained, beside the top's sign-off
   signoff-top    3,380 s   beside release-top 3,438 s, handoff-views
                            2,879 s, scan-shift 1,151 s, four-state 143 s
                            and targets 69 s
   handoff          685 s   READ-BACK PASS, manifest written (26 files),
                            beside flat-timing 1,093 s, clock-report 228 s and
                            power-groups 1 s
   whole run     21,135 s   from 16:01:47 to 21:54:02 UTC; no step failed, the
                            run's last line reads done failed_steps=0

The top's first sign-off would have failed its record check, because the
slave's repair moved every main figure of the top's layout (section "The
top's layout"). Once the top had reached GDS, ``signoff run --record
--only`` with the groups that give the recorded figures wrote the top's
figures into ``runs/signoff.csv``; commit 9eae2ea holds them with the run
rows of tile run 13 and top run 12, and the clone was moved to it while
the top's two sign-offs ran their DRC decks, before either compared its
record. Both record checks passed 19 of 19 items against it. The tile's
figures were those already recorded, and its record check passed 18 of 18
items.

Results
-------

Sign-off::

   signoff-tile   SIGNOFF PASS mlse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
                  PASS  lock 3 of 3, bench 15 of 15, mutants 2 of 2, record 18 of 18
   release-tile   SIGNOFF PASS mlse_tile: 28 passed
   signoff-top    SIGNOFF PASS mlse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
                  PASS  lock 3 of 3, bench 16 of 16, levels 1 of 1, record 19 of 19
   release-top    SIGNOFF PASS mlse_top: 30 passed

   tile figures: setup_slack_ns=0.043615 hold_slack_ns=0.003046 power_mw=8.1362 cell_area_um2=3936.8
                 wire_length_um=1.4438e+05 timed_endpoints=13362
   top figures:  setup_slack_ns=0.059538 hold_slack_ns=0.002992 power_mw=102.39 cell_area_um2=1882.4
                 wire_length_um=1.6071e+05 timed_endpoints=10882 synth_cells=8967

   tile  clocks port_skew/func/SS/clk   0.039849 ns (at most 0.0588), u_config/g_level[49].entry[6]$_DFF_P_/CLK at 0.3258, mean 0.286
   top   clocks port_skew/func/SS/clk   0.041179 ns (at most 0.0588), u_reader_3/g_lane[0].shift[54]$_SDFF_PN0_/CLK at 0.841, mean 0.7999
   top   ir drop/VSS                    2.4876 % (at most 2.5), 17.4 mV at u_feeder_2/u_ram
   top   mutants                        all 90 %, control 85 %; survivors 0, 6, 13, 96, 100, 106
   top   coverage                       lines 99.79 % (476 of 477), branches 99.537 % (215 of 216),
                                        the slave's default state item

Own checks::

   scan-shift     PASS   tile 8 chains, 3,268 flops, longest 409;
                         top 69 chains, 28,458 flops, longest 554
   four-state     PASS   640 core and 647 AXI cycles checked after resets
                         of the minimum lengths, on the RTL and the netlists
   targets        PASS   SLVT share: tile 21.3% (6,111 of 28,639),
                         top 20.9% (2,527 of 12,078), macro 21.3% (51,415
                         of 241,190); longest chain 409 (tile), 554 (top)
   flat-timing    PASS

   mode   corner  setup WNS    setup TNS   hold WNS   failing  cross set cross hold   slew    cap
   func   slow        43.6          0.0       11.9         0       61.4       21.4      0      0  PASS
   func   fast       397.7          0.0        3.0         0      434.6        3.9      0      0  PASS
   shift  slow      1091.9          0.0       21.7         0     8885.4       48.9      0      0  PASS
   shift  fast      1132.6          0.0        3.1         0     9326.8        3.9      0      0  PASS

Clock report (``scripts/clock_tree.sh``)::

   level corner mode    max slew  limit  over  pin
   tile  SS     func        33.3     40     0  clock_slew_split_81406/A
   tile  FF     func        28.8     40     0  cfg_wr_data_q[6]$_DFF_P_/CLK
   top   SS     func        36.7     40     0  level_52_clock_level2960/A
   top   FF     func        35.9     40     0  clock_slew_split_72635/A

   mlse_tile SS  clk registers  3268  248.6 to 326.6 ps, mean 286.0, spread 78.0
   mlse_tile FF  clk registers  3268  149.6 to 194.9 ps, mean 172.3, spread 45.2
   mlse_top  SS  clk registers  2215  748.3 to 860.3 ps, spread 111.9; axi_clk 803.1 ps
                 mean tile register mid-point 803.6 ps, mean top clk register 799.9 ps, top - tiles -3.7 ps
   mlse_top  FF  clk registers  2215  479.9 to 551.7 ps, spread 71.8; axi_clk 506.3 ps
                 mean tile register mid-point 500.9 ps, mean top clk register 509.6 ps, top - tiles 8.8 ps

Floorplan check at the top
--------------------------

The floorplan check of commit c5b84e5, which now traces each chain
(``runs/check_faults_2.rst``), was run as ``make -o top-place top-check``
on top run 12's placed database in a scratch copy::

   chain scan_in[64]: 553 flops to port scan_out[64]
   chain scan_in[65]: 554 flops to port scan_out[65]
   chain scan_in[66]: 554 flops to port scan_out[66]
   chain scan_in[67]: 554 flops to port scan_out[67]
   chain scan_in[68]: 99 flops to port scan_out[68]
   2314 scan flops, 2314 of them on 5 chains of the level's own
   check_floorplan: mlse_top 3_place passes

Hand-off (``make handoff``)::

   views          VIEWS PASS at both levels
   view timing    VIEW TIMING PASS, at most 0.99 ps kinder (func SS setup,
                  u_tile_5/scan_in[4]); one output with more than a tenth
                  of the period of flat slack listed, 2.27 ps kind at FF
   read-back      READ-BACK PASS (top func SS setup 59.538 ps, FF hold
                  2.992 ps; 295 ports)
   manifest       26 files, tile run tile_route_13, top run top_route_12

The top's layout
----------------

The slave's repair adds a few gates between the valid inputs and the
slave's state, and the top's synthesis gave 8,967 cells instead of 8,939.
Every later stage then took another path. The routed top entered its ECO
with setup +110.9 ps and hold -40.0 ps, and its timing round rerouted 784
nets (top run 11: 446), which left setup at +59.5 ps. ``scripts/hold_buffers.tcl``
counts 1,100 hold cells on the base flow's final layout and 1,224 after
the ECO::

   top run 12                          top run 11 (release 1.1)
   HOLD logic              656         335
   HOLD register:D         417         283
   HOLD register:SI         69          26
   HOLD mlse_tile:scan_in   51          29
   HOLD total            1,224         671

   HOLD source register:u_reader_3        143
   HOLD source mlse_tile:cfg_rd_data      124
   HOLD source register:u_reader_2        101
   HOLD source fakeram7_128x64:rd_out      89
   HOLD source register:u_reader_0         83
   HOLD source mlse_tile:dec_data          67
   HOLD source port:smp_data               65

Power by group (``scripts/power_groups.py``, TT, the bench's workload)::

   POWER mlse_top clock                            6.463 mW   1148 cells
   POWER mlse_top hold                             0.104 mW   1224 cells
   POWER mlse_top logic                            4.175 mW  92090 cells
   POWER mlse_top macro:fakeram7_128x64           14.558 mW      6 cells
   POWER mlse_top total                           25.300 mW
   (tile: clock 1.443, hold 0.009, logic 6.684, total 8.136 mW)

The top's clock network grew from 748 cells (4.161 mW) to 1,148 (6.463
mW). The clock report shows why: the top's ``clk`` register tree
spreads 111.9 ps at SS and 71.8 ps at FF, against 66.3 and 46.5 ps in top
run 11, while its mean still lies within 20 ps of the tiles' (3.7 ps
earlier at SS, 8.8 ps later at FF). Short paths between the tree's early
and late branches, most of them in the readers, took the hold cells, and
the SRAMs' clocks (51.8 to 95.8 ps ahead of their launching registers)
add those behind ``rd_out``. Why the tree came out wider on a netlist 28
cells larger was not examined.

Sign-off counts each tile at 8.136 mW and each SRAM at its Liberty power
(14.558 mW for the six) plus the configuration's 2 mW, 4.43 mW an SRAM,
for 102.39 mW in all; at 2 mW per SRAM the macro takes 87.83 mW.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run 3 (release 1.1)
     - Release run 4 (release 1.2)
   * - sign-off
     - PASS and ``--release`` at both levels
     - PASS and ``--release`` at both levels
   * - bench runs
     - 12, the slave carrying out a dropped write (not tested)
     - 13, ``test=reset_offer`` passing
   * - top synthesized cells
     - 8,939
     - 8,967
   * - setup slack at SS, tile and top
     - +43.6 ps, +180.7 ps
     - +43.6 ps, +59.5 ps
   * - hold slack at FF, tile and top
     - +3.0 ps, +2.5 ps
     - +3.0 ps, +3.0 ps
   * - hold cells, tile, top and macro
     - 88, 671, 1,375
     - 88, 1,224, 1,928
   * - top cell area, wire
     - 1,705.3 um2, 145,795 um
     - 1,882.4 um2, 160,707 um
   * - top clock network (power groups)
     - 748 cells, 4.161 mW
     - 1,148 cells, 6.463 mW
   * - power at TT, whole macro, SRAMs at Liberty power plus 2 mW
     - 99.99 mW
     - 102.39 mW
   * - power at TT, whole macro, 2 mW per SRAM
     - 85.43 mW
     - 87.83 mW
   * - top port skew at SS (limit 58.8 ps)
     - 31.7 ps
     - 41.2 ps
   * - top static IR drop, worst rail
     - 2.45%
     - 2.49%
   * - top ``clk`` register tree at SS and FF (clock report)
     - 66.3 ps, 46.5 ps
     - 111.9 ps, 71.8 ps
   * - tiles' mean register arrival against the top's, SS and FF
     - 16.5 and 2.9 ps later
     - 3.7 ps later, 8.8 ps earlier
   * - worst clock pin, tile and top (limit 40 ps)
     - 33.3 ps, 36.5 ps
     - 33.3 ps, 36.7 ps
   * - SLVT share, top
     - 22.0%
     - 20.9%
   * - scan chains
     - tile longest 409, top longest 554
     - the same

Left open
---------

- The top's hold cells (1,224) are over the specification's aim of 700,
  and its clock network, cell area and setup slack are worse than in
  release 1.1. A second top run, with the cause above addressed, was not
  made in this release.
- The bench's weak points in ``test=reset_offer`` and the other items
  stand as the README lists them.
