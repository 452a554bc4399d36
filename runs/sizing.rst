Sizing the survivor file
========================

The survivor depth ``S`` is the parameter that moves the tile's size most,
and the specification accepts 40 to 64 rows once the first synthesis gives
the area. We counted cells in the flow's own synthesis of the tile (Yosys
through ORFS, LVT and SLVT, no ABC mapping, before scan and placement) at
three depths, with nothing else changed in the RTL of commit 871bbdd.

.. list-table::
   :header-rows: 1

   * - S
     - L
     - Cells
     - Cell area (um2)
   * - 40
     - 16
     - 33,683
     - 4,103
   * - 48
     - 24
     - 35,005
     - 4,270
   * - 64
     - 32
     - 38,232
     - 4,656

Every depth is above the planned 27,000 cells, so ``S = 40`` is the nearest
and was set in commit c14dd50. The convergence depth follows from it
(``L = 16``), and the latency fell from 130 to 110 cycles.

A quick Yosys run with ABC mapping to LVT cells gave 18,108 (S = 40), 19,051
(S = 48) and 19,150 (S = 64) cells, which would have pointed to S = 64. We
count the flow's mapping because it is the netlist that is placed, and it
closes the ACS loop with 117 ps of slack after placement (tile run 3). The
difference between the two counts is mostly the adders and compare trees,
which the flow keeps as plain gates.

The top's own logic came to 7,446 cells in a Yosys count with the tiles and
SRAMs as black boxes, and to 8,937 cells after the flow's synthesis and
placement repair (top run 1), against about 14,000 planned. Its flops are
what the schedule needs (feeder readers and holding registers, channel
pipelines, collectors, the output stage and the 110-bit ``smp_valid``
delay line), and we added no logic to reach the planned size.

Later, the SRF's read multiplexers were cut to select among ``S/4`` rows each
(design review DR-21, found in global routing). The flow's synthesis of the
tile then gave 28,868 cells and 3,642 um2 at S = 40, with the SRF at 2,665
cells instead of 6,851. A deeper SRF only adds rows and multiplexer inputs,
so S = 40 stays the nearest to 27,000 and was not synthesized again at other
depths.
