Tile to GDS, run 1
==================

The first tile that went all the way to GDS and through a whole sign-off
run. It started from the placement of the trial that failed global routing
(``tile_route_trial.rst``) and needed three changes before it routed. RTL of
commit 45242fc, flow of commit e5718d7.

.. image:: tile_route_1.png
   :width: 400

BMU (green) along the west edge, ACS (yellow), the SRF fence (cyan) and the
traceback fence (magenta) against the east edge.

SRF bunching. The SRF's cells sat at the two ends of their fence, with a
diamond of white space between. Global placement had spread them evenly;
detailed placement moved them. Our hook before legalization adds repair
buffers to the fence groups, and those buffers still stood outside their
fence. The legalizer then moved hundreds of the fence's cells::

   original HPWL          130231.2 u
   legalized HPWL         218367.1 u
   delta HPWL                   68 %
   max displacement           70.5 u

Moving each adopted cell to the nearest point inside its fence first gave
``delta HPWL 6 %`` and a maximum displacement of 26 um.

Global route. With the placement fixed, FastRoute still stopped before its
first iteration::

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (115, 53) usage=2610 limit=2600

The four nets with the most pins were tie cells in the traceback driving
829 to 961 inputs of the SRF's read multiplexers. A trace starts port ``i``
on a row ``4j+3-i`` and steps four rows a cycle, so the two low bits of each
read address are constant, and the hierarchical synthesis tied them at the
SRF's ports instead of folding them in. Each read port now selects among
the ``S/4`` rows it can be given (design review DR-21). The SRF went from
6,851 to 2,665 cells and the tile from 33,683 to 28,868 cells, and from
93.69 to 88.56 um square.
Global routing then took 3 seconds with no overflow.

Clock tree. Timing repair after the tree now runs in our own hook, after
the SDC is read again with the tree built, so the port budgets count from
the registers' mean arrival.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps, SS)
     - Hold (ps, FF)
     - Note
   * - trial, after the stock tree step
     - -307.8
     - not reached
     - inputs timed against an ideal clock
   * - after placement
     - +117.0
     - -0.1
     - ideal clocks, 33,683 cells
   * - after the tree and repair
     - +53.0
     - +15.0
     - 1,568 hold endpoints repaired, mostly scan shift paths
   * - after global route and repair
     - +6.2
     - +15.0
     - usage M2 47.6%, M3 42.7%, no overflow
   * - routed (flow's report)
     - +9.6
     - +10.1
     - 0 router violations, 0 antenna violations, 26 min on 8 threads
   * - sign-off, routed
     - +9.6
     - +10.1
     - slack 30 of 30 items

The worst path is the ACS recursion, from ``path_metrics[0]`` through
sixteen gates back to ``path_metrics[6]``. Its first stage is the x1 scan
flop driving an INVx5 with 39 loads (133 ps, 164 ps of slew), because the
flow may not resize scan flops.

Sign-off. ``signoff run signoff/mlse_tile.toml`` ended ``SIGNOFF FAIL`` with
24 checks passed, among them drc, lvs, routing, grid, ir, power, slack,
clocks, crossings and equiv. Three failed:

- electrical: 18 to 31 pins over the 320 ps slew limit, all in ``u_config``
  (worst 364 ps at FF), and the eight ``scan_out`` ports driven straight
  from a flop with no port buffer.
- gatesim: the top's collectors armed their schedule check from a random
  power-up value before the first reset (``tile emission off the collector
  schedule`` at 1 ns from seed 2). The bench itself passed in every run.
- record: no row in ``runs/signoff.csv`` yet.

The floorplan target script also failed one item on this layout. The SRF
cells are all inside their fence, but flow cells outside it (the clock
buffers behind its row gates, hold and repair buffers) lined its west side
in 283 of 293 rows, where the ACS should::

   mlse_tile  ACS against SRF fence    10 of 293 rows                     more than half   FAIL

Fixes for run 2 (commits a0f6011 and 1878d75): a port buffer on each scan
output, the clock buffers of the SRF rows adopted into the fence, 20% slew
and capacitance margins in repair, and the collector, feeder reader and
output stage checks starting unarmed in simulation. With the clock buffers
in the fence, FastRoute stopped again on GRT-0229 at the fence while clocks
were held to M4 to M6 (only M5 vertical); with clocks allowed from M3 it
routes with no overflow.
