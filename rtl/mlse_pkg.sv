// Schedule, sizes and latency of Doronicum-MLSE
package mlse_pkg;

  // Tile: survivor file and traceback
  localparam int SRF_DEPTH = 48;
  localparam int TRACE_READ_LAG = 0;
  localparam int CONVERGENCE_DEPTH = 20;
  localparam int TILE_DEC_OFFSET = 0;
  localparam int TILE_SCAN_CHAINS = 8;

  // Top: pipeline depths between units
  localparam int PIPE_TO_TILE = 2;
  localparam int PIPE_FROM_TILE = 2;
  localparam int CFG_PIPE = 3;

  // Top: schedule
  localparam int WINDOW_START_OFFSET = 0;
  localparam int LATENCY = 0;

  // Top: resets
  localparam int CORE_RESET_DELAY = 0;
  localparam int MIN_CORE_RESET_CYCLES = 0;
  localparam int MIN_AXI_RESET_CYCLES = 0;

  // Top: scan
  localparam int TOP_CORE_SCAN_CHAINS = 4;
  localparam int TOP_AXI_SCAN_CHAINS = 1;
  localparam int TOP_SCAN_CHAINS = 8 * TILE_SCAN_CHAINS + TOP_CORE_SCAN_CHAINS + TOP_AXI_SCAN_CHAINS;

endpackage
