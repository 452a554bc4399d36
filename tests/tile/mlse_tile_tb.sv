// Unit testbench of mlse_tile against an integer Viterbi reference
`timescale 1ns / 1ps

module mlse_tile_tb;
  import mlse_pkg::*;

  localparam int L = CONVERGENCE_DEPTH;
  localparam int WINDOW_CYCLES = 128;
  localparam int STEPS = 112;

  logic                        clk = 1'b0;
  logic                        rst_n = 1'b0;
  logic                        smp_valid = 1'b0;
  logic                        smp_first = 1'b0;
  logic                        smp_swap = 1'b0;
  logic [7:0]                  smp_data = '0;
  logic                        dec_valid;
  logic [11:0]                 dec_data;
  logic                        cfg_wr_en = 1'b0;
  logic [6:0]                  cfg_addr = '0;
  logic [7:0]                  cfg_wr_data = '0;
  logic [7:0]                  cfg_rd_data;
  logic                        scan_en = 1'b0;
  logic [TILE_SCAN_CHAINS-1:0] scan_in = '0;
  logic [TILE_SCAN_CHAINS-1:0] scan_out;

  always #0.588 clk = ~clk;

  mlse_tile dut (.*);

  // Bench state
  string test_name;
  int    seed;
  int    errors = 0;
  int    edge_index = 0;
  bit    checking = 1'b0;

  always @(posedge clk)
    edge_index++;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL edge %0d: %s", edge_index, message);
    if (errors > 20)
      $fatal(1, "too many errors");
  endtask

  // Table model
  int  shadow_level [64];
  int  shadow_prior [8];
  bit  shadow_written [72];
  int  active_level [64];
  int  active_prior [8];

  // Expected values by edge
  logic [11:0]      expected_dec [int];
  logic [575:0]     expected_bm [int];
  logic [23:0]      expected_decisions [int];
  logic [79:0]      expected_relative [int];
  logic [7:0]       expected_read [int];
  int               emissions = 0;
  int               widest_gap = 0;
  int               widest_spread = 0;
  int               distances_seen [int];

  function automatic int branch_metric(int y, int level, int prior);
    int distance = y - level;
    int magnitude = distance < 0 ? -distance : distance;
    int square = magnitude >= 16 ? 255 : magnitude * magnitude;
    return square + prior;
  endfunction

  // Reference decode of one window whose smp_first is captured at edge t
  task automatic reference_window(input int t, input int samples [STEPS]);
    int metric [8];
    int next_metric [8];
    int after_step [STEPS][8];
    int survivor [STEPS][8];
    int path [STEPS];
    logic [575:0] bm_word;
    logic [23:0]  decision_word;
    logic [79:0]  relative_word;

    for (int s = 0; s < 8; s++)
      metric[s] = 0;
    for (int k = 0; k < STEPS; k++) begin
      int low;
      int high;
      for (int b = 0; b < 64; b++) begin
        bm_word[9 * b +: 9] = 9'(branch_metric(samples[k], active_level[b], active_prior[b % 8]));
        distances_seen[samples[k] - active_level[b]] = 1;
      end
      for (int s = 0; s < 8; s++) begin
        int best_value = 1 << 30;
        int worst_value = -(1 << 30);
        int best_state = 0;
        for (int p = 0; p < 8; p++) begin
          int candidate = metric[p] + branch_metric(samples[k], active_level[8 * p + s], active_prior[s]);
          if (candidate < best_value) begin
            best_value = candidate;
            best_state = p;
          end
          if (candidate > worst_value)
            worst_value = candidate;
        end
        if (worst_value - best_value > widest_gap)
          widest_gap = worst_value - best_value;
        next_metric[s] = best_value;
        survivor[k][s] = best_state;
        decision_word[3 * s +: 3] = 3'(best_state);
      end
      metric = next_metric;
      after_step[k] = metric;
      low = metric[0];
      high = metric[0];
      for (int s = 0; s < 8; s++) begin
        relative_word[10 * s +: 10] = 10'(metric[s] - metric[0]);
        low = metric[s] < low ? metric[s] : low;
        high = metric[s] > high ? metric[s] : high;
      end
      if (high - low > widest_spread)
        widest_spread = high - low;
      expected_bm[t + 3 + k] = bm_word;
      expected_decisions[t + 4 + k] = decision_word;
      expected_relative[t + 4 + k] = relative_word;
    end

    for (int g = 1; g <= 4; g++) begin
      int last = 16 * g + 15 + L;
      int best_state = 0;
      for (int s = 1; s < 8; s++)
        if (after_step[last][s] < after_step[last][best_state])
          best_state = s;
      path[last] = best_state;
      for (int j = last; j > 16 * g; j--)
        path[j - 1] = survivor[j][path[j]];
      for (int e = 0; e < 4; e++) begin
        logic [11:0] word;
        for (int i = 0; i < 4; i++)
          word[3 * i +: 3] = 3'(path[16 * g + 12 - 4 * e + i]);
        expected_dec[t + TILE_DEC_OFFSET + 16 * (g - 1) + e] = word;
      end
    end
  endtask

  // Output and internal checks, after each edge
  int bm_checks = 0;
  int acs_checks = 0;
  int read_checks = 0;

  always @(negedge clk) begin
    int e;
    e = edge_index;
    if (checking) begin
      if (expected_dec.exists(e)) begin
        if (!dec_valid || dec_data !== expected_dec[e])
          fail($sformatf("decisions: got valid %b data %h, expected %h", dec_valid, dec_data, expected_dec[e]));
        emissions++;
        expected_dec.delete(e);
      end else if (dec_valid !== 1'b0) begin
        fail("dec_valid high outside an emission");
      end
`ifndef GATE_LEVEL
      if (expected_bm.exists(e)) begin
        if (dut.u_bmu.branch_metrics !== expected_bm[e])
          fail("branch metrics differ from the reference");
        bm_checks++;
        expected_bm.delete(e);
      end
      if (expected_decisions.exists(e)) begin
        logic [79:0] relative;
        for (int s = 0; s < 8; s++)
          relative[10 * s +: 10] = dut.u_acs.path_metrics[s] - dut.u_acs.path_metrics[0];
        if (dut.u_acs.decisions !== expected_decisions[e])
          fail($sformatf("ACS decisions %h, expected %h", dut.u_acs.decisions, expected_decisions[e]));
        if (relative !== expected_relative[e])
          fail("relative path metrics differ from the reference");
        acs_checks++;
        expected_decisions.delete(e);
        expected_relative.delete(e);
      end
