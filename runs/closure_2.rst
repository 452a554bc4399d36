Closure run 2: clock and hold recovery, first part
==================================================

Release 1.0 signs off, but its hold buffers come from clock skew on short
paths rather than from long ones: 7,124 at the top and, by tile run 5's
log, 2,261 after the tree and 107 at global route in each tile. This run
found the cause of each group on the tile, rebuilt the tile with the fixes
(tile run 6), and tried the top's fixes up to the clock tree on tile run
6's views. It is not a release run. Release 1.1 needs a top built to GDS
on tile run 6, and the clean ``make signoff`` after it.

What was run
------------

- Tile run 5 rebuilt from a clean clone of release 1.0 (commit db011cd) at
  eight threads, to read its hold paths. Its repair logged the same
  figures as tile run 5 (1,599 endpoints and 2,261 buffers after the tree,
  97 endpoints and 107 buffers at global route); the databases themselves
  were not compared. It was stopped in its first ECO round, because a
  whole-design detailed routing pass took over 20 minutes on this machine
  under load, so the top of release 1.0 (top run 4) was not rebuilt, and
  the top's groups below come from the trials.
- Hold paths of the routed tile (``scripts/hold_buffers.tcl`` with
  ``MLSE_PATHS``, extracted with ``flow/extract.tcl``, the flow's SDC, one
  corner a session), on the database that tile run 5 writes for its first
  ECO extraction: every hold buffer of the repair after the tree and at
  global route is in it.
- Trials of the tile's clock tree step from tile run 5's placed database,
  then tile run 6 from the same placed database at commit 2894f1e (the
  placed stages have the same inputs), with its detailed-route hook and
  views as listed under "Tile run 6".
- Three top trials to the clock tree step on tile run 6's early views
  (written from its clock tree database), at four threads.

Tile: what the hold buffers guard
---------------------------------

By the pins they guard (a buffer counts once for each kind it reaches)::

   HOLD register:SI                    2168
   HOLD register:D                      160
   HOLD logic                           168
   HOLD total 2408 of 32078 instances
   HOLD unit u_srf register:SI          1008
   HOLD unit u_config register:SI        739
   HOLD unit u_bmu register:SI           268
   HOLD unit (level) register:D          129
   HOLD unit u_config logic              121

The paths behind them, at FF (``capture - launch`` is the mean difference
of the two registers' clock arrivals, launch and capture named by the
clock gate above each register)::

   register:SI: 1390 endpoints, skew median 0.2 ps, max 42.5 ps
     u_srf/g_row[N] -> u_srf/g_row[N]                        621   2.8 ps
     u_bmu -> u_bmu                                          167   0.9 ps
     u_config/g_level[N] -> u_config/g_level[N]              152   1.3 ps
     u_config/u_active_clock_gate -> u_config/g_level[N]      78  20.8 ps
   register:D: 114 endpoints, skew median 24.4 ps
     ungated -> u_config/g_level[N]                           75  25.2 ps
     u_acs -> u_srf/g_row[N]                                  21  25.0 ps
   logic: 1342 endpoints, skew median 14.6 ps
     u_acs -> u_srf/g_row[N]                                 680  14.1 ps
     ungated -> u_config/g_level[N]                          512  18.7 ps

