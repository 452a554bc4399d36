Doronicum-MLSE specification
============================

Doronicum-MLSE is an eight-state maximum-likelihood sequence estimator for one
real dimension of probabilistically shaped 64QAM. It sits between the
equalizer and the demapper, takes four 8-bit samples per core cycle and gives
four 3-bit amplitude decisions per core cycle, each exactly ``LATENCY`` cycles
after its sample. The block is an ASAP7 hard macro (``mlse_top``) at 850 MHz
that contains eight identical hardened tiles (``mlse_tile``) and six 128x64
SRAMs (``fakeram7_128x64``).

Each tile decodes one window of the stream at a time, one symbol per cycle.
Eight tiles working on successive windows give the stream rate: a window
yields 64 decisions and a tile starts a new window every 128 cycles, so eight
tiles give 8 x 64 / 128 = 4 decisions per cycle.

Every constant named in capitals below is defined once, in ``rtl/mlse_pkg.sv``,
and its value is listed in the schedule table at the end of this document.

Trellis and branch metrics
--------------------------

A state is the amplitude index of the current symbol (0 to 7, with 0 the most
negative level). The equalizer leaves a memory-one response, so the expected
sample depends on the current amplitude ``s`` and the previous one ``p``. The
branch from ``p`` to ``s`` has the expected level ``level[8p+s]`` (8-bit two's
complement) and the metric

.. code-block:: none

   d       = y - level[8p+s]                  (9 bits, -255 to 255)
   square  = 255 if |d| >= 16, else |d| * |d|  (8 bits)
   bm(p,s) = square + prior[s]                 (9 bits, at most 318)

where ``y`` is the sample and ``prior[s]`` is a 6-bit unsigned a-priori cost.
The squarer takes the 4-bit magnitude after a conditional negate, and the
saturation comes from the upper bits of ``|d|`` (for ``d = -1`` the square is 1,
not 225).

Add-compare-select
------------------

Path metrics are stored modulo 1024 in 10 bits. At window step 0 every stored
metric is zero. For every state ``s`` the eight candidates are
``pm[p] + bm(p,s)``. The stored metrics spread by at most 318, but two
candidates for one state can differ by up to 318 + 255 = 573, which a 10-bit
modulo compare cannot order. Every comparison is therefore made exactly in 11
bits, on candidates formed relative to one stored metric: ``rel[p]`` is
``pm[p] - pm[0]`` taken modulo 1024 and read as a signed 10-bit number, and the
candidate ``rel[p] + bm(p,s)`` fits 11 signed bits. The winner is the smallest
candidate, and ties go to the lower predecessor index. The new metric is the
winning candidate itself, stored modulo 1024, and the decision is the winner's
3-bit index. Every new metric is therefore offset by the old ``pm[0]``
against ``pm[winner] + bm(winner,s)``. The common offset changes no
comparison and no decision, and it saves the 64 adders that the second form
would need.

The recursion closes in one cycle. Each state compares all 28 pairs of its
candidates at once, forms a one-hot winner with the tie rule and selects
through one AND-OR level. The 24 decision bits (eight states, 3 bits each) are
registered in the ACS and written to the survivor register file in the next
cycle, so the write fan-out is not in the loop.

Windows and traceback
---------------------

The stream is cut into windows of 16 acquisition, 64 decided and 32 tail
symbols. Window ``w`` covers symbols ``64w-16`` to ``64w+95`` (window steps 0
to 111) and decides symbols ``64w`` to ``64w+63`` (steps 16 to 79). Symbols
before the first one after a core reset are zero samples.

The survivor register file (SRF) holds ``S`` rows of 24 bits with one write
port and four read ports. Step ``k`` is written to row ``k mod S``. ``S`` is the
sizing parameter (``SRF_DEPTH``), set from the first synthesis of the tile,
and must be a multiple of four.

Read port ``i`` (0 to 3) only ever reads rows ``4j+3-i``, because every trace
starts port ``i`` on step ``31+L+16(g-1)-i`` and moves it four rows a cycle,
and both ``S`` and ``L`` are multiples of four. Each read multiplexer
therefore selects among ``S/4`` rows, addressed by the upper bits of the row
number. The traceback asserts the two low bits of every read address while a
trace runs.

The 64 decided symbols are traced in four groups of 16. Group ``g`` (1 to 4)
decides steps ``16g`` to ``16g+15``. Its trace starts from the state with the
smallest metric after step ``K = 16g+15+L`` (lower index on ties, compared
exactly as in the ACS) and walks back four steps per cycle, reading four
consecutive rows per cycle. ``L`` is the convergence depth
(``CONVERGENCE_DEPTH``): the largest multiple of four, at most 32, for which no
row that a trace still has to read is overwritten by the ACS first. The trace
emits its 16 decisions four per cycle, newest first, over four cycles.

Row ``K`` itself comes from the ACS's decision register, and the first SRF
read follows one edge later (``TRACE_READ_LAG``). The trace then reads rows
``K-1`` down to ``K-L-15`` at four per edge while the ACS writes one new row
per edge, so the last row it needs survives only if

.. code-block:: none

   S >= 16 + TRACE_READ_LAG + L + L/4

Over the allowed depths this gives L = 16 at S = 40, L = 20 at S = 44, L = 24
at S = 48, L = 28 at S = 52 and 56, and L = 32 at S = 60 and 64. At S = 52 the
last row has no spare edge. A trace assertion in the RTL
fails if a row is overwritten before its last read.

Sizing. ``S`` was set from the first synthesis of the tile in the flow
(ASAP7, LVT and SLVT, no ABC mapping, before scan and placement). The tile
came to 33,683 cells at S = 40, 35,005 at S = 48 and 38,232 at S = 64, above
the planned 27,000 at every depth, so ``S = 40`` (``L = 16``) is the nearest.
The plan's estimate assumed a denser mapping. A Yosys run with ABC mapping
gave 18,108 to 19,150 cells over the same range, and we keep the flow's
mapping because it closes the ACS loop with margin. Once the SRF's read
multiplexers selected among ``S/4`` rows (design review DR-21), the tile
came to 28,868 cells at S = 40. A deeper SRF only adds rows, so S = 40 is
still the nearest to 27,000.

Tile
----

