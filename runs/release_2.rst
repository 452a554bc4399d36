Release run 2
=============

The candidate of release 1.1, rebuilt from a clean clone of commit
c4a362e with an empty ``build/``, in one go, by ``scripts/release_run.sh``: the steps of ``make
signoff``, with those that do not depend on each other side by side, then
``signoff run --release`` at each level, then ``make handoff`` on the
result. The tile is tile run 11 and the top is top run 9; they repeat
tile run 10 and top run 8 (closure run 5, ``runs/closure_5.rst``), whose
``signoff run --record`` wrote the figures that this run is compared
with. The RTL, the bench and its vectors are those of release 1.0 (RTL
frozen at a0f6011).

Both levels passed sign-off, and the top's flat timing failed by 4.5 ps
of hold at FF on three paths from the tiles' outputs (section "The flat
hold miss"), so release 1.1 is not released on this run.

.. image:: top_route_8.png
   :width: 600

The top's own cells by unit and its clock wiring, beside the tiles and
the SRAMs drawn as outlines. ``make top-final-image`` on top run 9 drew
this picture of top run 8 byte for byte, so it is not committed twice.
The tile's picture is ``tile_route_10.png``.

What release 1.1 changes
------------------------

Release 1.1 recovers the hold cells of release 1.0 by fixing each clock
skew where it starts (closure runs 2 to 5, ``runs/closure_2.rst`` to
``runs/closure_5.rst``; the specification's section "Clock trees" gives
the targets and their derivations):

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
  derates, one corner a session, from an SDC without port drivers, and
  ``make handoff`` holds every tile input's view against flat timing. The
  flow-only 12 ps at the tiles' ``clk`` pins is gone.
- ECO: each round routes only the nets it changed, with every other wire
  held (near the changed nets as obstructions), and a check with every
  wire in place judges each pass.

How it ran
----------

The clone held commit c4a362e; ``build/`` was a link to an empty folder
under ``/var/cache``. Wall times, from the run's own log
(``steps.txt``; steps on one line ran side by side)::

   tile           8,644 s   tile to GDS with the ECO rounds, and its views
   signoff-tile     798 s   then release-tile 841 s, beside the top's step
   top            6,334 s   top base flow, ECO, final report and GDS
   signoff-top    2,477 s   beside scan-shift 756 s, four-state 126 s and
                            targets 40 s
   release-top    2,299 s   beside flat-timing 1,194 s (FAIL), clock-report
                            254 s and power-groups 1 s
   whole run     19,757 s   from 07:46:17 to 13:15:34 UTC; one step failed
                            (flat-timing), the run's last line reads
                            done failed_steps=1

Flow stages, from the flow's own logs (``util/genElapsedTime.py``)::

   tile  synthesis to global route   1,235 s   (4_1_cts 259 s, 5_1_grt 388 s)
         5_2_route                   6,438 s   detailed routing 3,660 s,
                                               ECO rounds 2,747 s
         fill, GDS, final report       153 s
         views, three corners          about 820 s
   top   synthesis to global route   2,150 s   (4_1_cts 1,389 s, 5_1_grt 246 s)
         5_2_route                   1,662 s
         fill, GDS, final report       201 s
         ECO                         1,710 s   (clock rounds of 57, 3 and 4
                                               nets and one with nothing to
                                               change, one timing round of
                                               263 nets in one pass)
         ECO's final report, GDS       169 s

``make handoff`` then ran from a checkout of commit 214f473 (the run
rows above, and a change to the view writer, below) on a copy of the
run's ``build/``, beside the top's release sign-off.

Determinism. Tile run 11 has the same final netlist and the same views
(Liberty at SS, FF and TT, and LEF) as tile run 10, byte for byte
(``cmp``), and its sign-off gave the same figures, which the record
check compares (18 of 18 items). Top run 9 has the same final netlist as top run 8, byte for byte, and
its sign-off gave the same figures (the record check passed 19 of 19
items); its ECO repeated top run 8's second ECO line for line (the same
three SRAM clock moves, 76 hold cells, 263 nets in one timing pass). The
flow runs at eight threads throughout.

