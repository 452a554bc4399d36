Closure run 6: the tiles' views against flat timing, at the outputs too
=======================================================================

Release run 2 (``runs/release_2.rst``) signed off both levels of release
1.1's candidate but its flat timing missed hold by 4.5 ps at FF on paths
out of the tiles, and left long unbuffered nets into the tiles at up to
1.46 ns of transition. This run found why the tiles' views read the
outputs kindly, rewrote the views' outputs and boundary limits, extended
the hand-off's view timing to the outputs and the flat timing check to
the pins' limits, and built the top again on the new views (top run 10).

What was run
------------

On this machine (15 cores, 48 GB).

- OpenSTA sessions on tile run 10 alone (its hand-off netlist and SPEF
  from release run 2, FF, no derates), reporting the earliest and latest
  paths from ``clk`` to ``dec_data[0]`` at set loads, at the port and at
  its driver, against the arc of the tile's FF view.
- OpenSTA sessions of the top with the views and flat (the set-up of
  ``flow/handoff/view_timing.tcl``) on release run 2's hand-off folder,
  at SS and FF, reporting the paths through ``u_tile_7/dec_data[0]``,
  ``u_tile_7/cfg_addr[1]``, ``u_tile_0/smp_data[6]``,
  ``u_tile_4/dec_data[8]`` and ``u_tile_6/scan_in[2]``.
- A Liberty cell of two ``rising_edge`` arcs between the same pins, in
  OpenSTA, in both orders and with an ``sdf_cond`` on the second.
- ``flow/handoff/view_timing.sh --mode func`` (commit 2cd3b50, with the
  outputs) on release run 2's hand-off folder, with its own views and
  with the views of the new writer on tile run 10, and
  ``scripts/flat_timing.sh --mode func`` (same commit) on release run 2's
  sign-off folders.
- Tile run 10's views written again (``make .../mlse_tile_fast.lib``,
  commit ed7a493, three sessions side by side, 7 min 12 s), then top run
  10 from synthesis to its ECO and GDS on them (``make top-eco``, eight
  threads), and the steps below on it.

Why the views read the outputs kindly
-------------------------------------

``write_timing_model`` wrote one clock-to-output arc an output. Tile
run 10 alone at FF, ``clk`` to ``dec_data[0]`` without derates, against
the FF view's ``cell_rise`` (243.19 ps at 1.44 fF)::

   load 1.44 fF    at the port: earliest 237.88 ps, latest 248.09 ps
                   at its driver (output46/Y): earliest 235.58, latest 245.79
   load 11.52 fF   at the port: earliest 251.86, latest 262.08
   clock slew 20 ps at the port, 1.44 fF: earliest 241.57 (+3.7 ps)

So the arc is the latest arrival, at zero clock slew, taken at the port's
driver with the driver loaded by the table's load alone: the tile's wire
from the driver to the port went into the port's capacitance instead
(3.361 fF), without its 2.3 ps of delay. The earliest and latest arrivals
differ by 10.2 ps at FF because the kit's pins take less capacitance on
early paths (``rise_capacitance_range (0.480447, 0.595723)`` at BUFx2's
input, 0.425 to 0.714 fF at HB4xp67's), which every stage of the tile's
tree and output path sees. The top times hold on that one arc. At SS, the
top with the views read ``u_tile_7/dec_data[0]`` into
``u_collector_7/data_pipe[1][0]`` at +27.07 ps of hold, flat timing at
+9.37 ps (the view's arc 410.88 ps derated, flat 390.5 ps from the tile's
pin to its driver).

A view can hold both arcs only as two timing groups, and OpenSTA keeps
the first of two groups between the same pins with nothing to tell them
apart (200 ps then 100 ps: both analyses 200 ps; 100 then 200: both 100).
With an ``sdf_cond`` on the second, it keeps both and takes 100 ps on
early paths and 200 ps on late ones. The views now carry the latest
arrivals at the port in the first group and the earliest, with
``sdf_cond : "early_arrival"``, in the second, each over clock slews of
5, 20 and 40 ps and seven loads.

The inputs had two smaller causes. The top's driver saw the view's pin as
the net's whole capacitance at the high end of each pin's range
(``u_tile_0/smp_data[6]`` at SS: 1.18 fF with the view, 0.90 fF flat,
22.21 against 19.69 ps at the reader's INVx1, 2.5 ps of kind hold), and
without the resistance of the tile's own wire (``u_tile_6/scan_in[2]`` at
FF, behind 4 ps of that wire: 17.84 against 15.88 ps at the top's BUFx2).
Each input now has a capacitance range from its load pins' least
capacitance to its net's most. And at the inputs that the top drove at
about 540 ps, the check tables, whose data slews step from 320 to 640 ps,
bend in between (``u_tile_7/cfg_addr[1]``, 5.1 ps kind at SS): the new
transition limit keeps the top under 320 ps there.

The views against flat timing
-----------------------------

``view_timing.sh`` on release run 2's layouts (tile run 10 under top run
8), functional mode, worst excess of the views' slack over flat timing's,
by kind of pin::

                                  release run 2's views   new writer (commit 2cd3b50)
   SS  inputs   setup / hold          2.73 / 5.42             0.78 / -0.39
   SS  outputs  setup / hold          9.88 / 18.58            0.65 / 2.79
   FF  inputs   setup / hold          1.58 / 3.52             0.65 / -0.37
   FF  outputs  setup / hold         12.75 / 9.56             4.46 / -0.09

   release run 2's views: VIEW TIMING FAIL (598 and 334 pin checks over 2 ps at SS and FF)
   new writer: FAIL at SS on two outputs' hold (u_tile_4/dec_data[9] 2.79 ps,
               u_tile_0/dec_data[6] 2.26 ps); FF passes, with four outputs
               of over 900 ps of setup slack read 2.1 to 4.46 ps kind

