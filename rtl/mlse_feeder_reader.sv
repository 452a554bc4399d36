// Feeder reader for the two tiles of one feeder SRAM. Each tile has its own
// phase counter, started by the scheduler, that reads one word every eight
// cycles and shifts it out one sample per cycle behind smp_first. The even
// tile of window w reads word i at stream edge 16w+3+8i. The odd tile reads
// at 16w-1+8i, four cycles before it needs the word, into a holding
// register, so neither read meets the other or a write, which always falls
// on an even edge.
module mlse_feeder_reader
  import mlse_pkg::*;
(
  input  logic        clk,
  input  logic        core_reset,
  input  logic [1:0]  reader_start,
  input  logic [1:0]  window_issue,
  input  logic        issue_swap,
  input  logic        start_segment,
  input  logic        write_enable,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data,
  output logic        sram_ce,
  output logic        sram_we,
  output logic [6:0]  sram_addr,
  output logic [63:0] sram_wdata,
  input  logic [63:0] sram_rdata,
  output logic [1:0]  tile_valid,
  output logic [1:0]  tile_first,
  output logic [1:0]  tile_swap,
  output logic [1:0][7:0] tile_data
);

  localparam int WINDOW_WORDS = 14;
  localparam int WINDOW_STEPS = 112;

  logic [1:0] read_request;
  logic [6:0] read_addr [2];

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    localparam int LEAD = 8 * lane;
    localparam int EARLY = 4 * lane;

    // Phase counter
    // It rests at 127 between windows, where no decode below matches.
    logic [6:0] phase;
    logic       segment;
    logic       swap;

    always_ff @(posedge clk) begin
      if (core_reset) begin
        phase <= 7'h7f;
      end else if (reader_start[lane]) begin
        phase <= '0;
      end else if (phase != 7'h7f) begin
        phase <= phase + 7'd1;
      end

      if (reader_start[lane]) segment <= start_segment;
      if (window_issue[lane]) swap <= issue_swap;
    end

    // Word reads
    logic [3:0] word;
    logic       read_now;
    logic       load_now;
    logic       first_now;
    logic       step_now;

    assign word = phase[6:3];
    assign read_now = phase[2:0] == 3'(LEAD - EARLY) && word < 4'(WINDOW_WORDS);
    assign load_now = phase[2:0] == 3'd2 && word - 4'(lane) < 4'(WINDOW_WORDS);
    assign first_now = phase == 7'(LEAD + 1);
    assign step_now = phase >= 7'(LEAD + 2) && phase < 7'(LEAD + 2 + WINDOW_STEPS);

    always_ff @(posedge clk) begin
      if (core_reset) begin
        read_request[lane] <= 1'b0;
      end else begin
        read_request[lane] <= read_now;
      end
      read_addr[lane] <= {segment, 6'(word) + 6'(LEAD)};
    end

    logic [63:0] source;

    if (lane == 0) begin : g_direct
      assign source = sram_rdata;
    end else begin : g_hold
      logic [63:0] hold;

      always_ff @(posedge clk) begin
        if (phase[2:0] == 3'd6 && word < 4'(WINDOW_WORDS)) hold <= sram_rdata;
      end

      assign source = hold;
    end

    // Sample shifter
    logic [7:0]  sample;
    logic [55:0] shift;
    logic        valid;
    logic        first;
    logic        first_swap;

    always_ff @(posedge clk) begin
      if (load_now) begin
        sample <= source[7:0];
        shift <= source[63:8];
      end else begin
        sample <= shift[7:0];
        shift <= shift >> 8;
      end

      if (core_reset) begin
        valid <= 1'b0;
        first <= 1'b0;
        first_swap <= 1'b0;
      end else begin
        valid <= step_now;
        first <= first_now;
        first_swap <= first_now && swap;
      end
    end

    // Pipeline to the tile
    logic [2:0] strobe_pipe [1:PIPE_TO_TILE];
    logic [7:0] data_pipe [1:PIPE_TO_TILE];

    always_ff @(posedge clk) begin
      if (core_reset) begin
        for (int stage = 1; stage <= PIPE_TO_TILE; stage++) begin
          strobe_pipe[stage] <= '0;
        end
      end else begin
        strobe_pipe[1] <= {first_swap, first, valid};
        for (int stage = 2; stage <= PIPE_TO_TILE; stage++) begin
          strobe_pipe[stage] <= strobe_pipe[stage-1];
        end
      end

      data_pipe[1] <= sample;
      for (int stage = 2; stage <= PIPE_TO_TILE; stage++) begin
        data_pipe[stage] <= data_pipe[stage-1];
      end
    end

    assign tile_valid[lane] = strobe_pipe[PIPE_TO_TILE][0];
    assign tile_first[lane] = strobe_pipe[PIPE_TO_TILE][1];
    assign tile_swap[lane] = strobe_pipe[PIPE_TO_TILE][2];
    assign tile_data[lane] = data_pipe[PIPE_TO_TILE];
  end

  // SRAM port
  assign sram_ce = write_enable || (|read_request);
  assign sram_we = write_enable;
  assign sram_addr = write_enable ? write_addr : read_request[1] ? read_addr[1] : read_addr[0];
  assign sram_wdata = write_data;

  // Checks start with the first core reset. The flag feeds only the checks, and a
  // gate-level run with random flop values would otherwise arm them before
  // the first reset, so it starts low in simulation.
  /* verilator lint_off PROCASSINIT */
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (core_reset) checks_on <= 1'b1;
  end
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (checks_on && !core_reset) begin
      assert (!(write_enable && read_request[0]) && !(write_enable && read_request[1]) && !(&read_request)) else $error("feeder port has two requests in one cycle");
    end
  end

  // Swap flag of each lane
  // A lane loads its flag on its own window issue, the cycle before its phase
  // reaches LEAD, and issue_swap then holds for 16 cycles, so the two agree at
  // that phase. A flag loaded one cycle late still agrees a cycle later, when
  // first_now reads it, so no port shows that fault and only this check does.
  // The compare is a case equality, because issue_swap stays unknown in a
  // four-state run for the first eight windows after power-up.
  for (genvar lane = 0; lane < 2; lane++) begin : g_swap_check
    always_ff @(posedge clk) begin
      if (checks_on && !core_reset && g_lane[lane].phase == 7'(8 * lane))
        assert (g_lane[lane].swap === issue_swap) else $error("feeder lane %0d swap flag differs from its window issue", lane);
    end
  end

endmodule
