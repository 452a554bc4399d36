`timescale 1ps / 1ps

// Unit bench of the top's plumbing. The tables are memoryless (every level
// of amplitude s is the same for every predecessor) with levels 32 apart and
// zero priors, and each sample sits exactly on a level, so the trellis
// decides exactly the amplitude that was sent. Table A maps amplitude a to
// level -112 + 32a and table B to level 112 - 32a, so a symbol decided with
// table B reads 7 - a and every swap shows in the decisions.
module mlse_top_tb;
  import mlse_pkg::*;

  localparam int CLK_PS = 1176;
  localparam int FIRST_EDGE_PS = CLK_PS / 2;
  localparam int SETTLE_PS = 100;
  localparam int MAX_CYCLES = 1 << 16;
  localparam int TABLE_UNKNOWN = -1;
  localparam int TABLE_A = 0;
  localparam int TABLE_B = 1;
  localparam logic [11:0] SWAP_ADDR = 12'h180;
  localparam logic [11:0] STATUS_ADDR = 12'h184;
  localparam logic [11:0] TILE_SEL_ADDR = 12'h188;

  // Clocks, with axi_clk rising on every other clk edge. One process drives
  // both, so that their common edges fall in the same evaluation.
  logic clk = 1'b0;
  logic axi_clk = 1'b0;

  initial begin
    #(FIRST_EDGE_PS);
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

  // Inputs change and outputs are read SETTLE_PS after an edge, so edge_now
  // still names that edge.
  function automatic int edge_now();
    return int'(($time - FIRST_EDGE_PS) / CLK_PS);
  endfunction

  task automatic next_edge();
    @(posedge clk);
    #(SETTLE_PS);
  endtask

  task automatic next_axi_edge();
    @(posedge axi_clk);
    #(SETTLE_PS);
  endtask

  // Device
  logic                       rst_n = 1'b0;
  logic                       axi_rst_n = 1'b0;
  logic                       smp_valid = 1'b0;
  logic [31:0]                smp_data = '0;
  logic                       dec_valid;
  logic [11:0]                dec_data;
  logic                       awvalid = 1'b0;
  logic                       awready;
  logic [11:0]                awaddr = '0;
  logic                       wvalid = 1'b0;
  logic                       wready;
  logic [31:0]                wdata = '0;
  logic [3:0]                 wstrb = '0;
  logic                       bvalid;
  logic                       bready = 1'b0;
  logic [1:0]                 bresp;
  logic                       arvalid = 1'b0;
  logic                       arready;
  logic [11:0]                araddr = '0;
  logic                       rvalid;
  logic                       rready = 1'b0;
  logic [31:0]                rdata;
  logic [1:0]                 rresp;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;

  mlse_top dut (
    .clk            (clk),
    .axi_clk        (axi_clk),
    .rst_n          (rst_n),
    .axi_rst_n      (axi_rst_n),
    .smp_valid      (smp_valid),
    .smp_data       (smp_data),
    .dec_valid      (dec_valid),
    .dec_data       (dec_data),
    .s_axil_awvalid (awvalid),
    .s_axil_awready (awready),
    .s_axil_awaddr  (awaddr),
    .s_axil_wvalid  (wvalid),
    .s_axil_wready  (wready),
    .s_axil_wdata   (wdata),
    .s_axil_wstrb   (wstrb),
    .s_axil_bvalid  (bvalid),
    .s_axil_bready  (bready),
    .s_axil_bresp   (bresp),
    .s_axil_arvalid (arvalid),
    .s_axil_arready (arready),
    .s_axil_araddr  (araddr),
    .s_axil_rvalid  (rvalid),
    .s_axil_rready  (rready),
    .s_axil_rdata   (rdata),
    .s_axil_rresp   (rresp),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // Failure count
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL at edge %0d: %s", edge_now(), message);
    if (errors > 20) $fatal(1, "BENCH FAIL: too many errors");
  endtask

  // Reference model of the tables
  // Each epoch starts at a core reset. Windows use, per tile, the table
  // they had when the epoch began, unless the reload after the reset or a
  // swap (from its window W on) gave them another.
  int epoch_start = 1 << 30;
  int tile_table [8];
  int reload_table = TABLE_UNKNOWN;
  int swap_window [$];
  int swap_table [$];
  int shadow_table = TABLE_UNKNOWN;
  int rollout_end = -1;

  function automatic int window_table(input int window);
    int table_id = reload_table != TABLE_UNKNOWN ? reload_table : tile_table[window % 8];
    for (int i = 0; i < swap_window.size(); i++) begin
      if (window >= swap_window[i]) table_id = swap_table[i];
    end
    return table_id;
  endfunction

  // Stream
  logic [2:0] amplitude [MAX_CYCLES][4];
  logic       sent_valid [MAX_CYCLES];
  logic       stream_on = 1'b0;
  int         valid_percent = 90;

  function automatic logic [7:0] level_of(input logic [2:0] a);
    return 8'(-112 + 32 * int'(a));
  endfunction

  initial forever begin
    int n;
    next_edge();
    n = edge_now() + 1 - epoch_start;
    if (stream_on && n >= 0 && n < MAX_CYCLES) begin
      sent_valid[n] = $urandom_range(99) < valid_percent;
      for (int lane = 0; lane < 4; lane++) begin
        amplitude[n][lane] = 3'($urandom_range(7));
      end
      smp_valid = sent_valid[n];
      smp_data = {level_of(amplitude[n][3]), level_of(amplitude[n][2]),
                  level_of(amplitude[n][1]), level_of(amplitude[n][0])};
    end else begin
      smp_valid = 1'($urandom_range(1));
      smp_data = $urandom;
    end
  end

  // Output checker
  logic checking = 1'b0;
  int   checked = 0;
  int   first_decision_edge = -1;

  initial forever begin
    int n;
    int table_id;
    logic [2:0] expected;
    next_edge();
    if (axi_rst_n && (^{awready, wready, arready, bvalid, rvalid}) === 1'bx) begin
      fail($sformatf("AXI control output unknown %b", {awready, wready, arready, bvalid, rvalid}));
    end
    if (checking) begin
      n = edge_now() - epoch_start - LATENCY;
      if (n < 0) begin
        if (dec_valid !== 1'b0) fail("dec_valid before the first decision");
      end else if (n < MAX_CYCLES) begin
        if (dec_valid !== sent_valid[n]) begin
          fail($sformatf("dec_valid %b for stream cycle %0d, expected %b", dec_valid, n, sent_valid[n]));
        end
        table_id = window_table(n / 16);
        if (dec_valid && table_id != TABLE_UNKNOWN) begin
          if (first_decision_edge < 0) first_decision_edge = edge_now();
          for (int lane = 0; lane < 4; lane++) begin
            expected = table_id == TABLE_A ? amplitude[n][lane] : 3'd7 - amplitude[n][lane];
            if (dec_data[3 * lane +: 3] !== expected) begin
              fail($sformatf("stream cycle %0d lane %0d window %0d table %0d: decision %0d, expected %0d",
                             n, lane, n / 16, table_id, dec_data[3 * lane +: 3], expected));
            end
          end
          checked++;
        end
      end
    end
  end

  // AXI4-Lite master
  int last_write_edge;

  // A handshake falls on the edge after a cycle in which valid and ready
  // are both high.
  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data);
    logic ready;
    next_axi_edge();
    awvalid = 1'b1;
    awaddr = addr;
    wvalid = 1'b1;
    wdata = data;
    wstrb = 4'hf;
    do begin
      ready = awready && wready;
      if (awready !== wready) fail("awready and wready differ");
      next_axi_edge();
    end while (!ready);
    last_write_edge = edge_now();
    awvalid = 1'b0;
    wvalid = 1'b0;
    bready = 1'b1;
    do begin
      ready = bvalid;
      next_axi_edge();
    end while (!ready);
    if (bresp !== 2'b00) fail("write response not OKAY");
    bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data);
    logic ready;
    next_axi_edge();
    arvalid = 1'b1;
    araddr = addr;
    do begin
      ready = arready;
      next_axi_edge();
    end while (!ready);
    arvalid = 1'b0;
    rready = 1'b1;
    do begin
      ready = rvalid;
      data = rdata;
      next_axi_edge();
    end while (!ready);
    if (rresp !== 2'b00) fail("read response not OKAY");
    rready = 1'b0;
  endtask

  function automatic logic [7:0] table_entry(input int table_id, input int entry);
    int s = entry % 8;
    if (entry >= 64) return 8'h00;
    return table_id == TABLE_A ? 8'(-112 + 32 * s) : 8'(112 - 32 * s);
  endfunction

  int first_write_edge;

  task automatic write_table(input int table_id);
    shadow_table = TABLE_UNKNOWN;
    for (int entry = 0; entry < 72; entry++) begin
      axi_write(12'(4 * entry), {24'h0, table_entry(table_id, entry)});
      if (entry == 0) first_write_edge = last_write_edge;
    end
    shadow_table = table_id;
  endtask

  // Edge at which the last tile of the reload after a core reset loads its
  // tables. No write may be accepted before it.
  function automatic int reload_end();
    return epoch_start + 16 * 7 + WINDOW_ISSUE_OFFSET + SWAP_RELEASE_CYCLES;
  endfunction

  task automatic check_entry(input int entry, input logic [7:0] expected);
    logic [31:0] data;
    for (int tile = 0; tile < 8; tile += 7) begin
      axi_write(TILE_SEL_ADDR, tile);
      axi_read(12'(4 * entry), data);
      if (data[7:0] !== expected) begin
        fail($sformatf("tile %0d entry %0d reads %h, expected %h", tile, entry, data[7:0], expected));
      end
    end
  endtask

  // A swap applies from the first window issued SWAP_DETECT_CYCLES after
  // its handshake.
  task automatic request_swap();
    int window;
    axi_write(SWAP_ADDR, 32'h1);
    window = (last_write_edge + SWAP_DETECT_CYCLES - epoch_start - WINDOW_ISSUE_OFFSET + 15) / 16;
    if (window < 0) window = 0;
    swap_window.push_back(window);
    swap_table.push_back(shadow_table);
    rollout_end = epoch_start + 16 * (window + 7) + WINDOW_START_OFFSET + 1;
  endtask

  task automatic wait_holdoff_release();
    logic [31:0] status;
    int polls = 0;
    do begin
      axi_read(STATUS_ADDR, status);
      polls++;
    end while (status[0] && polls < 400);
    if (status[0]) fail("hold-off never released");
  endtask

  // Core reset. rst_n rises just after edge release, so stream cycle 0 is
  // captured at release + RESET_TO_STREAM_CYCLES.
  int reset_fall_edge;

  task automatic core_reset(input int cycles);
    int release_edge;
    int reset_edge;
    next_edge();
    rst_n = 1'b0;
    reset_fall_edge = edge_now();
    reset_edge = edge_now() + SYNC_STAGES + CORE_RESET_DELAY + 1;
    checking = 1'b0;
    repeat (cycles) next_edge();
    rst_n = 1'b1;
    release_edge = edge_now();
    for (int tile = 0; tile < 8; tile++) tile_table[tile] = window_table((1 << 24) + tile);
    reload_table = rollout_end >= reset_edge ? shadow_table : TABLE_UNKNOWN;
    swap_window.delete();
    swap_table.delete();
    epoch_start = release_edge + RESET_TO_STREAM_CYCLES;
    checking = 1'b1;
    stream_on = 1'b1;
  endtask

  // Tests
  logic [31:0] value;
  logic [7:0]  random_table [72];
  logic [7:0]  data;
  logic        accepted;

  initial begin
    for (int tile = 0; tile < 8; tile++) tile_table[tile] = TABLE_UNKNOWN;

    repeat (MIN_AXI_RESET_CYCLES) next_axi_edge();
    axi_rst_n = 1'b1;
    core_reset(MIN_CORE_RESET_CYCLES);

    // Writes wait for the reload after reset
    axi_read(STATUS_ADDR, value);
    if (value[0] !== 1'b1) fail("no hold-off right after the core reset");
    wait_holdoff_release();

    // Read-back of every shadow copy
    for (int entry = 0; entry < 72; entry++) begin
      random_table[entry] = 8'($urandom);
      axi_write(12'(4 * entry), {24'h0, random_table[entry]});
    end
    for (int tile = 0; tile < 8; tile++) begin
      axi_write(TILE_SEL_ADDR, tile);
      for (int entry = 0; entry < 72; entry++) begin
        axi_read(12'(4 * entry), value);
        if (entry < 64 && value !== {{24{random_table[entry][7]}}, random_table[entry]}) begin
          fail($sformatf("tile %0d level %0d reads %h", tile, entry, value));
        end
        if (entry >= 64 && value !== {26'h0, random_table[entry][5:0]}) begin
          fail($sformatf("tile %0d prior %0d reads %h", tile, entry - 64, value));
        end
      end
    end
    axi_read(TILE_SEL_ADDR, value);
    if (value !== 32'd7) fail("TILE_SEL read-back");

    // A write and a read of one entry issued together: the read sees the write
    for (int entry = 0; entry < 72; entry += 9) begin
      random_table[entry] = ~random_table[entry];
      fork
        axi_write(12'(4 * entry), {24'h0, random_table[entry]});
        axi_read(12'(4 * entry), value);
      join
      if (value[5:0] !== random_table[entry][5:0]) fail($sformatf("entry %0d read before the write", entry));
    end

    // Table A, then table B written on the first ready cycle after the
    // hold-off, which must not reach the last tile of the roll-out
    write_table(TABLE_A);
    request_swap();
    write_table(TABLE_B);
    if (first_write_edge <= rollout_end) fail("write accepted during the roll-out");

    // Swaps at every phase of the window issue
    for (int phase = 0; phase < 16; phase++) begin
      repeat (phase) next_edge();
      request_swap();
      wait_holdoff_release();
      write_table(phase % 2 == 0 ? TABLE_A : TABLE_B);
    end

    // Core reset outside a roll-out, then a write as early as possible
    repeat (200) next_edge();
    core_reset(MIN_CORE_RESET_CYCLES);
    axi_write(TILE_SEL_ADDR, 32'd0);
    if (last_write_edge <= reload_end()) fail("write accepted during the reload after reset");

    // Core reset inside a roll-out finishes it from the shadow
    request_swap();
    repeat (60) next_edge();
    core_reset(MIN_CORE_RESET_CYCLES);
    wait_holdoff_release();
    repeat (600) next_edge();

    // AXI reset alone in traffic, with a write at every phase of it
    for (int offset = 0; offset < 8; offset++) begin
      accepted = 1'b0;
      data = 8'($urandom);
      fork
        begin
          next_axi_edge();
          awvalid = 1'b1;
          awaddr = 12'h004;
          wvalid = 1'b1;
          wdata = {24'h0, data};
          wstrb = 4'h1;
          while (!accepted && axi_rst_n) begin
            accepted = awready && wready;
            next_axi_edge();
          end
          awvalid = 1'b0;
          wvalid = 1'b0;
          bready = 1'b1;
        end
        begin
          repeat (offset) next_axi_edge();
          axi_rst_n = 1'b0;
          repeat (MIN_AXI_RESET_CYCLES) next_axi_edge();
          axi_rst_n = 1'b1;
        end
      join
      next_axi_edge();
      bready = 1'b0;
      axi_read(TILE_SEL_ADDR, value);
      if (value !== 32'd0) fail("TILE_SEL not cleared by the AXI reset");
      if (accepted) check_entry(1, data);
    end
    shadow_table = TABLE_UNKNOWN;

    // A write accepted in the last ready cycles before a core reset still
    // reaches every shadow copy, and none is accepted later until the reload
    for (int offset = 0; offset < 12; offset++) begin
      data = 8'($urandom);
      repeat (offset) next_edge();
      fork
        axi_write(12'(4 * offset), {24'h0, data});
        begin
          repeat (offset) next_edge();
          core_reset(MIN_CORE_RESET_CYCLES);
        end
      join
      if (last_write_edge > reset_fall_edge + SYNC_STAGES + AXI_STATUS_CYCLES
          && last_write_edge <= reload_end()) begin
        fail($sformatf("write accepted at edge %0d, rst_n low after edge %0d", last_write_edge, reset_fall_edge));
      end
      $display("write %0d edges after rst_n fell", last_write_edge - reset_fall_edge);
      wait_holdoff_release();
      check_entry(offset, data);
    end
    repeat (300) next_edge();

    if (checked < 1000) fail($sformatf("only %0d cycles of decisions checked", checked));
    $display("FIGURE latency_cycles %0d", LATENCY);
    $display("checked %0d decision cycles", checked);
    if (errors == 0) $display("BENCH PASS");
    else $fatal(1, "BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #(64'(CLK_PS) * 400000);
    $fatal(1, "BENCH FAIL: watchdog");
  end

endmodule