`endif
      if (expected_read.exists(e)) begin
        if (cfg_rd_data !== expected_read[e])
          fail($sformatf("cfg_rd_data %h, expected %h", cfg_rd_data, expected_read[e]));
        read_checks++;
        expected_read.delete(e);
      end
    end
  end

  // Cycle driver
  // Every input change is made at a falling edge, so it is captured at the
  // next rising edge, which is edge_index + 1.
  int samples_queue [$];
  bit window_pending = 1'b0;
  bit window_swap = 1'b0;
  int cfg_write_rate = 0;
  int reset_cycles = 0;

  // A reset captured at edge e clears dec_valid from edge e+1 on
  task automatic void_expectations(input int e);
    int stale [$];
    foreach (expected_dec[i])
      if (i > e)
        stale.push_back(i);
    foreach (expected_bm[i])
      if (i > e)
        stale.push_back(i);
    foreach (expected_decisions[i])
      if (i > e)
        stale.push_back(i);
    foreach (stale[i]) begin
      expected_dec.delete(stale[i]);
      expected_bm.delete(stale[i]);
      expected_decisions.delete(stale[i]);
      expected_relative.delete(stale[i]);
    end
    samples_queue.delete();
    window_pending = 1'b0;
    $display("reset captured at edge %0d for %0d cycles", e, reset_cycles);
  endtask

  task automatic drive_cycle(input bit force_write = 1'b0, input int force_address = 0,
                             input int force_value = 0);
    int capture = edge_index + 1;
    bit reset_now = reset_cycles > 0;
    bit write_now;
    int address;
    int value;

    if (reset_now) begin
      if (rst_n)
        void_expectations(capture);
      reset_cycles--;
    end
    rst_n = !reset_now;

    // Samples
    smp_first = 1'b0;
    smp_swap = 1'b0;
    smp_valid = 1'b0;
    smp_data = 8'($urandom);
    if (window_pending) begin
      smp_first = 1'b1;
      smp_swap = window_swap;
      if (window_swap && !reset_now) begin
        active_level = shadow_level;
        active_prior = shadow_prior;
      end
      window_pending = 1'b0;
    end else if (samples_queue.size() > 0) begin
      smp_valid = 1'b1;
      smp_data = 8'(samples_queue.pop_front());
    end

    // Configuration: read back every cycle, write sometimes
    write_now = force_write || (cfg_write_rate > 0 && $urandom_range(0, 99) < cfg_write_rate);
    address = force_write ? force_address : write_now ? $urandom_range(0, 71) : $urandom_range(0, 127);
    value = force_write ? force_value : $urandom_range(0, 255);
    cfg_wr_en = write_now;
    cfg_addr = 7'(address);
    cfg_wr_data = 8'(value);
    if (address > 71)
      expected_read[capture + 1] = 8'h00;
    else if (shadow_written[address])
      expected_read[capture + 1] = address < 64 ? 8'(shadow_level[address])
                                                : 8'(shadow_prior[address - 64]);
    if (write_now && !reset_now) begin
      if (address < 64)
        shadow_level[address] = int'($signed(8'(value)));
      else
        shadow_prior[address - 64] = value & 63;
      shadow_written[address] = 1'b1;
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      drive_cycle();
    end
  endtask

  task automatic write_entry(input int address, input int value);
    @(negedge clk);
    drive_cycle(1'b1, address, value);
  endtask

  // Runs one window: smp_first at the next edge, steps after it, 128 cycles
  task automatic run_window(input int samples [STEPS], input bit swap);
    int t;
    @(negedge clk);
    t = edge_index + 1;
    window_pending = 1'b1;
    window_swap = swap;
    drive_cycle();
    for (int k = 0; k < STEPS; k++)
      samples_queue.push_back(samples[k]);
    reference_window(t, samples);
    idle(WINDOW_CYCLES - 1);
  endtask

  // Sample and table generators
  function automatic int clamp(int value);
    return value > 127 ? 127 : (value < -128 ? -128 : value);
  endfunction

  task automatic load_tables(input int levels [64], input int priors [8]);
    for (int b = 0; b < 64; b++)
      write_entry(b, levels[b] & 255);
    for (int s = 0; s < 8; s++)
      write_entry(64 + s, priors[s]);
  endtask

  task automatic random_tables(output int levels [64], output int priors [8]);
    for (int b = 0; b < 64; b++)
      levels[b] = $urandom_range(0, 255) - 128;
    for (int s = 0; s < 8; s++)
      priors[s] = $urandom_range(0, 63);
  endtask

  // Duobinary-like levels: the current amplitude plus half the previous one
  task automatic channel_tables(output int levels [64], output int priors [8]);
    for (int p = 0; p < 8; p++)
      for (int s = 0; s < 8; s++)
        levels[8 * p + s] = clamp((2 * s - 7) * 10 + (2 * p - 7) * 5);
    for (int s = 0; s < 8; s++)
      priors[s] = (s == 0 || s == 7) ? 12 : (s == 1 || s == 6) ? 6 : 2;
  endtask

  task automatic channel_samples(output int samples [STEPS], input int noise);
    int state = $urandom_range(0, 7);
    for (int k = 0; k < STEPS; k++) begin
      int next_state = $urandom_range(0, 7);
      samples[k] = clamp(active_level[8 * state + next_state] + $urandom_range(0, 2 * noise) - noise);
      state = next_state;
    end
  endtask

  task automatic random_samples(output int samples [STEPS]);
    for (int k = 0; k < STEPS; k++)
      samples[k] = $urandom_range(0, 255) - 128;
  endtask

  // DR-1: the branches into state 0 fit the sample exactly and those into
  // state 7 saturate with the largest prior, so after one step the metrics
  // spread by 318 and a later candidate pair differs by 573.
  task automatic wrap_tables(output int levels [64], output int priors [8], input bit mirrored);
    random_tables(levels, priors);
    for (int p = 0; p < 8; p++) begin
      levels[8 * p + (mirrored ? 7 : 0)] = 0;
      levels[8 * p + (mirrored ? 0 : 7)] = 100;
    end
    levels[mirrored ? 59 : 3] = 0;
    levels[mirrored ? 3 : 59] = 100;
    priors[mirrored ? 7 : 0] = 0;
    priors[mirrored ? 0 : 7] = 63;
  endtask

  // DR-16: levels from -16 to 16 around samples that step through the same
  // range and the extremes, so every distance near the saturation edge is seen.
  task automatic squarer_tables(output int levels [64], output int priors [8]);
    for (int b = 0; b < 64; b++)
      levels[b] = (b % 33) - 16;
    levels[62] = -128;
    levels[63] = 127;
    for (int s = 0; s < 8; s++)
      priors[s] = s * 9;
  endtask

  task automatic squarer_samples(output int samples [STEPS]);
    for (int k = 0; k < STEPS; k++)
      samples[k] = k < 33 ? k - 16 : (k % 2 == 0 ? 127 : -128);
  endtask

  // Tests
  initial begin
    int levels [64];
    int priors [8];
    int samples [STEPS];
    int windows;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $display("test %s seed %0d SRF_DEPTH %0d L %0d TILE_DEC_OFFSET %0d",
             test_name, seed, SRF_DEPTH, L, TILE_DEC_OFFSET);

    reset_cycles = 4;
    idle(6);
    checking = 1'b1;

    case (test_name)
      "random": begin
        random_tables(levels, priors);
        load_tables(levels, priors);
        cfg_write_rate = 5;
        for (int w = 0; w < 12; w++) begin
          if (w % 3 == 0)
            random_samples(samples);
          else
            channel_samples(samples, 40);
          run_window(samples, w % 4 == 0);
        end
      end
      "channel": begin
        channel_tables(levels, priors);
        load_tables(levels, priors);
        for (int w = 0; w < 10; w++) begin
          channel_samples(samples, 6 + 4 * w);
          run_window(samples, w == 0);
        end
      end
      "wrap": begin
        for (int w = 0; w < 4; w++) begin
          wrap_tables(levels, priors, w % 2 == 1);
          load_tables(levels, priors);
          random_samples(samples);
          for (int k = 0; k < STEPS; k++)
            if (k < 40 || k % 3 == 0)
              samples[k] = 0;
          run_window(samples, 1'b1);
        end
      end
      "squarer": begin
        squarer_tables(levels, priors);
        load_tables(levels, priors);
        squarer_samples(samples);
        run_window(samples, 1'b1);
        random_samples(samples);
        run_window(samples, 1'b0);
      end
      "reset": begin
        random_tables(levels, priors);
        load_tables(levels, priors);
        cfg_write_rate = 20;
        channel_samples(samples, 30);
        run_window(samples, 1'b1);
        for (int w = 0; w < 3; w++) begin
          channel_samples(samples, 30);
          fork
            run_window(samples, w == 1);
            begin
              repeat (40 + 25 * w)
                @(negedge clk);
              reset_cycles = w == 0 ? 1 : 3 + w;
            end
          join
          channel_samples(samples, 30);
          run_window(samples, 1'b0);
        end
      end
      default:
        $fatal(1, "unknown test %s", test_name);
    endcase

    cfg_write_rate = 0;
    idle(WINDOW_CYCLES + 8);

    windows = emissions / 16;
    $display("emissions %0d (%0d windows), widest candidate gap %0d, widest metric spread %0d",
             emissions, windows, widest_gap, widest_spread);
    $display("checked %0d branch metric words, %0d ACS steps, %0d read-backs",
             bm_checks, acs_checks, read_checks);
    if (expected_dec.size() != 0)
      fail($sformatf("%0d emissions never came", expected_dec.size()));
    if (widest_spread > 318)
      fail("metric spread above 318");
    if (test_name == "wrap" && widest_gap < 512)
      fail($sformatf("wrap case not reached, widest gap %0d", widest_gap));
    if (test_name == "squarer")
      for (int d = -17; d <= 17; d++)
        if (!distances_seen.exists(d))
          fail($sformatf("distance %0d never scored", d));
    if (test_name == "squarer" && !(distances_seen.exists(255) && distances_seen.exists(-255)))
      fail("extreme distances never scored");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #200000;
    $fatal(1, "watchdog");
  end

endmodule
