// Four-state check of mlse_tile: one reset cycle from an unknown start
`timescale 1ns / 1ps

module mlse_tile_xcheck_tb;
  import mlse_pkg::*;

  logic                        clk = 1'b0;
  logic                        rst_n;
  logic                        smp_valid;
  logic                        smp_first;
  logic                        smp_swap;
  logic [7:0]                  smp_data;
  logic                        dec_valid;
  logic [11:0]                 dec_data;
  logic                        cfg_wr_en;
  logic [6:0]                  cfg_addr;
  logic [7:0]                  cfg_wr_data;
  logic [7:0]                  cfg_rd_data;
  logic                        scan_en = 1'b0;
  logic [TILE_SCAN_CHAINS-1:0] scan_in = '0;
  logic [TILE_SCAN_CHAINS-1:0] scan_out;

  int errors = 0;
  int valid_cycles = 0;
  bit watching = 1'b0;

  always #0.588 clk = ~clk;

  mlse_tile dut (.*);

  // From the second edge after the reset cycle, no control output is unknown
  always @(negedge clk) begin
    if (watching) begin
      if ($isunknown(dec_valid)) begin
        errors++;
        $display("BENCH FAIL at %0t: dec_valid unknown", $time);
      end
      if (dec_valid === 1'b1) begin
        valid_cycles++;
        if ($isunknown(dec_data)) begin
          errors++;
          $display("BENCH FAIL at %0t: dec_data unknown while valid", $time);
        end
      end
      if ($isunknown(scan_out)) begin
        errors++;
        $display("BENCH FAIL at %0t: scan_out unknown", $time);
      end
    end
  end

  initial begin
    // Unknown inputs for a few cycles, then a single reset cycle
    repeat (3)
      @(negedge clk);
    rst_n = 1'b0;
    smp_valid = 1'b0;
    smp_first = 1'b0;
    smp_swap = 1'b0;
    cfg_wr_en = 1'b0;
    cfg_addr = '0;
    cfg_wr_data = '0;
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    @(negedge clk);
    watching = 1'b1;

    // Tables
    for (int address = 0; address < 72; address++) begin
      cfg_wr_en = 1'b1;
      cfg_addr = 7'(address);
      cfg_wr_data = 8'(address * 37);
      @(negedge clk);
    end
    cfg_wr_en = 1'b0;
    cfg_addr = 7'd5;
    @(negedge clk);
    @(negedge clk);
    if (cfg_rd_data !== 8'(5 * 37)) begin
      errors++;
      $display("BENCH FAIL: cfg_rd_data %h after a write", cfg_rd_data);
    end

    // Two windows, the first with a swap
    for (int w = 0; w < 2; w++) begin
      smp_first = 1'b1;
      smp_swap = w == 0;
      @(negedge clk);
      smp_first = 1'b0;
      smp_swap = 1'b0;
      for (int k = 0; k < 112; k++) begin
        smp_valid = 1'b1;
        smp_data = 8'($urandom);
        @(negedge clk);
      end
      smp_valid = 1'b0;
      repeat (15)
        @(negedge clk);
    end
    repeat (80)
      @(negedge clk);

    if (valid_cycles != 32) begin
      errors++;
      $display("BENCH FAIL: %0d emission cycles, expected 32", valid_cycles);
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
