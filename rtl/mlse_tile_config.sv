// Shadow and active level and prior tables, with the read-back register
module mlse_tile_config (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             write_enable,
  input  logic [6:0]       address,
  input  logic [7:0]       write_data,
  input  logic             first,
  input  logic             swap,
  output logic [63:0][7:0] levels,
  output logic [7:0][5:0]  priors,
  output logic [7:0]       read_data
);

  logic [63:0][7:0] shadow_levels;
  logic [7:0][5:0]  shadow_priors;

  // Shadow levels
  for (genvar i = 0; i < 64; i++) begin : g_level
    logic entry_clk;
    logic [7:0] entry;

    mlse_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (write_enable && !reset && address == 7'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      entry <= write_data;

    assign shadow_levels[i] = entry;
  end

  // Shadow priors
  for (genvar i = 0; i < 8; i++) begin : g_prior
    logic entry_clk;
    logic [5:0] entry;

    mlse_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (write_enable && !reset && address == 7'(64 + i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      entry <= write_data[5:0];

    assign shadow_priors[i] = entry;
  end

  // Active copy
  logic active_clk;

  mlse_clock_gate u_active_clock_gate (
    .clk         (clk),
    .enable      (first && swap && !reset),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    levels <= shadow_levels;
    priors <= shadow_priors;
  end

  // Read-back
  always_ff @(posedge clk) begin
    if (address < 7'd64)
      read_data <= shadow_levels[address[5:0]];
    else if (address < 7'd72)
      read_data <= {2'b00, shadow_priors[address[2:0]]};
    else
      read_data <= '0;
  end

endmodule