The lock. The clone stood in a folder beside which the specification's
locked limits were not found, so the tile's two sign-off steps report
the lock check as not applicable. The top's steps ran after a link had
been made so that the limits were found, and passed the lock check (3 of
3 items). On the same clone, ``signoff run signoff/mlse_tile.toml --only
lock`` then passed the tile's lock check (3 of 3 items); the tile's
sign-off steps themselves were not run again.

Results
-------

Sign-off, from the run's steps::

   signoff-tile   SIGNOFF PASS mlse_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
                  PASS  record  18 of 18 items passed
   release-tile   SIGNOFF PASS mlse_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   signoff-top    SIGNOFF PASS mlse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
                  PASS  levels  1 of 1 items passed
                  PASS  record  19 of 19 items passed
   release-top    SIGNOFF PASS mlse_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
                  PASS  record  19 of 19 items passed

   tile figures: setup_slack_ns=0.043615 hold_slack_ns=0.003046 power_mw=8.1362 cell_area_um2=3936.8
   top figures:  setup_slack_ns=0.045951 hold_slack_ns=0.003044 power_mw=99.909 cell_area_um2=1685

Own checks on the same layouts::

   scan-shift     PASS   tile 8 chains, 3,268 flops, longest 409;
                         top 69 chains, 28,458 flops, longest 554
   four-state     PASS   640 core and 647 AXI cycles checked after resets
                         of the minimum lengths, on the RTL and the netlists
   targets        PASS   SLVT share: tile 21.3% (6,111 of 28,639),
                         top 22.5% (2,398 of 10,639), macro 21.4% (51,286
                         of 239,751)
   flat-timing    FAIL

   mode   corner  setup WNS    setup TNS   hold WNS   failing  cross set cross hold
   func   slow        43.6          0.0        9.4         0       46.3        9.4  PASS
   func   fast       296.1          0.0       -4.5         3      296.1       -4.5  FAIL
   shift  slow      1095.1          0.0       19.5         0     8870.3       21.1  PASS
   shift  fast      1134.3          0.0        0.3         0     9120.1        0.3  PASS

   worst hold paths across a tile boundary (func, fast):
      -4.5 ps  u_tile_7/u_traceback/dec_data[0]$_DFFE_PP_/QN -> u_collector_7/data_pipe[1][0]$_DFF_P_/D
      -3.4 ps  u_tile_7/u_traceback/dec_data[11]$_DFFE_PP_/QN -> u_collector_7/data_pipe[1][11]$_DFF_P_/D
      -0.6 ps  u_tile_6/u_traceback/dec_data[0]$_DFFE_PP_/QN -> u_collector_6/data_pipe[1][0]$_DFF_P_/D
       0.3 ps  u_tile_7/u_config/read_data[5]$_DFF_P_/QN -> u_config_bus/g_tile[7].backward[1][5]$_DFF_P_/D

Clock report (``scripts/clock_tree.sh``), PASS: no clock pin over 40 ps
at any corner or mode::

   level corner mode    max slew  limit  over  pin
   tile  SS     func        33.3     40     0  clock_slew_split_81406/A
   tile  FF     func        28.8     40     0  cfg_wr_data_q[6]$_DFF_P_/CLK
   top   SS     func        36.5     40     0  level_23_clock_level2337/A
   top   FF     func        32.0     40     0  level_23_clock_level2337/A

   mlse_tile SS  clk registers  3268  248.6 to 326.6 ps, spread 78.0
   mlse_tile FF  clk registers  3268  149.6 to 194.9 ps, spread 45.2
   mlse_top  SS  clk registers  2215  718.6 to 838.5 ps, spread 119.9; axi_clk - clk 3.5 ps
                 mean tile register mid-point 760.1 ps, mean top clk register 751.2 ps, top - tiles -8.9 ps
   mlse_top  FF  clk registers  2215  454.8 to 532.1 ps, spread 77.3; axi_clk - clk -1.4 ps
                 mean tile register mid-point 474.5 ps, mean top clk register 475.5 ps, top - tiles 1.1 ps

