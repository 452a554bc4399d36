Closure run 3: clock and hold recovery, second part
===================================================

Closure run 2 left the top's own register tree as the main source of its
hold buffers, the ``axi_clk`` chain unable to meet ``clk`` at both
corners, the ECO's routing of only the changed nets untried in a whole
flow, and detailed routing as what sets the run time. This run worked on
those four, rebuilt the tile from CTS (tile runs 7 and 8) and the top from
CTS on tile run 6's views (top runs 5 to 7). It is not a release run,
and neither level reached a sign-off that can pass: the record check
still holds release 1.0's figures.

What was run
------------

All runs start from the placed databases of tile run 5 and of the sixth
top trial (same inputs up to placement as the commits named), at the
thread counts given, several side by side on this machine.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stages
     - Threads
   * - tile run 7
     - 9128ac7
     - global route to the ECO's timing round, from tile run 6's clock
       tree database; stopped in the ECO's fall-back reroute
     - 8
   * - top trial 7
     - 46a8fc5
     - clock tree
     - 4
   * - top trial 8
     - 46a8fc5, with the delay cells freed on the command line
     - clock tree
     - 4
   * - top run 5
     - 46a8fc5 (trial 7 continued)
     - global route, detailed route, final report, ECO
     - 4
   * - tile run 8
     - bff646f
     - clock tree to detailed routing with its ECO rounds; stopped at the
       stage's end on unrouted nets
     - 8
   * - top run 6
     - bff646f
     - clock tree, global route; stopped in detailed routing for top run 7
     - 4
   * - top trial 9
     - 71d2208 (the slew repair's change tried on bff646f)
     - clock tree
     - 4
   * - top run 7
     - 71d2208 to the routed base, a8d13ab for its ECO (the earlier stages
       read no file that a8d13ab changed)
     - trial 9 continued: global route to GDS, ECO, sign-off
     - 8
   * - ECO routing test
     - bff646f
     - one hold round at an 8 ps margin on tile run 6's routed layout
     - 4

Tile: global routing layers
---------------------------

In tile run 6 global routing put 90% of the wire demand on M2 and M3 at the
stock adjustment of 0.25, detailed routing's first iteration ended with
10,001 violations, 3,426 of them end-of-line keep-outs on M2, and the
router needed nine iterations and 84 minutes. The hook
``flow/pre_grt.tcl`` now sets the adjustments to 0.55 on M2, 0.5 on M3
and 0.2 on M4 to M6 for global routing only, so placement is unchanged::

   Layer   demand, tile run 6   demand, tile run 7
   M2        88,146 (45.3%)       61,155 (56.9%)
   M3       120,251 (44.5%)       93,720 (52.3%)
   M4        25,629 (12.4%)       51,870 (24.8%)
   M5        14,087  (7.1%)       41,947 (20.9%)
   M6           291  (0.2%)          799  (0.6%)

with no overflow in either (usage is of the adjusted capacity). Global
wirelength rose from 191,026 to 192,504 um.

.. list-table:: Detailed routing of the tile, first pass
   :header-rows: 1

   * - Figure
     - tile run 6
     - tile run 7
   * - violations after iteration 0
     - 10,001
     - 7,104
   * - iterations to 0 violations
     - 9
     - 5
   * - wall time (eight threads)
     - 5,181 s
     - 3,146 s
   * - CPU time
     - 6 h 41 min
     - 5 h 38 min
   * - vias
     - 314,445
     - 298,618
   * - setup at the first ECO extraction
     - +17.7 ps
     - +44.1 ps
   * - hold at the first ECO extraction
     - -0.5 ps
     - -0.7 ps

Tile run 6 ran beside other jobs, so its wall time overstates the gain;
the CPU time fell by 16%. Setup after routing rose by 26 ps, because the
wires on M4 and M5 replace detours on M2 and M3. Global route's own
timing was 4.5 ps worse (+8.1 against +12.5 ps after its repair).

Tile: routing an ECO round in the flow
--------------------------------------

Tile run 7 ran the ECO rounds with only the changed nets routed
(``flow/eco_route.tcl``) for the first time inside the flow::

   [INFO FLW-0967] eco clock_0_0: detailed routing of 24 nets ended with 0 violations in 344 s
   [INFO FLW-0967] eco clock_1_0: detailed routing of 14 nets ended with 0 violations in 325 s
   [INFO FLW-0965] eco timing_0: setup 44.1 ps, hold -11.3 ps
   [INFO RSZ-0032] Inserted 21 hold buffers.
   [INFO FLW-0967] eco timing_0_0: detailed routing of 84 nets ended with 6 violations in 484 s
   [INFO FLW-0967] eco timing_0_1: detailed routing of 628 nets ended with 19 violations in 788 s
   [INFO FLW-0967] eco timing_0_2: detailed routing of 632 nets ended with 1 violations in 834 s
   [INFO FLW-0967] eco timing_0_3: detailed routing of 633 nets ended with 5 violations in 770 s
   [INFO FLW-0967] eco timing_0_4: detailed routing of 634 nets ended with 6 violations in 832 s
   [WARNING FLW-0993] eco timing_0: routing the changed nets and their neighbours left violations, so every wire is routed anew

The two clock rounds routed cleanly in under six minutes each. The timing
round did not converge: every pass routed the whole set again, and its
few violations (spacing to VSS on M3 beside the grid's via stacks, an
end-of-line keep-out, one short) turned up in a new place each time, while
the set grew by the nets near the first markers. The run was stopped in
the fall-back, which routes every wire anew, since that is the release 1.0
behaviour and its time is known (25 to 30 minutes a pass in tile run 6).

So a pass now keeps the wires of every net that no marker names, and the
next pass routes only the nets that the markers name (commit bff646f).
On tile run 6's routed layout, a hold round at an 8 ps margin inserted 44
hold buffers and routed their 200 nets in 893 s with no violation on the
first pass (four threads, beside three other runs), and its hold then
read +1.0 ps against the 8 ps aimed at, so the new wires' own delay is
worth a few ps; that test had no violation to exercise the new second
pass.

Tile run 8 then ran every round in the flow::

   [INFO FLW-0965] eco clock_0: setup 38.5 ps, hold -0.9 ps
   [INFO FLW-0967] eco clock_0_0: detailed routing of 10 nets ended with 0 violations in 228 s
   [INFO FLW-0967] eco clock_1_0: detailed routing of 6 nets ended with 1 violations in 172 s
   [WARNING FLW-0963] eco clock_1: detailed routing ended with 1 violations, 2 nets to route again (1 not routed before), attempt 2
   [INFO FLW-0967] eco clock_1_1: detailed routing of 2 nets ended with 0 violations in 36 s
   [INFO FLW-0965] eco timing_0: setup 38.4 ps, hold -14.5 ps
   [INFO RSZ-0032] Inserted 10 hold buffers.
   [INFO FLW-0967] eco timing_0_0: detailed routing of 45 nets ended with 0 violations in 349 s
   [INFO FLW-0965] eco final: setup 38.4 ps, hold 2.2 ps
   [INFO FLW-0960] eco: 0 clock nets over 40 ps on the extracted layout
   Error: detail_route.tcl, 79 Design has unrouted nets.

The rounds took 13 minutes of routing against 55 in tile run 6. But the
stage stopped after them, and its database was not written: the
extraction's count of drivers without parasitics had risen from 166 to
189 over the rounds (tile run 7 shows the same rise, 166 to 171, after its
first clock round). The hold test above left one such net
(``u_config/_0160_``, four pins, none on a changed cell) without a wire.
Why these nets lose their wires was not found. The ECO now routes every
signal net without a wire along with the changed ones (commit a8d13ab).
The tile has not been run again with it.

Top: the register tree levelled
-------------------------------

In the sixth trial the registers' arrivals from the tree builder spread
over 535 to 649 ps at SS, and per unit::

   output_stage 535-549   collector_3 541-546   collector_1 536-608
   config_bus   548-649   reader_0    616-640   reader_3    602-643

while inside any leaf net they lie within 1.5 ps (median 0.2 ps over 193
leaf groups). ``flow/level_tree.tcl`` pads each branch to its latest
sibling, bottom up (specification, section "Clock trees"). On the sixth
trial's clock tree alone it took the spread from 114 to 38 ps at SS with
79 delay buffers. In the flow it runs after the first slew repair::

   trial 7  [INFO FLW-0990] level before at slow: 2215 registers, 565.9 to 733.3 ps
            [INFO FLW-0990] level after at slow: 2215 registers, 724.4 to 752.7 ps
            [INFO FLW-0990] level after at fast: 2215 registers, 455.3 to 487.9 ps
            [INFO FLW-0991] level: 147 delay buffers ahead of 88 branches
   run 6    [INFO FLW-0990] level before at slow: 2215 registers, 562.7 to 755.9 ps
            [INFO FLW-0990] level after at slow: 2215 registers, 740.8 to 770.2 ps
            [INFO FLW-0991] level: 150 delay buffers ahead of 96 branches

By the time of the repair after the tree the registers spread again to
733 to 820 ps at SS in trial 7 (5th to 95th percentile 739 to 789 ps): the
second slew repair, the SRAMs' buffers on register leaf nets and the
branch delays of ``flow/balance_tree.tcl`` add it. That is left open.

Top: the ``axi_clk`` chain
--------------------------

The chain's mix is now chosen as a whole with its length free::

   [INFO FLW-0954] balance_clocks: mix BUFx4_ASAP7_75t_SL 25 BUFx12f_ASAP7_75t_L 2 BUFx4_ASAP7_75t_L 0 BUFx2_ASAP7_75t_L 0 set from 633.4 ps at SS, 402.8 ps at FF
   [INFO FLW-0954] balance_clocks: mix BUFx4_ASAP7_75t_SL 27 BUFx12f_ASAP7_75t_L 4 BUFx4_ASAP7_75t_L 0 BUFx2_ASAP7_75t_L 0 set from 82.9 ps at SS, 50.1 ps at FF
   [INFO FLW-0954] balance_clocks: mix BUFx4_ASAP7_75t_SL 27 BUFx12f_ASAP7_75t_L 3 BUFx4_ASAP7_75t_L 0 BUFx2_ASAP7_75t_L 1 set from 8.4 ps at SS, 3.5 ps at FF
   [INFO FLW-0951] balance_clocks: 33 steps, chain BUFx4_ASAP7_75t_L 1 BUFx12f_ASAP7_75t_L 3 BUFx4_ASAP7_75t_SL 27, clk - axi_clk mean register arrival -0.0 ps at SS, -1.0 ps at FF

against -18.9 and +22.2 ps in the sixth trial. The first pass predicts
from the table delays of a buffer driving a buffer, and the chain's first
buffer drives the tree, hence the second and third passes. The eighth
trial first stopped on EST-0104 after a pass inserted 26 buffers between
two estimates; the estimate now follows every buffer.

Top: what the remaining hold buffers guard
------------------------------------------

At the clock tree step, by ``scripts/hold_buffers.tcl``::

   kind                   trial 6   trial 7   trial 8
   register:D                723       680       160
   logic                     760       345       408
   register:SI                42        52        28
   mlse_tile:scan_in          19        64        32
   fakeram7_128x64:*          22        11         3
   total                   1,575     1,141       627

By unit in trial 7: ``u_input_stage`` 237, ``u_axil_slave`` 308,
``u_config_bus`` 210, the four readers 228. The worst input path before
repair shows why the input stage needs them with its clock where it is
(FF, from the levelled tree, abridged)::

   Startpoint: smp_data[3] (input port clocked by clk)
   Endpoint: u_input_stage/data_q[3]$_DFF_P_
    379.7   u_collector_0/data_pipe[1][0]$_DFF_P_/CLK   (the SDC's reference register, early)
    395.6   data arrival time
    459.0   u_input_stage/data_q[3]$_DFF_P_/CLK        (late)
      0.0   clock reconvergence pessimism
    473.0   data required time
    -77.4   slack (VIOLATED)

The input delay counts from the reference register's clock, which shares
only the tree's trunk with the input stage's, and no reconvergence credit
applies between them, so the derates alone take about 40 ps at FF on
every input, besides the skew and the 8 ps uncertainty. The AXI4-Lite
inputs are timed the same way from an ``axi_clk`` register, and the paths
between the clocks carry 28 ps of hold uncertainty. These are set by the
specification's port budgets, not by the tree.

Trial 8 freed the kit's delay cells (HB1xp67 to HB4xp67), which the
platform's ``*xp*`` pattern bars along with the weak gates. The repair
after the tree then inserted 627 HB4xp67 and no delay cell anywhere else,
and setup after the repair read +146.3 ps against +200.6 ps. The flow now
frees them only for hold repair (``MLSE_HOLD_CELLS``, after the tree, at
the tile's global route and in the ECO). In tile run 8 the repair after
the tree inserted 70 delay cells where tile run 6 inserted 135 buffers,
at the same setup (+55.2 ps).

Top run 7
---------

Top run 6 (commit bff646f) reached global route with 604 hold cells after
the tree, but its slew repair still left 31 clock nets over 34 ps after
the tree, among them nets from the tree builder's long-wire buffers to
twelve leaf buffers at 149 ps, whose inputs (39 ps) were themselves over
the target, so the repair never took them up. Top run 5 (trial 7
continued, commit 46a8fc5) showed where that ends: its ECO left 11 clock
nets over 38 ps in every round (net2133 at 130 ps), because a far half
that was an earlier split buffer was skipped at any distance. Both rules
were changed (commits bff646f and 71d2208), top run 6 was stopped in
detailed routing, and the ninth trial, which carried both, was continued
as top run 7::

   [INFO FLW-0971] clock_slew: 1 buffers resized, 200 inserted, 15 clock nets still over 34 ps
   [INFO FLW-0990] level before at slow: 2215 registers, 562.7 to 785.8 ps
   [INFO FLW-0990] level after at slow: 2215 registers, 770.1 to 800.1 ps
   [INFO FLW-0991] level: 204 delay buffers ahead of 111 branches
   [INFO FLW-0957] tiles - top mean register arrival 5.0 ps at SS, 0.0 ps at FF
   [INFO FLW-0951] balance_clocks: 36 steps, chain BUFx4_ASAP7_75t_L 4 BUFx12f_ASAP7_75t_L 5 BUFx4_ASAP7_75t_SL 24, clk - axi_clk mean register arrival 1.2 ps at SS, 0.6 ps at FF
   [INFO FLW-0971] clock_slew: 0 buffers resized, 0 inserted, 0 clock nets still over 34 ps
   [INFO RSZ-0046] Found 384 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 483 hold buffers.

Global route added 78 hold buffers (BUFx2: the top runs the stock global
route step, whose repair does not see the delay cells) at +108.2 ps of
setup. Detailed routing took 1,749 s on eight threads. The ECO then found
the routed top at +99.0 ps setup and -39.3 ps hold, made three clock
rounds and one timing round, each routed with only its own nets::

   [INFO FLW-0965] eco clock_0: setup 99.0 ps, hold -39.3 ps
   [INFO FLW-0971] eco_clock_slew_0: 0 buffers resized, 2 inserted, 0 clock nets still over 38 ps
   [INFO FLW-0961] eco clock_1: 7 nets rerouted, every other wire kept
   [INFO FLW-0965] eco timing_0: setup 178.3 ps, hold -8.9 ps
   [INFO RSZ-0032] Inserted 40 hold buffers.
   [INFO FLW-0961] eco timing_0: 357 nets rerouted, every other wire kept
   [INFO FLW-0965] eco final: setup 178.3 ps, hold 0.4 ps
   [INFO FLW-0960] eco: 0 clock nets over 40 ps on the extracted layout
   [INFO FLW-0952] eco final: u_reorder_1/u_ram clock at 669.3 ps, 82.9 ps ahead of its launching registers at SS

The ECO took 1,412 s, against about 80 minutes with every wire routed anew
in release run 1. Its count of drivers without parasitics stayed at 106
throughout. The timing passes stop once setup and hold are both met, so
hold ended at +0.4 ps rather than the 3 ps aimed at: the new wires of the
40 hold cells took 3.4 ps more than the repair's estimate of them.

.. list-table:: Top run 7 against top run 4 (release run 1)
   :header-rows: 1

   * - Figure
     - top run 4
     - top run 7
   * - hold buffers (``scripts/hold_buffers.tcl``)
     - 7,124
     - 659 (295 HB4xp67 and 56 BUFx2 named ``hold``, the rest in units)
   * - on ``SI`` / ``D`` / logic / tiles' ``scan_in`` / SRAMs
     - 3,410 / 975 / 3,149 / 737 / 212
     - 40 / 169 / 419 / 32 / 1
   * - SRAM leads at SS (ECO, extracted)
     - 35.6 to 83.8 ps
     - 60.3 to 95.3 ps (reorder 1 82.9 ps)
   * - ``axi_clk`` against ``clk`` (ECO, extracted)
     - +6.5 ps SS, -5.3 ps FF
     - -2.8 ps SS, +1.1 ps FF
   * - port registers, farthest from the mean at SS
     - 40.8 ps (sign-off)
     - 39.9 ps (ECO)
   * - SLVT share (``scripts/targets.sh``)
     - not recorded
     - 22.8% (2,475 of 10,850 cells); macro 21.3% with tile run 6

Sign-off of top run 7 (``signoff run signoff/mlse_top.toml``, with tile run
6's views and GDS) fails on two checks besides the record::

   FAIL  slack        34 of 36 items passed
         fail hold/func/FF: -0.002426 ns (at least 0), scan_in[1] to u_tile_0/scan_in[1]; 1 of 5320 endpoints miss
         fail hold/shift/FF: -0.002426 ns (at least 0), scan_in[1] to u_tile_0/scan_in[1]; 1 of 5320 endpoints miss
   FAIL  routing      5 of 7 items passed
         fail rules/Corner_Spacing/M2: 17 ...
         fail rules/Corner_Spacing/M3: 14 ...

The hold miss: the ECO sources the SDC once, before its clock rounds, so
its port delays kept the reference registers chosen on the tree before
the rounds moved it. Read again on the ECO's final parasitics, the SDC
gives -1.9 ps on the same path, where the ECO had read +0.4 ps. The ECO
now reads the SDC again after every extraction (commit a176ac5).

The routing rules: every one of the 31 corner-spacing violations lies
between a net that the ECO rerouted and one that it held (384 nets were
rerouted in all). The router in its own session counted none, so the
held neighbours' stand-in shapes do not carry that rule. The flow already
had the second opinion for this, the checker run over small squares
around the new wires with every wire in place (``MLSE_ECO_CHECK``), but
left it off; both levels now run it (commit 7c3e5ab). Neither fix has run
in a flow. The DRC deck found the same 31 places (M2.S.6 and M3.S.6,
corner-to-corner spacing, on 198 of 987 windows). The record fails only
on the figures that the work was meant to move, cell area 1,720.9 um2
against 2,107 recorded for top run 4 and setup +178.3 ps against
+214.0 ps, and levels fails because tile run 6's own report holds the
same record failure. The other 24 checks passed, among them LVS, IR drop,
equivalence, crossings, clocks and mutants, and the macro's power at TT
came to 101.17 mW (101.15 mW in release run 1)::

   SIGNOFF FAIL mlse_top (not signed off): 24 passed; failed: routing, drc, slack, levels, record

The clock report (``scripts/clock_tree.sh`` on the sign-off's
extraction) puts the tiles' mean register arrival 17.0 ps after the top's
at SS and 5.5 ps after it at FF, within the 20 ps aimed at, and no clock
pin over 37.4 ps at the top (38.4 ps in tile run 6)::

   mean tile register mid-point 759.3 ps, mean top clk register 742.3 ps, top - tiles -17.0 ps
   mean tile register mid-point 474.5 ps, mean top clk register 469.0 ps, top - tiles -5.5 ps

The scan shift simulation passed at both levels on this layout (top run 7
with tile run 6)::

   tile: SCAN SHIFT PASS: 8 chains, 3268 flops, longest 409
   top: SCAN SHIFT PASS: 69 chains, 28458 flops, longest 554


Left open
---------

- Tile and top on the current commit: the tile's ECO with every net that
  lost its wire routed, the checker's second opinion, and the SDC read
  after each extraction have each run only in the tests named above.
- The top's hold cells: 659 in top run 7 against the aim of at most 500.
  The input ports, timed from the SDC's reference register without
  reconvergence credit, and the 28 ps of hold uncertainty between the
  clocks set most of the rest, so the aim itself needs to be derived again
  from those budgets.
- The register tree's spread after its levelling (to 733 to 820 ps at SS
  in trial 7, from 724 to 753 ps just after levelling): the second slew
  repair, the SRAM buffers on register leaf nets and the branch delays
  undo part of it.
- The top's global route still runs the stock step, whose repair inserted
  78 BUFx2 in top run 7, since the delay cells are freed only in the
  project's own hooks.
- Why some nets lose their wires in the tile's ECO rounds was not found;
  the ECO now routes them.
- Item 1 on top run 4 (release 1.0's top) was not rebuilt; the top's
  groups come from the trials and top run 7.
- The sign-off record, the release run and ``make handoff`` with the view
  check on a real top remain for release 1.1.