.. list-table::
   :header-rows: 1

   * - Unit
     - Contents
   * - configuration
     - shadow and active copies of the level table (64 x 8 bits) and prior
       table (8 x 6 bits), with a clock gate per shadow entry and one on the
       active copy
   * - BMU
     - 64 branch metrics from the active tables, two pipeline stages ahead of
       the ACS
   * - ACS
     - eight states, exact 11-bit comparisons, 10-bit modulo metrics, 24
       decision bits per cycle
   * - SRF
     - ``S`` rows of 24 flops, a clock gate per row on the write pointer, four
       ``S/4``:1 read multiplexers, placed as one fenced region abutting the ACS
   * - traceback
     - best-state search, four chained 8:1 state selections per cycle, row
       reads one stage ahead
   * - window control
     - step counter from ``smp_first``, trace triggers at ``16g+15+L``,
       datapath clock gate enables

Every tile input except ``clk`` and ``scan_en`` goes straight into a flop,
and every tile output except ``scan_out`` comes straight from one, so the
tile's port budgets do not depend on the top's wiring. ``scan_en`` drives the
clock gates' test enables and the scan flops' SE pins directly, because a
registered copy would itself sit on a chain during shift, and each
``scan_out`` has a buffer after the last flop of its chain.

Tile schedule. Let ``T`` be the clock edge at which the tile's input flops
capture ``smp_first`` for a window. The active tables load from the shadow
copies at edge ``T+1`` when ``smp_swap`` was high with ``smp_first``. Window
step ``k`` is captured at edge ``T+1+k`` with ``smp_valid`` high (112 steps).
Group ``g``, emission cycle ``e`` (0 to 3) leaves the tile's output flops at
edge ``T + TILE_DEC_OFFSET + 16(g-1) + e`` with ``dec_valid`` high. Emission
cycle ``e`` carries steps ``16g+12-4e`` to ``16g+15-4e``, lane ``i`` of
``dec_data`` (bits ``3i+2:3i``) holding step ``16g+12-4e+i``. The next
``smp_first`` comes ``128`` cycles after ``T``, and the tile is ready for it.

The tile's synchronous reset ``rst_n`` clears window control, the trace
state and ``dec_valid``. The tables, the SRF rows and the datapath pipeline
have no reset.

Tile budgets
------------

The top puts a channel register right outside every tile port, so each
port path splits into the top's part (its channel register and the wire
across the channel) and the tile's own part.
The top's part is the tile's input or output delay, counted from the mean
clock arrival at the tile's registers, and the tile keeps the rest of the
cycle.

.. list-table::
   :header-rows: 1

   * - Part (SS, 5% derate), ps
     - Input
     - Output
   * - clock-to-output of the top's channel register (SDFHx1)
     - 65
     -
   * - wire across a 12 um channel and one buffer
     - 40
     - 40
   * - setup of the top's channel register
     -
     - 30
   * - skew between the channel register and the tile's registers
     - 30
     - 30
   * - hold buffers on the channel path
     - 35
     - 35
   * - margin
     - 30
     - 65
   * - delay given to the tile
     - 200
     - 200

Minimum delays are 0. The tile keeps 1176 - 35 - 200 = 941 ps, less its own
setup time, between a port and its first or last register. Scan ports take
30% of the period in both modes, and every port takes 30% of the 10 ns shift
period in shift mode.

Top-level data flow
-------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Unit
     - What it does
   * - 1
     - input stage
     - registers ``smp_valid`` and ``smp_data``, and replaces the lanes of
       an invalid cycle, or of a cycle before stream cycle 0, with zero
       samples
   * - 2
     - window scheduler
     - derives every write, read, window start and swap strobe from a
       stream count that the core reset starts, with no handshakes
   * - 3
     - feeder writer
     - packs two cycles (eight samples) into a 64-bit word and writes it to
       every feeder whose segment holds it
   * - 4
     - feeder SRAMs
     - four 128x64 single-port SRAMs, feeder ``j`` serving tiles ``2j`` and
       ``2j+1``
   * - 5
     - feeder readers
     - read one word per tile every eight cycles and shift out one sample per
       cycle with the tile's strobes
   * - 6
     - tiles
     - window ``w`` goes to tile ``w mod 8``
   * - 7
     - decision collectors
     - gather each group (16 decisions, 48 bits) into one word
   * - 8
     - reorder SRAMs
     - two 128x64 single-port SRAMs, even windows in one and odd windows in
       the other
   * - 9
     - output stage
     - reads one word every four cycles in symbol order and drives
       ``dec_valid`` and ``dec_data``

Stream cycles. After a core reset, the input stage's first capture of
``smp_valid`` and ``smp_data`` that counts is stream cycle 0, and stream cycle
``n`` carries symbols ``4n`` to ``4n+3`` (lane ``i`` is symbol ``4n+i``). The
scheduler starts counting four cycles earlier, at stream cycle -4, and those
four cycles enter as zero samples, so the feeder words of symbols -16 to -1
are written like any other word. The decisions of stream cycle ``n`` leave the
output flops at edge ``n + LATENCY``, and ``dec_valid`` is ``smp_valid``
delayed by ``LATENCY`` through the top's own delay line.

Feeder schedule. Word ``m`` holds symbols ``8m`` to ``8m+7`` (stream cycles
``2m`` and ``2m+1``) and is written at the even edge after its second half is
registered. Feeder ``j`` keeps segment ``r`` (windows ``8r+2j`` and
``8r+2j+1``, words ``64r+16j-2`` to ``64r+16j+19``) in half ``r mod 2`` of its
address space. Writes use even edges only, reads odd edges only. The tile of
an even window reads word ``i`` of its window on phase 3 of eight, the tile of
an odd window on phase 7, four cycles before it needs it, into a holding
register. A window's tile therefore sees ``smp_first`` at
``T = 16w + WINDOW_START_OFFSET`` in stream cycles.

Reorder schedule. All eight tiles have the same phase modulo 16, so group
``g`` of window ``w`` and group ``g-2`` of window ``w+2`` are ready in the same
cycle. Tiles 0 and 4 (1 and 5) write in one slot, tiles 2 and 6 (3 and 7) one
cycle later, and the output stage reads on a third phase of four. Group ``g``
of window ``w`` is held at address ``4 ((w div 2) mod 32) + g - 1`` of SRAM
``w mod 2``. A word holds steps ``16g+4j`` to ``16g+4j+3`` in bits
``12j+11:12j``.

