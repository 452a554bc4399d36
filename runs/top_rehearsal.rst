Top to GDS, rehearsal
=====================

The top was taken through its clock tree, routing and a partial sign-off on
the views of the first routed tile, while the tile itself was rebuilt. The
point was to find the top's own problems before the final views existed.
Flow of commits 1878d75 and 761452d, RTL of a0f6011.

First clock tree. The stock tree builder put the eight tiles on a macro
tree and delayed the register tree to match their insertion delay, so the
``clk`` registers sat at about 650 ps. The ``axi_clk`` tree has 99 sinks
near the north-west corner and arrived at about 110 ps. Repair after the
tree then started from::

   worst slack max -428.45
   worst slack min -540.23
   [INFO RSZ-0032] Inserted 3458 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The worst setup path ran from ``scan_en`` into an ``axi_clk`` flop (the
flow leaves ``scan_en`` free for the shift paths' hold repair), and the worst
hold path was the configuration transfer from ``axi_clk`` to ``clk``, both
from the 537 ps between the two trees. Three changes followed: a flow-only
setup false path from ``scan_en``, delay buffers at the ``axi_clk`` port
until the mean register arrivals at SS are within 10 ps
(``flow/top/balance_clocks.tcl``, 20 to 25 buffers), and the SRAMs' clock
pins hung on the register tree after it is built.

Leaf clusters. Hold misses after the tree and the balance, before repair,
for three settings of the sink clustering:

.. list-table::
   :header-rows: 1

   * - Clustering
     - Endpoints missing hold
     - Worst (ps)
     - Total (ps)
   * - stock, 20 sinks within 50 um
     - 1,350
     - -219.4
     - -46,892
   * - 12 sinks within 20 um
     - 639
     - -111.3
     - -16,001
   * - 8 sinks within 12 um
     - 779
     - -109.4
     - -21,389

The SRAM inputs (50 ps of hold in their Liberty) were most of the misses in
every case. We kept 12 within 20 um and let repair use up to 60% of the
cells: 3,932 hold buffers after the tree and 272 after global routing.

Second pass. Global routing had no overflow (M2 12.1%, M3 9.3%), detailed
routing took 11 minutes with no violation, and the flow's final report gave
a setup slack of +107.8 ps. A sign-off run of the layout groups
(``--only``, drc and the function groups left out) failed six checks:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Fix in the final run
   * - crossings
     - two reset synchronizers not listed
     - ``[[crossing]]`` entries with their reasons
   * - ir
     - VSS 3.03% at the west SRAMs (limit 2.5%), VDD 2.03%
     - bump columns moved to within 25 um of both SRAM columns. The same
       layout then read VSS 2.47% and VDD 1.43%.
   * - clocks
     - one register at 185 ps of clock slew at TT (limit 60), on the leaf
       that also clocked a reorder SRAM
     - each SRAM gets its own buffer from the net above its leaf
   * - slack
     - hold -53.9 ps at SS on two ``clk`` to ``axi_clk`` paths
     - 70 ps more hold uncertainty between the clocks in the flow only
   * - electrical
     - two pins 14 and 34 ps over the 320 ps slew limit
     - repair slew margin 35% at the top
   * - macros
     - the tile LEF differed from the one placed
     - expected here, because the tile was rebuilt meanwhile

The clock report (``scripts/clock_tree.sh``) on this layout also showed the
tiles' ``clk`` pins at 89 to 254 ps of slew, because the tree builder drove
them in clusters of four across up to 187 um. Each tile now gets a leaf
buffer of its own (``-macro_clustering_size 1``). The same report put the
mean ``axi_clk`` register arrival 66 ps after ``clk`` at SS and 7 ps before
it at FF, against 10 ps in the placement estimate that the balance used,
which is why the hold margin between the clocks was added.

Not run here: drc, gatesim, mutants, the function groups and the levels
check, which need the final tile.
