// Doronicum-MLSE top level: eight tiles, four feeder and two reorder SRAMs
module mlse_top
  import mlse_pkg::*;
(
  input  logic                       clk,
  input  logic                       axi_clk,
  input  logic                       rst_n,
  input  logic                       axi_rst_n,
  input  logic                       smp_valid,
  input  logic [31:0]                smp_data,
  output logic                       dec_valid,
  output logic [11:0]                dec_data,
  input  logic                       s_axil_awvalid,
  output logic                       s_axil_awready,
  input  logic [11:0]                s_axil_awaddr,
  input  logic                       s_axil_wvalid,
  output logic                       s_axil_wready,
  input  logic [31:0]                s_axil_wdata,
  input  logic [3:0]                 s_axil_wstrb,
  output logic                       s_axil_bvalid,
  input  logic                       s_axil_bready,
  output logic [1:0]                 s_axil_bresp,
  input  logic                       s_axil_arvalid,
  output logic                       s_axil_arready,
  input  logic [11:0]                s_axil_araddr,
  output logic                       s_axil_rvalid,
  input  logic                       s_axil_rready,
  output logic [31:0]                s_axil_rdata,
  output logic [1:0]                 s_axil_rresp,
  input  logic                       scan_en,
  // The top's own chain inputs are connected when scan is stitched.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TOP_SCAN_CHAINS-1:0] scan_out
);

  localparam int TILE_SCAN_BITS = 8 * TILE_SCAN_CHAINS;

  // Resets
  logic core_reset;
  logic core_busy;
  logic axi_reset_request;
  logic axi_reset;

  mlse_reset_ctrl u_reset_ctrl (
    .clk               (clk),
    .axi_clk           (axi_clk),
    .rst_n             (rst_n),
    .axi_rst_n         (axi_rst_n),
    .core_reset        (core_reset),
    .core_busy         (core_busy),
    .axi_reset_request (axi_reset_request),
    .axi_reset         (axi_reset)
  );

  // AXI4-Lite slave
  logic       request_level;
  logic       request_table;
  logic       request_swap;
  logic [6:0] request_entry;
  logic [7:0] request_data;
  logic [6:0] read_entry;
  logic [2:0] tile_select;
  logic       holdoff;
  logic [7:0] read_data;

  mlse_axil_slave u_axil_slave (
    .axi_clk           (axi_clk),
    .axi_reset         (axi_reset),
    .axi_reset_request (axi_reset_request),
    .core_busy         (core_busy),
    .core_holdoff      (holdoff),
    .core_read_data    (read_data),
    .s_axil_awvalid    (s_axil_awvalid),
    .s_axil_awready    (s_axil_awready),
    .s_axil_awaddr     (s_axil_awaddr),
    .s_axil_wvalid     (s_axil_wvalid),
    .s_axil_wready     (s_axil_wready),
    .s_axil_wdata      (s_axil_wdata),
    .s_axil_wstrb      (s_axil_wstrb),
    .s_axil_bvalid     (s_axil_bvalid),
    .s_axil_bready     (s_axil_bready),
    .s_axil_bresp      (s_axil_bresp),
    .s_axil_arvalid    (s_axil_arvalid),
    .s_axil_arready    (s_axil_arready),
    .s_axil_araddr     (s_axil_araddr),
    .s_axil_rvalid     (s_axil_rvalid),
    .s_axil_rready     (s_axil_rready),
    .s_axil_rdata      (s_axil_rdata),
    .s_axil_rresp      (s_axil_rresp),
    .request_level     (request_level),
    .request_table     (request_table),
    .request_swap      (request_swap),
    .request_entry     (request_entry),
    .request_data      (request_data),
    .read_entry        (read_entry),
    .tile_select       (tile_select)
  );

  // Configuration bus
  logic       swap_request;
  logic [7:0] tile_rst_n;
  logic [7:0] tile_wr_en;
  logic [6:0] tile_addr [8];
  logic [7:0] tile_wr_data [8];
  logic [7:0] tile_rd_data [8];

  mlse_config_bus u_config_bus (
    .clk           (clk),
    .core_reset    (core_reset),
    .request_level (request_level),
    .request_table (request_table),
    .request_swap  (request_swap),
    .request_entry (request_entry),
    .request_data  (request_data),
    .read_entry    (read_entry),
    .tile_select   (tile_select),
    .swap_request  (swap_request),
    .read_data     (read_data),
    .tile_rst_n    (tile_rst_n),
    .tile_wr_en    (tile_wr_en),
    .tile_addr     (tile_addr),
    .tile_wr_data  (tile_wr_data),
    .tile_rd_data  (tile_rd_data)
  );

  // Scheduler and input stage
  logic [7:0]  count;
  logic        running;
  logic        live;
  logic [7:0]  window_issue;
  logic [7:0]  reader_start;
  logic        issue_swap;
  logic        start_segment;
  logic        sample_valid;
  logic [31:0] sample_data;

  mlse_scheduler u_scheduler (
    .clk           (clk),
    .core_reset    (core_reset),
    .swap_request  (swap_request),
    .count         (count),
    .running       (running),
    .live          (live),
    .window_issue  (window_issue),
    .reader_start  (reader_start),
    .issue_swap    (issue_swap),
    .start_segment (start_segment),
    .holdoff       (holdoff)
  );

  mlse_input_stage u_input_stage (
    .clk          (clk),
    .live         (live),
    .smp_valid    (smp_valid),
    .smp_data     (smp_data),
    .sample_valid (sample_valid),
    .sample_data  (sample_data)
  );

  // Feeders
  logic [3:0]  write_enable;
  logic [6:0]  write_addr [4];
  logic [63:0] write_data;
  logic        feeder_ce [4];
  logic        feeder_we [4];
  logic [6:0]  feeder_addr [4];
  logic [63:0] feeder_wdata [4];
  logic [63:0] feeder_rdata [4];
  logic [7:0]  tile_valid;
  logic [7:0]  tile_first;
  logic [7:0]  tile_swap;
  logic [7:0][7:0] tile_data;

  mlse_feeder_writer u_feeder_writer (
    .clk          (clk),
    .running      (running),
    .count        (count),
    .sample_data  (sample_data),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (write_data)
  );

  mlse_feeder_reader u_reader_0 (
    .clk           (clk),
    .core_reset    (core_reset),
    .reader_start  (reader_start[1:0]),
    .window_issue  (window_issue[1:0]),
    .issue_swap    (issue_swap),
    .start_segment (start_segment),
    .write_enable  (write_enable[0]),
    .write_addr    (write_addr[0]),
    .write_data    (write_data),
    .sram_ce       (feeder_ce[0]),
    .sram_we       (feeder_we[0]),
    .sram_addr     (feeder_addr[0]),
    .sram_wdata    (feeder_wdata[0]),
    .sram_rdata    (feeder_rdata[0]),
    .tile_valid    (tile_valid[1:0]),
    .tile_first    (tile_first[1:0]),
    .tile_swap     (tile_swap[1:0]),
    .tile_data     (tile_data[1:0])
  );

  mlse_sram u_feeder_0 (
    .clk   (clk),
    .ce    (feeder_ce[0]),
    .we    (feeder_we[0]),
    .addr  (feeder_addr[0]),
    .wdata (feeder_wdata[0]),
    .rdata (feeder_rdata[0])
  );

  mlse_feeder_reader u_reader_1 (
    .clk           (clk),
    .core_reset    (core_reset),
    .reader_start  (reader_start[3:2]),
    .window_issue  (window_issue[3:2]),
    .issue_swap    (issue_swap),
    .start_segment (start_segment),
    .write_enable  (write_enable[1]),
    .write_addr    (write_addr[1]),
    .write_data    (write_data),
    .sram_ce       (feeder_ce[1]),
    .sram_we       (feeder_we[1]),
    .sram_addr     (feeder_addr[1]),
    .sram_wdata    (feeder_wdata[1]),
    .sram_rdata    (feeder_rdata[1]),
    .tile_valid    (tile_valid[3:2]),
    .tile_first    (tile_first[3:2]),
    .tile_swap     (tile_swap[3:2]),
    .tile_data     (tile_data[3:2])
  );

  mlse_sram u_feeder_1 (
    .clk   (clk),
    .ce    (feeder_ce[1]),
    .we    (feeder_we[1]),
    .addr  (feeder_addr[1]),
    .wdata (feeder_wdata[1]),
    .rdata (feeder_rdata[1])
  );

  mlse_feeder_reader u_reader_2 (
    .clk           (clk),
    .core_reset    (core_reset),
    .reader_start  (reader_start[5:4]),
    .window_issue  (window_issue[5:4]),
    .issue_swap    (issue_swap),
    .start_segment (start_segment),
    .write_enable  (write_enable[2]),
    .write_addr    (write_addr[2]),
    .write_data    (write_data),
    .sram_ce       (feeder_ce[2]),
    .sram_we       (feeder_we[2]),
    .sram_addr     (feeder_addr[2]),
    .sram_wdata    (feeder_wdata[2]),
    .sram_rdata    (feeder_rdata[2]),
    .tile_valid    (tile_valid[5:4]),
    .tile_first    (tile_first[5:4]),
    .tile_swap     (tile_swap[5:4]),
    .tile_data     (tile_data[5:4])
  );

  mlse_sram u_feeder_2 (
    .clk   (clk),
    .ce    (feeder_ce[2]),
    .we    (feeder_we[2]),
    .addr  (feeder_addr[2]),
    .wdata (feeder_wdata[2]),
    .rdata (feeder_rdata[2])
  );

  mlse_feeder_reader u_reader_3 (
    .clk           (clk),
    .core_reset    (core_reset),
    .reader_start  (reader_start[7:6]),
    .window_issue  (window_issue[7:6]),
    .issue_swap    (issue_swap),
    .start_segment (start_segment),
    .write_enable  (write_enable[3]),
    .write_addr    (write_addr[3]),
    .write_data    (write_data),
    .sram_ce       (feeder_ce[3]),
    .sram_we       (feeder_we[3]),
    .sram_addr     (feeder_addr[3]),
    .sram_wdata    (feeder_wdata[3]),
    .sram_rdata    (feeder_rdata[3]),
    .tile_valid    (tile_valid[7:6]),
    .tile_first    (tile_first[7:6]),
    .tile_swap     (tile_swap[7:6]),
    .tile_data     (tile_data[7:6])
  );

  mlse_sram u_feeder_3 (
    .clk   (clk),
    .ce    (feeder_ce[3]),
    .we    (feeder_we[3]),
    .addr  (feeder_addr[3]),
    .wdata (feeder_wdata[3]),
    .rdata (feeder_rdata[3])
  );

  // Tiles
  logic [7:0]  tile_dec_valid;
  logic [11:0] tile_dec_data [8];

  mlse_tile u_tile_0 (
    .clk         (clk),
    .rst_n       (tile_rst_n[0]),
    .smp_valid   (tile_valid[0]),
    .smp_first   (tile_first[0]),
    .smp_swap    (tile_swap[0]),
    .smp_data    (tile_data[0]),
    .dec_valid   (tile_dec_valid[0]),
    .dec_data    (tile_dec_data[0]),
    .cfg_wr_en   (tile_wr_en[0]),
    .cfg_addr    (tile_addr[0]),
    .cfg_wr_data (tile_wr_data[0]),
    .cfg_rd_data (tile_rd_data[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[0 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out    (scan_out[0 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  mlse_tile u_tile_1 (
    .clk         (clk),
    .rst_n       (tile_rst_n[1]),
    .smp_valid   (tile_valid[1]),
    .smp_first   (tile_first[1]),
    .smp_swap    (tile_swap[1]),
    .smp_data    (tile_data[1]),
    .dec_valid   (tile_dec_valid[1]),
    .dec_data    (tile_dec_data[1]),
    .cfg_wr_en   (tile_wr_en[1]),
    .cfg_addr    (tile_addr[1]),
    .cfg_wr_data (tile_wr_data[1]),
    .cfg_rd_data (tile_rd_data[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[1 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out    (scan_out[1 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  mlse_tile u_tile_2 (
    .clk         (clk),
    .rst_n       (tile_rst_n[2]),
    .smp_valid   (tile_valid[2]),
    .smp_first   (tile_first[2]),
    .smp_swap    (tile_swap[2]),
    .smp_data    (tile_data[2]),
    .dec_valid   (tile_dec_valid[2]),
    .dec_data    (tile_dec_data[2]),
    .cfg_wr_en   (tile_wr_en[2]),
    .cfg_addr    (tile_addr[2]),
    .cfg_wr_data (tile_wr_data[2]),
    .cfg_rd_data (tile_rd_data[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[2 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out    (scan_out[2 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  mlse_tile u_tile_3 (
    .clk         (clk),
    .rst_n       (tile_rst_n[3]),
    .smp_valid   (tile_valid[3]),
    .smp_first   (tile_first[3]),
    .smp_swap    (tile_swap[3]),
    .smp_data    (tile_data[3]),
    .dec_valid   (tile_dec_valid[3]),
    .dec_data    (tile_dec_data[3]),
    .cfg_wr_en   (tile_wr_en[3]),
    .cfg_addr    (tile_addr[3]),
    .cfg_wr_data (tile_wr_data[3]),
    .cfg_rd_data (tile_rd_data[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out    (scan_out[3 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  mlse_tile u_tile_4 (
    .clk         (clk),
    .rst_n       (tile_rst_n[4]),
    .smp_valid   (tile_valid[4]),
    .smp_first   (tile_first[4]),
    .smp_swap    (tile_swap[4]),
    .smp_data    (tile_data[4]),
    .dec_valid   (tile_dec_valid[4]),
    .dec_data    (tile_dec_data[4]),
    .cfg_wr_en   (tile_wr_en[4]),
    .cfg_addr    (tile_addr[4]),
    .cfg_wr_data (tile_wr_data[4]),
    .cfg_rd_data (tile_rd_data[4]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[4 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out    (scan_out[4 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  mlse_tile u_tile_5 (
    .clk         (clk),
    .rst_n       (tile_rst_n[5]),
    .smp_valid   (tile_valid[5]),
    .smp_first   (tile_first[5]),
    .smp_swap    (tile_swap[5]),
    .smp_data    (tile_data[5]),
    .dec_valid   (tile_dec_valid[5]),
    .dec_data    (tile_dec_data[5]),
    .cfg_wr_en   (tile_wr_en[5]),
    .cfg_addr    (tile_addr[5]),
    .cfg_wr_data (tile_wr_data[5]),
    .cfg_rd_data (tile_rd_data[5]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[5 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out    (scan_out[5 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  mlse_tile u_tile_6 (
    .clk         (clk),
    .rst_n       (tile_rst_n[6]),
    .smp_valid   (tile_valid[6]),
    .smp_first   (tile_first[6]),
    .smp_swap    (tile_swap[6]),
    .smp_data    (tile_data[6]),
    .dec_valid   (tile_dec_valid[6]),
    .dec_data    (tile_dec_data[6]),
    .cfg_wr_en   (tile_wr_en[6]),
    .cfg_addr    (tile_addr[6]),
    .cfg_wr_data (tile_wr_data[6]),
    .cfg_rd_data (tile_rd_data[6]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[6 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out    (scan_out[6 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  mlse_tile u_tile_7 (
    .clk         (clk),
    .rst_n       (tile_rst_n[7]),
    .smp_valid   (tile_valid[7]),
    .smp_first   (tile_first[7]),
    .smp_swap    (tile_swap[7]),
    .smp_data    (tile_data[7]),
    .dec_valid   (tile_dec_valid[7]),
    .dec_data    (tile_dec_data[7]),
    .cfg_wr_en   (tile_wr_en[7]),
    .cfg_addr    (tile_addr[7]),
    .cfg_wr_data (tile_wr_data[7]),
    .cfg_rd_data (tile_rd_data[7]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out    (scan_out[7 * TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  // Collectors and output
  logic [7:0]  capture;
  logic [1:0]  emission;
  logic [47:0] collector_word [8];
  logic        reorder_ce [2];
  logic        reorder_we [2];
  logic [6:0]  reorder_addr [2];
  logic [63:0] reorder_wdata [2];
  logic [63:0] reorder_rdata [2];

  mlse_collector u_collector_0 (
    .clk            (clk),
    .core_reset     (core_reset),
    .tile_dec_valid (tile_dec_valid[0]),
    .tile_dec_data  (tile_dec_data[0]),
    .capture        (capture[0]),
    .emission       (emission),
    .word           (collector_word[0])
  );

  mlse_collector u_collector_1 (
    .clk            (clk),
    .core_reset     (core_reset),
    .tile_dec_valid (tile_dec_valid[1]),
    .tile_dec_data  (tile_dec_data[1]),
    .capture        (capture[1]),
    .emission       (emission),
    .word           (collector_word[1])
  );

  mlse_collector u_collector_2 (
    .clk            (clk),
    .core_reset     (core_reset),
    .tile_dec_valid (tile_dec_valid[2]),
    .tile_dec_data  (tile_dec_data[2]),
    .capture        (capture[2]),
    .emission       (emission),
    .word           (collector_word[2])
  );

  mlse_collector u_collector_3 (
    .clk            (clk),
    .core_reset     (core_reset),
    .tile_dec_valid (tile_dec_valid[3]),
    .tile_dec_data  (tile_dec_data[3]),
    .capture        (capture[3]),
    .emission       (emission),
    .word           (collector_word[3])
  );

  mlse_collector u_collector_4 (
    .clk            (clk),
    .core_reset     (core_reset),
    .tile_dec_valid (tile_dec_valid[4]),
    .tile_dec_data  (tile_dec_data[4]),
    .capture        (capture[4]),
    .emission       (emission),
    .word           (collector_word[4])
  );

  mlse_collector u_collector_5 (
    .clk            (clk),
    .core_reset     (core_reset),
    .tile_dec_valid (tile_dec_valid[5]),
    .tile_dec_data  (tile_dec_data[5]),
    .capture        (capture[5]),
    .emission       (emission),
    .word           (collector_word[5])
  );

  mlse_collector u_collector_6 (
    .clk            (clk),
    .core_reset     (core_reset),
    .tile_dec_valid (tile_dec_valid[6]),
    .tile_dec_data  (tile_dec_data[6]),
    .capture        (capture[6]),
    .emission       (emission),
    .word           (collector_word[6])
  );

  mlse_collector u_collector_7 (
    .clk            (clk),
    .core_reset     (core_reset),
    .tile_dec_valid (tile_dec_valid[7]),
    .tile_dec_data  (tile_dec_data[7]),
    .capture        (capture[7]),
    .emission       (emission),
    .word           (collector_word[7])
  );

  mlse_sram u_reorder_0 (
    .clk   (clk),
    .ce    (reorder_ce[0]),
    .we    (reorder_we[0]),
    .addr  (reorder_addr[0]),
    .wdata (reorder_wdata[0]),
    .rdata (reorder_rdata[0])
  );

  mlse_sram u_reorder_1 (
    .clk   (clk),
    .ce    (reorder_ce[1]),
    .we    (reorder_we[1]),
    .addr  (reorder_addr[1]),
    .wdata (reorder_wdata[1]),
    .rdata (reorder_rdata[1])
  );

  mlse_output_stage u_output_stage (
    .clk            (clk),
    .core_reset     (core_reset),
    .sample_valid   (sample_valid),
    .collector_word (collector_word),
    .capture        (capture),
    .emission       (emission),
    .sram_ce        (reorder_ce),
    .sram_we        (reorder_we),
    .sram_addr      (reorder_addr),
    .sram_wdata     (reorder_wdata),
    .sram_rdata     (reorder_rdata),
    .dec_valid      (dec_valid),
    .dec_data       (dec_data)
  );

  // Top-level scan chains
  // The top's own chains are stitched after synthesis; until then their
  // outputs are tied low and their inputs are left open.
  assign scan_out[TOP_SCAN_CHAINS-1:TILE_SCAN_BITS] = '0;

endmodule
