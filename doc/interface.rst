Doronicum-MLSE interface
========================

This is what is seen at the ports and registers of ``mlse_top`` and
``mlse_tile``. Timing constants in capitals are defined in ``rtl/mlse_pkg.sv``
and their values are listed in the schedule table of the specification.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1176 ps
   * - ``axi_clk``
     - in
     - 1
     -
     - AXI4-Lite clock, ``clk`` divided by two, rising edges aligned
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - core reset, active low
   * - ``axi_rst_n``
     - in
     - 1
     - asynchronous
     - AXI4-Lite reset, active low
   * - ``smp_valid``
     - in
     - 1
     - ``clk``
     - the four lanes of ``smp_data`` hold samples
   * - ``smp_data``
     - in
     - 32
     - ``clk``
     - lane ``i`` in bits ``8i+7:8i``, two's complement, lane 0 earliest
   * - ``dec_valid``
     - out
     - 1
     - ``clk``
     - ``smp_valid`` delayed by ``LATENCY`` cycles
   * - ``dec_data``
     - out
     - 12
     - ``clk``
     - lane ``i`` in bits ``3i+2:3i``, the amplitude index of the symbol in
       lane ``i`` of ``smp_data`` ``LATENCY`` cycles earlier
   * - ``s_axil_awvalid``, ``s_axil_awready``, ``s_axil_awaddr[11:0]``
     - in, out, in
     -
     - ``axi_clk``
     - write address channel
   * - ``s_axil_wvalid``, ``s_axil_wready``, ``s_axil_wdata[31:0]``, ``s_axil_wstrb[3:0]``
     - in, out, in, in
     -
     - ``axi_clk``
     - write data channel
   * - ``s_axil_bvalid``, ``s_axil_bready``, ``s_axil_bresp[1:0]``
     - out, in, out
     -
     - ``axi_clk``
     - write response channel
   * - ``s_axil_arvalid``, ``s_axil_arready``, ``s_axil_araddr[11:0]``
     - in, out, in
     -
     - ``axi_clk``
     - read address channel
   * - ``s_axil_rvalid``, ``s_axil_rready``, ``s_axil_rdata[31:0]``, ``s_axil_rresp[1:0]``
     - out, in, out, out
     -
     - ``axi_clk``
     - read data channel
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, low in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``TOP_SCAN_CHAINS``
     - ``clk`` or ``axi_clk``
     - one bit per chain. Chains 0 to 63 run through the tiles (tile ``k``
       holds chains ``8k`` to ``8k+7``), chains 64 to 67 are the top's own
       on ``clk`` and chain 68 is on ``axi_clk``.

The stream has no backpressure. A cycle with ``smp_valid`` low enters four
zero samples, and its four decisions leave ``LATENCY`` cycles later with
``dec_valid`` low.

Tile ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     - north
     - core clock
   * - ``rst_n``
     - in
     - 1
     - north
     - synchronous reset, active low
   * - ``smp_valid``
     - in
     - 1
     - west
     - ``smp_data`` holds window step 0 to 111
   * - ``smp_first``
     - in
     - 1
     - west
     - one cycle ahead of window step 0
   * - ``smp_swap``
     - in
     - 1
     - west
     - with ``smp_first``: load the active tables from the shadow copies
   * - ``smp_data``
     - in
     - 8
     - west
     - one sample per cycle
   * - ``dec_valid``
     - out
     - 1
     - east
     - ``dec_data`` holds four decisions of a group
   * - ``dec_data``
     - out
     - 12
     - east
     - lane ``i`` in bits ``3i+2:3i``
   * - ``cfg_wr_en``
     - in
     - 1
     - north
     - write ``cfg_wr_data`` to shadow entry ``cfg_addr``
   * - ``cfg_addr``
     - in
     - 7
     - north
     - entries 0 to 63 are levels, 64 to 71 priors
   * - ``cfg_wr_data``
     - in
     - 8
     - north
     - a prior uses bits 5:0
   * - ``cfg_rd_data``
     - out
     - 8
     - north
     - shadow entry ``cfg_addr`` of two cycles before, zero above 71
   * - ``scan_en``
     - in
     - 1
     - north
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``TILE_SCAN_CHAINS``
     - north
     - one bit per chain

Register map
------------

