// AXI4-Lite slave on axi_clk. A channel is made ready for one cycle once
// its valid has been registered, and the transfer is carried out only if
// the valid is still high at the edge where ready is, because a master in
// reset drops its valids while our reset is still in the synchronizer. A
// table or swap write becomes a level request held for one cycle, which the
// core detects on its rising edge. The slave serves one transfer at a time,
// writes first, so two writes are always more than two cycles apart. Table
// reads go through the configuration bus and return after a fixed wait.
module mlse_axil_slave
  import mlse_pkg::*;
(
  input  logic        axi_clk,
  input  logic        axi_reset,
  input  logic        axi_reset_request,
  input  logic        core_busy,
  input  logic        core_holdoff,
  input  logic [7:0]  core_read_data,
  // The register map ignores the low address bits and every field lies in
  // byte 0, so those input bits have no load.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [11:0] s_axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        request_level,
  output logic        request_table,
  output logic        request_swap,
  output logic [6:0]  request_entry,
  output logic [7:0]  request_data,
  output logic [6:0]  read_entry,
  output logic [2:0]  tile_select
);

  localparam logic [9:0] SWAP_WORD = 10'h060;
  localparam logic [9:0] STATUS_WORD = 10'h061;
  localparam logic [9:0] TILE_SEL_WORD = 10'h062;
  localparam int WAIT_BITS = $clog2(READ_WAIT_CYCLES);

  // Input registers
  logic        awvalid_q;
  logic        wvalid_q;
  logic        arvalid_q;
  logic [9:0]  awaddr_q;
  logic [7:0]  wdata_q;
  logic        wstrb_q;
  logic [9:0]  araddr_q;

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      awvalid_q <= 1'b0;
      wvalid_q <= 1'b0;
      arvalid_q <= 1'b0;
    end else begin
      awvalid_q <= s_axil_awvalid;
      wvalid_q <= s_axil_wvalid;
      arvalid_q <= s_axil_arvalid;
    end
    awaddr_q <= s_axil_awaddr[11:2];
    wdata_q <= s_axil_wdata[7:0];
    wstrb_q <= s_axil_wstrb[0];
    araddr_q <= s_axil_araddr[11:2];
  end

  // Core status
  logic busy_q;
  logic holdoff_q;

  always_ff @(posedge axi_clk) begin
    busy_q <= core_busy;
    holdoff_q <= core_holdoff;
  end

  // Swap wait
  // After a swap is accepted, writes stay blocked until the core's hold-off
  // has been seen to rise and fall, because the hold-off reaches us only a
  // few cycles after the request has left.
  typedef enum logic [1:0] {
    SWAP_IDLE,
    SWAP_WAIT_RISE,
    SWAP_WAIT_FALL
  } swap_state_t;

  swap_state_t swap_state;

  // Decode
  // Only byte 0 of the data and the word address are kept, because every
  // field lies in byte 0.
  logic [9:0] write_word;
  logic [9:0] read_word;
  logic       write_table;
  logic       write_swap;

  assign write_word = awaddr_q;
  assign read_word = araddr_q;
  assign write_table = write_word[9:7] == 3'd0 && (!write_word[6] || write_word[5:3] == 3'd0);
  assign write_swap = write_word == SWAP_WORD && wdata_q[0];

  // Transfer state
  typedef enum logic [2:0] {
    IDLE,
    WRITE_READY,
    WRITE_RESPONSE,
    READ_READY,
    READ_WAIT,
    READ_RESPONSE
  } state_t;

  state_t               state;
  logic                 accept_any;
  logic                 accept_write;
  logic [WAIT_BITS-1:0] wait_count;
  logic [9:0]           read_word_held;

  assign accept_any = !axi_reset_request && !busy_q;
  assign accept_write = accept_any && !holdoff_q && swap_state == SWAP_IDLE;

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      state <= IDLE;
      swap_state <= SWAP_IDLE;
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_arready <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_rvalid <= 1'b0;
      s_axil_rdata <= '0;
      request_level <= 1'b0;
      read_entry <= '0;
      tile_select <= '0;
    end else begin
      request_level <= 1'b0;

      case (swap_state)
        SWAP_WAIT_RISE: if (holdoff_q) swap_state <= SWAP_WAIT_FALL;
        SWAP_WAIT_FALL: if (!holdoff_q) swap_state <= SWAP_IDLE;
        default: ;
      endcase

      case (state)
        IDLE: begin
          if (awvalid_q && wvalid_q && accept_write) begin
            state <= WRITE_READY;
            s_axil_awready <= 1'b1;
            s_axil_wready <= 1'b1;
          end else if (arvalid_q && accept_any) begin
            state <= READ_READY;
            s_axil_arready <= 1'b1;
          end
        end

        // The valids are taken straight from the ports here, so that a
        // write the master dropped in its reset is never carried out.
        WRITE_READY: begin
          s_axil_awready <= 1'b0;
          s_axil_wready <= 1'b0;
          if (s_axil_awvalid && s_axil_wvalid) begin
            state <= WRITE_RESPONSE;
            s_axil_bvalid <= 1'b1;
            request_table <= write_table;
            request_swap <= write_swap;
            request_entry <= write_word[6:0];
            request_data <= wdata_q;
            if (wstrb_q && (write_table || write_swap)) begin
              request_level <= 1'b1;
            end
            if (wstrb_q && write_swap) begin
              swap_state <= SWAP_WAIT_RISE;
            end
            if (wstrb_q && write_word == TILE_SEL_WORD) begin
              tile_select <= wdata_q[2:0];
            end
          end else begin
            state <= IDLE;
          end
        end

        // bready feeds the flop through one gate: AXI needs bvalid dropped
        // on the handshake edge itself.
        WRITE_RESPONSE: begin
          if (s_axil_bready) begin
            state <= IDLE;
            s_axil_bvalid <= 1'b0;
          end
        end

        READ_READY: begin
          s_axil_arready <= 1'b0;
          if (s_axil_arvalid) begin
            state <= READ_WAIT;
            read_entry <= read_word[6:0];
            read_word_held <= read_word;
            wait_count <= WAIT_BITS'(READ_WAIT_CYCLES - 1);
          end else begin
            state <= IDLE;
          end
        end

        READ_WAIT: begin
          if (wait_count == '0) begin
            state <= READ_RESPONSE;
            s_axil_rvalid <= 1'b1;
            if (read_word_held[9:6] == 4'd0) begin
              s_axil_rdata <= {{24{core_read_data[7]}}, core_read_data};
            end else if (read_word_held[9:3] == 7'h08) begin
              s_axil_rdata <= {26'd0, core_read_data[5:0]};
            end else if (read_word_held == SWAP_WORD) begin
              s_axil_rdata <= {31'd0, holdoff_q};
            end else if (read_word_held == STATUS_WORD) begin
              s_axil_rdata <= {30'd0, busy_q, holdoff_q};
            end else if (read_word_held == TILE_SEL_WORD) begin
              s_axil_rdata <= {29'd0, tile_select};
            end else begin
              s_axil_rdata <= '0;
            end
          end else begin
            wait_count <= wait_count - WAIT_BITS'(1);
          end
        end

        READ_RESPONSE: begin
          if (s_axil_rready) begin
            state <= IDLE;
            s_axil_rvalid <= 1'b0;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  assign s_axil_bresp = 2'b00;
  assign s_axil_rresp = 2'b00;

endmodule
