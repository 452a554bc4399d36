// Branch metrics, two stages: distance magnitude, then square plus prior
module mlse_bmu (
  input  logic             clk,
  input  logic             enable,
  input  logic             scan_en,
  input  logic [7:0]       sample,
  input  logic [63:0][7:0] levels,
  input  logic [7:0][5:0]  priors,
  output logic [63:0][8:0] branch_metrics
);

  logic bmu_clk;

  mlse_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (bmu_clk)
  );

  // Distance magnitude
  // Only the low four bits of |y - level| reach the squarer. A set bit above
  // them saturates the square, which keeps small negative distances right.
  logic [63:0][3:0] magnitude;
  logic [63:0]      saturated;

  always_ff @(posedge bmu_clk) begin
    for (int b = 0; b < 64; b++) begin
      logic [7:0] level;
      logic [8:0] distance;
      logic [8:0] absolute;
      level = levels[b];
      distance = {sample[7], sample} - {level[7], level};
      absolute = distance[8] ? -distance : distance;
      magnitude[b] <= absolute[3:0];
      saturated[b] <= |absolute[8:4];
    end
  end

  // Square and prior
  always_ff @(posedge bmu_clk) begin
    for (int b = 0; b < 64; b++) begin
      logic [7:0] square;
      square = saturated[b] ? 8'd255 : magnitude[b] * magnitude[b];
      branch_metrics[b] <= 9'(square) + 9'(priors[b % 8]);
    end
  end

endmodule
