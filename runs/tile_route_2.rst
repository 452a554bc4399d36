Tile to GDS, run 2 (signed off)
===============================

The tile rebuilt with the fixes that run 1's sign-off called for, on the
flow of commit 7504fce and the RTL of commit a0f6011. It is the tile that
the top's final run uses, and the figures in ``runs/signoff.csv`` come from
its sign-off run.

.. image:: tile_route_2.png
   :width: 400

Two intermediate runs did not reach sign-off. The first adopted the SRF's
row clock buffers into the fence one buffer at a time, which left every
buffer of a two-level row tree outside (each had a neighbour outside the
group), and stopped on GRT-0229 at the fence while clocks were held to M4
to M6. With clocks from M3 it routed and signed off, but flow cells still
lined the fence. The second adopted whole clusters of flow cells whose
other neighbours all lie in one fence (``flow/fence_buffers.tcl``): 120
clock buffers of the SRF rows and 25 of the traceback now sit inside their
fences.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
   * - setup slack, sign-off SS (ps)
     - +9.6
     - +12.4
   * - hold slack, sign-off FF (ps)
     - +10.1
     - +10.1
   * - pins over the 320 ps slew limit
     - 31
     - 0
   * - scan outputs without a port buffer
     - 8
     - 0
   * - clock slew at TT, worst pin (ps, limit 60)
     - passed, figure not kept
     - 54.8
   * - clock skew, sign-off (ps)
     - passed, figure not kept
     - 52.7
   * - insertion delay at SS, mean (ps)
     - 264
     - 261
   * - IR drop, worst rail (limit 0.5%)
     - passed
     - 0.17%
   * - power, workload at TT (mW)
     - 8.18
     - 8.18
   * - router violations, DRC violations
     - 0, 0
     - 0, 0
   * - unit that lines the SRF fence's west side (rows within 2 um)
     - ACS in 10 of 293 (flow cells counted)
     - ACS in 160 of 189, window control in 29
   * - detailed route (8 threads)
     - 26 min
     - 24 min

Sign-off::

   SIGNOFF PASS mlse_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The record check was not applicable because this run wrote the figures to
``runs/signoff.csv`` (``--record``). The gate-level runs passed from three
random starts and from all ones, and the DRC deck ran on 36 of the die's 81
windows, its default sample. Its 11,649 markers lie in 13 rules that stock
blocks break too and are not judged.

The worst setup path is still the ACS recursion from ``path_metrics[0]``.
The targets script (utilization 54.7%, SLVT 19.9% of the cells, eight
chains of 408 or 409 flops, every SRF cell inside its fence and no other
cell in it) passes on this layout.
