// Window scheduler. A free-running stream count, started by the core reset,
// issues one window every 16 cycles to tile w mod 8 and starts the feeder
// readers (odd windows eight cycles early, for their early fetch). A swap
// request is attached to the next window issued and to the seven after it,
// and the write hold-off ends when the last of them has loaded its tables.
// After a core reset windows 0 to 7 are treated as such a roll-out, carrying
// smp_swap only if a roll-out was cut short.
module mlse_scheduler
  import mlse_pkg::*;
(
  input  logic       clk,
  input  logic       core_reset,
  input  logic       swap_request,
  output logic [7:0] count,
  output logic       running,
  output logic       live,
  output logic [7:0] window_issue,
  output logic [7:0] reader_start,
  output logic       issue_swap,
  output logic       start_segment,
  output logic       holdoff
);

  localparam logic [7:0] COUNT_RESET = 8'(-STREAM_LEAD_CYCLES - 1);
  localparam logic [3:0] ISSUE_PHASE = 4'(WINDOW_ISSUE_OFFSET - 1);
  localparam logic [3:0] ODD_START_PHASE = 4'(WINDOW_ISSUE_OFFSET - 9);
  localparam int RELEASE_BITS = $clog2(SWAP_RELEASE_CYCLES + 1);

  // Stream count
  always_ff @(posedge clk) begin
    if (core_reset) begin
      count <= COUNT_RESET;
      running <= 1'b0;
      live <= 1'b0;
    end else begin
      count <= count + 8'd1;
      running <= 1'b1;
      if (count == 8'hff) live <= 1'b1;
    end
  end

  // Window issue
  logic [3:0] next_window;
  logic       issue_now;
  logic       odd_start_now;
  logic [7:0] next_tile;

  assign issue_now = count[3:0] == ISSUE_PHASE;
  assign odd_start_now = count[3:0] == ODD_START_PHASE && next_window[0];
  assign next_tile = 8'b1 << next_window[2:0];

  // Swap roll-out
  logic                    swap_active;
  logic                    swap_pending;
  logic                    swap_now;
  logic [3:0]              rollout_left;
  logic                    rollout_swap;
  logic [RELEASE_BITS-1:0] release_count;
  logic                    release_now;

  assign swap_now = swap_pending || swap_request;
  assign release_now = release_count == RELEASE_BITS'(1);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      window_issue <= '0;
      reader_start <= '0;
      next_window <= '0;
      swap_pending <= 1'b0;
      rollout_left <= 4'd8;
      rollout_swap <= swap_active;
      release_count <= '0;
      holdoff <= 1'b1;
    end else begin
      window_issue <= issue_now ? next_tile : '0;
      reader_start <= (issue_now && !next_window[0]) || odd_start_now ? next_tile : '0;

      if (issue_now) begin
        next_window <= next_window + 4'd1;
        issue_swap <= swap_now || (rollout_left != 4'd0 && rollout_swap);
      end

      if (issue_now) begin
        swap_pending <= 1'b0;
      end else if (swap_request) begin
        swap_pending <= 1'b1;
      end

      if (issue_now && swap_now) begin
        rollout_left <= 4'd7;
        rollout_swap <= 1'b1;
      end else if (issue_now && rollout_left != 4'd0) begin
        rollout_left <= rollout_left - 4'd1;
      end

      if (swap_request) begin
        release_count <= '0;
      end else if (issue_now && !swap_now && rollout_left == 4'd1) begin
        release_count <= RELEASE_BITS'(SWAP_RELEASE_CYCLES);
      end else if (release_count != '0) begin
        release_count <= release_count - RELEASE_BITS'(1);
      end

      if (swap_request) begin
        holdoff <= 1'b1;
      end else if (release_now) begin
        holdoff <= 1'b0;
      end
    end

    if (issue_now || odd_start_now) start_segment <= next_window[3];
  end

  // The flag has no reset, so a roll-out cut by a core reset is finished
  // from the shadow copies after it.
  always_ff @(posedge clk) begin
    if (swap_request) begin
      swap_active <= 1'b1;
    end else if (release_now) begin
      swap_active <= 1'b0;
    end
  end

endmodule
