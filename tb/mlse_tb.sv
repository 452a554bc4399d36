// Self-checking top-level testbench of mlse_top, driven by tests/cases vectors
module mlse_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import mlse_pkg::*;

  // Operation codes of the ops files
  localparam int OP_END = 'h00;
  localparam int OP_RESET = 'h01;
  localparam int OP_WRITE = 'h02;
  localparam int OP_READ = 'h03;
  localparam int OP_WAIT_WRITES = 'h04;
  localparam int OP_WAIT_CYCLES = 'h05;
  localparam int OP_WAIT_STREAM = 'h06;
  localparam int OP_SWAP = 'h07;
  localparam int OP_WAIT_HOLDOFF = 'h08;
  localparam int OP_WAIT_RESET_POINT = 'h09;
  localparam int OP_WAIT_AFTER_ACCEPT = 'h0a;
  localparam int OP_STALLS = 'h0b;
  localparam int OP_CHECK_ACCEPT_AFTER = 'h0c;
  localparam int OP_ASSERT_RESET = 'h0d;
  localparam int OP_RELEASE_RESET = 'h0e;
  localparam int OP_RESET_BUS = 'h0f;
  localparam int OP_DROP_OFFER = 'h10;

  localparam logic [31:0] ALL_ONES = 32'hffff_ffff;
  localparam logic [11:0] SWAP_ADDRESS = 12'h180;

  localparam int OPS_DEPTH = 4096;
  localparam int VECTOR_DEPTH = 8192;
  localparam int RING = 512;
  localparam int QUEUE = 256;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam int RUN_LIMIT_CYCLES = 60000;
  localparam int SWAP_TOLERANCE = 4;
  localparam int RESET_TOLERANCE = 4;

  // Output expectations
  localparam logic [1:0] DONT_CARE = 2'd0;
  localparam logic [1:0] EXPECT_IDLE = 2'd1;
  localparam logic [1:0] EXPECT_STREAM = 2'd2;

  // Ports of the design
  logic clk;
  logic axi_clk;
  logic rst_n;
  logic axi_rst_n;
  logic smp_valid;
  logic [31:0] smp_data;
  logic dec_valid;
  logic [11:0] dec_data;
  logic s_axil_awvalid;
  logic s_axil_awready;
  logic [11:0] s_axil_awaddr;
  logic s_axil_wvalid;
  logic s_axil_wready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_bvalid;
  logic s_axil_bready;
  logic [1:0] s_axil_bresp;
  logic s_axil_arvalid;
  logic s_axil_arready;
  logic [11:0] s_axil_araddr;
  logic s_axil_rvalid;
  logic s_axil_rready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic scan_en;
  logic [TOP_SCAN_CHAINS-1:0] scan_in;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;

  mlse_top dut (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .smp_valid(smp_valid),
    .smp_data(smp_data),
    .dec_valid(dec_valid),
    .dec_data(dec_data),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run selection and vectors
  string test_name;
  string next_test;
  real period_ns;
  logic [135:0] ops [0:OPS_DEPTH-1];
  logic [32:0] stream_vector [0:VECTOR_DEPTH-1];
  logic [15:0] expect_vector [0:VECTOR_DEPTH-1];

  // Time
  int cycle;
  int op_index;
  int op_start_cycle;

  // Epochs: a core reset starts one, and stream cycle n is captured at edge epoch_start + n
  bit powered_up;
  bit epoch_active;
  int epoch_start;
  int epoch_base;
  int epoch_length;
  int epoch_count;
  int next_base;

  // Expected outputs, indexed by launch edge
  logic [1:0] ring_mode [0:RING-1];
  logic ring_valid [0:RING-1];
  logic ring_check [0:RING-1];
  logic [11:0] ring_data [0:RING-1];
  int ring_stream_cycle [0:RING-1];

  // Latency measured per valid cycle
  int valid_edges [0:QUEUE-1];
  int valid_head;
  int valid_tail;
  int latency_min;
  int latency_max;
  int decisions_out;
  int first_out_edge;
  int last_out_edge;
  int compared_cycles;

  // AXI4-Lite master: write queue, one read at a time
  logic [11:0] write_address [0:QUEUE-1];
  logic [31:0] write_data [0:QUEUE-1];
  logic [3:0] write_strobe [0:QUEUE-1];
  int write_target [0:QUEUE-1];
  int writes_pushed;
  int writes_accepted;
  int writes_responded;
  bit address_done;
  bit data_done;
  int last_accept_edge;
  bit random_bready;
  bit random_rready;
  bit read_stalled;
  bit write_stalled;
  logic [31:0] stalled_rdata;
  bit read_pending;
  bit read_address_done;
  logic [11:0] read_address;
  logic [31:0] read_result;
  int core_reset_cycles;
  int axi_reset_cycles;
  int core_assert_cycle;
  int axi_assert_cycle;

  // Offers dropped at an AXI reset
  bit drop_on_reset;
  int offer_edge;
  bit reset_bus;
  logic [11:0] reset_address;
  logic [31:0] reset_data;
  logic [3:0] reset_strobe;
  bit responses_quiet;
  string dropped_offer;
  bit offer_dropped;
  int dropped_reset_cycle;
  logic [11:0] dropped_address;
  logic [11:0] dropped_bus_address;
  bit dropped_bus_driven;
  int dropped_swap_edge;

  // Failure
  bit failed;

  task automatic fail(input string reason);
    if (!failed)
      $display("BENCH FAIL %s: %s (cycle %0d, op %0d)", test_name, reason, cycle, op_index);
    failed = 1'b1;
    $finish;
  endtask

  // Clocks

  // axi_clk toggles on every rising edge of clk, so it rises on odd cycles.
  initial begin : clocks
    real half_period;
    clk = 1'b0;
    axi_clk = 1'b0;
    cycle = 0;
    if ($value$plusargs("period_ns=%f", half_period) && half_period > 0.0) begin
      half_period = half_period / 2.0;
      forever begin
        #(half_period);
        cycle = cycle + 1;
        clk = 1'b1;
        axi_clk = ~axi_clk;
        #(half_period);
        clk = 1'b0;
      end
    end
  end

  // Bench tasks

  function automatic int ring_index(input int edge_number);
    return edge_number % RING;
  endfunction

  function automatic int window_issue_edge(input int window);
    return epoch_start + 16 * window + WINDOW_ISSUE_OFFSET;
  endfunction

  function automatic int window_start_edge(input int window);
    return epoch_start + 16 * window + WINDOW_START_OFFSET;
  endfunction

  // The scheduler sees the reset half-way between two window issues.
  function automatic int reset_point(input int window);
    return window_issue_edge(window) - 8 - SYNC_STAGES - CORE_RESET_DELAY;
  endfunction

  // A swap request reaches the scheduler half-way between two window issues.
  function automatic int swap_point(input int window);
    return window_issue_edge(window) - 8 - SWAP_DETECT_CYCLES;
  endfunction

  // The model applies every swap at its planned window, so a swap still
  // waiting in the ops shows first as wrong decisions.
  function automatic string late_swap_note();
    for (int index = op_index; index < OPS_DEPTH && ops[index][135:128] != 8'(OP_END); index++)
      if (ops[index][135:128] == 8'(OP_SWAP) && ops[index][127:96] != ALL_ONES
          && swap_point(int'(ops[index][127:96])) < cycle)
        return $sformatf(", and the swap for window %0d planned at edge %0d is still waiting",
                         ops[index][127:96], swap_point(int'(ops[index][127:96])));
    return "";
  endfunction

  function automatic string offer_name(input bit read, input logic [11:0] address);
    return read ? $sformatf("read of 0x%03h", address) : $sformatf("write to 0x%03h", address);
  endfunction

  function automatic string dropped_swap_note();
    if (dropped_swap_edge >= epoch_start)
      return $sformatf(", after the swap offered at edge %0d was dropped at an AXI reset", dropped_swap_edge);
    return "";
  endfunction

  function automatic string dropped_write_note(input logic [11:0] address);
    if (!offer_dropped)
      return "";
    if (address[11:2] == dropped_address[11:2])
      return ", the address of the write dropped at the last AXI reset";
    if (dropped_bus_driven && address[11:2] == dropped_bus_address[11:2])
      return ", the address on the bus during the last AXI reset";
    return "";
  endfunction

  task automatic step();
    @(posedge clk);
    #(period_ns / 4.0);
    if (cycle - op_start_cycle > WATCHDOG_CYCLES || cycle > RUN_LIMIT_CYCLES)
      fail($sformatf("watchdog, op 0x%02h waited %0d cycles", ops[op_index][135:128],
                     cycle - op_start_cycle));
  endtask

  task automatic wait_until(input int target);
    while (cycle < target)
      step();
  endtask

  // Stream driver and output checker, at the falling edge of clk

  always @(negedge clk) begin : stream
    int launch;
    int capture;
    int slot;
    int offset;
    logic [32:0] word;
    logic [15:0] expected;

    // Outputs launched at the last rising edge
    launch = cycle;
    slot = ring_index(launch);
    if (ring_mode[slot] == EXPECT_IDLE && dec_valid !== 1'b0)
      fail($sformatf("dec_valid is %b at edge %0d, expected 0 around a core reset", dec_valid, launch));
    if (ring_mode[slot] == EXPECT_STREAM) begin
      if (dec_valid !== ring_valid[slot])
        fail($sformatf("dec_valid is %b at edge %0d, expected %b for stream cycle %0d (measured latency %0d..%0d)",
                       dec_valid, launch, ring_valid[slot], ring_stream_cycle[slot], latency_min, latency_max));
      if (ring_check[slot]) begin
        compared_cycles = compared_cycles + 1;
        if (dec_data !== ring_data[slot])
          fail($sformatf("dec_data is %h at edge %0d, expected %h for stream cycle %0d of epoch %0d%s%s",
                         dec_data, launch, ring_data[slot], ring_stream_cycle[slot], epoch_count,
                         late_swap_note(), dropped_swap_note()));
      end
      if (dec_valid === 1'b1) begin
        if (valid_head == valid_tail)
          fail("dec_valid without a matching valid sample");
        offset = launch - valid_edges[valid_head % QUEUE];
        valid_head = valid_head + 1;
        if (offset < latency_min)
          latency_min = offset;
        if (offset > latency_max)
          latency_max = offset;
        if (decisions_out == 0)
          first_out_edge = launch;
        last_out_edge = launch;
        decisions_out = decisions_out + 4;
      end
    end

    // Inputs for the next rising edge
    capture = cycle + 1;
    slot = ring_index(capture + LATENCY);
    smp_data = $urandom;
    smp_valid = 1'($urandom);
    for (int chain = 0; chain < TOP_SCAN_CHAINS; chain++)
      scan_in[chain] = 1'($urandom);
    ring_check[slot] = 1'b0;
    ring_valid[slot] = 1'b0;
    ring_data[slot] = '0;
    ring_stream_cycle[slot] = capture - epoch_start;
    if (!powered_up)
      ring_mode[slot] = DONT_CARE;
    else if (!epoch_active || capture < epoch_start)
      ring_mode[slot] = EXPECT_IDLE;
    else begin
      offset = capture - epoch_start;
      ring_mode[slot] = EXPECT_STREAM;
      if (offset < epoch_length) begin
        word = stream_vector[epoch_base + offset];
        expected = expect_vector[epoch_base + offset];
        smp_valid = word[32];
        smp_data = word[31:0];
        ring_check[slot] = expected[12];
        ring_data[slot] = expected[11:0];
      end
      else if (epoch_length != 0)
        smp_valid = 1'b0;
      ring_valid[slot] = smp_valid;
      if (smp_valid) begin
        if (valid_tail - valid_head >= QUEUE)
          fail("latency queue overflow");
        valid_edges[valid_tail % QUEUE] = capture;
        valid_tail = valid_tail + 1;
      end
    end
  end

  // AXI4-Lite master, one step before every axi_clk rising edge

  always @(negedge clk) begin : axi_master
    int accept_edge;

    if (!axi_clk) begin
      accept_edge = cycle + 1;

      // Ready must be low while either domain has been in reset for a while
      if ((core_reset_cycles > 8 || axi_reset_cycles > 8)
          && (s_axil_awready || s_axil_wready || s_axil_arready))
        fail("an AXI4-Lite channel is ready during a reset");

      // No response may follow a dropped offer until the master offers again
      if (responses_quiet && s_axil_bvalid !== 1'b0)
        fail($sformatf("write response (BVALID %b) %0d cycles after the AXI reset that dropped the %s",
                       s_axil_bvalid, cycle - dropped_reset_cycle, dropped_offer));
      if (responses_quiet && s_axil_rvalid !== 1'b0)
        fail($sformatf("read response (RVALID %b, data %h) %0d cycles after the AXI reset that dropped the %s",
                       s_axil_rvalid, s_axil_rdata, cycle - dropped_reset_cycle, dropped_offer));

      // A response that was not taken stays as it was
      if (axi_rst_n && read_stalled && (s_axil_rvalid !== 1'b1 || s_axil_rdata !== stalled_rdata))
        fail($sformatf("read response changed to %b/%h before rready", s_axil_rvalid, s_axil_rdata));
      if (axi_rst_n && write_stalled && s_axil_bvalid !== 1'b1)
        fail("write response dropped before bready");

      if (!axi_rst_n) begin
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        s_axil_arvalid = 1'b0;
        s_axil_bready = 1'b1;
        s_axil_rready = 1'b1;
        address_done = 1'b0;
        data_done = 1'b0;
        writes_responded = writes_accepted;
        read_address_done = 1'b0;
        if (reset_bus) begin
          s_axil_awaddr = reset_address;
          s_axil_araddr = reset_address;
          s_axil_wdata = reset_data;
          s_axil_wstrb = reset_strobe;
        end
        if (drop_on_reset) begin
          writes_pushed = writes_accepted;
          read_pending = 1'b0;
          drop_on_reset = 1'b0;
        end
      end
      else begin
        // Present the head write and the pending read
        s_axil_awvalid = writes_accepted < writes_pushed && !address_done;
        s_axil_wvalid = writes_accepted < writes_pushed && !data_done;
        s_axil_awaddr = write_address[writes_accepted % QUEUE];
        s_axil_wdata = write_data[writes_accepted % QUEUE];
        s_axil_wstrb = write_strobe[writes_accepted % QUEUE];
        s_axil_arvalid = read_pending && !read_address_done;
        s_axil_araddr = read_address;
        s_axil_bready = random_bready ? 1'($urandom) : 1'b1;
        s_axil_rready = random_rready ? 1'($urandom) : 1'b1;
        if (drop_on_reset && offer_edge < 0 && ((s_axil_awvalid && s_axil_wvalid) || s_axil_arvalid))
          offer_edge = accept_edge;
        if (s_axil_awvalid || s_axil_wvalid || s_axil_arvalid)
          responses_quiet = 1'b0;

        // Handshakes at the coming edge
        if (s_axil_awvalid && s_axil_awready)
          address_done = 1'b1;
        if (s_axil_wvalid && s_axil_wready)
          data_done = 1'b1;
        if (address_done && data_done && writes_accepted < writes_pushed) begin
          if (write_target[writes_accepted % QUEUE] >= 0
              && (accept_edge < write_target[writes_accepted % QUEUE] - SWAP_TOLERANCE
                  || accept_edge > write_target[writes_accepted % QUEUE] + SWAP_TOLERANCE))
            fail($sformatf("swap accepted at edge %0d, planned for %0d", accept_edge,
                           write_target[writes_accepted % QUEUE]));
          writes_accepted = writes_accepted + 1;
          last_accept_edge = accept_edge;
          address_done = 1'b0;
          data_done = 1'b0;
        end
        if (s_axil_bvalid && s_axil_bready) begin
          if (s_axil_bresp !== 2'b00)
            fail($sformatf("write response %b", s_axil_bresp));
          if (writes_responded >= writes_accepted)
            fail("write response without an accepted write");
          writes_responded = writes_responded + 1;
        end
        if (s_axil_arvalid && s_axil_arready)
          read_address_done = 1'b1;
        if (s_axil_rvalid && s_axil_rready) begin
          if (!read_address_done)
            fail("read data without an accepted read address");
          if (s_axil_rresp !== 2'b00)
            fail($sformatf("read response %b", s_axil_rresp));
          read_result = s_axil_rdata;
          read_pending = 1'b0;
          read_address_done = 1'b0;
        end
      end
      read_stalled = axi_rst_n && s_axil_rvalid && !s_axil_rready;
      write_stalled = axi_rst_n && s_axil_bvalid && !s_axil_bready;
      stalled_rdata = s_axil_rdata;
    end
  end

  // Reset length counters
  always @(posedge clk) begin
    core_reset_cycles <= rst_n ? 0 : core_reset_cycles + 1;
    axi_reset_cycles <= axi_rst_n ? 0 : axi_reset_cycles + 1;
  end

  // Register accesses

  task automatic push_write(input logic [11:0] address, input logic [31:0] data,
                            input logic [3:0] strobe, input int target);
    if (writes_pushed - writes_accepted >= QUEUE)
      fail("write queue overflow");
    write_address[writes_pushed % QUEUE] = address;
    write_data[writes_pushed % QUEUE] = data;
    write_strobe[writes_pushed % QUEUE] = strobe;
    write_target[writes_pushed % QUEUE] = target;
    writes_pushed = writes_pushed + 1;
  endtask

  task automatic wait_writes(input bit responses);
    while (writes_accepted < writes_pushed || (responses && writes_responded < writes_accepted))
      step();
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    read_address = address;
    read_pending = 1'b1;
    while (read_pending)
      step();
    value = read_result;
  endtask

  // Resets

  task automatic assert_reset(input bit core, input bit axi, input int cut_window);
    int last_idle;
    if (core && cut_window >= 0 && epoch_active
        && (cycle < reset_point(cut_window) - RESET_TOLERANCE
            || cycle > reset_point(cut_window) + RESET_TOLERANCE))
      fail($sformatf("core reset at edge %0d, planned for %0d", cycle, reset_point(cut_window)));
    if (core) begin
      rst_n = 1'b0;
      core_assert_cycle = cycle;
      // The stream still runs until the synchronized reset arrives.
      last_idle = cycle + SYNC_STAGES + CORE_RESET_DELAY + 4;
      for (int edge_number = cycle + 3; edge_number <= cycle + LATENCY; edge_number++)
        ring_mode[ring_index(edge_number)] = edge_number <= last_idle ? DONT_CARE : EXPECT_IDLE;
      epoch_active = 1'b0;
    end
    if (axi) begin
      axi_rst_n = 1'b0;
      axi_assert_cycle = cycle;
    end
  endtask

  task automatic release_reset(input int core_length, input int axi_length, input int vector_length);
    while (!rst_n || !axi_rst_n) begin
      if (!rst_n && cycle - core_assert_cycle >= core_length) begin
        rst_n = 1'b1;
        epoch_start = cycle + RESET_TO_STREAM_CYCLES;
        epoch_base = next_base;
        epoch_length = vector_length;
        next_base = next_base + vector_length;
        epoch_count = epoch_count + 1;
        decisions_out = 0;
        valid_head = valid_tail;
        epoch_active = 1'b1;
        powered_up = 1'b1;
      end
      if (!axi_rst_n && cycle - axi_assert_cycle >= 2 * axi_length)
        axi_rst_n = 1'b1;
      if (!rst_n || !axi_rst_n)
        step();
    end
  endtask

  task automatic load_vectors();
    for (int index = 0; index < OPS_DEPTH; index++)
      ops[index] = '0;
    $readmemh({"tests/cases/", test_name, ".ops.hex"}, ops);
    $readmemh({"tests/cases/", test_name, ".stream.hex"}, stream_vector);
    $readmemh({"tests/cases/", test_name, ".expect.hex"}, expect_vector);
    if (ops[0][135:128] != OP_RESET[7:0])
      fail({"tests/cases/", test_name, ".ops.hex does not start with a reset"});
  endtask

  function automatic int length_of(input logic [31:0] field, input int minimum);
    return field == ALL_ONES ? minimum : int'(field);
  endfunction

  // Sequencer

  initial begin : sequencer
    logic [7:0] code;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] d;
    logic [31:0] value;
    bit seen;
    int polls;
    int planned_edge;

    failed = 1'b0;
    period_ns = 0.0;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    smp_valid = 1'b0;
    smp_data = '0;
    scan_en = 1'b0;
    scan_in = '0;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr = '0;
    s_axil_wvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_bready = 1'b1;
    s_axil_arvalid = 1'b0;
    s_axil_araddr = '0;
    s_axil_rready = 1'b1;
    op_index = 0;
    op_start_cycle = 0;
    powered_up = 1'b0;
    epoch_active = 1'b0;
    epoch_start = 0;
    epoch_base = 0;
    epoch_length = 0;
    epoch_count = 0;
    next_base = 0;
    valid_head = 0;
    valid_tail = 0;
    latency_min = 1 << 30;
    latency_max = -1;
    decisions_out = 0;
    first_out_edge = 0;
    last_out_edge = 0;
    compared_cycles = 0;
    writes_pushed = 0;
    writes_accepted = 0;
    writes_responded = 0;
    address_done = 1'b0;
    data_done = 1'b0;
    last_accept_edge = -1;
    random_bready = 1'b0;
    random_rready = 1'b0;
    read_stalled = 1'b0;
    write_stalled = 1'b0;
    stalled_rdata = '0;
    read_pending = 1'b0;
    read_address_done = 1'b0;
    read_address = '0;
    read_result = '0;
    core_reset_cycles = 0;
    axi_reset_cycles = 0;
    core_assert_cycle = 0;
    axi_assert_cycle = 0;
    drop_on_reset = 1'b0;
    offer_edge = -1;
    reset_bus = 1'b0;
    reset_address = '0;
    reset_data = '0;
    reset_strobe = '0;
    responses_quiet = 1'b0;
    dropped_offer = "";
    offer_dropped = 1'b0;
    dropped_reset_cycle = 0;
    dropped_address = '1;
    dropped_bus_address = '1;
    dropped_bus_driven = 1'b0;
    dropped_swap_edge = -1;
    for (int index = 0; index < RING; index++) begin
      ring_mode[index] = DONT_CARE;
      ring_valid[index] = 1'b0;
      ring_check[index] = 1'b0;
      ring_data[index] = '0;
      ring_stream_cycle[index] = 0;
    end

    if (!$value$plusargs("test=%s", test_name))
      fail("no +test=NAME given");
    if (!$value$plusargs("then=%s", next_test))
      next_test = "";
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0)
      fail("no +period_ns given");
    load_vectors();

    step();
    forever begin
      code = ops[op_index][135:128];
      a = ops[op_index][127:96];
      b = ops[op_index][95:64];
      c = ops[op_index][63:32];
      d = ops[op_index][31:0];
      op_start_cycle = cycle;
      case (int'(code))
        OP_END: begin
          wait_writes(1'b1);
          wait_until(epoch_start + epoch_length + LATENCY + 8);
          if (compared_cycles == 0)
            fail("no decision was compared");
          if (latency_max < 0)
            fail("no valid decision came out");
          if (latency_min != latency_max || latency_max != LATENCY)
            fail($sformatf("latency %0d to %0d cycles, LATENCY is %0d", latency_min, latency_max, LATENCY));
          if (a != 0) begin
            $display("FIGURE decisions_per_cycle %0.2f",
                     real'(decisions_out) / real'(last_out_edge - first_out_edge + 1));
            $display("FIGURE latency_cycles %0d", latency_max);
            $display("FIGURE latency_spread_cycles %0d", latency_max - latency_min);
          end
          $display("%s: %0d cycles of decisions compared, %0d writes", test_name, compared_cycles,
                   writes_accepted);

          // Sign-off takes twelve runs at most, so one of them carries a
          // second vector set, which starts from its own reset.
          if (next_test != "") begin
            test_name = next_test;
            next_test = "";
            next_base = 0;
            compared_cycles = 0;
            load_vectors();
            op_index = -1;
          end
          else begin
            $display("FIGURE cycles %0d", cycle);
            $display("BENCH PASS");
            $finish;
          end
        end
        OP_RESET: begin
          assert_reset(a != 0, b != 0, d == ALL_ONES ? -1 : int'(d));
          release_reset(length_of(a, MIN_CORE_RESET_CYCLES), length_of(b, MIN_AXI_RESET_CYCLES), int'(c));
        end
        OP_ASSERT_RESET:
          assert_reset(a != 0, b != 0, -1);
        OP_RELEASE_RESET:
          release_reset(length_of(a, MIN_CORE_RESET_CYCLES), length_of(b, MIN_AXI_RESET_CYCLES), int'(c));
        OP_WRITE: begin
          push_write(a[11:0], b, c[3:0], -1);
          if (!d[0])
            wait_writes(1'b1);
        end
        OP_READ: begin
          read_register(a[11:0], value);
          if ((value & c) !== (b & c))
            fail($sformatf("read of 0x%03h returned %h, expected %h under mask %h%s", a[11:0], value, b, c,
                           dropped_write_note(a[11:0])));
        end
        OP_WAIT_WRITES:
          wait_writes(a[0]);
        OP_WAIT_CYCLES:
          repeat (int'(a)) step();
        OP_WAIT_STREAM:
          wait_until(epoch_start + int'(a));
        OP_SWAP: begin
          if (a == ALL_ONES)
            push_write(SWAP_ADDRESS, 32'd1, 4'hf, -1);
          else begin
            if (cycle > swap_point(int'(a)) - 2)
              fail($sformatf("swap for window %0d comes too late", a));
            $display("swap for window %0d at edge %0d, %0d cycles to spare", a, swap_point(int'(a)),
                     swap_point(int'(a)) - 2 - cycle);
            wait_until(swap_point(int'(a)) - 2);
            push_write(SWAP_ADDRESS, 32'd1, 4'hf, swap_point(int'(a)));
          end
          if (!d[0])
            wait_writes(1'b1);
        end
        OP_WAIT_HOLDOFF: begin
          seen = 1'b0;
          polls = 0;
          do begin
            read_register(b[11:0], value);
            seen = seen | value[0];
            polls = polls + 1;
            if (a[0] && !seen && polls > 32)
              fail("the write hold-off was never seen");
          end while (value[0] || (a[0] && !seen));
        end
        OP_WAIT_RESET_POINT: begin
          if (cycle > reset_point(int'(a)) - int'(b))
            fail($sformatf("reset point of window %0d already passed", a));
          wait_until(reset_point(int'(a)) - int'(b));
        end
        OP_WAIT_AFTER_ACCEPT: begin
          if (cycle > last_accept_edge + int'(a))
            fail($sformatf("write accepted at edge %0d, too late for a reset %0d cycles after it",
                           last_accept_edge, a));
          wait_until(last_accept_edge + int'(a));
        end
        OP_RESET_BUS: begin
          reset_bus = 1'b1;
          reset_address = a[11:0];
          reset_data = b;
          reset_strobe = c[3:0];
        end
        OP_DROP_OFFER: begin
          wait_writes(1'b1);

          // With a window in c the offer is placed as a swap request is, so
          // that a swap carried out by mistake would roll out from that
          // window. A late offer fails, because it would silently move the
          // roll-out past the windows that the run checks.
          planned_edge = -1;
          if (c != ALL_ONES) begin
            planned_edge = swap_point(int'(c));
            if (cycle > planned_edge - 2)
              fail($sformatf("%s for window %0d comes too late, edge %0d has passed", offer_name(d[1], a[11:0]),
                             c, planned_edge - 2));
            else
              $display("%s for window %0d at edge %0d, %0d cycles to spare", offer_name(d[1], a[11:0]), c,
                       planned_edge, planned_edge - 2 - cycle);
            wait_until(planned_edge - 2);
          end

          offer_edge = -1;
          drop_on_reset = 1'b1;
          dropped_offer = offer_name(d[1], a[11:0]);
          dropped_bus_address = reset_address;
          dropped_bus_driven = reset_bus;
          if (d[1]) begin
            read_address = a[11:0];
            read_pending = 1'b1;
          end
          else begin
            offer_dropped = 1'b1;
            dropped_address = a[11:0];
            push_write(a[11:0], b, 4'hf, -1);
          end
          while (offer_edge < 0 || cycle < offer_edge)
            step();
          if (!d[1] && writes_accepted == writes_pushed)
            fail($sformatf("the write to 0x%03h was accepted at edge %0d, before the AXI reset", a[11:0], offer_edge));
          if (d[1] && read_address_done)
            fail($sformatf("the read of 0x%03h was accepted at edge %0d, before the AXI reset", a[11:0], offer_edge));

          // Ready rises one axi_clk cycle after the offer is registered, and
          // the handshake would follow one cycle later.
          if (planned_edge >= 0 && (offer_edge + 2 * CLK_PER_AXI < planned_edge - SWAP_TOLERANCE
                                    || offer_edge + 2 * CLK_PER_AXI > planned_edge + SWAP_TOLERANCE))
            fail($sformatf("%s offered at edge %0d would be accepted at %0d, planned for %0d", dropped_offer,
                           offer_edge, offer_edge + 2 * CLK_PER_AXI, planned_edge));

          // The slave has registered the valids at offer_edge. The reset
          // goes in just after that edge or one clk cycle later, which are
          // the two phases of axi_clk.
          if (d[0])
            step();
          assert_reset(1'b0, 1'b1, -1);
          responses_quiet = 1'b1;
          dropped_reset_cycle = cycle;

          // Ready must still rise, or the reset met no transfer at all
          wait_until(offer_edge + 2);
          if (d[1] ? s_axil_arready !== 1'b1 : (s_axil_awready !== 1'b1 || s_axil_wready !== 1'b1))
            fail($sformatf("ready did not rise after the %s offered at edge %0d, so the AXI reset cut no transfer",
                           dropped_offer, offer_edge));

          release_reset(0, MIN_AXI_RESET_CYCLES, 0);
          reset_bus = 1'b0;
          if (!d[1] && a[11:0] == SWAP_ADDRESS)
            dropped_swap_edge = offer_edge;
        end
        OP_STALLS: begin
          random_bready = a[0];
          random_rready = a[1];
        end
        OP_CHECK_ACCEPT_AFTER:
          if (last_accept_edge <= window_start_edge(int'(a)) + 1)
            fail($sformatf("write accepted at edge %0d, before window %0d copied its tables at %0d",
                           last_accept_edge, a, window_start_edge(int'(a)) + 1));
        default:
          fail($sformatf("unknown op 0x%02h", code));
      endcase
      op_index = op_index + 1;
    end
  end

endmodule