With the new views the FF hold at ``u_tile_7/dec_data[0]`` reads -4.64 ps
against flat timing's -4.48 ps, so the top's sign-off would have found
the miss. The remaining outputs over 2 ps sit behind long top nets
(``u_tile_4/dec_data[8]``: 33.6 fF and 46 ps of wire to
``u_collector_4`` at FF), where a lumped-load table and the parent's
model of the wire part from flat timing. The views therefore also give
each output a load limit (commit ed7a493): the load at which its latest
arrival has grown by the 40 ps that the specification's tile budget
gives the wire and buffer beyond a tile port, 15.1 to 16.5 fF at SS on
tile run 10. The outputs with at least a tenth of the period of flat
slack are listed, not judged, in ``view_timing.sh``.

Flat timing's new limit check on release run 2's sign-off folders::

   mode   corner  setup WNS  hold WNS  slew pins  cap pins
   func   slow        43.6       9.4         50         0   FAIL
   func   fast       296.1      -4.5         32         0   FAIL

   u_tile_7/hold1443/A   320.0 1459.9 -1139.9 (VIOLATED)    (slow; 1370.6 at fast)

Top run 10
----------

From synthesis on the views of commit ed7a493 (load limits in), at eight
threads: 5,294 s to the ECO's GDS (base flow 2,917 s, of which the clock
tree step 682 s and detailed routing 1,561 s; the ECO and its reports the
rest). Placement's repair met the views' new limits at the tiles' ports
(``RSZ-0034`` 65 slew and ``RSZ-0036`` 34 capacitance violations, 206
buffers in 95 nets). The ECO's final lines::

   [INFO FLW-0965] eco final: setup 180.7 ps, hold 2.5 ps
   [INFO FLW-0960] eco: 0 clock nets over 40 ps on the extracted layout
   [INFO FLW-0952] eco final: u_feeder_0/u_ram clock at 671.4 ps, 67.2 ps ahead of its launching registers at SS
   [INFO FLW-0952] eco final: u_feeder_1/u_ram clock at 683.9 ps, 53.1 ps ahead of its launching registers at SS
   [INFO FLW-0952] eco final: u_feeder_2/u_ram clock at 662.2 ps, 75.4 ps ahead of its launching registers at SS
   [INFO FLW-0952] eco final: u_feeder_3/u_ram clock at 685.2 ps, 53.7 ps ahead of its launching registers at SS
   [INFO FLW-0952] eco final: u_reorder_0/u_ram clock at 659.2 ps, 93.4 ps ahead of its launching registers at SS
   [INFO FLW-0952] eco final: u_reorder_1/u_ram clock at 686.5 ps, 78.5 ps ahead of its launching registers at SS

``signoff run signoff/mlse_top.toml --record -j 8`` (2,217 s)::

   SIGNOFF PASS mlse_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... cell_area_um2=1705.3 wire_length_um=1.4579e+05 power_mw=99.992 period_ns=1.176
            setup_slack_ns=0.18067 hold_slack_ns=0.002529 timed_endpoints=10882 ...
   electrical capacitance/func/SS pass 0 pins over; worst u_tile_0/dec_data[9] 12.7 fF (at most 16.12)
   electrical slew/func/SS pass 0 pins over; worst u_config_bus/_494_/A 0.2996 ns (at most 0.32)
   clocks port_skew/func/SS/clk pass 0.031744 ns (at most 0.0588), u_collector_1/word[4]$_DFFE_PP_/CLK at 0.7808, mean 0.7491
   ir drop/VSS pass 2.4477 % (at most 2.5), 17.1 mV at u_feeder_2/u_ram (10.52, 81.696)