An SI example at FF, two SRF rows under different gates, before any
repair (from tile run 5's placed database with its tree built)::

   u_srf/g_row[9].row_data[0]/CLK   150.0   launch
   .../QN                           179.4   (clock-to-output 29.4 ps)
   u_srf/g_row[1].row_data[0]/CLK   173.3   capture
   clock uncertainty                  8.0
   clock reconvergence pessimism    -12.3
   library hold time                  5.4
   slack                              5.0 (MET)

So the groups and their causes, in the terms of the specification's
section "Clock trees":

.. list-table::
   :header-rows: 1

   * - Group (tile)
     - Launch and capture
     - Arrivals, FF and SS
     - Cause
   * - ``SI`` in the SRF, tables and BMU (2,015 buffers)
     - neighbours on a chain, on leaf nets of different gates
     - skew 0.2 ps median (0.4 ps at SS), 42.5 ps worst (72.9 ps at SS)
     - the 15 ps repair margin against a budget of about 16 ps, with
       chains stitched before the tree
   * - ACS decisions into the SRF rows (``logic``, 680 endpoints)
     - ``u_acs`` gate into ``u_srf/g_row[N]`` gates
     - rows 14.1 ps later at FF, 27.3 ps at SS
     - skew between gates, and the 15 ps margin
   * - configuration registers into the shadow tables (``D`` and
       ``logic``, 587 endpoints)
     - ungated registers into ``u_config/g_level[N]``
     - shadows 18.7 to 25.2 ps later at FF, 37.5 to 48.9 ps at SS
     - skew between gates, and the 15 ps margin
   * - tile inputs (``(level) register:D``, 129 buffers)
     - input ports into the tile's input registers
     - the ports' minimum delay of 0 ps from the mean arrival
     - the input registers' place against the tile's mean, and the
       15 ps margin

Tile: fixes and trials
----------------------

Hold is now repaired to 3 ps at every stage, the chains are stitched
again after the tree in clock branch order (``flow/scan_order.tcl``), and
a group of registers under one gate or leaf gets delay buffers only where
it launches more hold-critical paths than it captures
(``flow/balance_tree.tcl``). At the clock tree step, from tile run 5's
placed database::

   tile run 5:   [INFO RSZ-0046] Found 1599 endpoints with hold violations.
                 [INFO RSZ-0032] Inserted 2261 hold buffers.
                 worst slack max 31.40
   margin 3:     [INFO RSZ-0046] Found 465 endpoints with hold violations.
                 [INFO RSZ-0032] Inserted 704 hold buffers.
   tile run 6:   [INFO FLW-0983] balance: gate u_config/g_level[53].u_clock_gate/u_icg/CLK launches 8 hold-critical paths and captures 0, 1 delay buffers
                 [INFO FLW-0989] scan_order: chains on clk 7169 um from flop to flop, 5041 um as stitched at placement
                 [INFO RSZ-0046] Found 135 endpoints with hold violations.
                 [INFO RSZ-0032] Inserted 135 hold buffers.
                 worst slack max 55.24

Pulling every gate to one arrival was tried first and dropped: with the
90th percentile of group means as the target, 47 delay buffers took the
spread of group means at FF from 40 to 24 ps, but the endpoints under
15 ps rose from 1,523 to 1,789, because the active tables' gate, now
later, captured the shadow copies (84 to 273 endpoints). The derates take
about as much as the skew removed on paths between gates.

Tile run 6
----------

Tile run 6 ran commit 2894f1e from tile run 5's placed database (its
synthesis, floorplan and placement have the same inputs at that commit),
at eight threads, to GDS; its views were written by the abstract of
commit 1044c4f, with the derated check arcs. Its detailed-route hook
still routed each ECO round with a whole-design pass, because the routing
of only the changed nets came later (commit abebef7)::

   [INFO RSZ-0032] Inserted 135 hold buffers.          (after the tree)
   [INFO RSZ-0032] Inserted 4 hold buffers.            (global route, before the clock slew repair)
   [INFO RSZ-0032] Inserted 41 hold buffers.           (global route)
   [INFO FLW-0965] eco clock_0: setup 17.5 ps, hold -7.6 ps
   [INFO FLW-0961] eco clock_0: 10 nets rerouted
   [INFO FLW-0965] eco timing_0: setup 17.5 ps, hold -7.6 ps
   [INFO RSZ-0032] Inserted 13 hold buffers.
   [INFO FLW-0961] eco timing_0: 50 nets rerouted
   [INFO FLW-0965] eco final: setup 17.5 ps, hold 3.1 ps
   [INFO FLW-0960] eco: 0 clock nets over 40 ps on the extracted layout

The ECO's hold figures are on the flow's SDC, which leaves ``scan_en``
free. The routed tile's hold buffers, by what they guard::

   HOLD register:D                      105
   HOLD logic                            40
   HOLD register:SI                      51
   HOLD total 193 of 65081 instances
   HOLD unit (level) register:D          100

So 100 of the 193 now sit on the tile's own input registers, against the
ports' minimum delay of 0 ps from the mean clock arrival.

Wall time of the flow's stages (the flow's own logs)::

   4_1_cts        323 s
   5_1_grt        490 s
   5_2_route    8,999 s   main pass 5,031 s, ECO clock_0 pass 1,472 s,
                          ECO timing_0 pass 1,806 s, the rest extraction
                          and repair
   6_report       141 s

The two ECO passes, which routed 10 and 50 nets, took 55 minutes of
whole-tile routing. On tile run 5's routed layout the routing of only the
changed nets took 4 minutes at four threads for a one-buffer round.

Sign-off on tile run 6 (``signoff run signoff/mlse_tile.toml``) passed
every check but the record, which compares the figures with release 1.0's
and so has to be written again by a ``--record`` run of the release's own
tile::

   PASS  slack        30 of 30 items passed
   PASS  clocks       10 of 10 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  record       17 of 18 items passed
           fail cell_area_um2: 3941.7, recorded as 4103.8 (within 82.1)
   SIGNOFF FAIL mlse_tile (not signed off): 26 passed; failed: record
   figures: cell_area_um2=3941.7 power_mw=8.2221 setup_slack_ns=0.017497 hold_slack_ns=0.00312

