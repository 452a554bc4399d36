// Window control. The datapath runs on the valid strobe, delayed once per
// stage, and a cycle counter started by smp_first times the four traces and
// the traceback clock gate. Cycle n of a window lies between edges T+n and
// T+n+1, and a gated unit clocks at edge T+n+1 when its enable is high in
// cycle n.
module mlse_window_ctrl
  import mlse_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    first,
  input  logic                    valid,
  output logic                    bmu_enable,
  output logic                    acs_enable,
  output logic                    acs_clear,
  output logic                    srf_write_enable,
  output logic [SRF_ROW_BITS-1:0] srf_write_row,
  output logic                    trace_start,
  output logic [1:0]              trace_group,
  output logic                    trace_enable
);

  // The trace of group g starts (loads its row addresses) one edge before
  // its first read, which follows the ACS update of step K = 16g+15+L.
  localparam int TRACE_START_CYCLE = TILE_ACS_EDGE + 31 + CONVERGENCE_DEPTH + TRACE_READ_LAG - 2;
  localparam int TRACE_LAST_CYCLE = TILE_DEC_OFFSET + 48 + 3 - 1;
  localparam logic [7:0] IDLE = 8'hFF;

  // Stage strobes
  logic [2:1] first_delayed;
  logic [3:1] valid_delayed;

  always_ff @(posedge clk) begin
    if (reset) begin
      first_delayed <= '0;
      valid_delayed <= '0;
    end else begin
      first_delayed <= {first_delayed[1], first};
      valid_delayed <= {valid_delayed[2:1], valid};
    end
  end

  assign bmu_enable = valid || valid_delayed[1];
  assign acs_clear = first_delayed[2];
  assign acs_enable = acs_clear || valid_delayed[2];
  assign srf_write_enable = valid_delayed[3];

  // Write pointer
  always_ff @(posedge clk) begin
    if (reset || first)
      srf_write_row <= '0;
    else if (srf_write_enable)
      srf_write_row <= srf_write_row == SRF_ROW_BITS'(SRF_DEPTH - 1) ? '0 : srf_write_row + 1'b1;
  end

  // Cycle counter, held at IDLE outside a window
  logic [7:0] cycle;

  always_ff @(posedge clk) begin
    if (reset)
      cycle <= IDLE;
    else if (first)
      cycle <= 8'd1;
    else if (cycle != IDLE)
      cycle <= cycle + 1'b1;
  end

  // Trace triggers, 16 cycles apart
  logic [7:0] trace_offset;

  assign trace_offset = cycle - 8'(TRACE_START_CYCLE);
  assign trace_start = trace_offset[7:6] == 2'b00 && trace_offset[3:0] == 4'd0;
  assign trace_group = trace_offset[5:4];
  assign trace_enable = cycle >= 8'(TRACE_START_CYCLE) && cycle <= 8'(TRACE_LAST_CYCLE);

  // Traceback gate schedule
  // The gate is open from group 0's start to group 3's last cycle and closed
  // in every other cycle. The traceback holds its registers while idle, so an
  // extra open cycle reaches no port and only this check shows it.
  always @(posedge clk) begin
    if (!reset)
      assert (trace_enable == (trace_offset <= 8'(TRACE_LAST_CYCLE - TRACE_START_CYCLE)))
        else $error("traceback clock gate off its schedule in window cycle %0d", cycle);
  end

endmodule
