// Output stage and reorder control. A copy of the stream count tells each
// collector when its tile's emissions arrive and gives the reorder write
// slots: tiles 0 and 4 (1 and 5) write one edge after their word is complete,
// tiles 2 and 6 (3 and 7) one edge later. The output reads one word every
// four cycles on a third phase, in symbol order, and sends it out 12 bits at
// a time. dec_valid is the sample valid delayed by LATENCY.
module mlse_output_stage
  import mlse_pkg::*;
(
  input  logic        clk,
  input  logic        core_reset,
  input  logic        sample_valid,
  input  logic [47:0] collector_word [8],
  output logic [7:0]  capture,
  output logic [1:0]  emission,
  output logic        sram_ce [2],
  output logic        sram_we [2],
  output logic [6:0]  sram_addr [2],
  output logic [63:0] sram_wdata [2],
  input  logic [63:0] sram_rdata [2],
  output logic        dec_valid,
  output logic [11:0] dec_data
);

  localparam logic [9:0] COUNT_RESET = 10'(-STREAM_LEAD_CYCLES - 1);

  // Stream count, the same as the scheduler's
  logic [9:0] count;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      count <= COUNT_RESET;
    end else begin
      count <= count + 10'd1;
    end
  end

  // Collector timeline
  // position is the collector time of the next edge: 16w + 16(g-1) + e for
  // emission e of group g of window w.
  logic [9:0] position;
  logic [3:0] cycle;
  logic [2:0] slot;
  logic [7:0] armed;
  logic [7:0] first_group;
  logic [7:0] in_group;

  assign position = count - 10'(COLLECT_OFFSET - 1);
  assign cycle = position[3:0];
  assign slot = position[6:4];

  for (genvar tile = 0; tile < 8; tile++) begin : g_tile
    assign in_group[tile] = slot - 3'(tile) < 3'd4;
    assign first_group[tile] = position == 10'(16 * tile);
  end

  // A collector is armed by the first emission of its first window, so that
  // the tail of a window before window 0 is never captured or written.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      armed <= '0;
      capture <= '0;
    end else begin
      armed <= armed | first_group;
      capture <= cycle < 4'd4 ? (armed | first_group) & in_group : '0;
    end
    emission <= cycle[1:0];
  end

  // Port checks start with the first core reset. The flag feeds only the checks, and a
  // gate-level run with random flop values would otherwise arm them before
  // the first reset, so it starts low in simulation.
  /* verilator lint_off PROCASSINIT */
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (core_reset) checks_on <= 1'b1;
  end
  /* verilator lint_on PROCASSINIT */

  // Reorder writes and reads
  logic       read_armed;
  logic [9:0] read_position;
  logic [7:0] read_word;

  assign read_position = count - 10'(OUTPUT_READ_OFFSET - 2);
  assign read_word = read_position[9:2];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_armed <= 1'b0;
    end else if (read_position == '0) begin
      read_armed <= 1'b1;
    end
  end

  logic        write_a [2];
  logic        write_b [2];
  logic        read_request [2];
  logic        select_a [2];
  logic        select_b [2];
  logic [6:0]  addr_a [2];
  logic [6:0]  addr_b [2];
  logic [6:0]  read_addr;

  for (genvar sram = 0; sram < 2; sram++) begin : g_sram
    localparam int TILE_A = sram;
    localparam int TILE_B = sram + 2;

    // Slot A takes whichever of tiles sram and sram+4 holds a group now.
    logic [2:0] group_a;
    logic [2:0] group_b;
    logic [2:0] tile_a;
    logic [2:0] tile_b;
    logic [2:0] round_a;
    logic [2:0] round_b;

    assign group_a = slot - 3'(TILE_A);
    assign group_b = slot - 3'(TILE_B);
    assign tile_a = 3'(TILE_A) + {group_a[2], 2'b00};
    assign tile_b = 3'(TILE_B) + {group_b[2], 2'b00};
    assign round_a = 3'((position - {3'b000, tile_a, 4'b0000}) >> 7);
    assign round_b = 3'((position - {3'b000, tile_b, 4'b0000}) >> 7);

    always_ff @(posedge clk) begin
      if (core_reset) begin
        write_a[sram] <= 1'b0;
        write_b[sram] <= 1'b0;
        read_request[sram] <= 1'b0;
      end else begin
        write_a[sram] <= cycle == 4'd4 && armed[tile_a];
        write_b[sram] <= cycle == 4'd5 && armed[tile_b];
        read_request[sram] <= read_position[1:0] == 2'd0 && (read_armed || read_position == '0)
                              && read_word[2] == 1'(sram);
      end
      select_a[sram] <= group_a[2];
      select_b[sram] <= group_b[2];
      addr_a[sram] <= {round_a, tile_a[2:1], group_a[1:0]};
      addr_b[sram] <= {round_b, tile_b[2:1], group_b[1:0]};
    end

    // SRAM port
    logic [47:0] write_word;

    assign write_word = write_a[sram] ? collector_word[select_a[sram] ? TILE_A + 4 : TILE_A]
                                      : collector_word[select_b[sram] ? TILE_B + 4 : TILE_B];
    assign sram_ce[sram] = write_a[sram] || write_b[sram] || read_request[sram];
    assign sram_we[sram] = write_a[sram] || write_b[sram];
    assign sram_addr[sram] = write_a[sram] ? addr_a[sram] : write_b[sram] ? addr_b[sram] : read_addr;
    assign sram_wdata[sram] = {16'h0000, write_word};

    // Port and ordering checks
    logic [127:0] written;

    always_ff @(posedge clk) begin
      if (core_reset) begin
        written <= '0;
      end else if (sram_we[sram]) begin
        written[sram_addr[sram]] <= 1'b1;
      end else if (read_request[sram]) begin
        written[read_addr] <= 1'b0;
      end

      if (checks_on && !core_reset) begin
        assert (!(write_a[sram] && write_b[sram]) && !(read_request[sram] && sram_we[sram]))
          else $error("reorder port has two requests in one cycle");
        assert (!read_request[sram] || written[read_addr])
          else $error("reorder word read before it was written");
      end
    end
  end

  always_ff @(posedge clk) begin
    read_addr <= {read_word[7:3], read_word[1:0]};
  end

  // Word and lane output
  logic        read_done;
  logic        read_sram;
  logic [47:0] out_word;
  logic        out_live;
  logic [1:0]  out_chunk;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_done <= 1'b0;
      out_live <= 1'b0;
      dec_data <= '0;
    end else begin
      read_done <= read_request[0] || read_request[1];
      if (read_done) out_live <= 1'b1;
      if (out_live) dec_data <= out_word[12 * out_chunk +: 12];
    end
    read_sram <= read_request[1];
    if (read_done) out_word <= sram_rdata[read_sram][47:0];
    out_chunk <= read_done ? 2'd0 : out_chunk + 2'd1;
  end

  // Valid delay line
  logic [LATENCY-1:0] valid_line;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      valid_line <= '0;
    end else begin
      valid_line <= {valid_line[LATENCY-2:0], sample_valid};
    end
  end

  assign dec_valid = valid_line[LATENCY-1];

endmodule
