Own checks against planted faults, run 1
=======================================

Each of the project's own checks was run once on a bad input and once on
the clean input: the placement gates and floorplan checks, the targets
script, the scan shift simulation, the four-state run after reset (RTL and
netlists), flat timing and the clock report. ``scripts/check_faults.sh``
does this for every fault listed in ``tests/faults/faults.toml`` and
``tests/faults/long.toml``. For each fault it copies the work tree and only
the built files that the check reads into a scratch folder under
``build/``, applies the fault's patch or runs its damage script there, and
runs the check. A fault counts as caught only if the check exits non-zero
and prints the text given under ``says``. The same command must pass on a
clean copy. The runner fails on a check that passes on a bad input, on one
that fails without the expected text, and on a time-out.

We ran it on the work tree of commit a2e43ef with the new files of
``tests/faults/``, on the signed-off layouts and sign-off results then in
``build/``, held to two CPUs. Commit c97caaf landed during the run and
changes only clock tree repair scripts of the flow, which no check reads.

.. code-block:: text

   taskset -c 0,1 scripts/check_faults.sh --work DIR

The run took 32 minutes and ended in ``FAULTS FAIL``, only because the
clock report does not pass on the clean tile (see below). Every one of the
22 faults made its check fail with the expected line.

Faults for the sign-off configurations
--------------------------------------

