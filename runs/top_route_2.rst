Top to GDS, run 2
=================

The top rebuilt on the views of tile run 3, with the plain sign-off SDC and
its 40 ps clock-path transition limit, the crossing hold margin between
``clk`` and ``axi_clk`` removed, a buffer beside each tile's ``clk`` pin and
the SRAM clocks planned to lead their registers. RTL of commit 669f59e
(the frozen RTL with assertions and the collector check's arming), flow of
commit FLOWCOMMIT.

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

RESULTS
