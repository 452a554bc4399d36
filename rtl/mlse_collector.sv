// Decision collector of one tile: gathers the four emissions of a group
module mlse_collector
  import mlse_pkg::*;
(
  input  logic        clk,
  input  logic        core_reset,
  input  logic        tile_dec_valid,
  input  logic [11:0] tile_dec_data,
  input  logic        capture,
  input  logic [1:0]  emission,
  output logic [47:0] word
);

  // Pipeline from the tile
  logic [PIPE_FROM_TILE:1] valid_pipe;
  logic [11:0]             data_pipe [1:PIPE_FROM_TILE];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= PIPE_FROM_TILE'({valid_pipe, tile_dec_valid});
    end

    data_pipe[1] <= tile_dec_data;
    for (int stage = 2; stage <= PIPE_FROM_TILE; stage++) begin
      data_pipe[stage] <= data_pipe[stage-1];
    end
  end

  // Group word
  // Emissions come newest first, so emission e holds steps 16g+12-4e and up.
  always_ff @(posedge clk) begin
    if (capture) begin
      case (emission)
        2'd0: word[47:36] <= data_pipe[PIPE_FROM_TILE];
        2'd1: word[35:24] <= data_pipe[PIPE_FROM_TILE];
        2'd2: word[23:12] <= data_pipe[PIPE_FROM_TILE];
        default: word[11:0] <= data_pipe[PIPE_FROM_TILE];
      endcase
    end
  end

  // Checks start with the first core reset. The flag feeds only the checks, and a
  // gate-level run with random flop values would otherwise arm them before
  // the first reset, so it starts low in simulation. A random start can also
  // leave short pulses in the reset controller's delay line, so the flag
  // waits for core_reset to stay high longer than that line.
  /* verilator lint_off PROCASSINIT */
  logic checks_on = 1'b0;
  logic [3:0] reset_run = '0;

  always_ff @(posedge clk) begin
    if (!core_reset) reset_run <= '0;
    else if (reset_run != '1) reset_run <= reset_run + 4'd1;
    if (core_reset && reset_run >= 4'(CORE_RESET_DELAY)) checks_on <= 1'b1;
  end
  /* verilator lint_on PROCASSINIT */

  // The tile's dec_valid is not used, only checked against the schedule.
  always_ff @(posedge clk) begin
    if (checks_on && !core_reset) begin
      assert (valid_pipe[PIPE_FROM_TILE] == capture) else $error("tile emission off the collector schedule");
    end
  end

endmodule