(shift and TT rows as in the script's output: the same worst pins at the
same or lower slews.)

Power by group (``scripts/power_groups.py``, PASS), at TT on the bench's
workload::

   POWER mlse_tile clock                            1.443 mW    887 cells
   POWER mlse_tile hold                             0.009 mW     88 cells
   POWER mlse_tile logic                            6.684 mW  63991 cells
   POWER mlse_tile total                            8.136 mW
   POWER mlse_top clock                            4.143 mW    740 cells
   POWER mlse_top hold                             0.044 mW    609 cells
   POWER mlse_top logic                            4.074 mW  91740 cells
   POWER mlse_top macro:fakeram7_128x64           14.559 mW      6 cells
   POWER mlse_top macro:mlse_tile                  0.000 mW      8 cells
   POWER mlse_top total                           22.820 mW

The top's sign-off counts each tile at its own run's 8.136 mW and each
SRAM at the configuration's 2 mW, which the per-instance table leaves
out, for 99.91 mW in all.

The flat hold miss
------------------

The top's sign-off times the worst of the three paths through the
tile's fast view and finds +3.4 ps; flat timing of both netlists finds
-4.5 ps. The two agree on the top's clock paths (the tile's ``clk`` pin
at 286.3 ps in sign-off, the top's buffer before it at 285.5 ps in flat
timing; the capturing register at 519.7 ps in both, with the same 9.3 ps
of reconvergence credit) and differ inside the tile::

   sign-off, through the view     u_tile_7/clk 286.3 ps, u_tile_7/dec_data[0] 523.6 ps
                                  (the view's clock-to-output arc, 237.3 ps)
   flat timing, the same path     clock tree inside the tile to the register 446.2 ps,
                                  QN 480.0, inverter 492.7, output buffer 512.5 ps
                                  (about 226.5 ps from the pin)

So the view's clock-to-output arc for ``dec_data[0]`` is about 11 ps
kinder at FF than flat timing's path. In release 1.0 the hold repair
left 15 ps over sign-off's at every stage and 25 ps in the ECO, which
covered this; release 1.1 repairs to 3 ps, which does not. The hand-off
check that holds the views against flat timing (``view_timing.sh``)
compares the tiles' inputs only. Why the arc is kinder was not found in
this run: the tile's early derate on its own clock tree and cells, and
the choice of register for the minimum arc, are the first things to
read.

The view writer
---------------

The first ``make handoff`` on the run's layouts stopped in the top's
slow view::

   Error: abstract.tcl, 48 .../mlse_top/mlse_top_slow.lib: axi_rst_n axi_clk setup_rising rise is -656.12793 ps, against none ps timed again

``axi_rst_n`` and ``rst_n`` reach only the first stage of their reset
synchronizers, under ``set_max_delay -ignore_clock_latency``, and
``write_timing_model`` writes that bound as a setup arc against the
capture clock, which the step that times every check arc again with the
derates (``flow/view_checks.tcl``) did not time. The top's views had not
been through that step before. Commit 214f473 keeps such arcs as written
and names them (``check arcs: 548 constraints with derates over 3 clock
and 7 data slews; 4 of set_max_delay paths kept as written (axi_rst_n,
rst_n)``), and ``make handoff`` ran again from a checkout of it. The
change acts only where the step used to stop with an error, so the
tile's views, which had passed the step, are the same under it, and no
layout of the run depends on it; the tile's views were not written again
to show that::

   READ-BACK PASS   plain SDC of each level, mode and corner read back in
                    OpenSTA against sign-off's figures and the committed SDC
   VIEWS PASS       mlse_tile and mlse_top: LEF pins on their edges and
                    layers, Liberty arcs for every connected port, clock
                    tree figures as the layout's

The views' timing against flat timing at the tiles' inputs
(``flow/handoff/view_timing.sh``) had finished the functional mode at SS
and FF and was in shift mode when this record was written, 48 minutes
after the start; it and the manifest did not end in this run. A first
reading of its functional-mode tables, matching the views' and flat
timing's lines of each pin by hand (not the script's own judgement),
puts the views at most 2.7 ps kinder on setup and 5.4 ps kinder on hold
at SS (``u_tile_7/rst_n``), and 1.6 and 3.5 ps at FF, which would be over
the script's 2 ps bar. That reading is not confirmed.


