Doronicum-MLSE integration notes
================================

``mlse_top`` is a hard macro for the row between the equalizer and the
demapper. Samples enter on the west edge, decisions leave on the east edge,
and the AXI4-Lite port, scan, clocks and resets enter on the north edge.
Inside it, eight ``mlse_tile`` macros stand in two rows of four between a
column of four feeder SRAMs at the west end and two reorder SRAMs at the
east end. These notes give what chip integration needs to place, power,
clock and time the macro. The functions of the ports and the register map
are in the interface specification, and the reasons behind the floorplan
and the clock trees are in the specification (sections "Floorplan" and
"Clock trees").

Figures that depend on a layout (slack, clock arrivals, power, IR drop)
are collected in the last section, one table per level, each with the run
record that produced it.

Outline and layers
------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Core (um)
     - Signal routing
     - Supply pins
     - Obstruction in the LEF
   * - ``mlse_top``
     - 469.152 by 200.880
     - 1.080 to 468.072 by 1.080 to 199.800
     - M2 to M7
     - VDD and VSS on M9
     - M1 to M9 and the Vt layers, over the whole outline from 0.526 um
       above the south edge
   * - ``mlse_tile``
     - 88.560 by 88.560
     - 1.080 to 87.480 by 1.080 to 87.480
     - M2 to M6
     - VDD and VSS on M6
     - M1 to M6 and the Vt layers, over the whole outline from 1.057 um
       above the south edge

The macro is a block with its origin at the south-west corner. Its LEF gives
no symmetry, so it is placed in its north orientation only. Its grid uses M7
straps over the tiles and an M8 and M9 mesh over the whole outline, and the
LEF obstructs every layer up to M9, so no chip wiring may cross the macro.
The chip's grid meets the macro only at its M9 supply pins. The tile is
given for reference and is not placed by the chip.

Pins
----

Signal pins are 24 nm wide and 84 nm deep at the outline, on M4 on the west
and east edges and on M5 on the north edge. The LEF gives every pin's exact
position, and the hand-off checks compare its edges and layers with the
tables below.

.. list-table:: ``mlse_top`` pins
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Placement
   * - ``smp_valid``, ``smp_data``
     - west
     - M4
     - anywhere along the edge
   * - ``dec_valid``, ``dec_data``
     - east
     - M4
     - anywhere along the edge
   * - ``s_axil_*``
     - north
     - M5
     - over the west strip, above the AXI4-Lite slave in the north-west
       corner
   * - ``clk``, ``axi_clk``, ``rst_n``, ``axi_rst_n``
     - north
     - M5
     - anywhere along the edge
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - north
     - M5
     - anywhere along the edge
   * - ``VDD``, ``VSS``
     - none
     - M9
     - 43 straps of each rail, 1.6 um wide, running south to north over the
       whole height, pairs every 10.8 um

.. list-table:: ``mlse_tile`` pins
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Placement
   * - ``smp_valid``, ``smp_first``, ``smp_swap``, ``smp_data``
     - west
     - M4
     - anywhere along the edge
   * - ``dec_valid``, ``dec_data``
     - east
     - M4
     - anywhere along the edge
   * - ``clk``, ``rst_n``, ``cfg_*``, ``scan_en``, ``scan_in``, ``scan_out``
     - north
     - M5
     - anywhere along the edge
   * - ``VDD``, ``VSS``
     - none
     - M6
     - 16 straps of each rail, 0.288 um high, running west to east over the
       core

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Shift mode
     - Source
   * - ``clk``
     - 1176 ps (850 MHz)
     - 10 ns
     - the chip's core clock
   * - ``axi_clk``
     - 2352 ps (425 MHz)
     - 10 ns
     - ``clk`` divided by two in the chip's clock generator, its rising edges
       on every other rising edge of ``clk``

The macro times every path between the two clocks as synchronous and has no
synchronizer between them. ``axi_clk`` must therefore reach its port within
20 ps of ``clk``'s arrival at its own port, early or late, and the
constraints add those 20 ps to the uncertainty of every path between the
clocks (55 ps for setup and 28 ps for hold, against 35 and 8 ps within a
clock). In scan shift both clocks run at 10 ns with their rising edges
aligned.

