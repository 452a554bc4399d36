// Core side of the configuration path. An AXI write arrives as a level
// held for one axi_clk cycle; its rising edge becomes one transfer on the
// configuration bus, or a swap request for the scheduler. Between writes the
// bus carries the address of the last read. The bus, the tiles' reset and
// the read-back data all pass the same number of register stages, so a write
// or a reset reaches the eight tiles in the same cycle.
module mlse_config_bus
  import mlse_pkg::*;
(
  input  logic       clk,
  input  logic       core_reset,
  input  logic       request_level,
  input  logic       request_table,
  input  logic       request_swap,
  input  logic [6:0] request_entry,
  input  logic [7:0] request_data,
  input  logic [6:0] read_entry,
  input  logic [2:0] tile_select,
  output logic       swap_request,
  output logic [7:0] read_data,
  output logic [7:0] tile_rst_n,
  output logic [7:0] tile_wr_en,
  output logic [6:0] tile_addr [8],
  output logic [7:0] tile_wr_data [8],
  input  logic [7:0] tile_rd_data [8]
);

  // Request edge
  logic level_q;
  logic level_prev;
  logic detect;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      level_q <= 1'b0;
      level_prev <= 1'b0;
    end else begin
      level_q <= request_level;
      level_prev <= level_q;
    end
  end

  assign detect = level_q && !level_prev;

  // First stage, shared by all tiles
  logic       bus_reset;
  logic       bus_wr_en;
  logic [6:0] bus_addr;
  logic [7:0] bus_data;

  always_ff @(posedge clk) begin
    bus_reset <= core_reset;
    if (core_reset) begin
      bus_wr_en <= 1'b0;
      swap_request <= 1'b0;
    end else begin
      bus_wr_en <= detect && request_table;
      swap_request <= detect && request_swap;
    end
    bus_addr <= detect && request_table ? request_entry : read_entry;
    bus_data <= request_data;
  end

  // Per-tile stages
  logic [7:0] read_back [8];

  for (genvar tile = 0; tile < 8; tile++) begin : g_tile
    logic [16:0] forward [1:CFG_PIPE-1];
    logic [7:0]  backward [1:CFG_PIPE-1];

    always_ff @(posedge clk) begin
      forward[1] <= {bus_reset, bus_wr_en, bus_addr, bus_data};
      backward[1] <= tile_rd_data[tile];
      for (int stage = 2; stage < CFG_PIPE; stage++) begin
        forward[stage] <= forward[stage-1];
        backward[stage] <= backward[stage-1];
      end
    end

    assign tile_rst_n[tile] = !forward[CFG_PIPE-1][16];
    assign tile_wr_en[tile] = forward[CFG_PIPE-1][15];
    assign tile_addr[tile] = forward[CFG_PIPE-1][14:8];
    assign tile_wr_data[tile] = forward[CFG_PIPE-1][7:0];
    assign read_back[tile] = backward[CFG_PIPE-1];
  end

  // Last read-back stage selects the tile
  always_ff @(posedge clk) begin
    read_data <= read_back[tile_select];
  end

endmodule