Latency. The last group of a window is traced last, so its first symbol sets
``LATENCY``. Every stage between the feeders and a tile (``PIPE_TO_TILE``) and
between a tile and the collectors (``PIPE_FROM_TILE``) is the same for all
eight tiles, so every symbol sees the same latency. The budget below follows
the first symbol of group 4 of window ``w`` (stream cycle ``16w+12``), with
edges counted from ``16w`` and the values of the schedule table.

.. list-table::
   :header-rows: 1

   * - Step
     - Edge
     - Rule
   * - symbol captured by the input stage
     - 12
     - stream cycle ``16w+12``
   * - tile captures ``smp_first``
     - 6
     - ``WINDOW_START_OFFSET = 4 + PIPE_TO_TILE``
   * - group 4, first emission leaves the tile
     - 111
     - ``+ TILE_DEC_OFFSET + 48``
   * - emission reaches the collector
     - 113
     - ``+ PIPE_FROM_TILE``
   * - word complete and held
     - 117
     - three more emissions, one holding edge
   * - reorder write, slot A and slot B
     - 118, 119
     - ``REORDER_WRITE_OFFSET + 48``, slot B one edge later
   * - output stage reads the word
     - 120
     - one edge after the slot B write
   * - ``dec_data`` leaves its flops
     - 122
     - ``OUTPUT_STAGE_DEPTH = 2``
   * - latency
     - 110
     - 122 - 12, within the 256 allowed

``TILE_DEC_OFFSET`` is ``TILE_ACS_EDGE + 31 + L + TRACE_READ_LAG + L/4 + 1``:
step ``k`` updates the ACS at ``T+4+k``, group 1's trace starts after step
``31+L`` and its first four decisions come out after ``L/4`` reads and one
selection edge. With ``L = 16`` that is 57. From ``S = 60`` (``L = 32``) the
latency would be 130.

Configuration and swap
----------------------

The AXI4-Lite slave runs on ``axi_clk`` and turns each accepted write into one
transfer on the core-domain configuration bus. The two clocks come from one
source with rising edges aligned, so the crossing is timed as a synchronous
path and needs no synchronizer. A transfer is a level request held for one
``axi_clk`` cycle and detected on its rising edge in the core domain, so a
reset of either side cannot create a request. The slave accepts at most one
write every second ``axi_clk`` cycle, so two requests never merge. Every
AXI4-Lite output except the constant response codes comes straight from an
``axi_clk`` flop, and every input goes to one. The slave raises ready one
edge after it has registered a channel's valid, and carries the transfer
out only if the valid is still high at the next edge. A master drops its
valids as soon as it is reset, two or three edges before the synchronized
``axi_rst_n`` reaches the slave, so a write or read that it drops before
the handshake is never carried out.

Table writes are broadcast to the shadow copies of all eight tiles through
``CFG_PIPE`` register stages, and the tiles' reset goes through the same number
of stages, so a write reaches all shadows in the same cycle. A read returns
the shadow entry of the tile that ``TILE_SEL`` names.

A swap is requested by writing 1 to ``SWAP``. The scheduler applies it from
the next window ``W`` whose strobes it has not yet issued, and sets
``smp_swap`` with ``smp_first`` for windows ``W`` to ``W+7``, so every window
from ``W`` on uses the new tables and none before it does. From the swap
request until the last of these tiles has copied, the write channel is not
ready (the hold-off). The hold-off is a core-domain level, released by a count
from the latency package rather than by the start of window ``W+7``, because
the sample path and the configuration path have different depths. The AXI
slave also drops write ready itself as soon as it accepts a swap request, and
keeps it low until it has seen the core's hold-off asserted and released, so
that a table write pipelined behind the swap cannot slip in before the
hold-off takes effect.

Core reset and the tables. The table registers have no reset and keep their
contents through a core reset. A core-domain flag (``swap_active``) is set
when a swap request reaches the core and cleared when its last tile has
copied. The flag has no reset either. After a core reset, windows 0 to 7 carry
``smp_swap`` only if the flag is set, so a roll-out cut by the reset is
finished from the complete shadow, and a partly loaded shadow with no swap
requested never becomes active. Writes are held off after every core reset
until window 7 has started, whether or not the flag was set.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
   * - ``clk``
     - 1176 ps
     - core clock input
   * - ``axi_clk``
     - 2352 ps
     - ``clk`` divided by two outside the macro, rising edges aligned with
       every other ``clk`` rising edge

Scan shift runs both clock inputs at 10 ns. The modes are ``func``
(``scan_en`` low) and ``shift`` (``scan_en`` high). Capture uses the
functional clocks, so ``func`` covers it.

``rst_n`` and ``axi_rst_n`` are asynchronous active-low inputs. Each goes
through a two-flop synchronizer in its own domain and then resets its domain
synchronously, so every flop is an ordinary scan flop. While either domain is
in reset the AXI4-Lite channels are not ready. Only the core reset stops the
stream, and it reaches the pipeline through the synchronizer and
``CORE_RESET_DELAY``. If ``rst_n`` falls just after ``clk`` edge ``x``,
``dec_valid`` and ``dec_data`` still carry correct decisions through edge
``x + 10``. From edge ``x + 11`` samples are ignored and ``dec_valid`` is
low until the first decisions after the release. An AXI reset alone leaves
the stream running.

When ``rst_n`` is asserted the AXI4-Lite channels drop ready first, and the
internal core reset follows ``CORE_RESET_DELAY`` cycles later, long enough for
a write accepted in the last ready cycle to reach the tiles. Its release is
delayed by the same amount. The core reset then reaches the tiles through
``CFG_PIPE`` stages. A flop with a reset is either on an ungated clock or its
gate's enable includes the synchronized reset.

Flops with no reset: the level and prior tables (shadow and active), the SRF
rows, the BMU, ACS and traceback datapath registers, the feeder and collector
data registers, the AXI write address and data registers and the
``swap_active`` flag.

Minimum reset lengths: ``rst_n`` low for ``MIN_CORE_RESET_CYCLES`` (15)
``clk`` cycles and ``axi_rst_n`` low for ``MIN_AXI_RESET_CYCLES`` (4)
``axi_clk`` cycles. The core figure is the synchronizer (2), the reset delay
(``CORE_RESET_DELAY``, 8), the tiles' reset pipeline (``CFG_PIPE``, 3), the
tile's own input flop and the one-cycle clear. Each of these stages may hold
any value at power-up, so the reset must fill them all before the clear
counts. The reset delay is the two ``axi_clk`` flops that carry the core's
status to the ready outputs (4 ``clk`` cycles), the two-edge request
detection and the ``CFG_PIPE`` stages, less one, so that a write accepted on
the last ready edge has left the top's configuration pipeline before the
core reset clears it. The AXI figure is the synchronizer, one flop after it
and the clear.

