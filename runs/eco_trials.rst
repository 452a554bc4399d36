ECO rounds on extracted wires, trials
=====================================

Top run 2 left the clock at the top where global-route estimates had put
it: 34 clock pins over the 40 ps limit at SS, three port registers of the
configuration bus 73 ps after their clock's mean (sign-off allows 58.8),
and ``axi_clk`` 62 ps late at SS. Tile run 3 left one pin at 42.0 ps. None
of that can be judged before the wires exist, so the corrections moved to
rounds on the routed database (``flow/eco_lib.tcl``): extract, repair the
clock pins over 38 ps, let the level move what it needs, route, and
measure again. The tile runs the rounds after detailed routing, the top in
its ECO variant. Trials ran on the layouts of tile run 3 and top run 2
(runs.csv, eco_trial_1 to 11, the first four on drafts of commit bc0d5c7).

Extraction in the same session. The first form extracted with
``extract_parasitics`` in the ECO's own session. The slews it read agreed
with sign-off's to the tenth of a ps (129.2 ps on the worst SRAM branch at
SS in both), but detailed routing afterwards met the routed wires as
hundreds of thousands of violations (574,342 at 70% of the first pass on
the tile, where 10 nets had changed) and stopped the top with a
segmentation fault. Extraction now runs in a session of its own
(``flow/extract.tcl``) on the database written for it, and the tile's
first round then routed clean::

   [INFO FLW-0971] eco_clock_slew_0: 0 buffers resized, 1 inserted, 0 clock nets still over 36 ps
   [INFO FLW-0961] eco clock_0: 10 nets rerouted
   [INFO DRT-0199]   Number of violations = 643.
   ...
   [INFO DRT-0199]   Number of violations = 0.

Port registers. The flow's SDC leaves ``scan_en`` free, and tracing port
paths from it reached all 2,215 ``clk`` registers, of which one trial
moved 460. Left out with the resets, the trace finds the 54 that sign-off
counts. The three that fail (two scan-head registers of the configuration
bus and one of feeder reader 0, +74 to +78 ps at SS) sit at the end of a
branch of eight buffers in a row, which the slew repair after the tree
strung along the north-west strip. No net within 45 um arrives much
earlier. Moving them to the best one, even with the early output registers
moved later to raise the mean, left them at +58.8 ps once routed (the
limit is 58.8), because the new wire added 36 ps that the estimate had not
counted. Swapping the buffers of their branch from LVT to SLVT does better
and needs no routing, since the nets stay as they are and every swap is
measured on the extracted wires: 11 swaps brought them to +38.5 ps.

Routing the changed nets only. Top run 2's own ECO had ended detailed
routing with 93 violations (36 shorts, the rest spacing and end-of-line),
which it did not check, and sign-off's DRC, on 198 of the die's 987
windows, did not meet them. Every trial at the top that routed only the
changed nets stalled the same way, at 203 and then 170 violations, almost
all shorts and spacing between clock nets with their doubled spacing and
signal nets, in the channel at y = 98 um and beside the configuration bus.
The ECO now counts the violations after each pass and fails if any are
left. At the top every wire is routed anew after each round, from a fresh
global route, which the base flow does in about ten minutes with none
left.

axi_clk. Swapping single buffers in the chain stopped 17 ps from the aim,
because no one swap improved both corners. Choosing the whole mix of kinds
at once (14, then 17, of the 23 buffers as BUFx4 in SLVT) brought the
mismatch from -62.4 ps at SS and -2.0 ps at FF to -7.2 and +9.0 ps on
extracted wires, before routing.

SRAM clocks. The repeaters that the slew repair put on the SRAMs' long
clock branches made them later each round: in trial 9 feeder 0's SRAM
ended 206 ps after its launching registers at SS (the plan wants it 80 ps
ahead), and that trial also ended with five clock nets over 40 ps, four of
them on SRAM branches, and hold 27 ps short after its one timing pass,
because the 341 hold buffers it added were placed on estimates of their
own wires. The SRAM's clock buffer now moves to the clock net nearby that
gives its lead, the chain left driving nothing is taken out (23 buffers in
trial 11), and timing gets a second pass where it still fails. Deleting
the chain while the incremental global route followed the nets crashed
OpenROAD in addDirtyNet, so it waits until that route has ended.

Hold in the ECO. Routing every wire anew moves the clock arrivals by some
ps, and trial 11's hold repair, aimed at 5 ps, ended 22.9 ps short at the
tiles' scan inputs (``u_tile_1/scan_in[5]``, whose view asks for 172 ps of
hold at SS). The top now repairs hold to 25 ps in up to three passes, and
the ECO's repair takes the level's buffer limit as the base flow does
(``-max_buffer_percent 60`` at the top). In the closure run the first
pass inserted 185 buffers against 2,603 endpoints short of the margin
with or without that limit, and the routed result was then 5.7 ps short
(``runs/closure_1.rst``).
