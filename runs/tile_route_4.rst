Tile to GDS, run 4
==================

The tile rebuilt from a clean checkout with an empty ``build/`` as the
first half of the closure run (``runs/closure_1.rst``), with the clock
repaired once more on the routed wires at the end of detailed routing.
RTL of the frozen commit a0f6011 with its assertions, flow of commit
cf92b50 with the ECO rounds of commit f538eee (the run's record says how
its checkout moved). The later commits that the closure run finished with
change nothing that the tile's flow does.

.. image:: tile_route_4.png
   :width: 600

BMU (green), ACS (yellow), SRF fence (cyan) and traceback (magenta).

Cause. Tile run 3 left one register clock pin at 42.0 ps at SS once
extracted (``sample_q[0]``, the slowest load of the leaf net
``clknet_2_2_0_clk_regs``), because global routing had read that net at
38 ps and its driver had been worked on once there already.

Fix. ``flow/post_route.tcl`` runs the ECO rounds of ``flow/eco_lib.tcl``
after detailed routing: the layout is extracted in a session of its own,
clock pins over 38 ps at SS are mended, the changed nets are routed again,
and setup and hold are repaired on the result. Lines from the step's log::

   [INFO FLW-0970] eco_clock_slew_0 round 0: 1 clock nets over 38 ps
   [INFO FLW-0972] eco_clock_slew_0: clknet_2_2_0_clk_regs 42.0 ps, driver clkbuf_2_2_0_clk_regs/Y, 6 loads
   [INFO FLW-0961] eco clock_0: 10 nets rerouted
   [INFO FLW-0967] eco clock_0: detailed routing ended with 0 violations
   [INFO FLW-0972] eco_clock_slew_1: net3830 38.4 ps, driver eco_clock_slew_0_split_03831/Y, 3 loads
   [INFO FLW-0967] eco clock_1: detailed routing ended with 0 violations
   [INFO FLW-0965] eco timing_0: setup 24.5 ps, hold -2.1 ps
   [INFO RSZ-0032] Inserted 2 hold buffers.
   [INFO FLW-0965] eco final: setup 24.5 ps, hold 7.5 ps
   [INFO FLW-0960] eco: 0 clock nets over 40 ps on the extracted layout

Up to detailed routing the run gave the same figures as tile run 3 where
we compared them (2,261 hold buffers after the tree, 107 at global route,
the same four clock nets left over 38 ps there, 0 router violations). The
rounds added 32 minutes to the detailed-routing step, since each pass of
the router over the whole tile takes about 15.

Sign-off::

   SIGNOFF PASS mlse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 3
     - Run 4
   * - setup slack, SS (ps)
     - +24.5
     - +24.5
   * - hold slack, worst corner (ps)
     - +7.7 (FF)
     - +6.3 (FF)
   * - clock pins over 40 ps, any corner and mode (clock report)
     - 1, 42.0 ps at ``sample_q[0]`` at SS
     - none, worst 35.5 ps at SS (``cfg_addr_q[5]``)
   * - port skew, SS (ps, limit 58.8)
     - 31.8
     - 37.9
   * - cell area (um2), placed cells
     - 4103.1, 30,955
     - 4103.8, 30,959
   * - power, workload at TT (mW)
     - 8.27
     - 8.28
   * - static IR drop (limit 0.5%)
     - 0.20%
     - 0.17%
   * - DRC and router violations
     - 0, 0
     - 0, 0
   * - mutants caught, all and control
     - 30 of 30, 17 of 20
     - 100%, 85%

The clock report passes on this layout at every corner and mode::

   tile  SS     func        35.5     40     0      9  cfg_addr_q[5]$_DFF_P_/CLK
   tile  FF     func        31.6     40     0     10  cfg_addr_q[5]$_DFF_P_/CLK
   tile  TT     func        32.2     40     0     10  cfg_addr_q[5]$_DFF_P_/CLK

The other own scripts are in the closure run's record.