Each clock port must see at most 40 ps of transition at every corner. This
is the clock-path limit of both levels' constraints, and it holds for the
ports as well as for every pin of the macro's own trees. The constraints
drive every input, clocks included, from a BUFx4_ASAP7_75t_L, and the timing
views leave that driver out, so the chip's own driver counts in full.

The port budgets below count from the mean clock arrival at the macro's own
registers, not from the clock port. The chip's clock tree must therefore
treat ``clk`` and ``axi_clk`` as sinks with that insertion delay, so that
the chip's registers and the macro's registers see the same edge. The
figures tables give the mean, earliest and latest arrival at SS and FF.
Balance to the mean. The top's Liberty views give ``clk`` a
``min_clock_tree_path`` at its earliest register and a
``max_clock_tree_path`` at its latest, the tiles' registers included
(their own trees counted from the tiles' views), so they span more than
the top's own registers do.

Resets
------

``rst_n`` (core) and ``axi_rst_n`` (register interface) are asynchronous
and active low. Each goes through a two-flop synchronizer in its own clock
domain, and the constraints bound the wire from each port to its first
synchronizer stage to one period of that clock, with no hold check. At
power-up both resets must be asserted together.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - While asserted
   * - ``rst_n``
     - 15 ``clk`` cycles
     - the AXI4-Lite channels are not ready, and from the eleventh ``clk``
       edge after the assertion samples are ignored and ``dec_valid`` is
       low
   * - ``axi_rst_n``
     - 4 ``axi_clk`` cycles
     - the AXI4-Lite channels are not ready, and the stream runs on

The core figure covers the synchronizer, the core reset delay that lets a
write accepted in the last ready cycle reach the tiles, the tiles' reset
pipeline and the one-cycle clear. If ``rst_n`` rises just after ``clk``
edge ``e``, the first sample cycle that counts is captured at edge
``e + 15``. After a core reset, table writes are held off until the
scheduler has started window 7, and software should poll bit 0 of
``STATUS`` before writing.

The level and prior tables have no reset. After power-up they hold no
defined values until software writes all 72 entries and requests a swap,
and decisions before that swap has rolled out mean nothing.

Stream and latency
------------------

Every ``clk`` cycle carries four samples on ``smp_data`` with ``smp_valid``
and four decisions on ``dec_data`` with ``dec_valid``. There is no
backpressure. The decisions of the samples captured at edge ``n`` leave the
output flops at edge ``n + 110``, and ``dec_valid`` at that edge is the
``smp_valid`` captured at edge ``n``. The macro delays ``smp_valid``
through a line of its own, so the latency is the same 110 cycles for every
symbol. A cycle with ``smp_valid`` low enters four zero samples, and its
decisions leave 110 cycles later with ``dec_valid`` low.

For example, with ``rst_n`` released just after edge ``e`` and
``smp_valid`` high from then on, the first samples are captured at edge
``e + 15`` and their decisions, with the first high ``dec_valid``, leave at
edge ``e + 125``. The reset before it reaches the pipeline through the
synchronizer and the core reset delay. If it fell just after edge ``x``,
``dec_valid`` and ``dec_data`` still carried correct decisions through edge
``x + 10``, and ``dec_valid`` is low from edge ``x + 11`` until edge
``e + 125``.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max
     - Output delay, max
     - Delay, min
   * - ``smp_valid``, ``smp_data``
     - ``clk``
     - 470 ps
     -
     - 0
   * - ``dec_valid``, ``dec_data``
     - ``clk``
     -
     - 530 ps
     - 0
   * - ``s_axil_*``
     - ``axi_clk``
     - 1180 ps
     - 1180 ps
     - 0
   * - ``scan_en``, ``scan_in[67:0]``, ``scan_out[67:0]``
     - ``clk``
     - 352.8 ps
     - 352.8 ps
     - 0
   * - ``scan_in[68]``, ``scan_out[68]``
     - ``axi_clk``
     - 705.6 ps
     - 705.6 ps
     - 0
   * - every port in shift mode
     - ``clk`` or ``axi_clk``, as above, at 10 ns
     - 3000 ps
     - 3000 ps
     - 0
   * - ``rst_n``, ``axi_rst_n``
     - none
     - asynchronous
     -
     -

An input delay is the time from the clock edge at the macro's registers to
the data at the port, and an output delay is what the chip needs from the
port to the next such edge. Every output comes from a flop through buffers
and inverters only. Every input goes to flops in the same way, except for
the five AXI4-Lite handshake inputs (``s_axil_awvalid``, ``s_axil_wvalid``,
``s_axil_arvalid``, ``s_axil_bready`` and ``s_axil_rready``), which pass a
few gates first, and ``scan_en``, which also drives the clock gates' test
enable. Each input is driven from a BUFx4_ASAP7_75t_L and each output sees
5 fF.

The hand-off's plain SDC gives the same budgets against the clock edge at
the clock port. It adds the clock arrival at the register nearest the mean,
late for a maximum and early for a minimum, to an input delay and takes it
off an output delay, so it holds for one corner only. For example, at SS
``clk`` reaches that register of the top at 854.8 ps late and 744.9 ps
early, so ``smp_data`` must arrive between 744.9 and 1324.8 ps after the
``clk`` edge at the port.

Scan
----

Every flop is a scan flop, and the clock gates take ``scan_en`` as their
test enable, so every register shifts. Shift runs both clocks at 10 ns
(100 MHz) with ``scan_en`` high. Capture runs the functional clocks with
``scan_en`` low.

.. list-table::
   :header-rows: 1

   * - Chains
     - ``scan_in`` and ``scan_out`` bits
     - Clock
     - Flops per chain
   * - tile ``t``, its chain ``c`` (``t`` and ``c`` from 0 to 7)
     - ``8t + c``
     - ``clk``
     - 408 for even ``c``, 409 for odd ``c``
   * - the top's own
     - 64 to 67
     - ``clk``
     - 553, 554, 554 and 554
   * - the AXI4-Lite domain
     - 68
     - ``axi_clk``
     - 99

The 69 chains hold 28,458 flops. The scan flop has only an inverting
output, so a chain of ``n`` flops returns its input ``n`` shifts later,
inverted when ``n`` is odd. Each chain starts and ends near the north edge,
and a buffer drives each ``scan_out`` port.

``scan_en`` is held by case analysis in both modes, so no timing run covers
its change. To enter scan mode, stop both clocks or run them at the 10 ns
shift period, and change ``scan_en`` just after a rising edge, a whole
shift period before the next one. Leave scan mode the same way before
capture. Shifting leaves every flop with scan data, the tables included, so
both resets at their minimum lengths and a full table load must follow
scan before the stream is used.

Power and bumps
---------------

The figures tables give the power on the workload run and the static IR
drop, which the specification shares out as 2.5% to the top's grid and 0.5%
to each tile's, of the 3% allowed per rail. Sign-off counts each SRAM at
its own Liberty power on the workload plus the 2 mW per SRAM that the
specification sets for the drop, about 4.43 mW each (14.56 mW from Liberty
for the six at TT), so the power figure and the drop err on the safe side.
At 2 mW per SRAM the whole macro takes 87.83 mW on the workload.

The drop was computed with the grid fed only at the chip's bump sites over
the macro. Each rail has a 16 um pad every 50 um in both directions:

.. list-table::
   :header-rows: 1

   * - Rail
     - Pad centres (um from the south-west corner)
     - Pads
   * - VDD
     - x = 10, 60, ... 460 and y = 25, 75, 125, 175
     - 40
   * - VSS
     - x = 35, 85, ... 435 and y = 50, 100, 150
     - 27

The VDD columns start 10 um from the west edge so that both rails have a
column within 25 um of the SRAMs at each end. Under each pad the rail's M9
straps are fed at the pad's centre and 6 um above and below it
(``make top-bumps`` writes these feed points from the grid). A bump map
with fewer sites over the macro, or none near its ends, needs the drop
checked again.

Views
-----

``make handoff`` writes into ``build/flow/handoff/`` (or the folder named by
``HANDOFF``) a folder for each level and a manifest:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``NAME.gds``
     - layout, the top's with the tiles' layouts merged in
   * - ``NAME.lef``
     - abstract with pins, supply straps and obstructions
   * - ``NAME_slow.lib``, ``NAME_fast.lib``, ``NAME_typical.lib``
     - timing model at SS, FF and TT
   * - ``NAME.v``
     - final netlist, with scan stitched
   * - ``NAME.spef``
     - extracted parasitics, the same at every corner
   * - ``NAME_MODE_CORNER.sdc``
     - plain constraints for ``func`` and ``shift`` at ``slow``, ``fast``
       and ``typical``, with every exception's reason as a comment
   * - ``manifest.csv``
     - every file with its size, SHA-256, the run and the commit that made
       it, and whether it is an estimate

The target comes in two parts. ``make handoff-views`` writes the views and
the plain SDC and runs the checks that read only them and the layouts
(the view checks and the view timing below); ``make handoff`` runs it if
needed, then reads the plain SDC back against sign-off and writes the
manifest, so a release run starts the first part beside the top's
sign-off. The target reads each plain SDC back in OpenSTA with the level's netlist,
parasitics and Liberty, one corner a session. It fails when the worst setup
or hold slack differs by more than 1 ps from sign-off's own run, or when
that or the slack at any port differs by more than 1 ps from the committed
constraints read the same way. The netlists and parasitics in the hand-off
are the ones sign-off timed. The target then checks that each Liberty view
has an arc or constraint for every connected port and carries the layout's
clock insertion delay, and that each LEF pin lies on the edge and layer
given above.

What the views rest on
^^^^^^^^^^^^^^^^^^^^^^

- The Liberty views come from ``write_timing_model`` on the routed and
  extracted layout, one corner a session and without port drivers, and
  are then rewritten in the same session (``flow/view_checks.tcl``). The
  top's views time the tiles by the tiles' own Liberty views, and their
  arcs include each level's clock tree.
- Setup and hold arcs. ``write_timing_model`` leaves the 5% derates out
  of them, which a parent does not add back, so every setup and hold arc
  is timed again with the derates in and written as a table over the
  clock pin's and the input's slew. The top's own views go through the
  same step. There, the arcs of ``rst_n`` and ``axi_rst_n``, whose only
  paths a ``set_max_delay`` bounds into the reset synchronizers, stay as
  ``write_timing_model`` wrote them (a setup arc against the capture
  clock), since they hold no check that the derates change.
- Clock-to-output arcs. ``write_timing_model`` writes one arc an output,
  the latest arrival at the port's driver at the high end of each pin's
  capacitance range, without the level's wire to the port and at zero
  clock slew, and a parent times hold on it. Each output is timed again
  at the port over clock slews of 5, 20 and 40 ps and loads of 1.44 to
  92.16 fF, and written as two arcs, the latest arrivals and the earliest;
  the second carries ``sdf_cond : "early_arrival"``, since OpenSTA
  otherwise keeps only the first timing group between two pins. An
  output's capacitance is 0, since its tables hold the level's own wire.
  A reader that takes the first arc alone gets the latest arrivals.
- Limits at the boundary. Each input has a capacitance range, from its
  load pins' least capacitance to its net's most, and a transition limit:
  the port slew at which the cells it drives inside the level reach the
  kit's 320 ps (308 to 320 ps on the tile). The tile was signed off with
  a BUFx4_ASAP7_75t_L driving every input. Each output has a load limit:
  the load at which its latest arrival has grown by the 40 ps that the
  specification's tile budget gives the wire and buffer beyond a tile
  port (15.1 to 16.5 fF at SS, 28.8 to 34.2 fF at FF on the tile). The
  views' tables hold a lumped load, and behind a longer wire at the top
  they read up to 4.5 ps kind against flat timing.
- ``make handoff`` compares each tile input's and output's setup and hold
  in the views with flat timing of both netlists at SS and FF in both
  modes (``flow/handoff/view_timing.sh``). It fails where a view is more
  than 2 ps kinder at an input, or at an output whose flat slack is under
  a tenth of the period; outputs with more slack are listed. On release
  run 2's layouts (tile run 10 under top run 8), its own views read up to
  5.4 ps kind at an input and 18.6 ps at an output; the views of this
  writer, on the same layouts, at most 0.8 ps at an input and 2.8 ps at
  two outputs into long top nets, which the load limit now bars
  (``runs/closure_6.rst``).
- The SRAMs have a typical Liberty view only, which every corner uses with
  a 10% derate. Slack on paths through an SRAM, and the power, are
  estimates for that reason. Every port meets a register before any SRAM,
  so no arc of the top's views passes through one. The hand-off checks
  find no register on an SRAM's clock net and no clock insertion figure
  set by an SRAM pin, and the manifest marks a view as an estimate where
  they do.
- The SRAMs have no layout, so their cells in the top's GDS are empty.
- ``write_timing_model`` gives the top's ``clk`` a ``max_clock_tree_path``
  that ends at a tile's ``clk`` pin, without that tile's own tree. The
  hand-off writes the top's clock tree figures again over the registers
  of its port paths, with each tile's own tree from the tile's view
  added at its pin (1126.3 ps at SS at ``u_tile_0``, against 804.0 ps from
  ``write_timing_model``), and its check compares them with the layout.
- No clock pin of either level is over the 40 ps limit at any corner
  (clock report on release run 4: worst 33.3 ps in the tile and 36.7 ps at
  the top, both at SS). On release run 1's layouts the tiles' ``clk`` pins
  saw 10.3 to 11.1 ps at SS, sharper than the edge the tile was signed off
  with; release run 4's were not read.
- The plain SDC's port delays include the mean clock arrival of one layout
  at one corner, and are written again for every new layout.
- Sign-off ran the DRC deck on its default sample of windows (36 of the
  tile's 81 and 198 of the top's 987).

Figures
-------

Each table holds the figures of one level's layout in release run 4
(``runs/release_4.rst``), the layouts that the hand-off carries: tile run
13 and top run 12. The figures come from that run's sign-off, from its
scan shift simulation, or from ``make handoff`` on its layouts (hand-off
checks, plain SDC, Liberty views). Clock arrivals run from the clock port
to the registers' clock pins. The mean comes from sign-off, over the
registers at the ports, with the 5% derates. The earliest and latest are
without derates, as a Liberty view's clock tree paths are.

.. list-table:: ``mlse_top`` figures
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - setup slack at SS, hold slack at FF (worst corner)
     - +59.5 ps, +3.0 ps
     - sign-off
   * - ``clk`` mean arrival at the top's registers, SS and FF
     - 799.9 ps, 509.6 ps
     - sign-off
   * - ``axi_clk`` mean arrival at the top's registers, SS and FF
     - 803.1 ps, 506.3 ps
     - sign-off
   * - ``clk`` earliest and latest register, tiles included, SS
     - 685.7 to 1126.3 ps
     - hand-off checks
   * - ``clk`` earliest and latest register, tiles included, FF
     - 434.9 to 692.2 ps
     - hand-off checks
   * - ``axi_clk`` earliest and latest register, SS and FF
     - 783.4 to 804.3 ps, 496.1 to 507.2 ps
     - hand-off checks
   * - ``clk`` at the register nearest the mean, late and early, SS and FF
     - 854.8 and 744.9 ps, 544.0 and 475.2 ps
     - plain SDC
   * - ``axi_clk`` at the register nearest the mean, late and early, SS
       and FF
     - 852.8 and 753.3 ps, 536.1 and 476.4 ps
     - plain SDC
   * - clock pin load at SS, ``clk`` and ``axi_clk``
     - 2.4 fF, 2.8 fF
     - Liberty view
   * - power on the workload at TT, the whole macro, SRAMs at their
       Liberty power plus 2 mW each
     - 102.39 mW
     - sign-off
   * - the same with 2 mW per SRAM
     - 87.83 mW
     - sign-off less the SRAMs' Liberty power (``scripts/power_groups.py``)
   * - static IR drop, VSS and VDD (limit 2.5%)
     - 2.49%, 1.45%
     - sign-off
   * - scan chains, longest
     - 69 chains, 554 flops
     - scan shift simulation

.. list-table:: ``mlse_tile`` figures
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - setup slack at SS, hold slack at FF (worst corner)
     - +43.6 ps, +3.0 ps
     - sign-off
   * - ``clk`` mean arrival at the registers, SS and FF
     - 286.0 ps, 172.3 ps
     - sign-off
   * - ``clk`` earliest and latest register, SS and FF
     - 231.7 to 322.2 ps, 141.5 to 193.0 ps
     - hand-off checks
   * - ``clk`` at the register nearest the mean, late and early, SS and FF
     - 309.1 and 262.9 ps, 185.2 and 159.4 ps
     - plain SDC
   * - clock pin load at SS
     - 3.9 fF
     - Liberty view
   * - power on the workload at TT
     - 8.14 mW
     - sign-off
   * - static IR drop, worst rail (limit 0.5%)
     - 0.17%
     - sign-off
   * - scan chains, longest
     - 8 chains, 409 flops
     - scan shift simulation
