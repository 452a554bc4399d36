Closure run 3: clock and hold recovery, second part
===================================================

Closure run 2 left the top's own register tree as the main source of its
hold buffers, the ``axi_clk`` chain unable to meet ``clk`` at both
corners, the ECO's routing of only the changed nets untried in a whole
flow, and detailed routing as what sets the run time. This run worked on
those four, rebuilt the tile from CTS (tile runs 7 and 8) and the top from
CTS on tile run 6's views (top runs 5 and 6). It is not a release run.
FIGURES_PENDING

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
     - clock tree to GDS and views
     - 8
   * - top run 6
     - bff646f
     - clock tree to GDS, ECO
     - 4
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
pass. ECO_PENDING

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

TOP_PENDING

Left open
---------

OPEN_PENDING
