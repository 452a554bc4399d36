Closure run 4: the ECO's routing checked in full, and the top's hold aim
=========================================================================

Closure run 3 left two fixes of top run 7's sign-off untried in a flow
(the SDC read again after each extraction, commit a176ac5, and the
checker's second opinion on the ECO's new wires, commit 7c3e5ab), and no
tile or top built on the current commit. This run tried both on top run
7's routed base, found why the second opinion still let corner-spacing
violations through and why the ECO's routing still fell back to a full
reroute on the tile, fixed both, derived the top's hold aim from its
budgets, and started the build of both levels on the result. It is not a
release run, and no sign-off here can pass the record check, which still
holds release 1.0's figures.

What was run
------------

All runs at eight threads for the level being built and four for the
ECO trials, on this machine (15 cores, 48 GB), side by side.

- A release-style build of commit eba7016 with ``scripts/release_run.sh``
  from an empty ``build/`` (started 18:50 UTC). Its tile reached the ECO
  rounds at the end of detailed routing; it was stopped at 21:30 when the
  ECO's timing round fell back to routing every wire (below).
- Trial 9a: the top's ECO of commit eba7016 on top run 7's routed base
  (commit 71d2208, tile run 6's views), its final report and GDS, and
  ``signoff run`` on the result (``--out`` of its own, four cores). The
  sign-off was stopped in its DRC step once routing had failed.
- Trials 9b to 9e: the same ECO with the routing fixes as they were
  made. 9b checked every net of the round and stopped on a Tcl error (a
  net of a removed buffer, which commit 26638f7 skips); 9c, with that
  mended, was stopped in its fourth pass, when widening by net outlines
  had taken up 260 nets; 9d, at commit 26638f7, was stopped in its eighth
  pass, before the full reroute that would have followed; 9e, which
  checks only the wires routed since the last check and allows twelve
  passes (later commit e28be19), was stopped in its first timing pass to
  give the build the machine.
- Trial 9f: the tile's ECO rounds with that change, from tile run 9's
  routed database before its ECO (``flow/eco_rerun.tcl``), stopped in its
  ninth pass when this run ended.
- Tile run 9: the tile of the build from its global route again
  (the stages before detailed routing have the same inputs), detailed
  routing with the ECO rounds, to be followed by finish, views and the top
  from synthesis (``make top-eco``). It started at commit 26638f7; its ECO
  rounds, which the step sources once detailed routing ends, ran the code
  of commit 535e15c, which changed only ``flow/eco_route.tcl``. It was
  stopped in the ECO's full reroute, before the top began.
- ``scripts/hold_buffers.tcl`` (with its new ``HOLD source`` lines, and
  with ``MLSE_PATHS`` at FF) on top run 7's routed base, and
  ``scripts/power_groups.py`` on top run 7's and tile run 6's sign-off
  folders.

Top: the ECO of commit eba7016 (trial 9a)
-----------------------------------------

The ECO made three clock rounds and one timing round of 40 hold cells in
1,765 s, and ended at +178.1 ps setup and +0.4 ps hold, with no clock pin
over 40 ps and ``axi_clk`` within 3.1 ps of ``clk`` at SS and 0.9 ps at FF.
Its sign-off passed slack (36 of 36 items), so the SDC read again after
each extraction mends top run 7's -2.4 ps at ``scan_in[1]``. It passed
the checks before routing as well (lvs, bench, parasitics, electrical,
clocks, sdc, exceptions, power among them), and failed routing::

   FAIL  routing      5 of 7 items passed, 925 s
         fail rules/Corner_Spacing/M2: 15 ...
         fail rules/Corner_Spacing/M3: 18 ...

Every one of the 33 lies between a net of the timing round's first pass
(361 nets) and a net that the pass held. That pass ended with two router
violations, so it was not checked; the pass after it routed four nets and
the next two, and the check covered only their squares::

   [INFO FLW-0967] eco timing_0_0: detailed routing of 361 nets ended with 2 violations in 745 s
   [INFO FLW-0992] eco: 15 squares around the new wires checked with every wire in place in 55 s, 1 new violations, 9 left from before
   [INFO FLW-0992] eco: 10 squares around the new wires checked with every wire in place in 32 s, 0 new violations, 9 left from before

The checker itself does see them: ``drt::check_drc_cmd`` over a window of
13 by 14 um by the input stage on the ECO's result finds the corner-spacing
markers that sign-off lists there (``count[0]`` against ``sample_data[0]``
on M2 among them), and on the routed base before the ECO finds none of
them. Commit 26638f7 makes the check cover every net that the round has
routed.

Tile: the ECO's widening by outlines
------------------------------------

In the build of commit eba7016 the tile's clock rounds found nothing to
do, and its timing round of 47 nets ended with three violations, two of
them a signal on M3 against a VSS via pad of the grid. The nets named were
already in the set, so the next pass took up the nets near the markers,
found by their outlines, and the set grew until every wire was routed
anew::

   [INFO FLW-0967] eco timing_0_0: detailed routing of 47 nets ended with 3 violations in 427 s
   [WARNING FLW-0963] eco timing_0: detailed routing ended with 3 violations, 442 nets to route again (440 not routed before), attempt 2
   [WARNING FLW-0963] eco timing_0: detailed routing ended with 5 violations, 969 nets to route again (967 not routed before), attempt 4
   [WARNING FLW-0963] eco timing_0: detailed routing ended with 5 violations, 2074 nets to route again (2071 not routed before), attempt 5
   [WARNING FLW-0993] eco timing_0: routing the changed nets and their neighbours left violations, so every wire is routed anew

Commit 26638f7 finds the neighbours by their wires, and allows eight
passes before a full reroute. Trial 9d then showed that 2 um was still too
far at the top: one marker by the input stage took up 205 nets, whose
wires on six layers cross a square of that size, and the router left 11
violations among them. Commit 535e15c takes up nets within 0.5 um of a
marker, widening by 0.5 um a time. In the tile's build at that commit the
same three violations took up 56 nets instead of 442, which routed
without a violation in their pass.

The check with every wire in place then carries the rounds: in trial 9d
it found 26, 19 and 12 new violations in its three runs (about 380 s each
over 279 to 322 squares, with four sessions), all corner spacing between
a rerouted and a held net, because the router in its own session does
not hold its wires to that rule against the stand-ins. Each run sends the
nets it names to the next pass, and the count falls by about a third a
run.

Top: what drives the hold cells
-------------------------------

``scripts/hold_buffers.tcl`` now follows chains through delay cells as
well as buffers (42 of top run 7's hold cells drive another delay cell,
which it had counted as logic), and names what drives each chain. On top
run 7's routed base, before its ECO (561 hold cells)::

   HOLD source port:smp_data                               88
   HOLD source mlse_tile:cfg_rd_data                       83
   HOLD source register:u_reader_3                         56
   HOLD source register:u_reader_2                         52
   HOLD source port:scan_in                                34
   HOLD source register:u_reader_0                         28
   HOLD source register:u_reader_1                         27
   HOLD source register:u_axil_slave                       21
   HOLD source port:s_axil_awaddr                          20
   HOLD source port:s_axil_araddr                          20
   HOLD source register:u_config_bus                       17
   HOLD source port:s_axil_wdata                           16
   HOLD source logic:u_axil_slave                          14
   HOLD source mlse_tile:dec_data                          11

Input ports drive 194 of them, the tiles' outputs 94, the clock
crossing's units 59 and register-to-register paths in ``clk`` 214. The
paths behind them at FF (``MLSE_PATHS``, the base's own SDC and SPEF)
show the budgets at work. The worst ``D`` endpoints are configuration
registers fed by a tile's ``cfg_rd_data``, whose view's clock-to-output
(201.9 ps at FF from the tile's pin) holds the tile's own tree, so that
only the top's part of the clock path is common; the worst ``logic``
endpoints are ``u_config_bus/bus_data`` bits launched by ``axi_clk``; the
median launch-to-capture skew over the 276 ``logic`` endpoints is 0.9 ps,
so they need their cells for the derates and the uncertainty, not for
skew::

   register:D: 93 endpoints
     u_config_bus/g_tile\[4\].backward\[1\]\[4\]$_DFF_P_/D   178.1    83.2    54.4   307.1   485.1
   logic: 276 endpoints
     capture - launch clock arrival: median 0.9 ps, max 36.2 ps, later capture on 156
     u_config_bus/bus_data[2]$_DFF_P_/D             -36.4    74.7    56.3   500.1   463.7

(columns: skew as launch and capture pins are timed, hold cell delay,
slack, launch and capture arrival, all ps). The specification derives the
top's aim from these budgets, group by group, at 700 hold cells (section
"Clock trees", "Hold buffers at the top").

Power by group
--------------

``scripts/power_groups.py`` on the sign-off folders of top run 7 and tile
run 6 (power at TT from the bench's workload, per instance)::

   POWER mlse_top clock                            4.719 mW    847 cells
   POWER mlse_top hold                             0.059 mW    659 cells
   POWER mlse_top logic                            4.058 mW  91513 cells
   POWER mlse_top macro:fakeram7_128x64           14.559 mW      6 cells
   POWER mlse_top macro:mlse_tile                  0.000 mW      8 cells
   POWER mlse_tile clock                            1.449 mW    887 cells
   POWER mlse_tile hold                             0.019 mW    193 cells
   POWER mlse_tile logic                            6.754 mW  64001 cells
   POWER mlse_tile total                            8.222 mW

The top's sign-off counts each tile at its own run's 8.222 mW and adds
the configuration's 2 mW for each SRAM, which the per-instance table does
not hold; the group ``logic`` also holds registers, taps and fill cells.
Hold cells are a small share of power at either level: their cost is
area and the slower paths through them.

Tile run 9 (commit 535e15c)
---------------------------

.. image:: tile_route_9.png

Tile run 9's routed layout before its ECO rounds, cells by unit, drawn by
``flow/layout_image.tcl`` from ``5_2_route_pre_eco.odb`` (the same script
as ``make tile-final-image``, on that stage).

From the same global route (the stages before detailed routing have the
same inputs at both commits, and the build of commit eba7016 had written
them), at eight threads. The repair after the tree inserted 70 delay
cells for 91 endpoints, global route 3 and 9 more, and the ECO's timing
round 6 (each from the step's ``RSZ-0032`` line), so the tile would hold about 88 hold cells against 2,368 in tile
run 5 and the aim of 300. The clock tree step took 295 s and global route
477 s. Detailed routing took 57 minutes (to 22:31, beside the top trials),
and its result is kept before the ECO rounds
(``5_2_route_pre_eco.odb``). The clock rounds found nothing over 38 ps;
the timing round's first pass routed 47 nets with the same three
violations against VSS, which now took up 56 nets, routed clean. The
check of every wire of the round then found violations between the
round's nets and held ones, which each following pass took up::

   [INFO FLW-0992] eco: 209 squares around the new wires checked with every wire in place in 300 s, 27 new violations, 141 left from before
   [INFO FLW-0992] eco: 212 squares around the new wires checked with every wire in place in 411 s, 11 new violations, 141 left from before
   [INFO FLW-0992] eco: 212 squares around the new wires checked with every wire in place in 303 s, 11 new violations, 141 left from before
   [INFO FLW-0992] eco: 212 squares around the new wires checked with every wire in place in 467 s, 7 new violations, 141 left from before
   [INFO FLW-0992] eco: 212 squares around the new wires checked with every wire in place in 383 s, 7 new violations, 141 left from before
   [INFO FLW-0992] eco: 215 squares around the new wires checked with every wire in place in 446 s, 6 new violations, 142 left from before
   [WARNING FLW-0993] eco timing_0: routing the changed nets and their neighbours left violations, so every wire is routed anew

The eighth pass ended at 23:48, and the full reroute that followed was
stopped when this run ended, so the tile did not reach GDS. Each check
covered the same 212 squares again, at 5 to 8 minutes, while the passes
between them routed 2 to 34 nets in 2 to 6 minutes. The markers of one
such check (copied from trial 9f below while it ran) are mostly the
checker's end-of-line keep-out on single nets, which it counts as there
before, and corner spacing between a rerouted net and a held one, for
example ``u_srf/_2506_`` against ``dec_data[0]``.

Trial 9f ran the tile's ECO rounds again from ``5_2_route_pre_eco.odb``
(``flow/eco_rerun.tcl``, six threads, in a work folder of its own), with
each check covering only the wires routed since the last one, and twelve
passes allowed. Its hold repair at six threads chose other cells than the
build's at eight (33 nets in the first pass against 47). It was stopped
when this run ended, in its ninth pass, after four checks::

   [INFO FLW-0992] eco: 194 squares around the new wires checked with every wire in place in 475 s, 19 new violations, 145 left from before
   [INFO FLW-0992] eco: 136 squares around the new wires checked with every wire in place in 366 s, 11 new violations, 99 left from before
   [INFO FLW-0992] eco: 86 squares around the new wires checked with every wire in place in 248 s, 7 new violations, 71 left from before
   [INFO FLW-0992] eco: 96 squares around the new wires checked with every wire in place in 222 s, 5 new violations, 74 left from before

So checking only the new wires halved the later checks, and the count of
violations kept falling (19, 11, 7, 5), but only by about a third a
check, not fast enough to call the rounds bounded: the trial had run
about 50 minutes of ECO routing when it was stopped. That change is in
commit e28be19 (twelve passes, checks of the wires routed since the
last check); it has run only in trial 9f.

Why the stand-ins miss the rule was not found. Held nets stand in as
special nets whose boxes repeat each shape of the wire; a trial that
kept every other net as a regular net with its wire and no guides showed
that the router then loads none of those wires (its M2 shape query held
28,992 shapes, the grid's alone), so that form is no way out.

Left open
---------

- The ECO's routing on the tile converges only through a full reroute:
  the router does not hold its new wires to corner spacing against the
  stand-ins, and the checks that catch it cost 5 to 8 minutes each. The
  next step is the stand-ins themselves (one box a shape, no merged
  outline) against the rule's corner definition.
- No tile or top has been built on one commit since tile run 6 and top
  run 7, so neither the record nor the release run of 1.1 has started.
- Tile run 9's hold cell count (about 88) is counted from its logs up to
  the ECO's timing round, not by ``scripts/hold_buffers.tcl`` on a routed
  layout.
- Trials 9a to 9f ran on top run 7's base and tile run 9's routed
  database; none of the fixes has run in a build from synthesis.