Timing at the ports after a reset. If ``rst_n`` rises just after ``clk`` edge
``e``, stream cycle 0 is captured at edge ``e + RESET_TO_STREAM_CYCLES`` (15).
A swap whose write handshake falls on edge ``h`` (counted in stream edges)
applies from the first window ``w`` with ``16w >= h + SWAP_DETECT_CYCLES``
(3). The hold-off after it ends on the edge at which the tile of window
``W+7`` loads its tables, ``16(W+7) + WINDOW_START_OFFSET + 1``.

Floorplan
---------

The outlines below are frozen with the RTL (commit a0f6011). The tile is an
88.560 um square die with an 86.40 um square core, at 52.0% starting
utilization from the synthesized cells with scan flops (28,868 cells at
S = 40). The top is a long rectangle of 469.152 by 200.880 um with the
tiles in two rows of four, and the channels between tiles come to 10.80 um
between the rows and 11.66 um between the columns, within the 12 um allowed.
Column ``j`` holds tiles ``2j`` (north row) and ``2j+1`` (south row), because
feeder ``j`` serves both. The four feeder SRAMs stand in a column at the west
end with the scheduler, input stage and feeder readers, their pins facing
east. The two reorder SRAMs stand at the east end, one beside each row, pins
facing west, with the collectors and the output stage. Samples enter on the
west edge and decisions leave on the east. The AXI4-Lite pins lie on the
north edge above the west strip, so the slave sits in the north-west corner,
and the clocks, resets and scan pins are also on the north edge.

Inside the tile the BMU lies along the west edge, the ACS in the middle, the
SRF fence against the ACS on its east side, and the traceback between the SRF
and the east edge. The SRF and traceback fences are exclusive regions that
span the core's full height, so no traceback cell is placed on the SRF's
west side. Samples enter on the west edge, decisions leave on the east, and
configuration, scan, clock and reset enter on the north.

The tile routes on M2 to M6. At the stock global-route adjustment of 0.25
on every layer, global routing put 90% of the wire demand on M2 and M3,
which also carry the grid's rails and its via stacks from M2 to M5, and
detailed routing needed nine iterations and 84 minutes on eight threads
in tile run 6, most of its violations being end-of-line keep-outs on M2.
Global routing therefore takes 0.55 of M2's tracks and 0.5 of M3's, and
0.2 above (``flow/pre_grt.tcl``, set for global routing only, so that
placement sees the stock figures). In tile run 7 M4 and M5 then carried
25% and 21% of their tracks against 12% and 7%, with no overflow, and
detailed routing needed five iterations and 52 minutes, with 26 ps more
setup slack after it.

Power, scan and clock gating
----------------------------

Tiles route on M1 to M6 and bring their supply pins out on M6. The top routes
signals up to M7 and uses M7 straps over the tiles to reach their M6 pins,
with an M8 and M9 mesh over the block. The top's own cells get the same
rails and M5 and M6 straps as a tile, and the SRAMs' M4 supply pins meet
the M5 straps. The static IR-drop limit of 3% is shared, 0.5% inside a tile
and 2.5% at the top, with at least 2 mW per SRAM. Sign-off adds the 2 mW to
each SRAM's own Liberty power on the workload, about 4.43 mW an SRAM in all,
so the drop errs on the safe side. The worst rail read 0.17% in tile run 13
and 2.49% in top run 12 (release run 4).

The top's grid is fed at the chip's bump sites over the macro, one per rail
every 50 um in both directions, with the VSS bumps 25 um from the VDD bumps
in both directions. A bump is a 16 um pad, and the M8 and M9 straps come in
VDD and VSS pairs every 10.8 um (1.6 um wide), so every pad has straps of its
own rail under it. ``make top-bumps`` writes the feed points that sign-off
uses from the top's grid.

Every flop is a scan flop. Chains stay within one clock domain and hold at
most 800 flops (700 planned). They are stitched after global placement, in
columns of equal flop count, each running down the west half of its column
and back up the east half, so that both ends lie near the north edge. The
tile has eight chains of 408 or 409 flops (3,268 flops in tile run 5). The
top's own 2,314 scan flops (top placement run 1) form four chains on ``clk``
and one of 99 flops on ``axi_clk``, and the longest holds 554 flops in top
run 4. A synchronizer's first stage is always followed by its second, and a
buffer drives each scan output port. Each tile's ``TILE_SCAN_CHAINS`` chains
leave on its north edge and are wired to top-level scan ports. The scan
shift simulation passed on tile run 5 and on all 69 chains of top run 4
(release run 1).

Clock gates (one wrapper, test enable on ``scan_en``) sit on the shadow table
entries, the active tables, the SRF rows and the tile datapath while the tile
is idle.

Clock trees
-----------

Each level's tree is built by the flow, and timing is then repaired after
the SDC is read again with the tree built, because the port budgets count
from the mean arrival at the registers. In the tile the SRF's 40 row gates
and the traceback, ACS, BMU and table gates sit on one tree from the
north-edge ``clk`` pin. The tile's registers see 231 to 325 ps of insertion
delay at SS in tile run 5, and the tile's timing views carry it. The tile
routes its clock nets on M3 and up, because with M4 and up global routing
stopped on GRT-0229 at the SRF fence. The top routes them on M4 and up,
whose resistance its tree is sized for.

Hold on short paths. A scan path from one flop's ``QN`` to the next flop's
``SI`` has no logic, so its hold slack is the budget that the cells give
less the clock skew between the two flops. At FF an SDFHx1 gives 29 to
32 ps from ``CLK`` to ``QN`` and asks for 4 to 5.5 ps of hold on ``SI``
(OpenSTA at FF on the routed tile run 5), and the SDC takes 8 ps of hold
uncertainty, which leaves about 30 - 5 - 8 = 17 ps. The 5% derates take a further tenth of the clock
delay below the last point that the two clock paths share. Two flops on
one leaf net share all but their last wire and keep about 16 ps. Two flops
under different clock gates share only the tree's first buffers, so at
about 150 ps of insertion at FF the derates alone take 15 ps, and any
skew between the gates comes on top. Release 1.0 repaired hold to 15 ps
over sign-off's margin at every stage (``HOLD_SLACK_MARGIN``), which is
the whole budget, so every scan path that left its leaf net got a buffer.
In tile run 5, 2,035 of the 2,261 buffers that the repair after the tree
inserted guard ``SI`` pins, 993 of them in the SRF, 686 in the tables and
227 in the BMU (``scripts/hold_buffers.tcl``), and on the routed tile the
median skew behind an ``SI`` buffer is 0.2 ps at FF.

