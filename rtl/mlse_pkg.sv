// Schedule, sizes and latency of Doronicum-MLSE
package mlse_pkg;

  // Tile: survivor file and traceback
  localparam int SRF_DEPTH = 40;
  localparam int SRF_ROW_BITS = $clog2(SRF_DEPTH);

  // Edges from the smp_first capture (T) to the ACS update of window step 0.
  localparam int TILE_ACS_EDGE = 4;

  // Edges from the ACS update of step K to the first registered row read.
  // Row K itself is taken from the ACS decision register, not from the SRF.
  localparam int TRACE_READ_LAG = 1;

  // A trace needs rows K down to K-L-14 and reads four per edge while the
  // ACS overwrites one per edge, so its last row survives only if
  // depth >= 16 + TRACE_READ_LAG + L + L/4.
  function automatic int convergence_depth(int depth);
    int length = 4;
    for (int candidate = 8; candidate <= 32; candidate += 4)
      if (16 + TRACE_READ_LAG + candidate + candidate / 4 <= depth)
        length = candidate;
    return length;
  endfunction

  localparam int CONVERGENCE_DEPTH = convergence_depth(SRF_DEPTH);

  // Group 1 starts at K = 31 + L, and its first emission follows L/4 + 1
  // edges after the first row read.
  localparam int TILE_DEC_OFFSET = TILE_ACS_EDGE + 31 + CONVERGENCE_DEPTH + TRACE_READ_LAG
                                   + CONVERGENCE_DEPTH / 4 + 1;
  localparam int TILE_SCAN_CHAINS = 8;

  // Top: pipeline depths between units
  // Feeders sit at the west end and the reorder SRAMs at the east end of a
  // 470 um outline, so sample and decision paths cross up to 450 um. Two
  // stages keep every segment near 150 um. The configuration bus gets a
  // third stage because it also fans out from the north-west corner to all
  // eight tiles, and the read-back and tile reset paths match it.
  localparam int PIPE_TO_TILE = 2;
  localparam int PIPE_FROM_TILE = 2;
  localparam int CFG_PIPE = 3;

  // Top: schedule
  // Times are stream edges. Edge n is the clk edge at which the input flops
  // capture stream cycle n, and the scheduler counts from stream cycle -4.
  localparam int STREAM_LEAD_CYCLES = 4;

  // Window w is issued at edge 16w. This stays fixed, because the feeder
  // phases (writes on even edges, reads on odd edges) are laid out against it.
  localparam int WINDOW_ISSUE_OFFSET = 0;

  // The feeder reader drives smp_first from its own flop at 16w + 3.
  localparam int WINDOW_START_OFFSET = WINDOW_ISSUE_OFFSET + 4 + PIPE_TO_TILE;

  // Edge after which emission 0 of group 1 of window 0 leaves the last
  // collector pipeline stage.
  localparam int COLLECT_OFFSET = WINDOW_START_OFFSET + TILE_DEC_OFFSET + PIPE_FROM_TILE;

  // The collector holds the word one edge after emission 3, and slot A
  // writes on the next edge. Slot B (tiles 2, 3, 6 and 7) writes one later.
  localparam int REORDER_WRITE_OFFSET = COLLECT_OFFSET + 5;
  localparam int REORDER_SLOT_B_DELAY = 1;

  // Group 4 is written 48 edges after group 1 but read only 12 after it, so
  // the first read waits for that, for slot B, for one edge after the
  // write, and for the word and dec_data registers of the output stage.
  localparam int OUTPUT_STAGE_DEPTH = 2;
  localparam int LATENCY = REORDER_WRITE_OFFSET + REORDER_SLOT_B_DELAY + 3 * 12 + 1
                           + OUTPUT_STAGE_DEPTH;
  localparam int OUTPUT_READ_OFFSET = LATENCY - OUTPUT_STAGE_DEPTH;

  // Top: configuration and swap
  localparam int CLK_PER_AXI = 2;
  localparam int CFG_DETECT_CYCLES = 2;

  // The hold-off ends on the edge at which the last tile of a roll-out loads
  // its active tables, counted from that window's issue.
  localparam int SWAP_RELEASE_CYCLES = WINDOW_START_OFFSET - WINDOW_ISSUE_OFFSET + 1;

  // axi_clk cycles from a read handshake to the rdata load: CFG_PIPE stages
  // out, two tile cycles, CFG_PIPE stages back, then the next axi_clk edge.
  localparam int READ_WAIT_CYCLES = CFG_PIPE + 2;

  // Top: resets
  localparam int SYNC_STAGES = 2;

  // clk cycles from a core status change to the last AXI handshake that can
  // still follow it (the axi_clk status flop, then the ready flop).
  localparam int AXI_STATUS_CYCLES = 2 * CLK_PER_AXI;

  // The last write accepted before ready drops must leave the top's
  // configuration pipeline before the core reset clears the top.
  localparam int CORE_RESET_DELAY = AXI_STATUS_CYCLES + CFG_DETECT_CYCLES + CFG_PIPE - 1;

  // Top: timing at the ports
  // These state the port timing for the testbench and have no load in the RTL.
  /* verilator lint_off UNUSEDPARAM */

  // A swap whose write handshake falls on edge h applies from the first
  // window w with 16w + WINDOW_ISSUE_OFFSET >= h + SWAP_DETECT_CYCLES.
  localparam int SWAP_DETECT_CYCLES = CFG_DETECT_CYCLES + 1;

  // If rst_n rises just after clk edge e, stream cycle 0 is captured at edge
  // e + RESET_TO_STREAM_CYCLES.
  localparam int RESET_TO_STREAM_CYCLES = SYNC_STAGES + CORE_RESET_DELAY + STREAM_LEAD_CYCLES + 1;

  // The synchronizer, reset delay, tile reset pipeline and the tile's own
  // input flop start in any state, so the reset must fill them before the
  // one-cycle clear counts. The AXI reset has one flop after its synchronizer.
  localparam int MIN_CORE_RESET_CYCLES = SYNC_STAGES + CORE_RESET_DELAY + CFG_PIPE + 2;
  localparam int MIN_AXI_RESET_CYCLES = SYNC_STAGES + 2;
  /* verilator lint_on UNUSEDPARAM */

  // Top: scan
  localparam int TOP_CORE_SCAN_CHAINS = 4;
  localparam int TOP_AXI_SCAN_CHAINS = 1;
  localparam int TOP_SCAN_CHAINS = 8 * TILE_SCAN_CHAINS + TOP_CORE_SCAN_CHAINS + TOP_AXI_SCAN_CHAINS;

endpackage
