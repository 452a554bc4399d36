Tile to GDS, run 3
==================

The tile rebuilt from the frozen RTL (commit a0f6011 with the traceback gate
schedule assertion of commit c597f0f) on the plain sign-off SDC with its
40 ps clock-path transition limit, to GDS and a whole sign-off run. The
layout is that of flow commit 57f8f0b; the sign-off ran on commit 669f59e,
whose only change for the tile is the collector check's arming.

.. image:: tile_route_3.png
   :width: 600

BMU (green), ACS (yellow), SRF fence (cyan) and traceback (magenta).

Cause. The clock report, which now reads every pin of the clock tree
against the SDC's limit, failed on run 2's layout with 121 pins over 40 ps
at SS (worst 57.9 ps at a BMU trunk buffer, the cfg registers' leaf net at
57.4 ps). The tree builder sizes its stages for a slew target of its own,
and repair_design leaves clock nets alone.

Fix. ``flow/clock_slew.tcl`` repairs clock nets after the tree to 34 ps on
placement parasitics, ahead of the full timing repair, and again at global
route for pins over 38 ps, each driver once a call. Five trial runs found
the rules it keeps (runs.csv, tile_route_3_trial_1 to 5):

* Sizing up the tree builder's delay buffers and stacking repeaters on the
  root behind a port buffer moved the clock gates 100 ps later than the
  ungated registers, and sign-off failed the port skew (114 ps at SS
  against 58.8). Delay buffers now keep their size, and a single load is
  repeated only past 24 um.
* Splitting the traceback gate's root net again and again at global route
  gave 248 ps of hold misses on the traceback rows, 1,714 hold buffers and
  -58 ps of setup. At global route each driver is now worked on once.
* A 26 ps target after the tree took 5,962 hold buffers.
* Sign-off first failed gatesim from one random start: a short pulse of
  the random reset delay line armed the collector's check before the real
  reset. The check now waits for core_reset to stay high longer than that
  line (a change to the check only; the netlists are the same).

Flow, lines from the logs::

   [INFO FLW-0971] clock_slew: 1 buffers resized, 9 inserted, 24 clock nets still over 34 ps
   [INFO RSZ-0032] Inserted 2261 hold buffers.
   [INFO FLW-0971] clock_slew_grt: 2 buffers resized, 9 inserted, 4 clock nets still over 38 ps
   [INFO RSZ-0032] Inserted 107 hold buffers.

Sign-off::

   SIGNOFF PASS mlse_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 2
     - Run 3
   * - setup slack, SS (ps)
     - +12.4
     - +24.5
   * - hold slack, worst corner (ps)
     - +10.1 (FF)
     - +7.7 (FF)
   * - clock pins over 40 ps at SS (clock report)
     - 121, worst 57.9 ps
     - 1, 42.0 ps at ``sample_q[0]``
   * - worst clock pin, FF and TT (clock report)
     - 55.7 and 54.8 ps
     - 33.7 and 36.2 ps
   * - register arrivals at SS, spread (ps)
     - 238.2 to 290.9, 52.7
     - 247.9 to 329.8, 82.0
   * - port skew, SS (ps, limit 58.8)
     - passed
     - 31.8
   * - cell area (um2), placed cells
     - 4085.6, not kept
     - 4103.1, 30,955
   * - power, workload at TT (mW)
     - 8.18
     - 8.27
   * - static IR drop (limit 0.5%)
     - 0.17%
     - 0.20%
   * - DRC and router violations
     - 0, 0
     - 0, 0

Own scripts on this layout: the scan shift simulation passes (8 chains,
3,268 flops, longest 409). The clock report fails on one register clock
pin, ``sample_q[0]`` at 42.0 ps at SS in both modes (33.7 ps at FF, 36.2 ps
at TT), the slowest load of an ungated leaf net that global routing read
at 49.7 ps and whose driver the repair had already worked on once there.
Sign-off's own clock-pin slew limit (60 ps at TT) and its electrical check
pass. This stays open: the top's run was started on this tile's views, so
a tile ECO waits for the next rebuild.