Two changes follow. The tile's chains are stitched again right after the
tree (``flow/scan_order.tcl``), in the order of the clock branches, so
that neighbours on a chain share a leaf net wherever the chain's length
allows, and the chain steps from one leaf to the next where their
arrivals lie close. The counts and lengths of the chains stay as
stitched at placement (eight chains of 408 or 409 flops). And hold is
repaired to 3 ps over sign-off's margin after the tree and at global
route, and again to 3 ps on the extracted layout in the ECO rounds. The
3 ps covers the extraction, which the ECO runs as sign-off does, and the
legalization of the last repair, not the routing, which the ECO rounds
measure again. From tile run 5's placed database this took the repair
after the tree from 1,599 endpoints and 2,261 buffers to 135 and 135 in
tile run 6, and setup at that stage from +31.4 ps to +55.2 ps.

Skew between gates. A data path from one gate's registers to another's
holds while the capture branch arrives no later than the launch branch
by more than the data delay leaves. The tile's direct paths between gates
are the shadow table entries into the active copy, the configuration
registers into the shadows, and the ACS decision registers into the SRF
rows. In tile run 5 the rows' registers arrived 14 ps (mean) after the
ACS's at FF, and 680 endpoints behind the SRF's write logic had buffers.
Pulling every gate to one arrival does not help these paths, because the
derates take as much as the skew removed, and it hurts the copies into
the active tables, whose launch now comes later than their capture. So
after the tree each gate's registers, and the free registers of each leaf
net, form a group, and a group gets BUFx4 delay buffers ahead of its gate
only where it launches more paths under the 3 ps margin into other groups
than it captures from them, as many as those paths need and as the paths
that it captures can give up (``flow/balance_tree.tcl``). In tile run 6
this moved one shadow entry's gate. The tile's register arrivals after
the tree lie between 264.0 and 339.3 ps at SS and between 157.5 and
200.8 ps at FF on placement parasitics, and between 247.2 and 328.5 ps
at SS and 149.1 and 196.4 ps at FF on tile run 6's routed layout, about
as on tile run 5's (247.9 to 329.8 ps and 149.4 to 197.0 ps).

Hold buffer aim. What is left needs buffers that no clock work removes.
A chain steps between leaf nets about 300 times in a tile (35 to 87 leaf
groups a chain), and where the two leaves hang under different gates,
about a third of those steps, the derates take the budget, so about 100
buffers. The tile's input registers take one each against the ports'
0 ps minimum delay (about 30), and direct paths between gates (the
configuration registers into the shadows, and the ACS into the SRF rows
where routing moves them under the margin) perhaps 100 more. So the aim
is at most 300 hold buffers a tile. At the top the aim is at most 700
hold cells, derived under "Hold buffers at the top" below (500 at first,
which left out the ports' and the tiles' derates). Tile run 6 inserted 135 after
the tree, 45 at global route and 13 in its ECO rounds, and holds 193.

