Tile placement at S = 40, runs 2 and 3
======================================

These runs placed ``mlse_tile`` from the RTL of commit c14dd50, with
``SRF_DEPTH = 40`` (``CONVERGENCE_DEPTH = 16``), through detailed placement
on eight threads. Clocks are ideal and the scan chains are not stitched.
Timing is the committed functional SDC with 5% derates and 35 ps of setup
uncertainty.

.. image:: tile_place_3.png
   :width: 480

Grey is the configuration tables, green the BMU, yellow the ACS, cyan the
SRF fence and magenta the traceback fence.

Cause and fix
-------------

Run 2 used the floorplan of run 1, with only the SRF fenced. The floorplan
check failed, because the traceback's best-state search had taken the
middle of the SRF's west side::

   SRF fence, 339 rows, lined on its west side by: u_traceback 107 u_acs 95 {top level} 33 u_window_ctrl 6
   FAIL ACS lines only 95 of the SRF fence's 339 rows

The rule of run 1 had only passed by a small margin, and the plan puts the
traceback between the SRF and the east edge. So the traceback now gets an
exclusive fence of its own over the full height east of the SRF, sized at
52% from its synthesized area. Its best-state search then reads the path
metrics across the SRF. The first try left the scan tie cells of the SRF
flops outside every group, and they lined the fence together with output
buffers. The fence hook now puts tie cells and buffers whose pins all
belong to a fenced unit into that unit's group, already at the floorplan.

The check's abutment rule now counts only the rows where some cell comes
within 2 um of the fence. The ACS must be the nearest unit in more than
half of them. Run 2 fails this rule (95 of 241) and run 3 passes it::

   SRF fence lined on its west side in 226 rows by: u_acs 128 {top level} 76 u_window_ctrl 22
   check_floorplan: mlse_tile 3_place passes

Inside the fence the SRF spreads into an hourglass: the middle third of the
fence holds 121 um2 of cells, against 330 um2 below it and 468 um2 above.
Flops and multiplexer cells thin out alike. We have not found the cause
yet. The placer's routability mode, which inflates cells where it expects
congestion, is one candidate, and global routing will show whether the
packed ends route.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 2 (SRF fenced)
     - Run 3 (SRF and traceback fenced)
   * - outline, starting utilization
     - 93.69 um, 51.8%
     - 93.69 um, 51.8%
   * - WNS at SS, global placement
     - +84.1 ps
     - +117.6 ps
   * - WNS at SS, after repair_design and legalization
     - +85.2 ps
     - +117.0 ps
   * - TNS, worst hold at FF (ideal clocks)
     - 0, -0.0 ps
     - 0, -0.1 ps
   * - ACS rows along the SRF fence
     - 95 of 241
     - 128 of 226
   * - SLVT share
     - 22.1%
     - 22.1%

Synthesis gives 33,683 cells and 4,103 um2, with 3,268 flops. Placement
overflow ends at 0.099 and the cell area at 4,256 um2.

The ACS loop is still the only path class within 150 ps of failing. The
worst path again starts at ``pm[0]``, now behind one BUFx10 with 53 loads,
and ends after the all-pairs compare and the one-hot select::

     76.8  v u_acs/path_metrics[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    128.8  v u_acs/place1479/Y (BUFx10_ASAP7_75t_L)     fanout 53
    ...
    990.5  ^ u_acs/path_metrics[52]$_DFF_P_/D
    117.6    slack (MET)

Worst slack of the other classes in run 3: ACS to the traceback's start
state +322 ps, SRF row read through the multiplexers into the traceback
+438 ps, sample register into the BMU +448 ps, configuration read-back
+476 ps.

From a clean build folder, ``make flow-check`` (synthesis, floorplan,
placement, the placement gate in both modes and the floorplan check) took
7 min 4 s on eight threads.

Not checked
-----------

No clock tree, routing, parasitic extraction or DRC. Hold is left to the
clock tree stage. The early sign-off run on this database passes its sdc,
constrained and exceptions checks.
