Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it: ordinary operation, limits, errors and mode changes, and the
timing and area budgets. Each finding below has its failing case, its
severity, the fix now in the specification, and the test or run that covers
it. Bench runs are named by their plusargs (``test=workload``), and
assertions by the RTL unit that holds them.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Stored metrics spread by up to 318, so two candidates for one state
       differ by up to 573. One step leaves state a at m and state b at
       m + 318, the next gives a's branch a square of 0 and b's a square of
       255. The difference of 573 wraps to -451 in 10 bits and b is chosen.
     - serious
     - Exact 11-bit comparisons on candidates relative to one stored metric,
       stored back modulo 1024.
     - model test of the wrap case, bench runs ``test=extremes`` and
       ``test=random``
   * - DR-2
     - A trace of L + 16 steps at four per cycle takes (L + 16)/4 cycles
       while the ACS overwrites a row per cycle, so 48 rows cannot hold a
       48-step trace.
     - serious
     - L follows from S by the pipeline's own rule, in the package and the
       model.
     - SRF overwrite assertion in the traceback, model at S = 40, 48 and 64
   * - DR-3
     - Group g of window w and group g-2 of window w+2 are ready in the same
       cycle, so two collectors write one reorder SRAM at once and half the
       words are lost.
     - serious
     - Fixed write slots (tiles 0 and 4, then 2 and 6 one cycle later), reads
       on a third phase, each wait in the latency package.
     - SRAM request assertions in the top, bench run ``test=workload``
   * - DR-4
     - The two tiles of a feeder read on the same phase of eight, so 12 of the
       odd tile's 14 reads collide.
     - serious
     - Writes on even edges, reads on odd phases 3 and 7, the odd tile
       reading four cycles early into a holding register.
     - SRAM request assertions in the top, bench run ``test=workload``
   * - DR-5
     - From S = 60 group 4's trace runs until about cycle 127, inside the time
       the plan called idle, so an idle clock gate cuts it.
     - moderate
     - Only the BMU and ACS are gated after step 111, the traceback after its
       last emission.
     - gate assertion in the tile, bench run ``test=workload``
   * - DR-6
     - The active tables loaded on the edge after the strobes, while the BMU
       already scored step 0 with the old levels.
     - moderate
     - The strobes lead the first sample by one cycle.
     - bench run ``test=swap``
   * - DR-7
     - A write accepted when window W+7 starts reaches the shadows before the
       last tile copies, because the sample path is deeper than the
       configuration path.
     - moderate
     - The hold-off is released by a count from the last copy.
     - bench run ``test=swap`` (write on the first ready cycle)
   * - DR-8
     - Writes accepted on consecutive edges leave the level request high for
       two cycles, so the second write is lost with an OKAY response.
     - moderate
     - At most one write every second ``axi_clk`` cycle.
     - bench run ``test=config`` (72 writes with ``bready`` high, read back
       from every tile)
   * - DR-9
     - A core reset between the copies of windows W+1 and W+2 leaves six tiles
       on the old tables and the hold-off never releases.
     - serious
     - Configuration bus and reset reach every tile in the same cycle, tables
       are not reset, windows 0 to 7 reload after a reset cut a roll-out, the
       hold-off is a core level that the reset clears.
     - bench run ``test=reset_swap``
   * - DR-10
     - Window 0 after a reset acquires on feeder words that were never
       written.
     - moderate
     - The scheduler starts four cycles before stream cycle 0 and writes zero
       words for symbols -16 to -1.
     - every reset run checks the first 64 decisions
   * - DR-11
     - A synchronous reset cannot reach flops behind a closed clock gate.
     - moderate
     - A flop with a reset is on a free clock or its gate enable includes the
       reset.
     - the tile's four-state Icarus bench (``tests/tile``), and the top's
       four-state run on the RTL and on both synthesized netlists
       (``scripts/four_state.sh``), from an all-X start through resets of
       exactly the minimum lengths
   * - DR-12
     - An AXI reset alone stopped the sample stream.
     - minor
     - Only the core reset gates samples and ``dec_valid``.
     - bench run ``test=reset_axi``
   * - DR-13
     - A feeder word holds eight samples and no valid bits, so ``smp_valid``
       cannot travel with the samples.
     - minor
     - ``smp_valid`` reaches the output through the top's own delay line.
     - bench run ``test=gaps``
   * - DR-14
     - A three-level compare-select tree misses the ACS loop at the slow
       corner by about 40 ps (estimate).
     - moderate
     - All-pairs comparison with a one-hot winner, decision bits registered
       before the SRF write.
     - placed timing at SS, runs record of the ACS loop
   * - DR-15
     - The AXI4-Lite budgets (1180 ps in and out) leave no time for logic
       between a port and the core domain.
     - minor
     - Every AXI4-Lite port on an ``axi_clk`` flop, core status registered on
       ``axi_clk``.
     - sign-off timing in ``func``
   * - DR-16
     - Squaring the low four bits of a negative difference gives 225 for -1.
     - minor
     - Square the 4-bit magnitude, saturate from the upper bits.
     - model test of the squarer, bench run ``test=extremes``
   * - DR-17
     - A table write pipelined right behind a swap request is accepted two
       ``axi_clk`` cycles later, before the core's hold-off reaches the
       ready signals, so one tile in eight (or all) copies it early.
     - serious
     - The slave drops write ready itself when it accepts a swap request,
       until it has seen the hold-off asserted and released.
     - bench run ``test=swap`` (write right behind the swap)
   * - DR-18
     - A core reset during table loading with no swap requested made every
       tile reload a half-written shadow.
     - serious
     - Windows 0 to 7 reload after a core reset only when the
       ``swap_active`` flag, which the reset does not clear, shows a roll-out
       was cut. Writes are held off after every reset.
     - bench run ``test=reset_core`` (reset during table loading)
   * - DR-19
     - A write accepted as the core reset begins reached a detector already in
       reset and was lost although the master saw it complete.
     - serious
     - Ready drops as soon as the synchronized ``rst_n`` is seen, and the
       internal core reset is delayed until the last accepted write has
       reached the tiles. The delay is part of the minimum reset length.
     - bench runs ``test=reset_transfer`` and ``test=reset_both`` (a core
       reset in each cycle of a write transfer)
   * - DR-20
     - Nothing bounded the skew between the ``clk`` and ``axi_clk`` ports,
       although the crossing is timed as synchronous. 25 ps of skew fails a
       path that closes hold with 5 ps.
     - moderate
     - The integration notes allow 20 ps between the two ports, and the
       constraints add it to the setup and hold uncertainty between the
       clocks in both directions.
     - sign-off timing in ``func`` with the inter-clock uncertainty
   * - DR-21
     - Global routing of the tile stopped on one gcell edge west of the SRF
       (GRT-0229, usage 2610 against 2600). The read addresses' two low bits
       are constant per port, so synthesis tied them, and four tie cells
       drove 829 to 961 multiplexer inputs each inside the SRF.
     - serious
     - Each read port selects among the ``S/4`` rows that a trace can give
       it, and ``S`` must be a multiple of four. The SRF fell from 6,851 to
       2,665 cells.
     - traceback assertion on the read addresses, tile unit tests at S = 40,
       48, 52 and 64, every bench run