The project's own checks on the same layout::

   mlse_tile SS, insertion delay from the clock port (ps)
     clk registers            3268    247.2    328.5    285.0     81.3
   mlse_tile FF, insertion delay from the clock port (ps)
     clk registers            3268    149.1    196.4    171.7     47.3
   mlse_tile SS func, worst clock slew 38.4 ps at sample_q[0]$_DFF_P_/CLK (clk), limit 40 ps
   tile: SCAN SHIFT PASS: 8 chains, 3268 flops, longest 409
   TARGET mlse_tile  SLVT share    21.3% (6111 of 28741)    at most 28%    PASS

The insertion spread is that of tile run 5 (247.9 to 329.8 ps at SS
before its ECO), since the branch delays moved one gate. Setup came out
7 ps lower than tile run 5's +24.5 ps. Its worst path was not read in this
run; the chains' longer scan wiring (7,169 um against 5,041 um) and the
different legalization around fewer hold buffers are the likely
candidates, and both levels keep positive slack.

.. list-table:: Tile run 5 against tile run 6
   :header-rows: 1

   * - Figure
     - Tile run 5 (release 1.0)
     - Tile run 6
   * - hold buffers after the tree
     - 2,261
     - 135
   * - hold buffers at global route
     - 107 (after 40 before the clock slew repair)
     - 41 (after 4)
   * - hold buffers in the routed tile
     - 2,408 before the ECO rounds
     - 193
   * - cell area, sign-off (um2)
     - 4,103.8 (release run 1)
     - 3,941.7
   * - setup and hold slack, sign-off (ps)
     - +24.5, +6.3 (release run 1)
     - +17.5, +3.1
   * - power, workload at TT (mW)
     - 8.28 (release run 1)
     - 8.22
   * - SLVT share
     - 19.7% (6,111 of 30,955, before its ECO)
     - 21.3% (6,111 of 28,741)
   * - worst clock pin at SS (ps, limit 40)
     - 35.5 (release run 1)
     - 38.4
   * - registers' clock arrival at SS and FF (ps)
     - 247.9 to 329.8, 149.4 to 197.0 (before its ECO)
     - 247.2 to 328.5, 149.1 to 196.4
   * - scan chains
     - 8, 408 or 409 flops, 5,041 um
     - 8, 408 or 409 flops, 7,169 um

Top: trials to the clock tree
-----------------------------

On tile run 6's early views, the top's new clock work gave, on placement
parasitics::

   [INFO FLW-0955] tiles - top mean register arrival 157.2 ps at SS, 91.4 ps at FF before the chains
   [INFO FLW-0956] register tree below net2150 (1 root buffers): 7 delay buffers
   [INFO FLW-0957] tiles - top mean register arrival -2.9 ps at SS, -2.3 ps at FF
   [INFO FLW-0948] u_reorder_1/u_ram: clock at 721.1 ps, 91.2 ps ahead of its launching registers at SS

and every SRAM between 72 and 93 ps ahead at SS (aim 80). The first trial
stopped with a clock loop, when one SRAM's buffer was tapped from another
SRAM's delay chain, which hung on the first SRAM's buffer; the taps now
leave out every tile and SRAM buffer and delay chain.

The second trial showed the top's register tree itself as the next cause.
Its repair after the tree still found 841 endpoints (worst -294.8 ps) and
inserted 2,324 hold buffers, 44 of them on ``SI``. The registers' clock
arrivals at SS, with the tree builder's tree alone, lie between 525 and
646 ps. After the clock slew repair and the delay chains they lie between
738 and 1,147 ps. The latest four sat behind 14 BUFx12f in a row, all
within 2 um of each other: the slew repair had split a net whose far half
was its own earlier split buffer, round after round. The repair no longer
does that (commit 3651efd). In the third trial the slew repair inserted 99
buffers where it had inserted 183, the tiles met the top within 6.2 ps,
the SRAM leads were 72.4 to 85.6 ps, and the repair found 659 endpoints
and inserted 2,001 buffers::

   HOLD register:D                      895
   HOLD logic                           921
   HOLD mlse_tile:scan_in               113
   HOLD register:SI                      24
   HOLD total 2001 of 19345 instances

by unit: ``u_axil_slave`` 355, ``u_reader_3`` 315, ``u_input_stage`` 271,
``u_config_bus`` 254, ``u_reader_0`` 235. The registers of one reader span
726 to 900 ps at SS, and the ``axi_clk`` registers sit at 814 ps against
``clk`` registers of the configuration bus at 691 to 879 ps. So the top's
remaining hold buffers come from the spread of its own register tree
(about 120 ps from the tree builder and 90 ps more from the repairs after
it) and from the ``axi_clk`` chain, which a greedy choice of one buffer at
a time left 14.5 ps late at SS and 23.8 ps early at FF in the second
trial. Neither is fixed in this run.

