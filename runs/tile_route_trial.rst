Tile clock tree and global route, trial 1
=========================================

This trial took the placed tile of tile run 3 (commit 221d3da, S = 40)
through the flow's stock clock-tree and global-route steps, with no hooks
of our own after placement, to see what the first full pass must handle.
It stopped in global routing. The placement is the one pictured in
``tile_place_3.png``.

Clock tree. The tree was built (35 buffers on the main branch, three
levels), and repair after it then reported the worst setup path at an
input register::

   Iteration | Resized | Buffers | ... |   WNS    |    TNS    | Endpoint
         230 |       2 |      76 | ... | -307.786 | -8610.225 | sample_q[2]$_DFF_P_/D

The tile's port budgets are written with ``at_mean_arrival``, which gives
``-clock clk`` before the tree and a reference pin after it. The stock step
does not read the SDC again once the tree exists, so the inputs were timed
against an ideal clock while the registers saw the tree's latency. The fix
is the one the constraints expect: set ``SKIP_CTS_REPAIR_TIMING``, and in a
post-tree hook set ``clock_tree_built``, read the SDC again and repair
timing there.

Global route. FastRoute stopped on one gcell edge::

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (113, 39) usage=2608 limit=2600

The edge lies about 61 um from the west edge and 21 um from the south edge,
on the west side of the SRF fence, where the ACS's decision bits, the path
metrics to the traceback's best-state search and the fence's own cells
meet. Placement had already shown the SRF's cells bunched at the top and
bottom of the fence. The next run should read the congestion map at this
spot before changing layer adjustments or the fence.

Not reached: detailed routing, parasitics, hold repair and everything
after them.
