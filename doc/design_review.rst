Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it: ordinary operation, limits, errors and mode changes, and the
timing and area budgets. Each finding below has its failing case, its
severity, the fix now in the specification, the test or run that covers it,
and its state. Bench runs are named by their plusargs (``test=workload``),
model tests by their pytest names, assertions by the RTL unit that holds
them, and layout runs by their run records (tile run 5 and top run 4, the
layouts of release run 1). A
finding is closed when its cover has passed on the frozen design, partly
closed when part of the cover has not been run on the current netlists or
layouts, and open when nothing covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 24 20 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - DR-1
     - Stored metrics spread by up to 318, so two candidates for one state
       differ by up to 573. One step leaves state a at m and state b at
       m + 318, the next gives a's branch a square of 0 and b's a square of
       255. The difference of 573 wraps to -451 in 10 bits and b is chosen.
     - serious
     - Exact 11-bit comparisons on candidates relative to one stored metric,
       stored back modulo 1024.
     - model tests ``test_wrap_candidates_exceed_modulo_range`` and
       ``test_wrap_changes_decisions``, vector test
       ``test_wrap_windows_need_exact_compare``, bench runs
       ``test=extremes`` and ``test=random``
     - closed
   * - DR-2
     - A trace of L + 16 steps at four per cycle takes (L + 16)/4 cycles
       while the ACS overwrites a row per cycle, so 48 rows cannot hold a
       48-step trace.
     - serious
     - L follows from S by the pipeline's own rule, in the package and the
       model.
     - SRF overwrite assertion in the traceback, which the tile unit tests
       (``tests/tile``) trip at S = 40 and 48 with L four steps too long,
       model tests ``test_convergence_depth_rule``, ``test_rule_is_tight``
       and ``test_stream_runs_at_each_depth`` (S = 40, 48 and 64)
     - closed
   * - DR-3
     - Group g of window w and group g-2 of window w+2 are ready in the same
       cycle, so two collectors write one reorder SRAM at once and half the
       words are lost.
     - serious
     - Fixed write slots (tiles 0 and 4, then 2 and 6 one cycle later), reads
       on a third phase, each wait in the latency package.
     - reorder port assertions in the output stage, bench run
       ``test=workload``
     - closed
   * - DR-4
     - The two tiles of a feeder read on the same phase of eight, so 12 of the
       odd tile's 14 reads collide.
     - serious
     - Writes on even edges, reads on odd phases 3 and 7, the odd tile
       reading four cycles early into a holding register.
     - feeder port assertion in the feeder reader, bench run
       ``test=workload``
     - closed
   * - DR-5
     - From S = 60 group 4's trace runs until about cycle 127, inside the time
       the plan called idle, so an idle clock gate cuts it.
     - moderate
     - Only the BMU and ACS are gated after step 111, the traceback after its
       last emission.
     - gate assertion in the traceback and gate schedule check in window
       control, which the tile unit tests trip with the gate closed one
       cycle early or a bound stuck open, bench run ``test=workload``
     - closed
   * - DR-6
     - The active tables loaded on the edge after the strobes, while the BMU
       already scored step 0 with the old levels.
     - moderate
     - The strobes lead the first sample by one cycle.
     - bench run ``test=swap``
     - closed
   * - DR-7
     - A write accepted when window W+7 starts reaches the shadows before the
       last tile copies, because the sample path is deeper than the
       configuration path.
     - moderate
     - The hold-off ends on the edge at which the last tile copies, counted
       from that window's issue.
     - bench run ``test=swap`` (write on the first ready cycle)
     - closed
   * - DR-8
     - Writes accepted on consecutive edges leave the level request high for
       two cycles, so the second write is lost with an OKAY response.
     - moderate
     - At most one write every second ``axi_clk`` cycle.
     - bench run ``test=config`` (72 writes with ``bready`` high, read back
       from every tile)
     - closed
   * - DR-9
     - A core reset between the copies of windows W+1 and W+2 leaves six tiles
       on the old tables and the hold-off never releases.
     - serious
     - Configuration bus and reset reach every tile in the same cycle, tables
       are not reset, windows 0 to 7 reload after a reset cut a roll-out, and
       the hold-off is a core level that the reset sets and the load of
       window 7 releases.
     - bench run ``test=reset_swap`` (a core reset at each window of a
       roll-out), model test ``test_reset_in_rollout_reloads_snapshot``
     - closed
   * - DR-10
     - Window 0 after a reset acquires on feeder words that were never
       written.
     - moderate
     - The scheduler starts four cycles before stream cycle 0 and writes zero
       words for symbols -16 to -1.
     - every bench run with a core reset checks the first 64 decisions after
       it, which the vector test
       ``test_first_decisions_after_each_reset_are_checked`` holds
     - closed
   * - DR-11
     - A synchronous reset cannot reach flops behind a closed clock gate.
     - moderate
     - A flop with a reset is on a free clock or its gate enable includes the
       reset.
     - the tile's four-state Icarus bench (``tests/tile``), and the top's
       four-state run (``scripts/four_state.sh``) from an all-X start through
       resets of exactly the minimum lengths, on the RTL and on the
       synthesized netlists of release run 1. Sign-off's gate-level bench
       runs passed in tile run 5 and top run 4.
     - closed
   * - DR-12
     - An AXI reset alone stopped the sample stream.
     - minor
     - Only the core reset gates samples and ``dec_valid``.
     - bench run ``test=reset_axi``
     - closed
   * - DR-13
     - A feeder word holds eight samples and no valid bits, so ``smp_valid``
       cannot travel with the samples.
     - minor
     - ``smp_valid`` reaches the output through the top's own delay line.
     - bench run ``test=gaps``
     - closed
   * - DR-14
     - A three-level compare-select tree misses the ACS loop at the slow
       corner by about 40 ps (estimate).
     - moderate
     - All-pairs comparison with a one-hot winner, decision bits registered
       before the SRF write.
     - tile placement runs 1 and 3 (the ACS loop the only path class within
       150 ps of failing), tile run 5 (setup +24.5 ps at SS in sign-off)
     - closed
   * - DR-15
     - The AXI4-Lite budgets (1180 ps in and out) leave no time for logic
       between a port and the core domain.
     - minor
     - Every AXI4-Lite port on an ``axi_clk`` flop, core status registered on
       ``axi_clk``.
     - sign-off timing in ``func`` of top run 4 (setup +214.0 ps, hold
       +18.5 ps, SIGNOFF PASS)
     - closed
   * - DR-16
     - Squaring the low four bits of a negative difference gives 225 for -1.
     - minor
     - Square the 4-bit magnitude, saturate from the upper bits.
     - model tests ``test_square_directed`` and
       ``test_square_from_low_bits_is_wrong``, bench run ``test=extremes``
     - closed
   * - DR-17
     - A table write pipelined right behind a swap request is accepted two
       ``axi_clk`` cycles later, before the core's hold-off reaches the
       ready signals, so one tile in eight (or all) copies it early.
     - serious
     - The slave drops write ready itself when it accepts a swap request,
       until it has seen the hold-off asserted and released.
     - bench run ``test=swap`` (write right behind the swap)
     - closed
   * - DR-18
     - A core reset during table loading with no swap requested made every
       tile reload a half-written shadow.
     - serious
     - Windows 0 to 7 reload after a core reset only when the
       ``swap_active`` flag, which the reset does not clear, shows a roll-out
       was cut. Writes are held off after every reset.
     - bench run ``test=reset_core`` (reset during table loading), model
       test ``test_reset_without_swap_keeps_active``
     - closed
   * - DR-19
     - A write accepted as the core reset begins reached a detector already in
       reset and was lost although the master saw it complete.
     - serious
     - Ready drops as soon as the synchronized ``rst_n`` is seen, and the
       internal core reset is delayed until the last accepted write has
       reached the tiles. The delay is part of the minimum reset length.
     - bench runs ``test=reset_transfer`` and ``test=reset_both`` (a core
       reset in each cycle of a write transfer)
     - closed
   * - DR-20
     - Nothing bounded the skew between the ``clk`` and ``axi_clk`` ports,
       although the crossing is timed as synchronous. 25 ps of skew fails a
       path that closes hold with 5 ps.
     - moderate
     - The interface specification (section "Clocks and skew") allows 20 ps
       between the two ports, and the constraints add it to the setup and
       hold uncertainty between the clocks in both directions.
     - sign-off timing in ``func`` of top run 4 with the inter-clock
       uncertainty (setup +214.0 ps, hold +18.5 ps)
     - closed
   * - DR-21
     - Global routing of the tile stopped on one gcell edge west of the SRF
       (GRT-0229, usage 2610 against 2600). The read addresses' two low bits
       are constant per port, so synthesis tied them, and four tie cells
       drove 829 to 961 multiplexer inputs each inside the SRF.
     - serious
     - Each read port selects among the ``S/4`` rows that a trace can give
       it, and ``S`` must be a multiple of four. The SRF fell from 6,851 to
       2,665 cells.
     - tile run 1 (global routing with no overflow after the fix), read-port
       assertion in the traceback, tile unit tests at S = 40, 48, 52 and 64,
       every bench run
     - closed
   * - DR-22
     - A write of 0x39 to ``LEVEL[50]`` is offered with ready low, and
       ``axi_rst_n`` is asserted just after the edge that registers both
       valids. The master drops its valids in reset, but the slave, whose
       reset is still in the synchronizer, raises ready, then answers and
       carries out the write with whatever address and data the bus held.
       A ``SWAP`` cut the same way rolls out a half-loaded shadow.
     - serious
     - The slave carries a write or read out only at an edge where its
       valid and ready are both high, and otherwise returns to idle with no
       response and no request.
     - bench run ``test=reset_offer`` (table writes, reads of a table
       entry and of ``STATUS``, and swaps with a half-loaded shadow, dropped
       in both ``axi_clk`` phases, with the bus held and changed in reset),
       which sign-off runs after ``test=reset_transfer``
     - closed
