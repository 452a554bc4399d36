// Survivor register file: one write port, four read ports
module mlse_srf
  import mlse_pkg::*;
(
  input  logic                             clk,
  input  logic                             scan_en,
  input  logic                             write_enable,
  input  logic [SRF_ROW_BITS-1:0]          write_row,
  input  logic [23:0]                      write_data,
  input  logic [3:0][SRF_ROW_BITS-1:0]     read_row,
  output logic [3:0][23:0]                 read_data
);

  logic [23:0] rows [SRF_DEPTH];

  // Rows, each behind its own clock gate
  for (genvar r = 0; r < SRF_DEPTH; r++) begin : g_row
    logic row_clk;
    logic [23:0] row_data;

    mlse_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (write_enable && write_row == SRF_ROW_BITS'(r)),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk)
      row_data <= write_data;

    assign rows[r] = row_data;
  end

  // Read multiplexers
  for (genvar i = 0; i < 4; i++) begin : g_read
    assign read_data[i] = rows[read_row[i]];
  end

endmodule