Hold repair may use the kit's delay cells, HB1xp67 to HB4xp67, which the
platform's ``*xp*`` pattern bars along with the weak gates. The flow
frees them only where hold is repaired (``MLSE_HOLD_CELLS``: after the
tree, at the tile's global route and in the ECO), so that no other repair
picks a slow cell. One HB4xp67 gives about as much hold as two BUFx2 at FF
in about 90% of their area. In tile run 8 the repair after the tree
inserted 70 delay cells where tile run 6 inserted 135 buffers, at the same
setup slack, and in the eighth top trial 627 against 1,141. The aims
above count hold cells of either kind.

Clock transition limit. Every pin of either level's clock tree (buffers,
gates, macro and register clock pins, and the clock ports) must see at
most 40 ps of transition at every corner, and both levels' SDC set it with
``set_max_transition -clock_path``. The limit was taken from the edge that
the tile's own sign-off gives its ``clk`` pin, which it drives from a BUFx4
as its port budget gives. In tile run 2, whose pin drove the tree's root
buffer directly, that edge reached the pin at 38.1 ps at SS (OpenSTA on
that run's sign-off netlist and SS parasitics), and 40 ps is the nearest
round figure above it. The top must therefore hand each tile an edge no
slower than the one the tile was signed off with. Since tile run 3 a
buffer stands beside the pin, and the edge there is 19.7 ps.

The flow repairs clock nets to 34 ps at SS after the tree, on placement
parasitics, and timing repair after the tree then works on the changed tree
in full. A net over the target is mended upstream first. Its driver gets
the next larger clock buffer while the driver's own input stays below 80%
of the target and comes from another buffer. Otherwise the half of its
loads farther from the driver, split at the median along their wider
spread, moves to a buffer of its own. A single load more than 24 um away
gets a repeater halfway, and a port that drives a clock net gets a buffer
beside it. The buffer behind a clock gate and the tree builder's delay
buffers keep their size.

Global routing reads some clock nets slower than placement did. In the
tile only pins over 38 ps are mended there, each driver once, because
every change at that stage moves the tree under a finished timing repair.
Splitting the traceback gate's root net again and again there cost 1,714
hold buffers in the trials of tile run 3. The top makes no clock edits at
global route, because every form tried there stopped OpenROAD on EST-0104
in top run 2.

Neither estimate is the routed tree. Tile run 3 still had one register
clock pin at 42.0 ps at SS once extracted, and top run 2 had 34 pins over
40 ps, the worst at 129.2 ps on an SRAM branch that the router took the
long way round the SRAMs. So both levels repair the clock once more on the
routed layout, in rounds (``flow/eco_lib.tcl``): the layout is extracted in
an OpenROAD session of its own, as sign-off extracts it, every clock pin
over 38 ps at SS is mended by the rules above (a single load farther than
45 um gets a repeater every 45 um), the level makes its own clock
corrections, the changed nets are routed, and the next round measures
again. Setup and hold are repaired after the last clock round. The tile
runs the rounds at the end of detailed routing, and the top in its ECO. A
2 ps margin under the limit is enough, because the ECO's extraction and
sign-off's read the same slews to 0.1 ps.

Routing an ECO round. A detailed routing pass over the whole tile costs
12 to 28 minutes an iteration on eight threads here, however few nets a
round changed, and it moves wires that the round did not touch, so the
arrivals that the round measured move too. Release 1.0 therefore repaired
hold in the top's ECO to 25 ps. The rounds now route only the nets they
changed (``flow/eco_route.tcl``). The database goes to an OpenROAD session
of its own, in which every other routed net within 10 um of a changed net
loses its wire and guides for the run, and obstructions repeat its
wire's shapes, so the router keeps every rule against them and leaves
them in place; the new wires come back into the flow's session
unchanged. After every pass the checker runs over small squares around
the wires routed since its last run, with every wire in place
(``MLSE_ECO_CHECK``), and its markers decide: a violation that names a
net of the round sends the nets it names to the next pass, and the wires
of every other net of the pass are kept. Where that adds no net, the
next pass also takes the nets whose wires come within 0.5 um of a
marker, further each time; after twelve passes every wire is routed
anew.

The held wires first stood in as special wires. The router then did not
hold its new wires to the corner-spacing rule (M2.S.6, M3.S.6) against
them: top run 7 left 31 such violations, each between a rerouted and a
held net, and on the tile the checks found 27, 11, 11, 7, 7 and 6 in turn
in tile run 9, which fell back to a full reroute. In a trial of 60 nets
on tile run 9's routed tile, the check found 3 with special wires, 6 with
special wires whose vias were boxes, and none with obstructions
(``runs/closure_5.rst``). The router reports end-of-line keep-out
against obstructions that the checker, with the held nets' own wires,
does not find, which is why the checker and not the router decides a
pass. With obstructions, top run 7's ECO routed 375 nets in its rounds
and its layout passed sign-off's routing check, and the tile's timing
round of tile run 10 converged in four passes over 171 nets.

On tile run 5's routed layout a round that added one buffer rerouted 6 nets in 4 minutes at four threads, left
the other 30,822 wires as they were, and moved no untouched register's
clock by more than 0.43 ps, so the ECO repairs hold to 3 ps at both
levels, as the earlier stages do.

In tile run 7 the clock rounds routed 24 and 14 nets cleanly in under six
minutes each, but a timing round of 21 hold buffers left 1 to 19
violations in each of five passes, which then routed the whole widening
set again, and the violations moved elsewhere each time
(``runs/closure_3.rst``). Keeping the clean wires is the fix for that.
The nets near a marker were first found by their outlines, which on the
tile took three violations against VSS to 442 nets, then 969 and 2,074,
and then to a full reroute (``runs/closure_4.rst``); they are now found
by their wires.

Hard macros in the way. The straight line from a clock driver to a far
load can cross a tile or an SRAM, where no cell may stand and over which
the top's clock wires do not run. In top run 3 the ECO set the repeaters
of feeder 0's SRAM clock on such a line across ``u_tile_0``, placement put
them down on both sides of the tile, and the wire between two of them went
round it at 134 ps of slew. Where the straight line crosses a hard macro,
repeaters and split buffers therefore follow the shortest path of
horizontal and vertical runs, with one or two bends, that keeps a micron
off every macro; a macro's load counts at its pin, not at its corner; and
the ECO's clock moves skip a net that a macro stands between. The tile has
no hard macro, so its flow is unchanged. In top run 4 the ECO's first
round found 5 clock nets over 38 ps (30 in top run 3), the rounds ended
after two with nothing left to do, and no clock pin of the routed top is
over 40 ps.

Tiles at the top. The tiles are the macro sinks of ``clk``, and the tree
builder delays the register tree to match their insertion delay, so that a
top register and a tile's registers see the same edge. In top run 1 the
tree builder's leaf nets for the tiles ran about 100 um along the channels
and each drove two tiles, which gave the tiles' pins 91 to 248 ps of slew
at SS. After the tree is built, each tile therefore gets a BUFx12f beside
its ``clk`` pin, between the leaf buffer and the pin, which brought the
pins to 10.3 to 10.5 ps at SS in top run 2. The tree builder and the slew
repair leave the tiles' pins at different arrivals, so BUFx4 delay buffers
ahead of each tile's BUFx12f first bring every pin to the latest pin's
arrival at SS.

A tile's registers then sit at its pin arrival plus the view's mid
insertion delay, at each corner. Release 1.0 aimed the pins at the top's
mean register arrival less that delay, or at the latest pin where that
came later, and left the top's registers where the tree builder put them.
The latest pin was already past the aim, so in top run 4 the tiles'
registers arrived 176 ps (SS) and 94 ps (FF) after the top's, and every
path from a top register into a tile needed that much more hold. Now the
side that is early gets a delay chain: the top's register tree ahead of
its root buffer (the tree builder's ``clk_regs`` tree), or every tile pin.
The chain's kinds are chosen one buffer at a time from BUFx4 in SLVT,
BUFx12f, BUFx4 and BUFx2, whichever brings the larger of the SS and FF
mismatches down most, measured again after each, because the tiles' own
trees scale from FF to SS by another ratio than any one buffer kind. We
aim for the tiles' mean register arrival within 20 ps of the top's at SS
and FF. In the top trials on tile run 6's views (runs/closure_2.rst) five
to seven buffers took the mismatch from 116 to 157 ps (SS) and 72 to 91 ps
(FF) to within 7 ps at both corners, on placement parasitics. On top run
7's routed layout (``scripts/clock_tree.sh`` on its sign-off extraction)
the tiles' registers arrive 17.0 ps after the top's at SS and 5.5 ps after
them at FF.

SRAM clocks. The SRAMs' clock pins are taken off the tree before it is
built, because the tree builder stops with a segmentation fault in
writeClockNetsToDb when they are on its macro tree with the tiles. After
the tree, each SRAM clock pin is joined, through a BUFx16f beside its 25 fF
pin, to the leaf net that feeds the nearest tile's BUFx12f. Once the
tiles and the top's registers are set, the BUFx16f moves to the ``clk``
net, driven within 45 um of it, that brings it nearest its lead without
passing it, counting the wire at 0.5 ps per um at SS. The tiles' and the
SRAMs' own buffers and delay chains are never taps, because one SRAM
hanging on another's chain made a loop in an early trial. BUFx4 delay
buffers ahead of the BUFx16f then bring the SRAM's clock to a lead of
80 ps (the flow setting ``MLSE_SRAM_CLOCK_LEAD``) over the mean arrival of
the registers that write the SRAM at SS.

The lead is sized from hold. The SRAM's view asks for 50 ps of hold at
every corner, and we estimate the shortest path into it at FF (a
register's clock-to-output and a short wire) at about 22 ps, so with the
8 ps hold uncertainty its clock must lead by at least 36 ps at FF. The
tree's delays scale by about 1.6 from FF to SS, which makes 58 ps at SS,
and 80 ps leaves a margin for the delay buffers' steps. The lead comes off
the setup slack of the paths into the SRAMs and is added to the read
paths, whose hold the SRAM's own clock-to-output covers. In top run 1 the
SRAMs were clocked with their registers, and hold repair added 3,729
buffers after the tree, where the SRAM inputs had been most of the hold
misses in the top rehearsal.

Top run 2 reached leads of 69 to 89 ps after the tree, on placement
parasitics. Global routing read the SRAM branches slower, and the lead was
not restored there, so on the routed layout the SRAM clock pins arrive at
528 to 654 ps against 610 ps for the registers' mean at SS. The repair at
global route then added 1,797 hold buffers, most of them at the feeder SRAM
inputs.

The routed layout therefore gets the lead back in the top's ECO. An SRAM
whose clock is more than 30 ps from its lead moves its BUFx16f's input to
the clock net, driven within 45 um of that buffer, that brings it nearest
the lead, counting the wire at 0.5 ps per um at SS. The delay chain left
driving nothing is taken out. On the routed layout of top run 4 the leads
are 58.9 to 83.8 ps at SS, except reorder 1's 35.6 ps, for which no clock
net within reach arrives nearer its lead.

Hold into the tiles. The top times the tiles by their Liberty views,
which in closure run 1 read the hold of a scan input into tile 1 about
10 ps more kindly than the flat netlist of both levels does: +7.6 ps at the
top against -2.2 ps flat, at FF. Release 1.0 covered it with 12 ps of
extra hold uncertainty on the tiles' ``clk`` pins in the flow's SDC. The
cause was in the views. OpenSTA's ``write_timing_model`` times the level
with the SDC's derates taken out, and the top derates a view's delay arcs
but not its setup and hold arcs, so the tile's own clock tree and input
paths lost their 5%: 6.4 to 12.7 ps of hold at FF and 9.0 to 22.3 ps at
SS on tile run 5's routed layout. ``flow/abstract.tcl`` now times every
setup and hold arc of the view again with the derates in and writes it as
a table over the clock pin's and the input's slew, so the flow-only
margin is gone. ``make handoff`` compares every tile input and output of
every tile instance, views against flat timing, at SS and FF in both
modes, and fails where a view is more than 2 ps kinder
(``flow/handoff/view_timing.sh``).

Hold out of the tiles. Release run 2's flat timing missed hold by 4.5 ps
at FF from ``u_tile_7``'s ``dec_data[0]`` into ``u_collector_7``, where the
top's sign-off found +3.4 ps through the tile's view. ``write_timing_model``
writes one clock-to-output arc an output: the latest arrival at the port's
driver, with each pin at the high end of its capacitance range, without the
tile's wire from that driver to the port, and at zero clock slew. The
kit's pins take less capacitance on early paths (0.48 against 0.60 fF at
BUFx2's input, 0.43 against 0.71 at HB4xp67's), so the early
arrival through the tile's own tree and output is 10 ps (FF) to 21 ps (SS)
earlier than the arc, and the top timed hold on the arc. The view writer
now times each output again at the port, over three clock slews and seven
loads, and writes the latest and the earliest arrivals as two arcs (the
second with an ``sdf_cond`` of its own, since OpenSTA otherwise keeps only
the first timing group between two pins). On the same layouts with those
views, the view's hold at ``dec_data[0]`` is -4.6 ps against flat timing's
-4.5 ps. For the same reason each input's capacitance is now a range, from
its load pins' least to its net's most, and each input has a transition
limit (below). Each output has a load limit: the load at which its latest
arrival has grown by the 40 ps that the tile budget above gives the wire
and buffer beyond a tile port. It keeps the top's wire beyond a tile
output as short as the budget plans, which the views' lumped-load tables
also need: behind a 37 fF net they read up to 4.5 ps kind on setup against
flat timing.

Transition into the tiles. The tile is signed off with a BUFx4 driving
each input, and the first views gave the inputs no transition limit, so
the top drove some over about 300 um of unbuffered wire: in release run 2
flat timing found 50 pins just inside five tiles over the kit's 320 ps at
SS, the worst 1,459.9 ps, none of which either level's sign-off sees. Each
input's limit is now the port slew at which the cells behind it reach
320 ps, from the same tile session that times the check arcs (308 to
320 ps on tile run 10), and ``scripts/flat_timing.sh`` fails on any pin
over its transition or capacitance limit in the flat netlist.

Hold buffers at the top. Top run 4 holds 7,124 hold buffers, 4,063 from
the base flow and 3,061 from the ECO's timing passes, which repair hold to
a 25 ps margin because every full reroute moves the arrivals by some ps.
Counted by the pins they guard (``scripts/hold_buffers.tcl``), 3,410 sit
on scan paths into the top's own flops (``SI``), 3,149 before other logic,
975 before ``D`` pins, 737 before the tiles' ``scan_in`` and 212 before the
SRAMs, a buffer counting once for each kind it reaches. The chains
stitched before the tree, the 15 ps repair margin and the tiles' late
arrival are fixed as described above. In the top trials on tile run 6's
views the repair after the tree then left 24 buffers on ``SI`` pins, but
still inserted 1,575 to 1,739 (``runs/closure_2.rst``), because the top's
own registers arrived over 535 to 649 ps at SS as the tree builder left
them, and over about 200 ps once the slew repair had put repeaters on the
long branches.

Most of that spread lies between units, not inside a leaf net (within a
leaf the registers lie within 1.5 ps of each other). The tree builder
balances its own model of wires and buffers, and at the top its buffers
must move off the tiles and SRAMs, so whole branches come out early: the
output stage and half the collectors at about 540 ps against the readers
at about 635 ps. So once the slew repair has run, the register tree is
levelled bottom up (``flow/level_tree.tcl``). Registers that share a net
with more of the tree first get a buffer of the net's driver kind, so
that every branch is a buffer. Then, from the leaves up, every branch
whose registers' mean arrival at SS lies 12 ps or more before its latest
sibling's gets a short chain of BUFx12f, BUFx4 in SLVT and BUFx4, the mix
whose delays add up nearest the difference, and the pass is made twice,
measured again at every level. The chain of the register tree ahead of
its root then moves the levelled tree as a whole to meet the tiles. In
the seventh top trial this took the registers from 566 to 733 ps to 724
to 753 ps at SS (356 to 480 ps to 455 to 488 ps at FF) with 147 delay
buffers, and the repair after the tree inserted 1,141 hold buffers
against 1,575 in the sixth trial.

What is left is mostly set by the ports and the clock crossing, not by
skew. An input port's hold is timed from the register that the SDC takes
as the clock's mean arrival (``-reference_pin``), and the path from the
clock port to that register gets no reconvergence credit against the
capturing register's, so the 5% derates take about a tenth of the top's
insertion delay (42 ps of 420 ps at FF) on every input, before the 8 ps
uncertainty and the flop's hold. The 33 sample inputs took 237 buffers in
the seventh trial, and the AXI4-Lite inputs and the paths between
``axi_clk`` and ``clk``, which carry 28 ps of hold uncertainty, about 500
more. Top run 7, with the delay cells, holds 659 hold cells on its routed
layout, against 7,124 in top run 4.

The top's aim follows from the hold budget of a path whose launch and
capture clocks part at some point of the tree: the capturing register's
hold time (about 5 ps at FF), the 8 ps uncertainty, and the derates on the
two clock paths below that point (5% early on the launch side and 5% late
on the capture side), against the launching register's clock-to-output
(about 30 to 35 ps for SDFHx1 at FF) and the path's own delay. The top's
registers see about 470 ps of insertion at FF and their branches part
about 135 ps below the port, so two registers on different branches carry
about 0.05 x 2 x 335 = 33 ps of derate, and a direct register-to-register
path between them, such as a shift register step or a scan step, is
10 to 20 ps short: one delay cell each. A path from an input port has no
common clock path with its reference register (about 47 ps of derate at
FF), a tile's output is timed by its view with the tile's tree inside the
fixed clock-to-output arc, so only the top's part of the common path is
credited, and paths between ``clk`` and ``axi_clk`` carry 28 ps of hold
uncertainty. Counted by what drives each chain (``scripts/hold_buffers.tcl``,
``HOLD source``) on top run 7's routed base (561 hold cells before its
ECO), at FF:

.. list-table::
   :header-rows: 1

   * - Group
     - Paths
     - Hold cells
     - Aim
   * - input ports: 33 sample and 65 AXI4-Lite bits, 69 scan inputs and
       ``scan_en``
     - about 47 ps of derate, 8 ps, hold time, less the port's buffer and wire
     - 91, 68 and 35
     - 2 a sample bit, 1 an AXI4-Lite bit and a scan input: 200
   * - the tiles' outputs (``cfg_rd_data``, ``dec_data``) into top registers
     - the top's derates on both branches and the view's fixed arc
     - 94
     - 1 to 2 a bit: 100
   * - register to register in ``clk``, branches parting high in the tree
       (the readers' lanes, scan steps, collectors)
     - about 33 ps of derate against 30 to 35 ps of clock-to-output
     - 214 (163 from the readers)
     - 250
   * - between ``axi_clk`` and ``clk`` (configuration bus, AXI4-Lite slave)
     - 28 ps of hold uncertainty on top of the derates
     - 59
     - 100
   * - added by the ECO on the routed wires
     - the same groups, measured on extracted wires
     - 40 in top run 7
     - 50

So the aim at the top is at most 700 hold cells. It would fall further
only by changing a budget: reference registers for the inputs that share
more of the tree with the input registers, or a register tree that parts
lower, which the floorplan (tiles and SRAMs between the top's units)
does not allow.

``axi_clk``. The small ``axi_clk`` tree would arrive several hundred ps
before ``clk`` at the registers (537 ps in the top rehearsal), and the two
clocks are timed as synchronous, so a delay chain at the ``axi_clk`` port
makes up the difference. We aim for mean register arrivals within 15 ps of
each other at SS and at FF on the routed layout. A chain of one kind of
buffer cannot do both, because a buffer's delay grows by 1.6 to 1.9 times
from FF to SS, while the ``clk`` tree, part of whose delay is wire, grows by
less. In top run 1 ``axi_clk`` came out 73 ps late at SS and 1.5 ps early
at FF. The chain therefore draws on BUFx4 in SLVT (1.63), BUFx12f (1.71),
BUFx4 (1.79) and BUFx2 (1.93) in LVT. It is built after the tree on
placement parasitics: the mix of kinds whose table delays bring the larger
of the two mismatches lowest, with the chain's length free, is set as a
whole and measured again, up to three times, and single adds or swaps of
one buffer then finish it. Release 1.0 chose every buffer one at a time,
which stopped where no single buffer helped both corners: in the sixth
top trial it left ``axi_clk`` 18.9 ps late at SS and 22.2 ps early at FF,
where three buffers more, 25 of them SLVT, met both. In the seventh trial
the whole mix (27 SLVT BUFx4, three BUFx12f and one BUFx4) left 0.0 ps at
SS and 1.0 ps at FF. A swap changes neither the chain's nets nor their
wires, so the top's ECO sets the chain's mix again on the extracted
layout, with its length kept. In top run 4 the mean ``axi_clk`` register
arrival is 6.5 ps after ``clk``'s at SS and 5.3 ps before it at FF. The
20 ps that ``axi_clk`` may stand apart from
``clk`` at the ports is the only allowance between the clocks in the SDC.

Port registers. Sign-off holds each clock's registers on port paths within
5% of the period (58.8 ps for ``clk``) of their mean arrival at every
corner. In top run 2 the slew repair after the tree had strung eight
buffers in a row along the north-west strip, and the configuration bus's
scan-head registers at its end arrived 73 ps after the mean at SS. The
top's ECO swaps the LVT clock buffers on such a register's branch for SLVT
ones, one at a time and measured after each, while the register is more
than 40 ps late, leaving alone any buffer whose subtree reaches a tile or
an SRAM. A register still more than 50 ps from the mean moves to a nearby
clock net whose sinks arrive nearer the mean.

Leaf clusters at the top hold at most 12 sinks within 20 um, because the
registers lie in long thin strips beside the tiles.

Schedule constants
--------------------

.. include:: schedule.rst
