// Traceback of one group of 16 decisions. A trace starts from the best state
// after step K and registers four SRF rows per edge, newest first, so four
// chained 8:1 selections walk back four steps per cycle. Once the chain has
// passed the L steps of convergence, it emits four decisions per cycle. Row K
// is still being written when the first read is registered, so it comes from
// the ACS decision register.
module mlse_traceback
  import mlse_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         enable,
  input  logic                         scan_en,
  input  logic                         start,
  input  logic [1:0]                   group,
  input  logic [7:0][9:0]              path_metrics,
  input  logic [23:0]                  newest_decisions,
  input  logic                         srf_write_enable,
  input  logic [SRF_ROW_BITS-1:0]      srf_write_row,
  input  logic [3:0][23:0]             read_data,
  output logic [3:0][SRF_ROW_BITS-1:0] read_row,
  output logic                         dec_valid,
  output logic [11:0]                  dec_data
);

  localparam int EMIT_FIRST = CONVERGENCE_DEPTH / 4 + 1;
  localparam int LAST_CYCLE = CONVERGENCE_DEPTH / 4 + 4;

  function automatic logic [SRF_ROW_BITS-1:0] step_row(int step);
    return SRF_ROW_BITS'(step % SRF_DEPTH);
  endfunction

  function automatic logic [SRF_ROW_BITS-1:0] row_below(logic [SRF_ROW_BITS-1:0] row, int distance);
    if (row >= SRF_ROW_BITS'(distance))
      return row - SRF_ROW_BITS'(distance);
    return row + SRF_ROW_BITS'(SRF_DEPTH - distance);
  endfunction

  function automatic logic [SRF_ROW_BITS-1:0] rows_above(logic [SRF_ROW_BITS-1:0] row,
                                                         logic [SRF_ROW_BITS-1:0] base);
    if (row >= base)
      return row - base;
    return row + SRF_ROW_BITS'(SRF_DEPTH) - base;
  endfunction

  // Clock gate, opened by the reset too so that the trace state clears
  logic trace_clk;

  mlse_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable || reset),
    .test_enable (scan_en),
    .gated_clk   (trace_clk)
  );

  // Trace sequence
  logic       busy;
  logic [3:0] trace_cycle;
  logic       emit;

  always_ff @(posedge trace_clk) begin
    if (reset) begin
      busy <= 1'b0;
      trace_cycle <= '0;
    end else if (start) begin
      busy <= 1'b1;
      trace_cycle <= '0;
    end else if (busy) begin
      busy <= trace_cycle != 4'(LAST_CYCLE);
      trace_cycle <= trace_cycle + 1'b1;
    end
  end

  assign emit = busy && trace_cycle >= 4'(EMIT_FIRST);

  // Start rows of the four groups, K = 16g+15+L
  logic [3:0][3:0][SRF_ROW_BITS-1:0] start_rows;
  logic [3:0][SRF_ROW_BITS-1:0]      bottom_rows;

  for (genvar g = 0; g < 4; g++) begin : g_group
    for (genvar i = 0; i < 4; i++) begin : g_port
      assign start_rows[g][i] = step_row(31 + CONVERGENCE_DEPTH + 16 * g - i);
    end
    assign bottom_rows[g] = step_row(16 * g + 17);
  end

  // Row addresses, one edge ahead of the data
  always_ff @(posedge trace_clk) begin
    if (start)
      read_row <= start_rows[group];
    else if (busy)
      for (int i = 0; i < 4; i++)
        read_row[i] <= row_below(read_row[i], 4);
  end

  // Best state after step K
  logic [2:0] best;

  always_comb begin
    logic [63:0] no_larger;
    logic [7:0]  lowest;
    no_larger = '0;
    for (int p = 0; p < 8; p++)
      for (int q = 0; q < 8; q++)
        if (q > p) begin
          logic [9:0] difference;
          difference = path_metrics[p] - path_metrics[q];
          no_larger[8 * p + q] = $signed(difference) <= 0;
        end
    best = '0;
    for (int p = 0; p < 8; p++) begin
      lowest[p] = 1'b1;
      for (int q = 0; q < 8; q++) begin
        if (q > p)
          lowest[p] = lowest[p] & no_larger[8 * p + q];
        if (q < p)
          lowest[p] = lowest[p] & !no_larger[8 * q + p];
      end
      best = best | (3'(p) & {3{lowest[p]}});
    end
  end

  // Four chained state selections
  logic [3:0][23:0] rows;
  logic [2:0]       state;
  logic [2:0]       chain [5];

  assign chain[0] = state;

  for (genvar i = 0; i < 4; i++) begin : g_select
    assign chain[i + 1] = rows[i][3 * chain[i] +: 3];
  end

  always_ff @(posedge trace_clk) begin
    if (busy) begin
      rows[0] <= trace_cycle == '0 ? newest_decisions : read_data[0];
      rows[3:1] <= read_data[3:1];
      state <= trace_cycle == '0 ? best : chain[4];
    end
  end

  // Emission, newest step in the top lane
  always_ff @(posedge trace_clk) begin
    if (emit)
      dec_data <= {chain[0], chain[1], chain[2], chain[3]};
  end

  always_ff @(posedge clk) begin
    if (reset)
      dec_valid <= 1'b0;
    else
      dec_valid <= emit;
  end

  // Checks are armed by the first reset, because the first edge after power-up
  // samples random state. The flag feeds only the checks, so its initial value
  // matters in simulation alone and synthesis drops it with them.
  /* verilator lint_off PROCASSINIT */
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (reset)
      checks_armed <= 1'b1;
  end
  /* verilator lint_on PROCASSINIT */

  // DR-5: the trace never runs behind a closed gate
  always @(posedge clk) begin
    if (checks_armed && !reset)
      assert (enable || !(busy || start))
        else $error("traceback active while its clock gate is closed");
  end

  // Port i stays on rows 4k+3-i, as the SRF's read multiplexers expect
  for (genvar i = 0; i < 4; i++) begin : g_port_check
    always @(posedge clk) begin
      if (checks_armed && !reset && busy)
        assert (read_row[i][1:0] == 2'(3 - i))
          else $error("SRF read port %0d on row %0d", i, read_row[i]);
    end
  end

  // DR-2: no row that the trace still has to read is overwritten
  logic [SRF_ROW_BITS-1:0] bottom_row;

  always_ff @(posedge trace_clk) begin
    if (start)
      bottom_row <= bottom_rows[group];
  end

  always @(posedge clk) begin
    if (checks_armed && !reset && busy && trace_cycle < 4'(LAST_CYCLE - 1) && srf_write_enable)
      assert (rows_above(srf_write_row, bottom_row) > rows_above(row_below(read_row[3], 1), bottom_row))
        else $error("SRF row %0d overwritten before the trace has read it", srf_write_row);
  end

endmodule