The fourth and fifth trials added the tile's branch delays
(``flow/balance_tree.tcl``) at the top, the fifth with hard macros left
out of its groups, as committed::

   trial 4:  [INFO FLW-0984] balance: 25 delay buffers ahead of 20 groups
             [INFO RSZ-0046] Found 610 endpoints with hold violations.
             [INFO RSZ-0032] Inserted 1679 hold buffers.
   trial 5:  [INFO FLW-0984] balance: 18 delay buffers ahead of 14 groups
             [INFO FLW-0980] balance after at slow: registers 689.7 to 898.9 ps
             [INFO FLW-0980] balance after at fast: registers 430.9 to 566.0 ps
             [INFO RSZ-0046] Found 640 endpoints with hold violations.
             [INFO RSZ-0032] Inserted 1739 hold buffers.
             worst slack max 64.23

Setup after the repair rose from +33.2 ps (third trial) to +64.2 ps,
since fewer buffers sit on paths that are also long.

A sixth trial ran the committed flow (commit 05859fa) on tile run 6's
final views, with their derated check tables, at eight threads::

   [INFO FLW-0955] tiles - top mean register arrival 97.1 ps at SS, 56.7 ps at FF before the chains
   [INFO FLW-0957] tiles - top mean register arrival 4.1 ps at SS, 1.2 ps at FF
   [INFO FLW-0948] u_reorder_1/u_ram: clock at 606.5 ps, 80.0 ps ahead of its launching registers at SS
   [INFO FLW-0951] balance_clocks: 27 steps, chain BUFx12f_ASAP7_75t_L 1 BUFx4_ASAP7_75t_L 26, clk - axi_clk mean register arrival -18.9 ps at SS, 22.2 ps at FF
   [INFO FLW-0984] balance: 18 delay buffers ahead of 13 groups
   [INFO RSZ-0046] Found 614 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1575 hold buffers.
   worst slack max 67.24

   HOLD register:D                      723
   HOLD logic                           760
   HOLD register:SI                      42
   HOLD mlse_tile:scan_in                19
   HOLD fakeram7_128x64:addr_in          22
   HOLD total 1575 of 18939 instances

The SRAM leads were 72.4 to 83.2 ps at SS, and 19 buffers sit before the
tiles' ``scan_in`` pins, where top run 4 had 737 at the end.

The ``axi_clk`` chain ended 18.9 ps late at SS and 22.2 ps early at FF.
Setting the chain's mix as a whole after the greedy steps, as the ECO
does, was tried on this database and did not help (-17.7 and +20.6 ps,
1,572 hold buffers), so it was not kept. The two mismatches have opposite
signs: ``axi_clk`` needs less delay at SS and more at FF, which no mix of
buffers whose delay grows by 1.63 to 1.93 from FF to SS can give, because
the ``clk`` registers' arrival, with its new register-tree chain, now grows
by less than that. A delay element of a lower ratio (a larger SLVT buffer,
or wire) is needed.

.. list-table:: Top at the clock tree step, on placement parasitics
   :header-rows: 1

   * - Trial
     - Change
     - Hold endpoints before repair
     - Hold buffers inserted
     - Tiles - top, SS and FF (ps)
     - SRAM leads at SS (ps)
   * - 2
     - chains, 3 ps margin, tiles and SRAM taps
     - 841 (worst -294.8 ps)
     - 2,324
     - -2.9, -2.3
     - 72.2 to 92.7
   * - 3
     - no stacked split buffers
     - 659 (worst -140.5 ps)
     - 2,001
     - 4.1, 6.2
     - 72.4 to 85.6
   * - 4
     - branch delays
     - 610
     - 1,679
     - 4.1, 6.2
     - 72.4 to 85.6
   * - 5
     - branch delays without macros (committed)
     - 640
     - 1,739
     - 4.1, 6.2
     - 72.4 to 85.6

Left open
---------

- The top's register tree: its spread, not the chains or the tiles, now
  sets the top's hold buffers (2,001 at the clock tree step in the third
  trial). Next: balance the tree where it is built, keep the slew repair
  from lengthening one branch only, and choose the ``axi_clk`` chain's mix
  as a whole at the clock tree step as well as in the ECO.
- The top was not built past its clock tree step on the new flow, so none
  of its routed figures, the ECO's routing of only the changed nets at the
  top (it keeps ``MLSE_ECO_REROUTE = all``), the SRAM leads and the
  tiles-to-top match on the routed layout, nor the new views' check on a
  real top, have been seen yet.
- The ECO's routing of only the changed nets is tried on tile run 5's
  routed database only, with one buffer a round; a 46-buffer round still
  had six violations after 33 minutes and is not settled.
- The tile's and the top's hold buffer aims (a few hundred each) are not
  yet met on a routed layout.