Hold cells by what they guard
-----------------------------

``scripts/hold_buffers.tcl`` on each level's final layout (a cell counts
once for each kind of pin that it reaches through further buffers and
delay cells)::

   tile run 11 (each of the eight tiles)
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

In the tile, 38 of the 88 follow input ports (0 ps minimum delay from the
mean clock arrival), 27 follow the configuration registers into the
shadow tables, and 23 follow the tile's other registers. At the top::

   top run 9
   HOLD logic                           293
   HOLD register:D                      273
   HOLD register:SI                      29
   HOLD mlse_tile:scan_in                18
   HOLD mlse_tile:scan_en                 1
   HOLD register:SE                       1
   HOLD fakeram7_128x64:addr_in           1
   HOLD total 609 of 93103 instances
   HOLD source mlse_tile:cfg_rd_data                       86
   HOLD source port:smp_data                               72
   HOLD source register:u_config_bus                       71
   HOLD source register:u_reader_3                         49
   HOLD source register:u_reader_2                         31
   HOLD source register:u_reader_1                         29
   HOLD source register:u_axil_slave                       28

By unit (a cell again counted once for each kind), the configuration
bus has 198 (114 before register data pins), the input stage 99, the
AXI4-Lite slave 99 and the four readers 123. The
top's groups are those that the specification's section "Clock trees"
derives the aim of 700 from: input ports, whose reference register shares
no clock path with them; the tiles' outputs, timed through the views'
fixed arcs; paths between ``clk`` and ``axi_clk``, with 28 ps of hold
uncertainty; and register-to-register paths whose branches part high in
the tree. In release 1.0 the same script counted 7,124 at the top
(3,410 before ``SI``, 3,149 in logic, 975 before ``D``, 737 before the
tiles' ``scan_in``, 212 before SRAM inputs, 78 before other tile inputs)
and 2,368 in each tile.

Before and after
----------------

Release run 1 is release 1.0 (tile run 5, top run 4); release run 2 is
release 1.1 (tile run 11, top run 9). Figures are sign-off's unless the
row names another source.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run 1
     - Release run 2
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
     - 609: 293 in logic, 273 before ``D``, 29 before ``SI``, 18 before
       the tiles' ``scan_in``, 3 others
   * - hold cells in the macro
     - 26,068
     - 1,313
   * - placed cells and cell area, tile
     - 30,959, 4,103.8 um2
     - 28,639, 3,936.8 um2
   * - placed cells and cell area, top
     - 16,952, 2,107.0 um2
     - 10,639, 1,685.0 um2
   * - power at TT, workload, each tile
     - 8.28 mW
     - 8.14 mW
   * - power at TT, the top's own cells (``scripts/power_groups.py``):
       clock, hold cells, logic
     - not measured (the script came later, and the run's layouts are
       not kept)
     - clock 4.143 mW (740 cells), hold cells 0.044 mW (609), logic 4.074 mW (91,740, taps and fill included); tile: clock 1.443, hold 0.009, logic 6.684 mW
   * - power at TT, whole macro (2 mW per SRAM)
     - 101.15 mW
     - 99.91 mW
   * - setup slack at SS, tile and top
     - +24.5 ps, +214.0 ps
     - +43.6 ps, +46.0 ps
   * - hold slack, worst corner (FF), tile and top
     - +6.3 ps, +18.5 ps
     - +3.0 ps, +3.0 ps
   * - flow-only hold margin
     - 12 ps at the tiles' ``clk`` pins
     - none
   * - tile's register insertion at SS and FF (clock report)
     - 247.9 to 329.8 ps and 149.4 to 197.0 ps (tile run 5 before its
       ECO rounds, closure run 2)
     - 248.6 to 326.6 ps (78.0 ps) and 149.6 to 194.9 ps (45.2 ps)
   * - tiles' mean register arrival against the top's, SS and FF
     - 175.5 and 94.2 ps later
     - 8.9 ps later at SS, 1.1 ps earlier at FF (aim within 20 ps)
   * - ``axi_clk`` against ``clk``, mean register arrival, SS and FF
     - +6.5 ps, -5.3 ps
     - +3.5 ps, -1.4 ps
   * - SRAM clock lead over its launching registers at SS (aim 80 ps;
       the ECO's final lines)
     - reorder 1 +35.6 ps, the others +58.9 to +83.8 ps
     - +54.5 (feeder 3) to +77.2 ps (reorder 0); reorder 1 +75.4 ps
   * - SLVT share (``scripts/targets.sh``, at most 28%)
     - not recorded
     - tile 21.3% (6,111 of 28,639), top 22.5% (2,398 of 10,639), macro
       21.4% (51,286 of 239,751)
   * - worst clock pin (clock report, limit 40 ps)
     - tile 35.5 ps, top 38.7 ps, both at SS
     - tile 33.3 ps, top 36.5 ps, both at SS
   * - port skew at SS (limit 58.8 ps), tile and top
     - 37.9 ps, 40.8 ps
     - 39.8 ps, 37.9 ps
   * - static IR drop, tile and top's worst rail
     - 0.17%, 2.46%
     - 0.17%, 2.45%
   * - scan chains (scan shift simulation)
     - tile 8, longest 409; top 69, longest 554
     - tile 8, longest 409; top 69, longest 554
   * - flat timing, worst setup and hold
     - +24.5 ps (SS), +7.6 ps (FF)
     - +43.6 ps (SS), -4.5 ps (FF, three failing endpoints from tile outputs): FAIL

Of the figures that release 1.1 was not to make worse than release 1.0
(setup and hold slack at least 0, no clock pin over 40 ps, port skew, IR
drop, scan lengths), only the tile's port skew is worse, by 1.9 ps and
within its limit; its cause was not read.

Why the top's setup slack fell
------------------------------

Release 1.0's top had +214.0 ps of setup slack at SS, top run 7 +179.8 ps
and top run 8 +46.0 ps. The worst path of top run 8 at SS runs from
``u_reader_3/g_lane[1].data_pipe[2][2]`` to ``u_tile_7/smp_data[2]``.
Timed again in an OpenROAD session on each run's sign-off database,
parasitics and tile view (the committed functional SDC, propagated
clocks), the same path reads::

                                      top run 7       top run 8
   launch clock at the register          784.0           787.8 ps
   register and its inverter (INVx4)     100.6           103.6
   wire to the tile's pin                440.6           469.6
   transition at the tile's pin         1332.1          1418.9
   tile's clk pin (next edge)           1604.5          1611.6
   library setup time (tile's view)       -2.5          -184.6
   slack                                +256.9           +46.0

So the clocks and the wire are nearly the same in both runs, and the
difference is the setup time that the tile's view gives at a transition
of 1.3 to 1.4 ns. The net (``tile_data[58]``, about 90 fF and 8.3 kOhm)
runs about 300 um unbuffered from the reader, by the feeder SRAMs at the
west end, to tile 7 at the east end; it has the same driver and the same
place in top runs 7 and 8. Inside the tile, ``smp_data[2]`` drives a hold
cell before its input register: a BUFx2 in tile run 6 (top run 7's
views) and an HB4xp67 delay cell in tile run 10, since hold repair may
now use the delay cells. A delay cell's delay rises steeply with its
input transition, and the view's setup table, which ends at 640 ps of
transition, extrapolates to 185 ps at 1.42 ns (from 32.4 ps at 640 ps),
against -2.5 ps in tile run 6's view. Flat timing of both netlists
agrees with the view on top run 8: +46.3 ps on the same path and +43.6 ps
worst (an OpenSTA session of ``scripts/flat_timing.tcl``'s set-up, SS,
functional mode).

The same flat session shows what sign-off cannot see at either level: 50
pins inside tiles 1, 3, 5, 6 and 7 over the kit's 320 ps transition limit
at SS (4 over 1 ns, 12 between 500 ps and 1 ns), each the input of a hold
cell that a tile input drives directly (``smp_data``, ``smp_valid``,
``smp_first``, ``smp_swap``, ``cfg_addr``, ``cfg_wr_data``, ``cfg_wr_en``
and ``scan_in``), the worst 1,459.9 ps at ``u_tile_7/hold1443/A``.
The tile's view gives its inputs no transition limit, so the top's
repair never buffers these nets, and the tile's own sign-off drives its
inputs with a BUFx4. The nets also break the tile's budget in the
specification (section "Tile budgets"): the top's part of an input path
is given 200 ps from the tiles' mean register arrival, and this one
takes about 574 ps from its launch clock, because the channel register of
the plan is the reader's last pipeline register at the west end.

A trial: a transition limit on the tile's inputs
------------------------------------------------

Beside the release run, at four threads and lower priority, the top was
built again from synthesis to its ECO's end on copies of tile run 10's
views with ``max_transition : 280`` (ps) added to every input pin but
``clk``, the kit's 320 ps less room for the wire inside the tile (a
scratch change of the views, not committed; the flow of commit c4a362e
otherwise)::

                                          top run 8     trial
   placement repair (3_4)                 172 buffers   311 buffers
                                          in 62 nets    in 96 nets
   hold repair after the tree             418           596
   hold repair at global route            115            57
   hold repair in the ECO                  76           105
   ECO timing round, start                +46.4 ps      +293.4 ps setup
   ECO final (flow's SDC)                 +46.0, +3.0   +293.3, +2.2 ps
   hold cells, final layout               609           758
   core instances at global route         10,537        11,243

Flat timing of the trial's netlist on the ECO's own extraction with tile
run 10 (the same session as above) finds no pin inside a tile over
320 ps, and one of the top's own (``u_config_bus/_494_/A``, 360.7 ps);
its worst setup, +43.6 ps, is then inside a tile. So the limit removes
the long nets and gives back about 250 ps of setup at the top, but the
buffered paths into the tiles are faster, and hold repair then adds
about 150 hold cells, over the aim of 700. The specification's budget
points the other way: the channel register of the plan, right outside
each tile port, would make the long wire a path between two of the top's
own registers, whose Liberty limits the repair already keeps.

Left open
---------

- Release 1.1 is not released: flat timing fails by 4.5 ps of hold at FF
  on three paths from the tiles' ``dec_data`` outputs into the top's
  collectors, because the tile's view is about 11 ps kinder on that
  output than flat timing, and ``make handoff`` holds only the tiles'
  inputs against flat timing. The next steps are to find why the output
  arc is kinder, hold every tile output's view against flat timing as a
  hand-off check that is seen to fail on this layout, correct the view,
  and repair the top on it.
- The long unbuffered nets into the tiles (50 pins inside the tiles over
  the kit's 320 ps transition limit in flat timing, the top's part of an
  input path over the specification's 200 ps budget). The trial above
  shows what a limit on the view's inputs gives; the plan's channel
  registers right outside each tile port would meet the budget instead.
- The tile's port skew, 39.8 ps against 37.9 ps in release 1.0 (limit
  58.8 ps), was not read.
- The ECO still moves the clock buffers of feeders 0 to 2, whose leads
  were 30.6 to 37.6 ps off after the tree.
- The top's register tree spreads 119.9 ps at SS over its ``clk``
  registers after the repairs that follow its levelling, and its global
  route's stock repair still inserts BUFx2.
- Each ECO pass on the tile takes 3 to 10 minutes, since the router gives
  access points to every pin of the held nets near the routed ones.
- Release 1.0's leftovers stand: mutant survivors that no port shows,
  the DRC deck's sampled windows, and SRAM timing from a typical-only
  view.
