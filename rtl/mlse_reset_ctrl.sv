// Reset synchronizers and the delayed core reset
module mlse_reset_ctrl
  import mlse_pkg::*;
(
  input  logic clk,
  input  logic axi_clk,
  input  logic rst_n,
  input  logic axi_rst_n,
  output logic core_reset,
  output logic core_busy,
  output logic axi_reset_request,
  output logic axi_reset
);

  logic rst_n_sync;
  logic axi_rst_n_sync;

  mlse_sync u_core_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  mlse_sync u_axi_sync (
    .clk (axi_clk),
    .d   (axi_rst_n),
    .q   (axi_rst_n_sync)
  );

  // Core reset delay
  // The AXI slave sees core_busy at once and drops ready, while the core
  // reset itself waits CORE_RESET_DELAY cycles so that a write accepted in
  // the last ready cycle still reaches the tiles.
  logic [CORE_RESET_DELAY-1:0] delay;

  always_ff @(posedge clk) begin
    delay <= {delay[CORE_RESET_DELAY-2:0], !rst_n_sync};
  end

  assign core_reset = delay[CORE_RESET_DELAY-1];
  assign core_busy = !rst_n_sync || (|delay);

  // AXI reset
  assign axi_reset_request = !axi_rst_n_sync;

  always_ff @(posedge axi_clk) begin
    axi_reset <= axi_reset_request;
  end

endmodule
