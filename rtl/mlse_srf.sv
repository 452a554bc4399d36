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

  // The read multiplexers below need whole groups of four rows
  if (SRF_DEPTH % 4 != 0)
    $error("SRF_DEPTH must be a multiple of four");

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

  // Read multiplexers. A trace starts port i on a row 4k+3-i and steps four
  // rows a cycle, so each port selects among a quarter of the rows only. The
  // traceback asserts the two low address bits. As 40:1 multiplexers, their
  // constant low address bits were tied cells with 960 loads each.
  localparam int BANK_ROWS = SRF_DEPTH / 4;

  for (genvar i = 0; i < 4; i++) begin : g_read
    logic [23:0] bank [BANK_ROWS];

    for (genvar k = 0; k < BANK_ROWS; k++) begin : g_bank_row
      assign bank[k] = rows[4 * k + 3 - i];
    end

    assign read_data[i] = bank[read_row[i][SRF_ROW_BITS-1:2]];
  end

endmodule
