// Four-state check of mlse_top: control outputs after minimum-length resets from an unknown start
`timescale 1ps / 1ps

module mlse_top_xcheck_tb;
  import mlse_pkg::*;

  localparam int CLK_PS = 1176;
  localparam int SETTLE_PS = 100;
  localparam int UNKNOWN_CYCLES = 5;
  localparam int STREAM_CYCLES = 600;
  localparam int HANDSHAKE_CYCLES = 400;
  localparam logic [11:0] STATUS_ADDR = 12'h184;
  localparam logic [11:0] TILE_SEL_ADDR = 12'h188;

  // Clocks, axi_clk rising with every other clk edge
  logic clk = 1'b0;
  logic axi_clk = 1'b0;

  initial begin
    #(CLK_PS / 2);
    forever begin
      clk = 1'b1;
      axi_clk = 1'b1;
      #(CLK_PS / 2);
      clk = 1'b0;
      #(CLK_PS / 2);
      clk = 1'b1;
      #(CLK_PS / 2);
      clk = 1'b0;
      axi_clk = 1'b0;
      #(CLK_PS / 2);
    end
  end

  // Device, every input unknown until the reset starts
  logic                       rst_n;
  logic                       axi_rst_n;
  logic                       smp_valid;
  logic [31:0]                smp_data;
  logic                       dec_valid;
  logic [11:0]                dec_data;
  logic                       s_axil_awvalid;
  logic                       s_axil_awready;
  logic [11:0]                s_axil_awaddr;
  logic                       s_axil_wvalid;
  logic                       s_axil_wready;
  logic [31:0]                s_axil_wdata;
  logic [3:0]                 s_axil_wstrb;
  logic                       s_axil_bvalid;
  logic                       s_axil_bready;
  logic [1:0]                 s_axil_bresp;
  logic                       s_axil_arvalid;
  logic                       s_axil_arready;
  logic [11:0]                s_axil_araddr;
  logic                       s_axil_rvalid;
  logic                       s_axil_rready;
  logic [31:0]                s_axil_rdata;
  logic [1:0]                 s_axil_rresp;
  logic                       scan_en = 1'b0;
  logic [TOP_SCAN_CHAINS-1:0] scan_in = '0;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;

  mlse_top dut (.*);

  // Watched outputs
  // The tiles' dec_valid outputs are read at the tile instances, since they
  // are control outputs of a hardened block.
  logic [7:0] tile_dec_valid;
  assign tile_dec_valid = {dut.u_tile_7.dec_valid, dut.u_tile_6.dec_valid, dut.u_tile_5.dec_valid,
                           dut.u_tile_4.dec_valid, dut.u_tile_3.dec_valid, dut.u_tile_2.dec_valid,
                           dut.u_tile_1.dec_valid, dut.u_tile_0.dec_valid};

  bit watch_core = 1'b0;
  bit watch_axi = 1'b0;
  int errors = 0;
  int core_checked = 0;
  int axi_checked = 0;
  int dec_cycles = 0;
  int tile_dec_cycles = 0;

  task automatic unknown(string name, string value);
    errors++;
    if (errors <= 20)
      $display("BENCH FAIL at cycle %0d: %s is %s", $time / CLK_PS, name, value);
  endtask

  always @(negedge clk) begin
    if (watch_core) begin
      core_checked++;
      if ($isunknown(dec_valid))
        unknown("dec_valid", $sformatf("%b", dec_valid));
      if ($isunknown(tile_dec_valid))
        unknown("tile dec_valid", $sformatf("%b", tile_dec_valid));
      dec_cycles += dec_valid === 1'b1;
      tile_dec_cycles += $countones(tile_dec_valid) > 0;
    end
    if (watch_axi) begin
      axi_checked++;
      if ($isunknown(s_axil_awready))
        unknown("s_axil_awready", $sformatf("%b", s_axil_awready));
      if ($isunknown(s_axil_wready))
        unknown("s_axil_wready", $sformatf("%b", s_axil_wready));
      if ($isunknown(s_axil_bvalid))
        unknown("s_axil_bvalid", $sformatf("%b", s_axil_bvalid));
      if ($isunknown(s_axil_arready))
        unknown("s_axil_arready", $sformatf("%b", s_axil_arready));
      if ($isunknown(s_axil_rvalid))
        unknown("s_axil_rvalid", $sformatf("%b", s_axil_rvalid));
    end
  end

  // AXI4-Lite transfers
  task automatic axi_write(logic [11:0] address, logic [31:0] data);
    int waited = 0;
    @(posedge axi_clk);
    #(SETTLE_PS);
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = address;
    s_axil_wvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hf;
    while (s_axil_awvalid || s_axil_wvalid) begin
      @(posedge axi_clk);
      if (s_axil_awready === 1'b1)
        s_axil_awvalid <= 1'b0;
      if (s_axil_wready === 1'b1)
        s_axil_wvalid <= 1'b0;
      #(SETTLE_PS);
      if (++waited > HANDSHAKE_CYCLES) begin
        errors++;
        $display("BENCH FAIL: write to %h not accepted", address);
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
      end
    end
    while (s_axil_bvalid !== 1'b1 && waited <= HANDSHAKE_CYCLES) begin
      @(posedge axi_clk);
      #(SETTLE_PS);
      waited++;
    end
    if (s_axil_bvalid !== 1'b1) begin
      errors++;
      $display("BENCH FAIL: no response to the write to %h", address);
    end
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data);
    int waited = 0;
    @(posedge axi_clk);
    #(SETTLE_PS);
    s_axil_arvalid = 1'b1;
    s_axil_araddr = address;
    while (s_axil_arvalid) begin
      @(posedge axi_clk);
      if (s_axil_arready === 1'b1)
        s_axil_arvalid <= 1'b0;
      #(SETTLE_PS);
      if (++waited > HANDSHAKE_CYCLES) begin
        errors++;
        $display("BENCH FAIL: read of %h not accepted", address);
        s_axil_arvalid = 1'b0;
      end
    end
    while (s_axil_rvalid !== 1'b1 && waited <= HANDSHAKE_CYCLES) begin
      @(posedge axi_clk);
      #(SETTLE_PS);
      waited++;
    end
    data = s_axil_rdata;
    if (s_axil_rvalid !== 1'b1) begin
      errors++;
      $display("BENCH FAIL: no data for the read of %h", address);
    end
  endtask

  // Resets
  // Both resets fall together just after a common edge and each rises after
  // its own minimum length, given in cycles of its own clock. A length of 0
  // leaves that reset out, which must fail.
  int core_reset_cycles = MIN_CORE_RESET_CYCLES;
  int axi_reset_cycles = MIN_AXI_RESET_CYCLES;

  initial begin
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("axi_reset_cycles=%d", axi_reset_cycles));
    $display("core reset %0d clk cycles, AXI reset %0d axi_clk cycles", core_reset_cycles, axi_reset_cycles);

    repeat (UNKNOWN_CYCLES)
      @(posedge axi_clk);
    #(SETTLE_PS);
    rst_n = core_reset_cycles > 0 ? 1'b0 : 1'b1;
    axi_rst_n = axi_reset_cycles > 0 ? 1'b0 : 1'b1;
    smp_valid = 1'b0;
    smp_data = '0;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr = '0;
    s_axil_wvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_bready = 1'b1;
    s_axil_arvalid = 1'b0;
    s_axil_araddr = '0;
    s_axil_rready = 1'b1;

    fork
      begin
        repeat (core_reset_cycles)
          @(posedge clk);
        #(SETTLE_PS);
        rst_n = 1'b1;
        watch_core = 1'b1;
      end
      begin
        repeat (axi_reset_cycles)
          @(posedge axi_clk);
        #(SETTLE_PS);
        axi_rst_n = 1'b1;
        watch_axi = 1'b1;
      end
    join
  end

  // Samples stream from the end of the core reset
  initial begin
    wait (watch_core);
    for (int cycle = 0; cycle < STREAM_CYCLES; cycle++) begin
      @(posedge clk);
      #(SETTLE_PS);
      smp_valid = cycle % 7 != 3;
      smp_data = $urandom;
    end
    smp_valid = 1'b0;
  end

  // A read in the first cycle after the resets, then a write once the
  // hold-off lets it in, and a read back
  initial begin
    logic [31:0] data;
    wait (watch_core && watch_axi);
    axi_read(STATUS_ADDR, data);
    axi_write(TILE_SEL_ADDR, 32'd5);
    axi_read(TILE_SEL_ADDR, data);
    if (data !== 32'd5) begin
      errors++;
      $display("BENCH FAIL: TILE_SEL reads %h after writing 5", data);
    end
  end

  // End, or watchdog
  initial begin
    wait (watch_core && watch_axi);
    repeat (STREAM_CYCLES + 40)
      @(posedge clk);
    $display("checked %0d core and %0d AXI cycles, dec_valid high in %0d, a tile's in %0d",
             core_checked, axi_checked, dec_cycles, tile_dec_cycles);
    if (dec_cycles == 0 || tile_dec_cycles == 0) begin
      errors++;
      $display("BENCH FAIL: no decisions came out");
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #(CLK_PS * (STREAM_CYCLES + 2000));
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