The worst setup path is now the top's own (``u_axil_slave/tile_select[0]``
into ``u_config_bus/read_data[3]``), no longer a long net into a tile.

The own checks on top run 10 with tile run 10 (commit ea9a067)::

   flat timing
   mode   corner  setup WNS    setup TNS   hold WNS   failing  cross set cross hold   slew    cap   time
   func   slow        43.6          0.0       11.9         0      224.8       28.2      0      0    294  PASS
   func   fast       448.0          0.0        2.5         0      466.0        4.1      0      0    237  PASS
   shift  slow      1088.1          0.0       14.6         0     9048.8       28.2      0      0    196  PASS
   shift  fast      1130.5          0.0        2.5         0     9393.5        4.5      0      0    202  PASS
   FLAT TIMING PASS

   clock report: tiles' mean register mid-point 765.5 ps, the top's clk registers 749.1 ps (SS),
                 478.4 and 475.6 ps (FF): tiles 16.5 and 2.9 ps later; axi_clk - clk 2.5 / -4.6 ps;
                 top clk registers 729.3 to 795.6 ps at SS (spread 66.3), 461.6 to 508.1 at FF;
                 worst clock pin 36.5 ps (top, SS), 33.3 ps (tile, SS)
   power groups (TT): top clock 4.161 mW (748 cells), hold 0.054 mW (671 cells), logic 4.129 mW
   hold cells (scripts/hold_buffers.tcl): 671 at the top, by the pins they guard: other logic 335,
                 D 283, tiles' scan_in 29, SI 26, one each at an SRAM address, a tile's scan_en
                 and an SE pin; 88 a tile, 1,375 in the macro
   targets: SLVT 22.0% at the top (2,389 of 10,849), 21.4% in the macro (51,277 of 239,961);
            longest scan chain 554 (top), 409 (tile); tile channels 10.80 to 11.66 um; TARGETS PASS
   scan shift: SCAN SHIFT PASS (69 chains, 28,458 flops); four-state: FOUR STATE PASS

``make handoff`` on the same layouts (``HANDOFF_TILE_RUN=tile_route_10
HANDOFF_TOP_RUN=top_route_10``): the top's views (three sessions side by
side) wrote 548 check arcs, 119 outputs with both arcs and load limits of
11.1 to 16.5 fF at SS, and transition limits of 150.7 to 319.9 ps on 139
inputs; the view checks passed at both levels, and the view timing::

   mode   corner check   pins constant       flat      views     excess  at the worst excess          wide
   func   SS     setup    512        8     560.47     561.30       0.83  u_tile_6/smp_data[1]         0     PASS
   func   SS     hold     512        8      29.81      30.26       0.45  u_tile_7/dec_data[10]        0     PASS
   func   FF     setup    512        8     782.70     783.37       0.67  u_tile_4/cfg_wr_data[1]      0     PASS
   func   FF     hold     512        8      27.84      27.65      -0.19  u_tile_6/dec_data[0]         0     PASS
   (shift mode: the same excesses)
   VIEW TIMING PASS

   read-back: plain SDC, committed SDC and sign-off equal at every level, mode and corner
   (top func FF: setup 448.028, hold 2.529 ps; 295 ports); READ-BACK PASS
   manifest: 26 files, tile run tile_route_10, top run top_route_10

Against top run 8 (release run 2's top, the same tile)::

                                   top run 8     top run 10
   setup slack (SS)                 +46.0 ps     +180.7 ps
   hold slack (FF)                   +3.0 ps       +2.5 ps
   hold cells                          609           671
   placed cells, cell area        10,639, 1,685.0  10,849, 1,705.3 um2
   power, whole macro (TT)          99.91 mW      99.99 mW
   top clk register spread (SS)     119.9 ps       66.3 ps
   tiles later than the top (SS/FF)  8.9 / -1.1    16.5 / 2.9 ps
   port skew (top, SS)               37.9 ps       31.7 ps
   SLVT share (top)                  22.5%         22.0%
   flat timing                      FAIL           PASS

What this run left open
-----------------------

- Release 1.1's release run from a clean clone has not been made.
- The views' lumped-load tables: outputs behind long nets read kind
  against flat timing; the outputs' load limits keep such nets short,
  and outputs with at least a tenth of the period of flat slack are
  listed rather than judged by ``view_timing.sh``.
- The tiles now arrive 16.5 ps later than the top's registers at SS
  (within the 20 ps target, against 8.9 ps in top run 8). The views'
  clock tree figures are ``write_timing_model``'s, unchanged; why the
  gap grew was not read.
- ``make handoff``'s first start in this run overlapped a second
  ``make handoff-views`` started by hand (the first had stopped on the
  top's tied outputs, commit ea9a067), and rebuilt the hand-off folder
  itself; the figures above are from that complete rebuild.
