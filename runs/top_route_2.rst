Top to GDS, run 2
=================

The top rebuilt on the views of tile run 3, with the plain sign-off SDC and
its 40 ps clock-path transition limit, the crossing hold margin between
``clk`` and ``axi_clk`` removed, a buffer beside each tile's ``clk`` pin and
the SRAM clocks planned to lead their registers. RTL of commit 669f59e
(the frozen RTL with assertions and the collector check's arming), flow of
commit 407f36d. The top was synthesized and placed on commit 84510cd;
the flow changed after that only at global route and in the ECO.

.. image:: top_route_2.png
   :width: 600

The top's own cells by unit (feeder readers, collectors, output stage,
configuration bus, AXI4-Lite slave, feeder writer, input stage and
scheduler) and its clock wiring, beside the tiles and the SRAMs, which are
drawn as outlines.

Seen to fail first
------------------

The clock report, which now reads every clock-tree pin against the SDC's
limit at each corner and mode, on the layouts signed off before the limit
(tile run 2 and top run 1)::

   level corner mode    max slew  limit  over   time  pin
   tile  SS     func        57.9     40   121     12  clkbuf_3_0_0_u_bmu/bmu_clk/A
   tile  FF     func        55.7     40    28     12  cfg_addr_q[0]$_DFF_P_/CLK
   tile  TT     func        54.8     40    46     15  cfg_addr_q[0]$_DFF_P_/CLK
   top   SS     func       248.3     40   208      8  u_tile_6/clk
   top   FF     func       250.5     40   196      8  clkbuf_leaf_182_clk_regs/A
   top   TT     func       245.7     40   197      9  clkbuf_leaf_182_clk_regs/A
   CLOCK TREE REPORT FAIL

(The shift-mode sessions of the tile stopped on a domain error in that
first form of the report, which read arrivals in shift mode; it reads only
slew there now.)

Clock work after the tree
-------------------------

``flow/top/post_cts.tcl`` in this order:

* Each tile's ``clk`` pin gets a BUFx12f beside it (17.5 to 18.3 ps of slew
  at SS at the pin after the tree, against 91 to 248 ps in run 1).
* The clock slew repair of the tile's flow, once a round per driver.
* BUFx4 delay buffers bring the eight tiles' pins to one arrival at SS
  (0 to 7 buffers a tile, pins at 421 to 440 ps against an aim of 430 ps).
* Each SRAM clock pin hangs on the leaf net of the nearest tile's buffer
  through a BUFx16f, with BUFx4 delay buffers up to an 80 ps lead over its
  launching registers at SS (69 to 89 ps reached after the tree).
* The ``axi_clk`` chain at the port, grown and swapped among four buffer
  kinds against both corners.

Trials (runs.csv, top_cts_trials) found the rules kept there. Taps chosen
far up the tree for the SRAMs dragged long wires onto trunk nets (up to
345 ps of slew) and the repair then stacked repeaters in front of the SRAMs;
the tree builder stops with a segmentation fault in writeClockNetsToDb with
the SRAMs on its macro tree; nets made or deleted in the database before a
repair stopped it on EST-0104.

Global route and ECO
--------------------

Every clock edit tried in the top's global-route hook (the ``axi_clk``
chain, making the SRAM delay buffers faster or taking them out, the clock
slew repair) stopped OpenROAD on EST-0104 (inconsistent parasitics state),
so this run's global route ran the stock step only; the hook was left
unattached in the configuration, and the report it was to give was not
made. The stock repair there added 1,797 hold buffers, most at the feeder
SRAM inputs, whose clock branches read 60 to 100 ps slower on global-route
parasitics than at placement. The ECO first stopped on DRT-1231 at
``u_collector_3/word[21]/SI``; it now takes up the wires of every net on
such a pin's cell and routes again, which passed on the second attempt.
The ECO found 21 clock nets over 40 ps on the extracted layout and, as
written, only reports them.

Sign-off::

   fail port_skew/func/SS/clk: 0.07322 ns (at most 0.0588), u_config_bus/level_prev$_SDFF_PP0_/CLK at 0.6829, mean 0.6097; 3 of 54 port registers over
   SIGNOFF FAIL mlse_top (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

Every other check passed, levels (against tile run 3) and drc included.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
   * - setup slack, SS (ps)
     - +30.6
     - +124.0
   * - hold slack, worst (ps)
     - +6.4 (FF)
     - +2.2
   * - tiles' ``clk`` pins, slew at SS (ps)
     - 91 to 248
     - 10.3 to 10.5
   * - clock pins over 40 ps at SS (clock report)
     - 208, worst 248.3 ps
     - 34, worst 129.2 ps (an SRAM branch repeater)
   * - mean register arrival, ``axi_clk`` - ``clk``, SS and FF (ps)
     - +73.4, -1.5
     - +62.2, -0.3
   * - hold buffers after the tree, at global route, in the ECO
     - 3,729, 965, 194 (4,888)
     - 2,705, 1,797, 68 (4,580 in the netlist)
   * - flow-only hold margin between the clocks
     - 70 ps
     - none
   * - SRAM clock lead over its launching registers at SS (ps)
     - about 0
     - 69 to 89 after the tree; on the routed layout the SRAM pins arrive
       528 to 654 ps against 610 ps for the registers' mean
   * - top cell area (um2), placed cells
     - 1,886.2, 14,387
     - 1,923.9, 14,407
   * - power, workload at TT, whole macro (mW)
     - 98.9
     - 100.8
   * - static IR drop, worst rail
     - 2.45%
     - 2.46%
   * - port skew at SS (ps, limit 58.8)
     - passed
     - 73.2

Cause of what is left. The tree builder's top tree, once repaired for
slew after the tree, spreads the ``clk`` registers over 179 ps at SS (520
to 699 ps), and three port registers of the configuration bus sit 73 ps
after the mean. ``axi_clk`` came out 62 ps late at SS and on time at FF:
its chain was balanced on placement parasitics only. The SRAM leads and
the clock slew at the SRAM branches were undone at global route, and the
repair there could not run. The next step is to find why OpenROAD's
estimator refuses edits in the global-route hook of the top but not of the
tile, or to make the same corrections in the ECO on extracted parasitics,
and to rebalance the port registers there.

Not run on this layout: flat timing, the scan shift simulation, the
four-state run on the netlist and the targets script.
