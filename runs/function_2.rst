Bench, mutants and coverage, run 2
==================================

Among the survivors of run 1 were tile mutants 104 and 107, each of which
sticks one bound of the traceback gate's window compare true, and top mutant
96, which inverts the ``window_issue`` condition of lane 1 in ``u_reader_1``
(tile 3's swap flag). No port shows any of them, so we added two assertions
that catch them in RTL simulation. We then repeated the sign-off tool's
function checks on the RTL of commit c597f0f, which has the first of them,
with the second added in ``mlse_feeder_reader``:

.. code-block:: text

   signoff run signoff/mlse_tile.toml --only lock,design,bench,coverage,mutants -j 2
   signoff run signoff/mlse_top.toml --only lock,design,bench,coverage,mutants -j 2

Why no port shows them
----------------------

At S = 40 and L = 16 the traceback gate is open in window cycles 50 to 107,
where cycle 1 follows the capture of ``smp_first``. The four traces start in
cycles 50, 66, 82 and 98 and each stays busy for nine cycles. In every other
cycle neither ``start`` nor ``busy`` is high, and each traceback register then
holds its value, so opening the gate there changes nothing. Mutant 104 also
opens it in cycles 108 to 128 and while the tile is idle, and mutant 107 opens
it in cycles 1 to 49. An output could differ only if a trace were still busy
when the next window began, which needs a second ``smp_first`` within 108
cycles. The specification (section "Tile") sends the next one 128 cycles
later. A trace left running into the next window would also trip the clean
tile's DR-5 check, which asserts that the trace never runs behind a closed
gate.

Tile 3's lane gets its window issue two cycles before ``first_now`` reads
the swap flag. Mutant 96 loads the flag in every cycle except the issue
cycle, so the flag arrives one cycle late. Because ``issue_swap`` holds for
16 cycles, the flag is correct again by the time ``first_now`` reads it.

Checks added
------------

``mlse_window_ctrl`` now asserts that ``trace_enable`` is high exactly when
``trace_offset``, the window counter less the first trace cycle, is at most
57. The check does not reuse the window compare, so a stuck bound makes the
two disagree. ``mlse_feeder_reader`` now asserts, for each lane, that the swap
flag equals ``issue_swap`` in the cycle in which the lane's phase counter
reaches its lead (8 for lane 1), which is the cycle after the lane's own
issue. Both checks read existing signals only. We elaborated the whole top
with the flow's ``read_slang`` options (``--ignore-assertions``) and ran
``proc`` and ``opt -purge`` before and after the change, and the written
Verilog is identical. Synthesis itself was not rerun.

The first version of the swap check used ``==``. The four-state Icarus run
(``scripts/four_state.sh``) failed on it once in each lane, because
``issue_swap`` is unknown for the first eight windows after power-up until a
swap request arrives. The check now uses case equality, and that run passes.

Each mutant was then applied by hand to a scratch copy of the RTL, and the
twelve bench runs were built and run with ``tb/run_bench.sh``:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change in the copy
     - Runs that fail
     - First message
   * - tile 104
     - upper bound of ``trace_enable`` replaced by ``1'b1``
     - 12 of 12
     - traceback clock gate off its schedule in window cycle 255
   * - tile 107
     - lower bound of ``trace_enable`` replaced by ``1'b1``
     - 12 of 12
     - traceback clock gate off its schedule in window cycle 1
   * - top 96
     - ``!window_issue[lane]`` in lane 1 of ``u_reader_1`` only
     - 1 of 12 (``test=swap``)
     - feeder lane 1 swap flag differs from its window issue
   * - top 96, without the new check
     - as above
     - 0 of 12
     -

The tile's unit tests (``tests/tile/run_tile_tests.sh``) now include both
gate bounds as injected faults, and they end in ``TILE TESTS PASS``:

.. code-block:: text

   PASS traceback gate without its lower bound: schedule check fired
   PASS traceback gate without its upper bound: schedule check fired

Sign-off results
----------------

The sign-off tool runs each mutant on the design as Yosys reads it, and that
reading drops assertions. Neither new check is present in those runs, so the
tool still reports all three mutants as survivors. The checks catch them only
in RTL simulations that keep the assertions, such as ``make bench`` and the
tile's unit tests.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 163 s
           note: survivor 104 (control): rtl/mlse_window_ctrl.sv:74: 'cycle <= 8'(TRACE_LAST_CYCLE)' stuck at 1 ...
           note: survivor 107 (control): rtl/mlse_window_ctrl.sv:74: 'cycle >= 8'(TRACE_START_CYCLE)' stuck at 1 ...

.. list-table::
   :header-rows: 1

   * - Check
     - Level
     - Run 1
     - Run 2
   * - bench
     - both
     - 12 of 12 pass
     - 12 of 12 pass, 4.00 decisions per cycle, latency 110, spread 0
   * - mutants, all modules
     - tile
     - 30 of 30 caught
     - 30 of 30 caught
   * - mutants, control logic
     - tile
     - 17 of 20 caught
     - 17 of 20 caught, one proved equivalent
   * - coverage
     - tile
     - not recorded
     - 100% of lines (153), 100% of branches (57)
   * - mutants, all modules
     - top
     - 27 of 30 caught
     - 27 of 30 caught, two proved equivalent, one set aside
   * - mutants, control logic
     - top
     - 16 of 20 caught
     - 16 of 20 caught, one set aside
   * - coverage
     - top
     - 99.78% of lines, 99.51% of branches
     - 467 of 468 lines (99.79%), 208 of 209 branches (99.52%)

Survivors
---------

* Tile 104 and 107, the traceback gate bounds, for the reason above. The
  schedule check catches both in RTL simulation.
* Top 96, tile 3's swap flag loaded one cycle late, for the reason above.
  The swap flag check catches it in RTL simulation.
* Tile 110 and top 0, 6, 13, 100, 105 and 107, unchanged from run 1, for the
  reasons given in "Bench, mutants and coverage, run 1" (section "Survivors
  that no input reaches").

The one line and branch that the top's runs miss is the ``default`` item of
the AXI slave's state case (``rtl/mlse_axil_slave.sv`` line 230), which no
state code reaches.

Not run: gate-level simulation, synthesis, the four-state run on netlists,
and every check that needs a layout.