These 16 faults take under two minutes each and use relative paths only,
so they are written as ``[[fault]]`` entries, to be merged into
``signoff/mlse_tile.toml`` (the tile's entries) and ``signoff/mlse_top.toml``
(the rest). ``signoff validate`` accepts each
configuration with them added. The tile and top gates run as
``make -o tile-place tile-check`` (and ``top-place``, ``top-check``), so
that make does not run the flow again up to placement.

.. list-table::
   :header-rows: 1

   * - Fault
     - Bad input
     - Line seen
     - Time (s)
   * - tile_fence_member_out
     - an SRF cell swapped with an ACS cell of the same master in the placed
       tile
     - ``FAIL check_placement: DPL-0033``
     - 25
   * - tile_fence_intruder
     - an ACS cell moved into a free site of ``srf_fence``
     - ``FAIL u_acs/_10298_ lies in the fence of u_srf``
     - 54
   * - tile_supply_pin_open
     - the VDD pin of one cell taken off its net
     - ``FAIL supply pin _28_/VDD is not on a POWER net``
     - 29
   * - tile_sdc_unmatched
     - a port ``dec_ready`` added to the tile's output budget
     - ``FAIL func: [WARNING STA-0366] port 'dec_ready' not found.``
     - 26
   * - tile_sdc_unconstrained
     - the output delays of ``dec_*`` and ``cfg_rd_data`` removed
     - ``unconstrained endpoint dec_valid``
     - 31
   * - tile_routing_layer
     - ``MAX_ROUTING_LAYER = M7`` in the tile's flow settings
     - ``FAIL MAX_ROUTING_LAYER is M7, planned M6``
     - 63
   * - scan_tile_flop_bypassed
     - the tenth flop back from ``scan_out[0]`` taken out of its chain
     - ``FAIL the chains hold 3267 flops, the netlist has 3268 scan flops``
     - 23
   * - scan_tile_input_open
     - the SI pin of that flop left open
     - ``chain  0  clk      FAIL unknown, no known bit in 929 shifts``
     - 46
   * - top_macro_overlap
     - ``u_feeder_1/u_ram`` moved 10 um north, onto ``u_feeder_0/u_ram``
     - ``FAIL macros u_feeder_1/u_ram and u_feeder_0/u_ram overlap``
     - 48
   * - top_channel_wide
     - ``u_tile_6`` moved 1 um east in the placed top
     - ``FAIL channel of 12.664 um beside u_tile_4, at most 12 um``
     - 103
   * - targets_fence_member_out
     - the SRF swap above, in the final tile
     - ``SRF cells in fence  1 of 2576 outside  none outside  FAIL``
     - 2
   * - targets_scan_flop_bypassed
     - the bypassed flop above, in the final tile
     - ``scan flops off chains  1  none  FAIL``
     - 3
   * - targets_channel_wide
     - ``u_tile_6`` moved 1 um east in the final top
     - ``tile channels  12.66 um (u_tile_4 east) ... at most 12 um  FAIL``
     - 3
   * - targets_latency_spread
     - a workload log that reports a latency spread of 1 cycle
     - ``latency spread  1 cycles  0  FAIL``
     - 3
   * - four_state_rtl
     - ``s_axil_bvalid`` left out of the AXI reset
     - ``BENCH FAIL at cycle 17: s_axil_bvalid is x``
     - 2
   * - four_state_netlist
     - the D pin of the ``s_axil_bvalid`` flop left open in the synthesized
       top
     - ``BENCH FAIL at cycle 17: s_axil_bvalid is x``
     - 40

In ``make tile-check`` an SRF cell outside its fence is caught by the
placement gate first, because ``check_placement`` reports it as a region
violation (``DPL-0008 Region placement check failed (1)``) and make stops
there. The floorplan check's own rule for it is shown by
``floorplan_member_out`` below. A cell of another unit inside the exclusive
fence passes ``check_placement`` and is caught by the floorplan check
alone.

Longer faults
-------------

These stay in ``tests/faults/long.toml``, run by the runner only. The scan
shift of the whole top takes over six minutes, flat timing and the clock
report read ``build/signoff/``, which a sign-off run empties first, and the
floorplan check alone needs a shell command.

.. list-table::
   :header-rows: 1

   * - Fault
     - Bad input
     - Line seen
     - Time (s)
   * - floorplan_member_out
     - the SRF swap, floorplan check run alone through ORFS
     - ``FAIL u_srf/place966 lies outside its fence``
     - 4
   * - scan_top_flop_bypassed
     - a flop of top chain 64 taken out of its chain in the final top
     - ``FAIL the chains hold 28457 flops, the netlist has 28458 scan flops``
     - 397
   * - flat_slow_path
     - the 51 ACS inverters above INVx1 in the tile's final netlist
       swapped for ``INVx1_ASAP7_75t_L``
     - ``func slow -157.9 -98765.6 18.3 832 ... FAIL``, ``FLAT TIMING FAIL``
     - 141
   * - flat_spef_truncated
     - the top's SS SPEF cut after half of its nets
     - ``FAIL 7464 loaded drivers without parasitics and 44 partly without``
     - 143
   * - clock_spef_missing
     - the tile's SS SPEF removed
     - ``FAIL no build/signoff/mlse_tile/parasitics/SS.spef``
     - 3
   * - clock_spef_truncated
     - the tile's SS SPEF cut after half of its nets
     - ``FAIL 698 clock net drivers without parasitics``
     - 14

Flat timing prints no FAIL line of its own for a negative slack. The verdict
column of its table and ``FLAT TIMING FAIL`` are all that show it, so that
fault is matched on the last line.

Clean copy
----------

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Time (s)
   * - ``make -o tile-place tile-check``
     - passes
     - 47
   * - ``make -o top-place top-check``
     - passes
     - 87
   * - ``scripts/targets.sh --top`` (the top's ECO database)
     - ``TARGETS PASS``
     - 2
   * - ``scripts/scan_shift.sh tile``
     - ``SCAN SHIFT PASS``
     - 17
   * - ``scripts/scan_shift.sh top`` (final databases)
     - ``SCAN SHIFT PASS``
     - 379
   * - ``scripts/four_state.sh``
     - ``FOUR STATE PASS``
     - 3
   * - ``scripts/four_state.sh --netlist``
     - ``FOUR STATE PASS``
     - 36
   * - floorplan check alone on the tile
     - passes
     - 4
   * - ``scripts/flat_timing.sh --mode func --corner slow``
     - ``FLAT TIMING PASS``, setup +12.4 ps, hold +18.3 ps
     - 149
   * - ``scripts/clock_tree.sh --level tile --corner SS --mode func``
     - ``CLOCK TREE REPORT FAIL``
     - 14

The clock report now holds every clock pin to the SDC's 40 ps clock-path
transition limit, and the signed-off tile is older than that limit:

.. code-block:: text

   tile  SS     func        57.9     40   121     12  clkbuf_3_0_0_u_bmu/bmu_clk/A
   FAIL 121 clock pins over the 40 ps transition limit

So the two clock faults fail with their own lines, but the pass on the
clean input cannot be shown until the tile is rebuilt to meet the limit,
and the runner marks them unproven. We also ran the report in both modes
(``scripts/clock_tree.sh --level tile --corner SS``). Its shift session
stops before the slew check with
``Error: clock_tree.tcl, 185 domain error: argument not in valid range``,
in the loop that collects register arrivals, so the long list runs the
functional session only.

Not covered
-----------

No check passed on a bad input, so no check script was changed. What was
not planted:

* The clock report's slew limit, left for when the tile meets it.
* Flat timing in shift mode and at the fast corner, and a hold fault. Only
  the functional session at the slow corner was run.
* The placement gate's shift-mode SDC read, and its supply, endpoint and
  SDC rules at the top. They run the same code as the tile's.
* The floorplan check's rules for pin edges, starting utilization, macro
  orientation, keep-outs, Vt share, scan enable on every SE pin and chains
  of at most 800 flops, and the targets script's SLVT share, chain length
  and scan input rules.
* The ``[[fault]]`` entries were not run by ``signoff`` itself. The runner
  plants and runs the same patches, damage scripts and commands.
