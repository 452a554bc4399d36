Bench, mutants and coverage, run 1
==================================

These are the sign-off tool's function checks on the RTL of commit bdc8667
(``signoff run ... --only lock,design,bench,mutants`` and ``--only
coverage``, four threads). The bench has twelve runs, which take about 2 s
of simulation in all.

.. list-table::
   :header-rows: 1

   * - Check
     - Level
     - Result
   * - bench
     - both
     - all 12 runs pass; 4.00 decisions per cycle, latency 110, spread 0
   * - mutants, all modules
     - top
     - 27 of 30 caught (85% needed)
   * - mutants, control logic
     - top
     - 16 of 20 caught (70% needed)
   * - mutants, all modules
     - tile
     - 30 of 30 caught, one proved equivalent
   * - mutants, control logic
     - tile
     - 17 of 20 caught
   * - coverage
     - top
     - 99.78% of lines, 99.51% of branches

The first mutant run caught 25 of 30 at the top. Two new runs answered the
survivors that a test could reach. ``test=random`` swaps in fully random
tables and a table with repeated levels and equal priors, with uniform
random samples in all 256 windows, and it caught a lost pairwise compare in
the ACS. ``test=best_state`` builds tables in which survivor paths do not
merge and steers the metrics so that every ordered pair of states comes
first and second at some trace point in every tile, ties included, and it
caught a wrong tie in the best-state search. ``test=reset_core`` now also
resets the core at 15 phases around one point, and ``test=reset_axi``
resets the AXI side 0 to 9 cycles after each of ten swap writes.

Survivors that no input reaches
-------------------------------

Each was injected by hand into a scratch copy of the RTL, and all twelve
runs passed on it.

* The tile's reset stuck inactive (top mutants 0 and 107, tile 110). The
  reset clears window control, trace state and ``dec_valid``, and the next
  ``smp_first`` starts the first two again. The tile's ``dec_valid`` only
  feeds an assertion in the collector, so nothing reaches a port.
* One SRF row's clock gate on the inverted clock (top 6). In zero-delay
  simulation the row is written half a cycle early with the same data.
* ``request_swap`` not cleared by the AXI reset (top 13). The core samples
  the request on the edge that detects it, before the clear could matter.
* A constant bit in the ``WRITE_READY`` state (top 100 and 105). These differ
  only if the address or data change while valid is high before ready,
  which AXI4-Lite forbids.
* The ``window_issue`` condition of one reader lane inverted (top 96). The
  swap flag it loads changes only every 16 cycles.
* The trace enable's window compares stuck true (tile 104 and 107). The
  traceback clock gate opens in extra cycles, and its registers hold.

Not run: gate-level simulation, equivalence and the other checks that need
a layout.
