// Eight-state sequence estimator tile, one window step per cycle
module mlse_tile
  import mlse_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        smp_valid,
  input  logic                        smp_first,
  input  logic                        smp_swap,
  input  logic [7:0]                  smp_data,
  output logic                        dec_valid,
  output logic [11:0]                 dec_data,
  input  logic                        cfg_wr_en,
  input  logic [6:0]                  cfg_addr,
  input  logic [7:0]                  cfg_wr_data,
  output logic [7:0]                  cfg_rd_data,
  input  logic                        scan_en,
  // Chains are stitched after synthesis, so scan_in has no load here yet.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TILE_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TILE_SCAN_CHAINS-1:0] scan_out
);

  // Input registers
  // scan_en bypasses them and drives the clock gates' test enable directly,
  // because a registered copy would itself sit on a chain during shift.
  logic       reset_n_q;
  logic       valid_q;
  logic       first_q;
  logic       swap_q;
  logic [7:0] sample_q;
  logic       cfg_wr_en_q;
  logic [6:0] cfg_addr_q;
  logic [7:0] cfg_wr_data_q;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
    valid_q <= smp_valid;
    first_q <= smp_first;
    swap_q <= smp_swap;
    sample_q <= smp_data;
    cfg_wr_en_q <= cfg_wr_en;
    cfg_addr_q <= cfg_addr;
    cfg_wr_data_q <= cfg_wr_data;
  end

  logic reset;

  assign reset = !reset_n_q;

  // Window control
  logic                    bmu_enable;
  logic                    acs_enable;
  logic                    acs_clear;
  logic                    srf_write_enable;
  logic [SRF_ROW_BITS-1:0] srf_write_row;
  logic                    trace_start;
  logic [1:0]              trace_group;
  logic                    trace_enable;

  mlse_window_ctrl u_window_ctrl (
    .clk              (clk),
    .reset            (reset),
    .first            (first_q),
    .valid            (valid_q),
    .bmu_enable       (bmu_enable),
    .acs_enable       (acs_enable),
    .acs_clear        (acs_clear),
    .srf_write_enable (srf_write_enable),
    .srf_write_row    (srf_write_row),
    .trace_start      (trace_start),
    .trace_group      (trace_group),
    .trace_enable     (trace_enable)
  );

  // Tables
  logic [63:0][7:0] levels;
  logic [7:0][5:0]  priors;

  mlse_tile_config u_config (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .write_enable (cfg_wr_en_q),
    .address      (cfg_addr_q),
    .write_data   (cfg_wr_data_q),
    .first        (first_q),
    .swap         (swap_q),
    .levels       (levels),
    .priors       (priors),
    .read_data    (cfg_rd_data)
  );

  // Branch metrics
  logic [63:0][8:0] branch_metrics;

  mlse_bmu u_bmu (
    .clk            (clk),
    .enable         (bmu_enable),
    .scan_en        (scan_en),
    .sample         (sample_q),
    .levels         (levels),
    .priors         (priors),
    .branch_metrics (branch_metrics)
  );

  // Add-compare-select
  logic [7:0][9:0] path_metrics;
  logic [23:0]     decisions;

  mlse_acs u_acs (
    .clk            (clk),
    .enable         (acs_enable),
    .scan_en        (scan_en),
    .clear          (acs_clear),
    .branch_metrics (branch_metrics),
    .path_metrics   (path_metrics),
    .decisions      (decisions)
  );

  // Survivor register file
  logic [3:0][SRF_ROW_BITS-1:0] read_row;
  logic [3:0][23:0]             read_data;

  mlse_srf u_srf (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (srf_write_enable),
    .write_row    (srf_write_row),
    .write_data   (decisions),
    .read_row     (read_row),
    .read_data    (read_data)
  );

  // Traceback
  mlse_traceback u_traceback (
    .clk              (clk),
    .reset            (reset),
    .enable           (trace_enable),
    .scan_en          (scan_en),
    .start            (trace_start),
    .group            (trace_group),
    .path_metrics     (path_metrics),
    .newest_decisions (decisions),
    .srf_write_enable (srf_write_enable),
    .srf_write_row    (srf_write_row),
    .read_data        (read_data),
    .read_row         (read_row),
    .dec_valid        (dec_valid),
    .dec_data         (dec_data)
  );

  assign scan_out = '0;

endmodule
