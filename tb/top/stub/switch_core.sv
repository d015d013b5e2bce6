// Stand-in for switch_core that loops port p to port p xor 1 at a fixed delay, for testbench checks only.
module switch_core

#(
  parameter int TS_LATENCY = 5                 // ticks from the SFD at the pins to its detection
) (
  input  logic            clk_core,
  input  logic            clk_tx,
  input  logic            arst,
  input  logic [7:0]      rx_clk,
  input  logic [7:0][7:0] rx_data,
  input  logic [7:0]      rx_dv,
  input  logic [7:0]      rx_ctl_fall,
  output logic [7:0][7:0] tx_data,
  output logic [7:0]      tx_en,
  output logic [7:0]      tx_err,
  output logic [7:0]      phy_reset_n,
  input  logic [7:0]      phy_int_n,
  output logic [1:0]      mdc,
  output logic [1:0]      mdio_o,
  output logic [1:0]      mdio_oe,
  input  logic [1:0]      mdio_i,
  input  logic            qspi_sck,
  input  logic            qspi_cs_n,
  input  logic [3:0]      qspi_io_i,
  output logic [3:0]      qspi_io_o,
  output logic            qspi_io_oe,
  output logic            host_irq_n,
  output logic            pps_out,
  input  logic            pps_in
);

  // FAULT SELECTION
  // 1 corrupts a byte, 2 drops a frame, 3 moves a release by two ticks, 4 cuts a frame short, in every 16th frame.
  int fault;
  initial if (!$value$plusargs("stub_fault=%d", fault)) fault = 0;

  assign phy_reset_n = '1;
  assign mdc         = '0;
  assign mdio_o      = '0;
  assign mdio_oe     = '0;
  assign host_irq_n  = 1'b1;
  assign pps_out     = 1'b0;
  assign tx_err      = '0;

  // TICKS
  logic [31:0] ticks_tx;
  always_ff @(posedge clk_tx or posedge arst)
    if (arst) ticks_tx <= '0;
    else      ticks_tx <= ticks_tx + 1'b1;

  // QSPI SLAVE
  logic [31:0] regs [256];
  logic [63:0] set_ns, base_ns, cap_ns;
  logic [31:0] base_tick, cap_tick;
  logic [7:0]  command;
  logic [23:0] address;
  logic [31:0] shift;
  int          edges;

  function automatic logic [31:0] read_reg(input logic [23:0] a);
    case (a)
      24'h000000: return 32'h4D54534E;
      24'h000001: return 32'h00010000;
      24'h000008: return regs[8] == 0 ? 32'd125 : regs[8];
      24'h040001: return cap_ns[31:0];
      24'h040002: return cap_ns[63:32];
      24'h040003: return '0;
      24'h040004: return cap_tick;
      default:    return regs[a[7:0]];
    endcase
  endfunction

  always @(posedge qspi_sck or posedge qspi_cs_n) begin
    if (qspi_cs_n) begin
      edges <= 0;
    end else begin
      logic [31:0] next;
      next  = {shift[27:0], qspi_io_i};
      shift <= next;
      edges <= edges + 1;
      if (edges == 1) command <= next[7:0];
      if (edges == 7) address <= next[23:0];
      if (command == 8'h02 && edges >= 15 && (edges - 15) % 8 == 0) begin
        logic [23:0] a;
        a = address + 24'((edges - 15) / 8);
        regs[a[7:0]] <= next;
        if (a == 24'h04000A) set_ns[31:0] <= next;
        if (a == 24'h04000B) set_ns[63:32] <= next;
        if (a == 24'h04000C) begin
          base_ns   <= set_ns;
          base_tick <= ticks_tx;
        end
        if (a == 24'h040000) begin
          cap_tick <= ticks_tx;
          cap_ns   <= base_ns + 64'(ticks_tx - base_tick) * 8;
        end
      end
    end
  end

  always @(negedge qspi_sck or posedge qspi_cs_n) begin
    if (qspi_cs_n) begin
      qspi_io_oe <= 1'b0;
    end else if (command == 8'h05 && edges >= 4 && edges < 6) begin
      qspi_io_oe <= 1'b1;
      qspi_io_o  <= edges == 4 ? 4'h0 : 4'h1;
    end else if (command == 8'h0B && edges >= 24) begin
      int  slot;
      int  word;
      logic [39:0] reply;
      word  = (edges - 8) / 26;
      slot  = (edges - 8) % 26 - 16;
      reply = {8'hA5, read_reg(address + 24'(word))};
      if (slot >= 0) begin
        qspi_io_oe <= 1'b1;
        qspi_io_o  <= reply[39 - 4*slot -: 4];
      end
    end
  end

  // PORTS
  for (genvar p = 0; p < 8; p++) begin : g_port
    // receive: bytes after the SFD into a FIFO, bit 8 marks the end
    logic       in_frame;
    logic       toggle;
    logic       wr_en;
    logic [8:0] wr_data;
    logic [8:0] rd_data;
    logic       empty;
    logic       rd_en;

    always_ff @(posedge rx_clk[p] or posedge arst)
      if (arst) begin
        in_frame <= 1'b0;
        toggle   <= 1'b0;
        wr_en    <= 1'b0;
      end else begin
        wr_en <= 1'b0;
        if (!in_frame && rx_dv[p] && rx_data[p] == 8'hD5) begin
          in_frame <= 1'b1;
          toggle   <= !toggle;
        end else if (in_frame && rx_dv[p]) begin
          wr_en   <= 1'b1;
          wr_data <= {1'b0, rx_data[p]};
        end else if (in_frame) begin
          in_frame <= 1'b0;
          wr_en    <= 1'b1;
          wr_data  <= 9'h100;
        end
      end

    async_fifo #(.WIDTH(9), .DEPTH_LOG2(11)) u_fifo (
      .clk_wr (rx_clk[p]), .rst_wr (arst), .wr_en (wr_en), .wr_data (wr_data), .full (), .wr_level (),
      .clk_rd (clk_tx), .rst_rd (arst), .rd_en (rd_en), .rd_data (rd_data), .empty (empty)
    );

    // release queue
    logic   toggle_tx, toggle_last;
    logic [31:0] release_q [4];
    logic [2:0] count;
    int     frames;
    sync_bit u_sync (.clk(clk_tx), .rst(arst), .d(toggle), .q(toggle_tx));

    // transmit on port p xor 1
    localparam int OUT = p ^ 1;
    int     state;                              // 0 idle, 1 preamble, 2 data
    int     sent;
    logic   skip;
    logic   en_q;
    logic [7:0] data_q;

    assign tx_en[OUT]   = en_q;
    assign tx_data[OUT] = data_q;
    assign rd_en        = (state == 2 || state == 3) && !empty;

    always_ff @(posedge clk_tx or posedge arst)
      if (arst) begin
        toggle_last <= 1'b0;
        count       <= '0;
        state       <= 0;
        frames      <= 0;
        en_q        <= 1'b0;
      end else begin
        logic push;
        logic pop;
        push = toggle_tx != toggle_last;
        pop  = 1'b0;
        toggle_last <= toggle_tx;

        case (state)
          0: begin
            en_q <= 1'b0;
            if (count != 0 && ticks_tx == release_q[0] - 9) begin
              state  <= 1;
              sent   <= 0;
              pop    = 1'b1;
              frames <= frames + 1;
              skip   <= fault == 2 && frames % 16 == 15;
            end
          end
          1: begin
            en_q <= !skip;
            data_q <= sent == 7 ? 8'hD5 : 8'h55;
            sent         <= sent + 1;
            if (sent == 7) begin
              state <= 2;
              sent  <= 0;
            end
          end
          2: begin
            if (!empty) begin
              if (rd_data[8] || (fault == 4 && frames % 16 == 0 && sent == 40)) begin
                en_q  <= 1'b0;
                state <= rd_data[8] ? 0 : 3;
              end else begin
                en_q   <= !skip;
                data_q <= rd_data[7:0] ^ ((fault == 1 && frames % 16 == 0 && sent == 30) ? 8'h01 : 8'h00);
                sent   <= sent + 1;
              end
            end else begin
              en_q <= 1'b0;
            end
          end
          3: begin
            // rest of a cut frame is discarded
            en_q <= 1'b0;
            if (!empty && rd_data[8]) state <= 0;
          end
          default: state <= 0;
        endcase

        if (pop) begin
          for (int i = 0; i < 3; i++) release_q[i] <= release_q[i + 1];
        end
        if (push)
          release_q[pop ? count - 1 : count] <= ticks_tx - TS_LATENCY + 125 +
                                               ((fault == 3 && frames % 16 == 8) ? 2 : 0);
        count <= count + 3'(push) - 3'(pop);
      end
  end

endmodule
