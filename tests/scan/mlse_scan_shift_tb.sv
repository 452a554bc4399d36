// Scan shift through every chain of a stitched netlist (tile, or top with MLSE_SCAN_TOP)
`timescale 1ns / 1ps

module mlse_scan_shift_tb;
  import mlse_pkg::*;

  localparam real PERIOD_NS = 10.0;
  localparam int MAX_CHAIN_FLOPS = 800;
  localparam int CHECKED_BITS = 128;
  localparam int SHIFTS = MAX_CHAIN_FLOPS + CHECKED_BITS + 1;

`ifdef MLSE_SCAN_TOP
  localparam int CHAINS = TOP_SCAN_CHAINS;
  localparam int CORE_CHAINS = 8 * TILE_SCAN_CHAINS + TOP_CORE_SCAN_CHAINS;
`else
  localparam int CHAINS = TILE_SCAN_CHAINS;
  localparam int CORE_CHAINS = TILE_SCAN_CHAINS;
`endif

  // Both clocks at the shift period, from one process so that their edges
  // fall in the same evaluation
  logic clk = 1'b0;
  logic axi_clk = 1'b0;

  initial begin
    #(PERIOD_NS / 2);
    forever begin
      clk = ~clk;
      axi_clk = ~axi_clk;
      #(PERIOD_NS / 2);
    end
  end

  // Functional inputs held low, and scan_in unknown until the pattern starts
  logic              rst_n = 1'b0;
  logic              scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = 'x;
  logic [CHAINS-1:0] scan_out;

`ifdef MLSE_SCAN_TOP
  logic        axi_rst_n = 1'b0;
  logic        smp_valid = 1'b0;
  logic [31:0] smp_data = '0;
  logic        dec_valid;
  logic [11:0] dec_data;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [11:0] s_axil_awaddr = '0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'b0;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [11:0] s_axil_araddr = '0;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b0;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;

  mlse_top dut (.*);
`else
  logic        smp_valid = 1'b0;
  logic        smp_first = 1'b0;
  logic        smp_swap = 1'b0;
  logic [7:0]  smp_data = '0;
  logic        dec_valid;
  logic [11:0] dec_data;
  logic        cfg_wr_en = 1'b0;
  logic [6:0]  cfg_addr = '0;
  logic [7:0]  cfg_wr_data = '0;
  logic [7:0]  cfg_rd_data;

  mlse_tile dut (.*);
`endif

  // Patterns
  // Every chain gets its own pseudo-random sequence, so that a chain that
  // picks up another chain's data shows as a mismatch.
  logic [SHIFTS-1:0] sent [CHAINS];
  logic [SHIFTS-1:0] seen [CHAINS];

  initial begin
    logic [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9e3779b9 ^ (32'(chain + 1) * 32'h85ebca6b);
      for (int shift = 0; shift < SHIFTS; shift++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        sent[chain][shift] = state[31];
      end
    end
  end

  // Shift
  // Every flop starts unknown, so a chain of n flops shows its first known
  // bit after n shifts, and from then on repeats its input n shifts late,
  // inverted when n is odd. Shifting stops once every chain has given
  // CHECKED_BITS known bits, or when a chain over MAX_CHAIN_FLOPS would
  // have given them. The outputs are sampled and the inputs changed on the
  // falling edge, halfway between the shift edges.
  int shifts = 0;
  int first_known [CHAINS];

  initial begin
    bit settled;
    foreach (first_known[chain])
      first_known[chain] = -1;
    #1;
    scan_en = 1'b1;

    while (shifts < SHIFTS && !settled) begin
      @(negedge clk);
      settled = 1'b1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][shifts] = scan_out[chain];
        scan_in[chain] = sent[chain][shifts];
        if (first_known[chain] < 0 && (scan_out[chain] === 1'b0 || scan_out[chain] === 1'b1))
          first_known[chain] = shifts;
        if (first_known[chain] < 0 || shifts - first_known[chain] + 1 < CHECKED_BITS)
          settled = 1'b0;
      end
      shifts++;
    end

    report();
    $finish;
  end

  // Lengths and checks
  task automatic report();
    int broken = 0;
    int failures = 0;
    int longest = 0;
    int total = 0;
    int scan_flops = -1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string clock = chain < CORE_CHAINS ? "clk" : "axi_clk";
      int length = first_known[chain];
      int mismatch = -1;
      string verdict;

      if (length >= 0)
        for (int shift = length; shift < shifts && mismatch < 0; shift++)
          if (seen[chain][shift] !== (sent[chain][shift - length] ^ length[0]))
            mismatch = shift;

      if (length < 0)
        verdict = $sformatf("unknown, no known bit in %0d shifts", shifts);
      else if (length == 0)
        verdict = "broken, output known before the first shift";
      else if (mismatch >= 0)
        verdict = $sformatf("broken, first known after %0d shifts but output %b differs from the input at shift %0d",
                            length, seen[chain][mismatch], mismatch);
      else if (length > MAX_CHAIN_FLOPS)
        verdict = $sformatf("too long, over %0d flops", MAX_CHAIN_FLOPS);
      else
        verdict = "";

      if (verdict == "") begin
        $display("chain %2d  %-7s  %4d flops", chain, clock, length);
        longest = length > longest ? length : longest;
        total += length;
      end else begin
        $display("chain %2d  %-7s  FAIL %s", chain, clock, verdict);
        broken++;
      end
    end

    failures = broken;

    // A flop left out of its chain shortens the chain without breaking it,
    // so the chains must add up to every scan flop of the netlist.
    if (!$value$plusargs("scan_flops=%d", scan_flops)) begin
      $display("FAIL no +scan_flops given");
      failures++;
    end else if (failures == 0 && total != scan_flops) begin
      $display("FAIL the chains hold %0d flops, the netlist has %0d scan flops", total, scan_flops);
      failures++;
    end

    if (failures == 0)
      $display("SCAN SHIFT PASS: %0d chains, %0d flops, longest %0d", CHAINS, total, longest);
    else
      $display("SCAN SHIFT FAIL: %0d of %0d chains passed, holding %0d of %0d scan flops",
               CHAINS - broken, CHAINS, total, scan_flops);
  endtask

endmodule
