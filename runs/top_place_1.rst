Top placement, run 1
====================

This was the first run of ``mlse_top`` through detailed placement, from the
RTL of commit c14dd50 and the timing views and LEF of the placed tile of
tile run 3. The SRAMs are timed from their typical-only Liberty with a 10%
derate, so every SRAM figure here is an estimate. Clocks are ideal and the
top's scan chains are not stitched.

.. image:: top_place_1.png
   :width: 640

Cyan is the tiles, green the feeder SRAMs and readers, olive the reorder
SRAMs and purple the AXI4-Lite slave.

Floorplan
---------

The generator sized the outline from the tile's LEF (93.69 um square) and
the SRAM's (16.72 by 21.6 um): 489.0 by 211.7 um, with channels of
11.72 um between the columns and 9.99 um between the rows, on a grid that
keeps the tiles' M4 and M5 pins on the top's tracks. The feeders stand in
a column at the west end, mirrored so that their pins face east, and the
reorder SRAMs stand at the east end beside each row with their pins facing
west. The top's own logic is small (8,937 cells, 1,412 um2 with scan
flops), so the strips are mostly white space.

In the first placement the AXI4-Lite slave sat on the north edge above
tile 0, where the placer had put its pins. Its pins now stay on the north
edge above the west strip, and the slave sits in the north-west corner, as
the plan has it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Global placement
     - After repair_design and legalization
   * - WNS at SS
     - +347.3 ps
     - +339.2 ps
   * - TNS at SS
     - 0
     - 0
   * - worst hold at FF (ideal clocks)
     - -9.3 ps
     - -11.4 ps
   * - hold TNS at FF
     - -298.5 ps
     - -379.0 ps

Placement overflow ends at 0.098, and 23.7% of the top's cells are SLVT.
The worst setup path is the core reset from the reset delay line to the
output stage at the east end, which crosses the die through six buffers::

   Startpoint: u_reset_ctrl/delay[7]$_DFF_P_
   Endpoint: u_output_stage/valid_line[19]$_SDFF_PP0_
     339.2   slack (MET)

The hold misses are the SRAM inputs, which need 50 ps::

   Endpoint: u_feeder_1/u_ram (rising edge-triggered flip-flop clocked by clk)
     50.0   58.0   library hold time
     -8.9   slack (VIOLATED)

They are left to hold repair after the clock tree.

Checks
------

The floorplan check passes: long outline, pin edges, routing layers, tile
and SRAM orientation, channels of at most 12 um, no cell within a macro's
keep-out, scan flops with SE on ``scan_en`` (2,314 on the top's five
chains) and the SLVT share. The placement gate passes in shift mode and
fails in functional mode on 64 unconstrained endpoints::

   Warning: There are 66 unconstrained endpoints.
     unconstrained endpoint scan_out[0]
     ...
   check_placed: 1 failures on 3_place, func mode

These are the tiles' ``scan_out`` pins, which have no timing arc until the
tiles' chains are stitched. The two other endpoints are the first stages of
the reset synchronizers, which only their max delay bounds, and the gate
accepts them. The early sign-off run on this database passes its sdc,
constrained and exceptions checks and names the same 64 pins.

Not checked
-----------

No clock tree, routing, power analysis or DRC. The cut pitches of the
M6-M7 and M8-M9 connections come from earlier ASAP7 work and will only be
judged by the deck.
