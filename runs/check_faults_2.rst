Own checks against planted faults, run 2
========================================

The floorplan check (``flow/check_floorplan.tcl``), which CI runs on both
placed levels, held the scan chains only by their mean: it failed when a
level's scan flops exceeded 800 times its chains. At the top, where the
``clk`` flops are split evenly over four chains and the ``axi_clk`` flops
form a fifth, the four ``clk`` chains could each pass 800 flops while the
level still fitted five chains of 800, and only sign-off would see it.

The check now traces each of the level's own chains from its ``scan_in``
port, ``QN`` to ``SI`` through buffers and inverters, to its ``scan_out``
port, and fails on any chain over 800 flops, on a chain that branches,
loops or ends anywhere but a port, and on scan flops that no chain
reaches. A chain whose port leads into a tile is the tile's and is
skipped at the top.

The bad input (``tests/faults/scan_chains_joined.tcl``) appends the chain
of ``scan_in[1]`` to that of ``scan_in[0]`` in the placed tile and feeds
``scan_out[1]`` from ``scan_in[1]``. The tile keeps its 3,268 scan flops on
eight chains, within 8 x 800, but its first chain holds 817. We ran
``scripts/check_faults.sh tile_scan_chains_joined`` on tile run 13's
placed database (release run 4, commit 1272174), and the floorplan check
of commit 1272174, before the change, on the same bad input:

.. code-block:: text

   input                      result   time s  line seen
   clean                      passes      166  check_floorplan: mlse_tile 3_place passes
   tile_scan_chains_joined    caught      153  FAIL chain from scan_in[0] holds 817 flops, at most 800
   FAULTS PASS: 1 faults caught, their checks pass on the clean copy

   clean tile, new check      chain scan_in[0]: 408 flops to port scan_out[0]
                              ... (408 and 409 flops on each of the eight)
                              3268 scan flops, 3268 of them on 8 chains of the level's own
   bad input, new check       chain scan_in[0]: 817 flops to port scan_out[0]
                              chain scan_in[1]: 0 flops to port scan_out[1]
   bad input, old check       3268 scan flops on 8 chains of the level's own
                              check_floorplan: mlse_tile 3_place passes

The top's chains were first traced by the new check in release run 4's
``make top-check`` (section "Floorplan check at the top" of
``runs/release_4.rst``).
