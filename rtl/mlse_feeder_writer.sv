// Feeder writer: word m (stream cycles 2m and 2m+1) on even edge 2m+2
module mlse_feeder_writer (
  input  logic        clk,
  input  logic        running,
  input  logic [7:0]  count,
  input  logic [31:0] sample_data,
  output logic [3:0]  write_enable,
  output logic [6:0]  write_addr [4],
  output logic [63:0] write_data
);

  logic [31:0] first_half;

  always_ff @(posedge clk) begin
    if (!count[0]) first_half <= sample_data;
  end

  assign write_data = {sample_data, first_half};

  // Segment offsets
  // Feeder j keeps segment r (words 64r+16j-2 to 64r+16j+19) at address
  // {r[0], offset}, so counting words from 16j-2 gives the address directly.
  for (genvar feeder = 0; feeder < 4; feeder++) begin : g_feeder
    logic [6:0] position;

    assign position = count[7:1] + 7'd2 - 7'(16 * feeder);
    assign write_enable[feeder] = running && count[0] && position[5:0] <= 6'd21;
    assign write_addr[feeder] = position;
  end

endmodule
