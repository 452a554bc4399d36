Doronicum-MLSE integration notes
================================

``mlse_top`` is a hard macro for the row between the equalizer and the
demapper. Samples enter on the west edge, decisions leave on the east edge,
and the AXI4-Lite port, scan, clocks and resets enter on the north edge. The
macro routes signals on M1 to M7 and brings its supply out on an M8 and M9
mesh.

Clocks
------

``clk`` runs at 850 MHz (1176 ps). ``axi_clk`` is ``clk`` divided by two in
the chip's clock generator, with its rising edges aligned to every other
rising edge of ``clk``. The macro times the crossing between the two clocks as
a synchronous path, so ``axi_clk`` must reach its port within 20 ps of
``clk``'s arrival at its own port, early or late. The macro's constraints add
those 20 ps to the setup and hold uncertainty of every path between the
clocks. In scan shift both clocks run at 10 ns.

Resets
------

``rst_n`` (core) and ``axi_rst_n`` (register interface) are asynchronous,
active low, and synchronized inside the macro. At power-up both must be
asserted together. Each must stay low for at least its minimum length
(``MIN_CORE_RESET_CYCLES`` cycles of ``clk`` and ``MIN_AXI_RESET_CYCLES``
cycles of ``axi_clk``, listed in the schedule table of the specification).
An AXI reset alone leaves the sample stream running. A core reset stops the
stream, and the decisions restart with the first samples after it.

Tables after power-up
---------------------

The level and prior tables have no reset. After power-up they are undefined
until software writes all 72 entries and requests a swap. Decisions before
that swap has rolled out are not meaningful.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the macro
   * - ``smp_valid``, ``smp_data``
     - ``clk``
     - input arrives up to 470 ps after the clock edge
   * - ``dec_valid``, ``dec_data``
     - ``clk``
     - output must be captured 530 ps before the next edge
   * - ``s_axil_*``
     - ``axi_clk``
     - 1180 ps in and out
   * - ``scan_*``
     - ``clk`` or ``axi_clk``
     - 30% of the period in both modes

Every port is driven by or drives a flop inside the macro, with no logic
between the port and the flop.

Power and bumps
---------------

The macro's grid is fed from the chip's bumps over it, one per rail every
50 um in both directions. Sign-off assumed VDD bumps in columns from 10 um
off the west edge and rows from 25 um off the south edge, and VSS bumps
25 um east and north of them, each a 16 um pad over the M9 straps
(``signoff/mlse_top.power.toml``, written by ``make top-bumps``). The chip's
bump map must put both rails within 25 um of each end of the macro, where
the SRAMs are, or the drop must be checked again. With 2 mW per SRAM the
drop came to 2.45% on VSS and 1.43% on VDD at the top, and 0.17% inside a
tile.

Views
-----

``make handoff`` collects the GDS, abstract LEF, Liberty at SS, FF and TT,
netlist, SPEF and SDC of the macro and of its tile. Each Liberty view was
written in a session with only its own corner loaded and from the SDC
without port drivers, because the timing model would otherwise add the
clock port's driver to every arc. The SRAMs inside have a typical-only
Liberty with a 10% derate, so every arc through them is an estimate.