Addresses are byte offsets on the 12-bit AXI4-Lite address. Every register is
32 bits wide and word aligned, and the low two address bits are ignored. A
write changes a register only when ``s_axil_wstrb[0]`` is set, because every
field lies in byte 0. Every write and read gets an OKAY response. A write to an
unmapped or read-only address is ignored, and a read of an unmapped address
returns zero. Bits outside a field read as zero, except that a ``LEVEL`` read
is sign-extended.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000 to 0x0FC
     - ``LEVEL[0]`` to ``LEVEL[63]``
     - read, write
     - none
     - bits 7:0, the expected level of branch ``p`` to ``s`` at index
       ``8p+s``, two's complement; a read returns the shadow entry of tile
       ``TILE_SEL``, sign-extended to 32 bits
   * - 0x100 to 0x11C
     - ``PRIOR[0]`` to ``PRIOR[7]``
     - read, write
     - none
     - bits 5:0, the a-priori cost of amplitude ``s``; a read returns the
       shadow entry of tile ``TILE_SEL``
   * - 0x180
     - ``SWAP``
     - read, write
     - bit 0 is 1 after every core reset until window 7 has loaded, the
       other bits 0
     - write bit 0 = 1 to request a swap (0 is ignored); reads bit 0 as the
       write hold-off
   * - 0x184
     - ``STATUS``
     - read
     - as ``SWAP``
     - bit 0: write hold-off (swap roll-out or reload after a core reset);
       bit 1: core reset asserted or pending when the read completed (no read
       is accepted while it is set, so only a read already in flight when
       ``rst_n`` fell can return 1)
   * - 0x188
     - ``TILE_SEL``
     - read, write
     - 0 (AXI reset)
     - bits 2:0, the tile whose shadow tables a read returns

Table writes go to the shadow copies of all eight tiles. The active copies
change only at a swap. Bit 0 of ``SWAP`` and ``STATUS`` reads 1 in every read
accepted after the response to a ``SWAP`` write, until the hold-off ends.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - a write to any address during the hold-off
     - ``s_axil_awready`` and ``s_axil_wready`` stay low until the hold-off
       ends, and the write is then accepted. Reads are still served.
   * - table write pipelined behind a swap request
     - not accepted until the hold-off has been seen asserted and released
   * - swap requested while one is pending
     - held off like any write, then accepted as a second roll-out
   * - a write and a read valid in the same cycle
     - outside the hold-off the write is accepted first and the read after
       it, so a read of the same address returns the new value. Writes
       always go first there, so a read waits until no write is offered.
       During the hold-off the read is served first and returns the old
       value.
   * - a read accepted after a write
     - returns the written value, because the slave serves one transfer at
       a time
   * - back-to-back writes
     - at most one write is accepted every second ``axi_clk`` cycle
   * - a write or read once the slave has seen either reset
     - not accepted (all ready outputs low) until that reset ends
   * - a write or read that the master offers and then drops in its own
       reset, before a handshake
     - never carried out and never answered, even where the slave has
       raised ready before its synchronized reset arrives, because a
       transfer is carried out only at an edge where its valid and ready
       are both high
   * - the slave's outputs in an AXI reset
     - every valid and ready output is low from the fourth ``axi_clk`` edge
       that sees ``axi_rst_n`` low, which lies inside the minimum reset
       length, so none is high once the reset ends
   * - a write just after ``rst_n`` is asserted
     - accepted only if the slave raised ready no later than the
       ``axi_clk`` edge that registers the synchronized ``rst_n`` (the first
       one after the second ``clk`` edge that sees ``rst_n`` low). Such a
       write is carried out, and no ready rises after that edge.
   * - a write accepted in the last ready cycle before a core reset
     - reaches every tile's shadow before the core reset takes effect
   * - a transfer offered from the release of ``axi_rst_n``
     - accepted at the sixth ``axi_clk`` edge after the release, a write
       still subject to the hold-off
   * - a read offered from the release of ``rst_n`` (just after ``clk``
       edge ``e``)
     - accepted at the first ``axi_clk`` edge from ``e + 15``. Writes are
       held off until window 7 has started.
   * - core reset during a swap roll-out
     - windows 0 to 7 after the reset load the shadow tables, so every tile
       ends on the new tables
   * - core reset during table loading with no swap requested
     - the active tables keep their contents
   * - AXI reset alone in traffic
     - the stream and the decisions are unaffected; an accepted write is
       still carried out

Clocks and skew
---------------

``axi_clk`` must reach the macro's port within 20 ps of ``clk``'s port
arrival, in either direction. The constraints add this skew to the setup and
hold uncertainty of every path between the two clocks.
