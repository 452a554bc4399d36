// Add-compare-select for the eight trellis states. Each candidate is formed
// relative to the metric of state 0, which is exact in 11 bits because stored
// metrics never spread beyond 318. Every state compares all 28 pairs of its
// candidates at once, turns the results into a one-hot winner (ties to the
// lower predecessor) and selects through one AND-OR level, so the recursion
// closes in a single cycle.
module mlse_acs (
  input  logic             clk,
  input  logic             enable,
  input  logic             scan_en,
  input  logic             clear,
  input  logic [63:0][8:0] branch_metrics,
  output logic [7:0][9:0]  path_metrics,
  output logic [23:0]      decisions
);

  logic acs_clk;

  mlse_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (acs_clk)
  );

  // Metrics relative to state 0
  logic [10:0] relative [8];

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      logic [9:0] difference;
      difference = path_metrics[p] - path_metrics[0];
      relative[p] = {difference[9], difference};
    end
  end

  logic [7:0][9:0] next_metrics;
  logic [23:0]     next_decisions;

  for (genvar s = 0; s < 8; s++) begin : g_state

    logic [10:0] candidate [8];
    logic [63:0] no_worse;
    logic [7:0]  winner;
    logic [9:0]  selected_metric;
    logic [2:0]  selected_state;

    // Candidates and pairwise compares
    always_comb begin
      for (int p = 0; p < 8; p++)
        candidate[p] = relative[p] + {2'b00, branch_metrics[8 * p + s]};

      no_worse = '0;
      for (int p = 0; p < 8; p++)
        for (int q = 0; q < 8; q++)
          if (q > p)
            no_worse[8 * p + q] = $signed(candidate[p]) <= $signed(candidate[q]);
    end

    // One-hot winner
    always_comb begin
      for (int p = 0; p < 8; p++) begin
        winner[p] = !clear;
        for (int q = 0; q < 8; q++) begin
          if (q > p)
            winner[p] = winner[p] & no_worse[8 * p + q];
          if (q < p)
            winner[p] = winner[p] & !no_worse[8 * q + p];
        end
      end
    end

    // Select
    // The winning candidate is stored as it is, so every new metric is offset
    // by the old pm[0]. The common offset changes no compare, and it saves the
    // 64 adders that pm[p] + bm(p,s) would need.
    always_comb begin
      selected_metric = '0;
      selected_state = '0;
      for (int p = 0; p < 8; p++) begin
        selected_metric = selected_metric | (candidate[p][9:0] & {10{winner[p]}});
        selected_state = selected_state | (3'(p) & {3{winner[p]}});
      end
    end

    assign next_metrics[s] = selected_metric;
    assign next_decisions[3 * s +: 3] = selected_state;

  end

  always_ff @(posedge acs_clk) begin
    path_metrics <= next_metrics;
    decisions <= next_decisions;
  end

endmodule
