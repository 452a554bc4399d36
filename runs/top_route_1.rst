Top to GDS, run 1
=================

The top on the signed-off tile's views (tile run 2), with the rehearsal's
fixes, RTL of commit a0f6011 and flow of commit c7739e7. It went to GDS,
failed its first sign-off on three timing and slew items, and was mended
by a scripted ECO on the routed database.

.. image:: top_route_1.png
   :width: 600

Tiles (teal), feeder SRAMs (green) at the west end, reorder SRAMs (olive)
at the east end, and the AXI4-Lite slave (magenta) in the north-west
corner.

Flow. The ``axi_clk`` tree got 19 delay buffers (mean register arrival at
SS 567.8 ps for ``clk`` and 576.9 ps for ``axi_clk`` in the placement
estimate). Repair added 3,729 hold buffers after the tree and 965 after
global routing, which had no overflow (M2 11.6%, M3 8.6%). Detailed
routing took 8 minutes with no violation. The flow's final report showed
one setup miss::

   worst slack max -28.06

First sign-off (base variant), the three failures::

   fail setup/func/SS: -0.028056 ns, u_axil_slave/tile_select[0]$_SDFFE_PP0P_/QN to u_config_bus/read_data[3]$_DFF_P_/D
   fail hold/func/FF: -0.000735 ns, u_collector_1/data_pipe[1][5]$_DFF_P_/QN to u_collector_1/data_pipe[2][5]$_DFF_P_/D
   fail slew/func/TT: 158.09 ps (at most 60), u_collector_7/data_pipe[1][11]$_DFF_P_/CLK

The setup path is the tile select of the configuration read-back, from
``axi_clk`` to ``clk``. It starts with six hold buffers (the flow's extra
hold margin between the clocks) and fans out across the die to eight read
multiplexers. The slew came from a register that the tree builder hung
directly on a trunk net, 55 um from its driver. The structure check also
asked for the AXI bits that the register map leaves unused to be listed.

ECO (``make top-eco``, ``flow/top/eco.tcl``). One clock repeater at the
centre of that trunk net's loads, setup repair with a 10 ps margin (two
threshold-voltage swaps and a pin swap), hold repair with 5 ps (194
buffers, most for the registers behind the repeater), 391 nets rerouted
with no violation. The flow's report then gave +30.6 ps.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Before the ECO
     - After the ECO
   * - setup slack, SS (ps)
     - -28.1
     - +30.6
   * - hold slack, worst corner (ps)
     - -0.7 (FF)
     - +6.4 (FF)
   * - register clock slew, TT (ps, limit 60)
     - 158.1
     - 28.7
   * - clock skew over the top's registers (ps)
     - not kept
     - 117.3
   * - IR drop, VDD and VSS (limit 2.5%)
     - passed
     - 1.42% and 2.40%
   * - power, workload at TT, with 2 mW per SRAM (mW)
     - not kept
     - 33.5
   * - router violations, DRC violations
     - 0, not run
     - 0, 0

Sign-off after the ECO::

   SIGNOFF FAIL mlse_top (not signed off): 28 passed; failed: levels
   fail mlse_tile: no run of its own has judged this GDS

Every check of the top itself passed, drc included (198 of the die's 987
windows, the deck's default sample, 116,455 markers in 17 rules that stock
blocks break too). The levels check failed because the top's make targets
had called the tile's finish step again, and ORFS merges a GDS on every
call, so the tile GDS was newer than the tile's signed-off run. The top's
targets now reach the tile only through its files, and the tile's sign-off
was run again on the GDS in place (SIGNOFF PASS). The top's run after it::

   SIGNOFF PASS mlse_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

With the levels check passing, the tiles' power comes from their own run,
so the macro's workload power reads 98.9 mW at TT, and the static drop on
VSS rose from 2.40% to 2.45% (VDD 1.43%), still within the top's 2.5%.
Those figures are the ones in ``runs/signoff.csv``.

Own scripts on this layout: flat timing passes in both modes at SS and FF
(worst setup +12.4 ps inside a tile, worst hold +2.0 ps at FF, paths across
a tile's boundary +344.9 ps setup and +2.8 ps hold), the scan shift
simulation passes on all 69 chains (longest 554 flops), the four-state run
passes on the RTL and both netlists, and the targets script passes.

Weaknesses left. The clock report puts the tiles' ``clk`` pins at 91 to
248 ps of slew at SS: the tree builder's leaf nets for the tiles run 100 um
along the channels and each drives two tiles. Sign-off judges register
clock pins only, and the tiles' views time their arcs at the slew they are
given, so this passes, but a buffer beside each tile's pin is the next fix.
The mean ``axi_clk`` register arrival is 73 ps after ``clk`` at SS and
1.5 ps before it at FF, against 10 ps in the placement estimate that the
balance used.
